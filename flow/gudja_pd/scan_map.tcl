# Scan chain map of the top, traced in the database from each scan_in pin to its scan_out
# pin through buffers, inverters, flops, lockup latches, tiles and the output gate. The
# inverted column gives the data's polarity at each element's output against scan_in.
read_db $::env(ODB)
set block [ord::get_db_block]
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  $bterm getName
}]]

# Elements that take the chain from net: each {instance output_pin inverted}, found through
# buffers and inverters. An AND gate counts when its output reaches a scan_out pin.
proc successors {net} {
  set found {}
  set frontier [list [list $net 0 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry current inverted depth
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $inst QN [expr {1 - $inverted}]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list $inst Q $inverted]
      } elseif {$master eq "binning_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list $inst "scan_out\[$bit\]" $inverted]
      } elseif {[string match AND2* $master] && [reaches_scan_out [[$inst findITerm Y] getNet]] ne ""} {
        lappend found [list $inst Y $inverted]
      } elseif {$depth < 40 && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier [list $output [expr {[string match INV* $master] ? 1 - $inverted : $inverted}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# the scan_out pin that net reaches through buffers, or ""
proc reaches_scan_out {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set out [open $::env(MAP) w]
puts $out "scan_in,position,instance,cell,clock_net,inverted,scan_out"
foreach in_name $chain_ports {
  set net [[$block findBTerm $in_name] getNet]
  set inverted 0
  set position 0
  set flops 0
  while {1} {
    set port [reaches_scan_out $net]
    if {$port ne ""} break
    set found [successors $net]
    if {[llength $found] != 1} {
      error "scan map: [llength $found] successors of [$net getName] in the chain from $in_name"
    }
    lassign [lindex $found 0] inst output step
    set inverted [expr {$inverted ^ $step}]
    set master [[$inst getMaster] getName]
    set clock [$inst findITerm CLK]
    set clock [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "" : [[$clock getNet] getName]}]
    incr position
    puts $out "$in_name,$position,[string map {\\ {}} [$inst getName]],$master,[string map {\\ {}} $clock],$inverted,"
    if {[string match SDFH* $master]} {
      incr flops
    }
    set net [[$inst findITerm $output] getNet]
  }
  puts $out "$in_name,[incr position],,,,$inverted,$port"
  puts "scan map: $in_name to $port, [expr {$position - 1}] elements, $flops flops of the top"
}
close $out
