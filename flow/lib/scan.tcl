# Replace every flop whose master matches plain_pattern by scan_master, keeping its name
# and connections. SE goes to the enable port. SI joins the flop's own D net until the
# chains are stitched, so that no constant net with thousands of pins distorts placement.
proc replace_with_scan_flops {plain_pattern scan_master enable_port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_master]
  if {$master eq "NULL"} {
    error "scan flop $scan_master is not in the libraries"
  }
  set enable [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $plain_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $connections D]
  }

  puts "scan: [llength $flops] flops of $plain_pattern replaced by $scan_master"
  return [llength $flops]
}
