foreach name {LIBERTY ODB SPEF SDC INSTANCES FLOW_DEF CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "buffer census: $name is not set"
  }
}

# design, extraction and constraints at one corner
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)
# The functional constraints count port budgets from the mean clock arrival, which the
# helper that they source measures only once it is told that the tree is built.
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set corner $::env(CORNER)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sign-off power per instance
set power {}
set stream [open $::env(INSTANCES)]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "buffer census: $::env(INSTANCES) has the header '$header'"
}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name [list $internal $switching $total]
}
close $stream

# cells as routed before the ECO stage
set flow_cells {}
set stream [open $::env(FLOW_DEF)]
while {[gets $stream line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $stream line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*- (\S+) (\S+)} $line -> name cell]} {
    dict set flow_cells $name $cell
  }
}
close $stream
if {![dict size $flow_cells]} {
  error "buffer census: no components in $::env(FLOW_DEF)"
}

# columns of the floorplan
set spine_east [[odb::dbIntProperty_find $block spine_width] getValue]
set port_west [expr {[[$block getDieArea] xMax] - [[odb::dbIntProperty_find $block port_width] getValue]}]
set root_north [[odb::dbIntProperty_find $block root_height] getValue]

proc area_of {inst} {
  lassign [$inst getLocation] x y
  if {$y < $::root_north} {
    return root
  }
  if {$x < $::spine_east} {
    return spine
  }
  if {$x >= $::port_west} {
    return port
  }
  return north
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Tile pins that belong to the spine: the record, configuration and reset going out, and the
# credits and read data coming back. Engine, scan and test pins are other traffic.
proc spine_pin {mterm} {
  regexp {^(record_|config_|reset$|credit_)} [$mterm getName]
}

# the cell or port at the head of a net's buffer tree
proc source_of {net} {
  set name [$net getName]
  if {[dict exists $::sources $name]} {
    return [dict get $::sources $name]
  }
  set source none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set source [list tile [expr {[spine_pin [$iterm getMTerm]] ? "spine" : "other"}]]
    } elseif {[repeater $inst]} {
      set input [[$inst findITerm A] getNet]
      set source [expr {$input eq "NULL" ? "none" : [source_of $input]}]
    } else {
      set source [list cell [$inst getName]]
    }
  }
  dict set ::sources $name $source
  return $source
}
set sources {}

# what a net's buffer tree reaches beyond its buffers
proc reach_of {net} {
  set name [$net getName]
  if {[dict exists $::reaches $name]} {
    return [dict get $::reaches $name]
  }
  set reach {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend reach [expr {[string match scan_out* [$bterm getName]] ? "scan_out" : "port"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend reach [expr {[spine_pin [$iterm getMTerm]] ? "spine" : "tile"}]
    } elseif {[repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend reach {*}[reach_of $output]
      }
    } elseif {[string match spine.* [$inst getName]]} {
      lappend reach spine
    } elseif {[[$inst getMaster] isSequential]} {
      lappend reach register
    } else {
      lappend reach logic
    }
  }
  set reach [lsort -unique $reach]
  dict set ::reaches $name $reach
  return $reach
}
set reaches {}

proc spine_source {source} {
  lassign $source kind name
  expr {($kind eq "cell" && [regexp {^(spine|root)\.} $name]) || $source eq {tile spine}}
}

proc classify {inst input output} {
  set name [$inst getName]
  set source [expr {$input eq "NULL" ? "none" : [source_of $input]}]
  set reach [expr {$output eq "NULL" ? {} : [reach_of $output]}]
  if {$source eq {port scan_en}} {
    return scan_en
  }
  if {$source eq {port test_mode}} {
    return test_mode
  }
  if {"scan_out" in $reach} {
    return scan_out
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return tile_pins
      }
    }
  }
  if {[regexp {^(hold[0-9]|hold_mend_|eco_hold_|eco_shift_)} [lindex [split $name /] end]]} {
    return [expr {[dict exists $::flow_cells $name] ? "hold_flow" : "hold_eco"}]
  }
  if {[regexp {^(input[0-9]|port_buffer_scan_in)} $name]} {
    return port_in
  }
  if {[regexp {^(output[0-9]|port_buffer_scan_out)} $name]} {
    return port_out
  }
  if {[spine_source $source] || "spine" in $reach} {
    return spine
  }
  if {[regexp {^(rebuffer|split|clone|gain)[0-9]} $name]} {
    return timing
  }
  if {[regexp {^(place|wire|load_slew|max_cap|fanout)[0-9]|^eco_slew_} $name]} {
    return repair
  }
  return other
}

# the net's bounding box, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / $::units}]
}

proc slack_value {pin property} {
  set slack [get_property $pin $property]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
}

# every buffer and inverter of the top
set rows {}
set clock_cells {}
set missing {}
foreach inst [$block getInsts] {
  if {![repeater $inst]} continue
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set output_pin [get_pins $name/Y]
  # a clock at the output puts the cell in the clock network, as sign-off's power groups count it
  if {[llength [get_property $output_pin clocks]]} {
    dict incr clock_cells $cell
    continue
  }
  set plain [string map {\\ {}} $name]
  if {![dict exists $power $plain]} {
    lappend missing $plain
    continue
  }
  lassign [dict get $power $plain] internal switching total

  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set class [classify $inst $input $output]
  set load 0.0
  set span 0.0
  set slew 0.0
  if {$output ne "NULL"} {
    set net [get_nets -of_objects $output_pin]
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set span [net_span $output]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $port slew_max])}]
    }
  }
  set history same
  if {![dict exists $flow_cells $name]} {
    set history new
  } elseif {[dict get $flow_cells $name] ne $cell} {
    set history resized
  }
  lappend rows [list $class $cell $name $internal $switching $total $load $span $slew \
    [slack_value $output_pin slack_max] [slack_value $output_pin slack_min] [area_of $inst] $history]
}
if {[llength $missing]} {
  error "buffer census: [llength $missing] buffers have no row in $::env(INSTANCES), first [lindex $missing 0]"
}

set titles [dict create \
  spine "spine repeaters" \
  tile_pins "drivers of tile input pins" \
  hold_flow "hold buffers of the flow" \
  hold_eco "hold and delay cells of the ECO stage" \
  port_in "input port buffers" \
  port_out "output port buffers" \
  scan_en "scan_en tree" \
  scan_out "buffers from the scan_out gates to their ports" \
  test_mode "test_mode tree" \
  repair "slew, capacitance and fanout repair" \
  timing "setup repair" \
  other "other (synthesized inverters and buffers)"]
set fixed [dict create \
  tile_pins "no, the 320 ps limit at the tile pins is set only in the ECO session" \
  scan_en "no, released for repair only by the ECO session" \
  scan_out "no, released for repair only by the ECO session"]

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
}

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
  return [expr {[llength $values] ? [format %.1f [lindex $values [expr {[llength $values] / 2}]]] : "none"}]
}

proc summary {members} {
  set count [llength $members]
  set switching 0.0
  set total 0.0
  set load 0.0
  set span 0.0
  set slew 0.0
  foreach row $members {
    lassign [lrange $row 4 8] row_switching row_total row_load row_span row_slew
    set switching [expr {$switching + $row_switching}]
    set total [expr {$total + $row_total}]
    set load [expr {$load + $row_load}]
    set span [expr {$span + $row_span}]
    set slew [expr {max($slew, $row_slew)}]
  }
  set new [llength [lsearch -all -exact -index 12 $members new]]
  set resized [llength [lsearch -all -exact -index 12 $members resized]]
  return [format "%6d %9.4f %6.1f%% %8.2f %8.1f %7.1f %8s %8s %5d %5d" $count [expr {$total * 1e3}] \
    [expr {$total > 0 ? 100.0 * $switching / $total : 0.0}] [expr {$load / $count}] [expr {$span / $count}] $slew \
    [worst [lmap row $members {lindex $row 9}]] [worst [lmap row $members {lindex $row 10}]] $new $resized]
}

proc origin {name} {
  set name [lindex [split $name /] end]
  if {[regexp {^(hold_mend|eco_hold|eco_shift|eco_slew|port_buffer|hold|input|output|place|wire|load_slew|max_cap|fanout|rebuffer|split|clone)} $name -> prefix]} {
    return $prefix
  }
  return [expr {[regexp {^_[0-9]+_$} $name] ? "synthesis" : "other"}]
}

# hold chains, counted at the last cell of each chain
set row_index {}
foreach row $rows {
  dict set row_index [lindex $row 2] $row
}
proc hold_cell {inst} {
  if {$inst eq "NULL" || ![dict exists $::row_index [$inst getName]]} {
    return 0
  }
  expr {[lindex [dict get $::row_index [$inst getName]] 0] in {hold_flow hold_eco}}
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set chains {}
foreach row $rows {
  lassign $row class cell name
  if {$class ni {hold_flow hold_eco}} continue
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  set last 1
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [hold_cell [$iterm getInst]]} {
        set last 0
      }
    }
  }
  if {!$last} continue
  set length 1
  set input [[$inst findITerm A] getNet]
  while {$input ne "NULL" && [hold_cell [set driver [driver_inst $input]]]} {
    incr length
    set input [[$driver findITerm A] getNet]
  }
  dict lappend chains [expr {min($length, 6)}] [lindex $row 10]
}

# tile input pins against the tile's own limit
set tile_slews {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend tile_slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}
set tile_slews [lsort -real -decreasing -index 1 $tile_slews]
set over 0
foreach entry $tile_slews {
  if {[lindex $entry 1] > 320} {
    incr over
  }
}

set stream [open $::env(OUT) w]
puts $stream "Generated by scripts/buffer_census.tcl at corner $corner."
puts $stream "Design $::env(ODB), extraction $::env(SPEF)."
puts $stream "Constraints [join $::env(SDC) {, }]."
puts $stream "Power per instance from $::env(INSTANCES), cells before the ECO stage from $::env(FLOW_DEF)."
puts $stream ""
puts $stream "power is the sum of total power in mW and switch its switching share. load is the mean capacitance of the"
puts $stream "output net in fF and span the mean bounding box of that net in um. slew is the worst at its loads in ps, setup"
puts $stream "and hold the worst slack through the output pin in ps, all at $corner. new and sized count the cells that the"
puts $stream "ECO stage added or gave another master."

set header [format "%-22s %6s %9s %7s %8s %8s %7s %8s %8s %5s %5s" cell count power switch load span slew setup hold new sized]
set logic {}
foreach class [dict keys $titles] {
  set members [lsearch -all -inline -index 0 $rows $class]
  lappend logic {*}$members
  puts $stream ""
  puts $stream [dict get $titles $class]
  if {![llength $members]} {
    puts $stream "no cells"
    continue
  }
  puts $stream "down-sizing: [expr {[dict exists $fixed $class] ? [dict get $fixed $class] : "allowed within the flavour"}]"
  set areas {}
  set origins {}
  foreach row $members {
    dict incr areas [lindex $row 11]
    dict incr origins [origin [lindex $row 2]]
  }
  puts $stream "placed in: [join [lmap {area count} $areas {string cat "$area $count"}] {, }]"
  puts $stream "names: [join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {string cat "$prefix $count"}] {, }]"
  puts $stream $header
  foreach cell [lsort -unique [lmap row $members {lindex $row 1}]] {
    puts $stream [format "%-22s %s" $cell [summary [lsearch -all -inline -index 1 $members $cell]]]
  }
  puts $stream [format "%-22s %s" all [summary $members]]
  if {$class eq "tile_pins"} {
    puts $stream "tile input pins over 320 ps: $over of [llength $tile_slews], worst:"
    foreach entry [lrange $tile_slews 0 4] {
      puts $stream [format "  %-40s %7.1f ps" {*}$entry]
    }
  }
  if {$class eq "hold_flow"} {
    puts $stream "chains of hold cells of the flow and the ECO stage, by length, with the hold slack at their last cell:"
    foreach length [lsort -integer [dict keys $chains]] {
      set slacks [dict get $chains $length]
      puts $stream [format "  %-9s %6d chains, worst %s ps, median %s ps" [expr {$length == 6 ? "6 or more" : $length}] \
        [llength $slacks] [worst $slacks] [median $slacks]]
    }
  }
}

puts $stream ""
puts $stream "all logic buffers and inverters"
puts $stream $header
puts $stream [format "%-22s %s" all [summary $logic]]
foreach cell {BUFx2 BUFx3 BUFx16f} {
  puts $stream [format "%-22s %s" $cell [summary [lsearch -all -inline -regexp -index 1 $logic "^${cell}_"]]]
}

puts $stream ""
puts $stream "clock network, by count"
dict for {cell count} [lsort -stride 2 -index 0 $clock_cells] {
  puts $stream [format "%-26s %6d" $cell $count]
}
puts $stream [format "%-26s %6d" all [tcl::mathop::+ {*}[dict values $clock_cells]]]
close $stream

if {[info exists ::env(BUFFERS)] && $::env(BUFFERS) ne ""} {
  set stream [open $::env(BUFFERS) w]
  puts $stream [join {class cell instance internal_w switching_w total_w load_ff span_um slew_ps setup_ps hold_ps area eco} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}
puts "buffer census: [llength $rows] logic buffers and inverters, [tcl::mathop::+ {*}[dict values $clock_cells]] in the clock network, written to $::env(OUT)"
