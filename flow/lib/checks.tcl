# Each check stops the flow with an error, so that make fails on it.

# Read the constraints again with the messages captured: a name that matches nothing
# is only a warning in OpenSTA. Then every endpoint must be constrained.
proc check_constraints {sdc_file} {
  utl::redirectStringBegin
  read_sdc $sdc_file
  set messages [utl::redirectStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $messages]
  foreach line $unmatched {
    puts "constraints: $line"
  }
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] objects in $sdc_file match nothing"
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]
  puts $report
  if {[string trim $report] ne ""} {
    error "constraints: check_setup is not clean"
  }
  puts "constraints: every object matched, check_setup clean"
}

# Every supply pin of every instance is on a net, and each supply net is one connected grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $loose 0 9] {
    puts "supplies: unconnected $pin"
  }
  if {[llength $loose]} {
    error "supplies: [llength $loose] supply pins are not connected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, grid of $nets checked"
}

# Macros lie inside the core, on the manufacturing grid, placed and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db] getTech]
  set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] placed legally"
}
