source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database and its extraction, at both corners
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[env_var_exists_and_non_empty ECO_BUDGETS]} {
  source $::env(ECO_BUDGETS)
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}
eco_report before

set block [ord::get_db_block]
set scan_controls [lmap port $::env(ECO_SCAN_CONTROLS) {
  if {[$block findBTerm $port] eq "NULL"} continue
  set port
}]

# cells and connections as routed
proc net_signature {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_nets [$net getName] [net_signature $net]
}

# global routing with the flow's layer capacities, clock layers and clock rules
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# scan flops left off the chains
# The stitcher took only the drive of the scan cell that it swapped in, so a flop that the
# placement's repair had sized to SDFHx3 stayed off the chains with its SI tied to its D
# (spine.b_open; make top-scan-sim counted 6,067 scan flops and 6,066 on chains). Each such
# flop is stitched in ahead of the nearest flop of the same clock whose SI comes from
# another scan flop, so no chain ends on it and no clock changes along the chain. The
# chain inverts once more through its QN, which the chain map and the flush follow.
proc pin_clock_names {pin} {
  lsort [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
}
set loose {}
set linked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} {
    error "eco: scan flop [$inst getName] has no SI net"
  }
  if {$si eq [[$inst findITerm D] getNet]} {
    lappend loose $inst
    continue
  }
  foreach iterm [$si getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend linked $inst
    }
  }
}
foreach inst $loose {
  set name [$inst getName]
  set clocks [pin_clock_names $name/CLK]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best {}
  foreach other $linked {
    # a flop on the same leaf of the tree first, so that the new links see the skew that
    # the link they replace saw
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {[[$other findITerm CLK] getNet] ne $leaf} {
      incr distance 1000000000
    }
    if {[llength $best] && $distance >= [lindex $best 1]} continue
    if {[pin_clock_names [$other getName]/CLK] ne $clocks} continue
    set best [list $other $distance]
  }
  if {![llength $best]} {
    error "eco: scan flop $name is on no chain and has no chain flop of its clock ($clocks)"
  }
  set next [lindex $best 0]
  set chain_net [[$next findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  lappend linked $inst
  puts "eco: scan, $name ([[$inst getMaster] getName], $clocks) stitched in ahead of [$next getName]"
}
puts "eco: scan, [llength $loose] flops stitched"

# the tiles' input pins, held to the limit of the cells behind them
# A tile's timing view carries no slew limit on its pins, yet each input pin leads to an
# input buffer inside the tile whose library limit is 320 ps. On the routed top of 1853bf3,
# 149 tile pins were over 320 ps (up to 985 ps). tile_2's reset pin read 735 ps behind
# 3.6 kohm of wire, and flat timing at SS missed setup by 10.5 ps into its
# west_input.record_valid_registered, where the view gave the path 113.9 ps of slack. For
# the sizing and splitting below, the design's limit is set to the cells' own, which holds
# every tile pin to it; top-level ports are left out of the list, and the limit is lifted
# again before repair_design. The tile's session has no tile instance and is unchanged.
set tile_cells [get_cells -quiet -filter "ref_name == binning_tile" *]
if {[llength $tile_cells]} {
  set_max_transition 320 [current_design]
}

# drivers of the nets over the slew limit, on the extraction
# repair_design works on estimated wires (EST-0027) and misses nets that only the extraction
# shows over the limit. Their drivers are sized up within their family first.
proc slew_violators {} {
  set file [file join $::env(RESULTS_DIR) eco_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]
        && [string first / $pin] >= 0} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc drive_strength {master} {
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?([a-z]*)_(ASAP7_75t_[A-Z]+)$} $master -> family whole fraction flavour vt]} {
    return {}
  }
  set fraction [expr {$fraction eq "" ? 0 : "0.[string range $fraction 1 end]"}]
  return [list $family [expr {$whole + $fraction}] $vt]
}

proc stronger_master {master} {
  set strength [drive_strength $master]
  if {![llength $strength]} {
    return {}
  }
  lassign $strength family drive vt
  set candidates {}
  foreach cell [get_lib_cells -quiet */${family}*_$vt] {
    set name [get_name $cell]
    set other [drive_strength $name]
    if {[llength $other] && [lindex $other 0] eq $family && [lindex $other 1] > $drive} {
      lappend candidates [list $name [lindex $other 1]]
    }
  }
  set candidates [lsort -real -index 1 [lsort -unique $candidates]]
  foreach candidate $candidates {
    if {[lindex $candidate 1] >= 2 * $drive} {
      return [lindex $candidate 0]
    }
  }
  return [lindex $candidates end 0]
}

# drivers of the top's register clock nets over the clock slew goal
# Sign-off holds register clock pins to 60 ps at TT. The ECO session has the slow and fast
# corners, and at the slow corner a leaf net reads about 1.27 times its TT slew (82.3 ps
# against 65.0 ps on the spine's core_clk_group_3_leaf_4_net in release 1.2, whose 53
# registers a BUFx6f drove; a BUFx12 there gave 51.2 ps at TT and moved their arrival by
# 1.5 ps). Drivers of pins over the goal take the next stronger size of their family, and
# timing repair below sees the new arrivals. The tile's clock pins are left out, and the
# tile's session is unchanged.
proc clock_slew_drivers {goal} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "binning_tile"} continue
    if {[get_property $pin slew_max_rise] <= $goal} continue
    set net [get_nets -of_objects $pin]
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]] {
      dict lappend drivers [get_full_name $cell] [format %.1f [get_property $pin slew_max_rise]]
    }
  }
  return $drivers
}
if {[llength $tile_cells]} {
  set clock_slew_goal 72.0
  dict for {cell slews} [clock_slew_drivers $clock_slew_goal] {
    set master [get_property [get_cells $cell] ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      error "eco: clock driver $cell ($master) has no stronger cell for [llength $slews] pins up to [lindex [lsort -real -decreasing $slews] 0] ps"
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$stronger] 0]
    puts "eco: clock slew, $cell $master -> $stronger for [llength $slews] pins up to [lindex [lsort -real -decreasing $slews] 0] ps"
  }
  set left [clock_slew_drivers $clock_slew_goal]
  puts "eco: clock slew, [dict size $left] drivers still over $clock_slew_goal ps at the slow corner"
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  return [expr {$found ? [list $x $y] : {}}]
}

# distance in um from a net's driver to one of its loads, or -1 where either has no place
proc driver_reach {driver pin} {
  set from [pin_location $driver]
  set to [pin_location $pin]
  if {![llength $from] || ![llength $to]} {
    return -1
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($units)}]
}

# At the top, a load farther than this from its driver is a long wire, which the split below
# mends and a stronger driver does not. In release 1.2's second round, the spine's
# b_record_data[17] lay 185 um from its driver: sized from BUFx3 to BUFx12 on the first
# round's extraction it read under the limit, and on the new route's 45.5 fF it read 367 ps
# in sign-off. The tile's session has no tile instance and sizes as before.
set split_reach_um [expr {[llength $tile_cells] ? 100.0 : -1}]

for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$split_reach_um > 0 && [llength $driver] == 1 && [driver_reach $driver $pin] > $split_reach_um} {
        continue
      }
    }
    foreach cell [get_cells -quiet -of_objects $driver] {
      dict set drivers [get_full_name $cell] 1
    }
  }
  set sized 0
  foreach cell [dict keys $drivers] {
    set master [get_property [get_cells $cell] ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      puts "eco: slew driver $cell ($master) has no stronger cell"
      continue
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$stronger] 0]
    puts "eco: slew driver $cell $master -> $stronger"
    incr sized
  }
  puts "eco: slew round $round, [dict size $drivers] drivers, $sized sized up"
  if {!$sized} {
    break
  }
}

# A net that stays over the limit once its driver is at its strongest, or is a tile's
# output, is a long wire. A buffer halfway to the pin that is over takes that pin and every
# load beyond the halfway point. On the top, the spine's record nets between repeaters
# ran 155 um from a BUFx24 and read 354 ps at their far end.
set split 0
set split_nets {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $split_nets [get_full_name $net]] || [string match eco_slew_* [get_full_name $net]]} continue
  dict set split_nets [get_full_name $net] 1
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set from [pin_location $driver]
  set to [pin_location $pin]
  if {![llength $from] || ![llength $to]} continue
  lassign $from x0 y0
  lassign $to x1 y1
  set reach [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set at [pin_location $load]
    if {![llength $at]} continue
    lassign $at x y
    if {abs($x - $x0) + abs($y - $y0) > $reach / 2} {
      lappend loads $load
    }
  }
  if {![llength $loads]} continue
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
  incr split
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location $location \
    -buffer_name eco_slew_$split -net_name eco_slew_$split
  puts "eco: slew, [get_full_name $net] split at $location for [llength $loads] loads"
}
puts "eco: slew, $split long nets split"
if {[llength $tile_cells]} {
  set_max_transition 1e6 [current_design]
}

# slew and capacitance
# The scan controls are constant under case analysis, which hides their slew and the
# capacitance of the nets behind the scan_out gates from repair_design. They are released
# for this repair alone, and the report brings the released constants up to date, which
# repair_design alone does not.
if {[llength $scan_controls]} {
  unset_case_analysis [get_ports $scan_controls]
  report_check_types -max_slew -max_capacitance -violators -digits 1
}
repair_design -verbose
if {[llength $scan_controls]} {
  set_case_analysis 0 [get_ports $scan_controls]
}

# setup and hold
repair_timing_helper

# hold left by repair, then the shift plan's delay cells
source [file join [file dirname [info script]] hold_mend.tcl]
mend_hold_endpoints $::env(ECO_DELAY_CELL) 0 50 eco_hold
if {[env_var_exists_and_non_empty ECO_SHIFT_PLAN]} {
  set stream [open $::env(ECO_SHIFT_PLAN)]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line name count
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    for {set index 1} {$index <= $count} {incr index} {
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $name] \
        -buffer_name eco_shift_${index}_$label -net_name eco_shift_${index}_$label
    }
    puts "eco: shift plan, $count delay cells in front of $name"
  }
  close $stream
}

# Only new and resized cells are legalized. Every other cell is locked where it was routed.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
if {[llength $changed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [lrange [dict get $routed_cells $name] 1 2] ne [$inst getLocation]} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]

# Every net whose pins changed, or that reaches a new, resized or moved cell, loses its
# wires and is routed again.
set touched {}
foreach name $changed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route"
global_route -end_incremental

# The tree builder's root nets keep the double spacing of their rule from the flow's
# routing. Routed again with the rule in the tile's ECO, 59 M1 and 172 M2 spacing markers
# stood between their pins and the rails in every pass (runs/eco_stage.rst). The untouched
# nets leave the tree builder's rules here, and the top's trunk keeps its own rule, whose
# double width the trunk's balance counts on.
set released 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![string match CTS_NDR_* [$rule getName]]} continue
  if {![dict exists $touched [$net getName]]} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "eco: $released untouched nets routed without their non-default rule"

# Detailed routing runs in sessions of their own (eco_route.tcl). A detailed_route run again
# in the session where it stopped on DRT-1231 kept the 437 markers of the stopped run and
# could not clear them in 20 passes (runs/top_spine_grid.rst).
eco_report "after, with the new nets estimated"
write_guides $::env(RESULTS_DIR)/6_eco.guide
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
