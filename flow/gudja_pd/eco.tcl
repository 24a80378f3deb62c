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

remove_fillers
global_route -start_incremental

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

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell in front of the
# endpoint pin alone, which slows no other load of its net. An endpoint with less than
# 50 ps of setup slack is left to the report.
set delay_cell $::env(ECO_DELAY_CELL)
set pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin slack_max] < 50} {
    puts "eco: hold at [get_full_name $pin] left, setup slack [get_property $pin slack_max]"
    continue
  }
  lappend pins $pin
}

# the paths are stale once the netlist changes, so the pins are collected first
foreach pin $pins {
  set label [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$label -net_name eco_hold_$label
}
puts "eco: [llength $pins] hold endpoints mended with $delay_cell"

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

# detailed routing of the changed nets
# The router can stop with DRT-1231 on a pin without an access point, also on nets that
# were not touched. Those nets lose their wires too and the router runs once more.
if {[dict size $touched]} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  if {[catch {detailed_route {*}$arguments} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set access {}
    foreach token [regexp -all -inline {\S+/\S+} $message] {
      set iterm [$block findITerm [string trim $token ".,:"]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend access [$iterm getNet]
      }
    }
    if {![llength $access]} {
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          lappend access $net
        }
      }
    }
    foreach net $access {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: DRT-1231, [llength $access] more nets routed again"
    detailed_route {*}$arguments
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_report "after, with the new nets estimated"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
