# Hand-off views of one corner (VIEW_CORNER ss, tt or ff), each in a session of its own,
# because with several corners loaded every model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
foreach file [concat $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(VIEW_LIBERTY)] {
  if {![file readable $file]} {
    error "views: missing input $file"
  }
}

define_corners $corner
foreach library $::env(VIEW_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
read_spef -corner $corner $::env(VIEW_SPEF)

# write_timing_model counts a port's driving cell into every arc, so the model is written
# from the constraints with set_driving_cell left out.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# every driver with a load has its parasitics; outputs that drive nothing, such as the
# tree's dummy loads, have no net to extract
proc drives_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all -line {^Found \d+ (?:partially )?unannotated drivers\.$} $annotation] != 2} {
  error "views: unread parasitic annotation report: $annotation"
}
set missing {}
set open_outputs 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    set pin [sta::find_pin $driver]
    if {$pin ne "NULL" && ![drives_load $pin]} {
      incr open_outputs
    } else {
      lappend missing $driver
    }
  }
}
puts "views: [llength $missing] loaded drivers without full parasitics, $open_outputs outputs that drive nothing"
if {[llength $missing]} {
  error "views: $::env(VIEW_SPEF) leaves [llength $missing] drivers unannotated, such as [lrange $missing 0 4]"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The bumps are not drawn, so the abstract gets an M9 port of its rail for each strap
# segment under a bump. The segments are rebuilt from the feed points of the power
# configuration, which lie every 2 um along them.
proc add_bump_ports {config} {
  set block [ord::get_db_block]
  set metal9 [[ord::get_db_tech] findLayer M9]
  set channel [open $config]
  set text [read $channel]
  close $channel
  foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> list]} {
      error "views: no feed points of $net_name in $config"
    }
    set columns {}
    foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      dict lappend columns $x $y
    }
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ports 0
    dict for {x ys} $columns {
      set ys [lsort -real $ys]
      set segments [list [list [lindex $ys 0] [lindex $ys 0]]]
      foreach y [lrange $ys 1 end] {
        lassign [lindex $segments end] south north
        if {$y - $north <= 2.5} {
          lset segments end 1 $y
        } else {
          lappend segments [list $y $y]
        }
      }
      foreach segment $segments {
        lassign $segment south north
        set x_dbu [ord::microns_to_dbu $x]
        set strap {}
        foreach box $straps {
          lassign $box x0 y0 x1 y1
          if {$x_dbu >= $x0 && $x_dbu <= $x1 && [ord::microns_to_dbu $south] >= $y0 && [ord::microns_to_dbu $north] <= $y1} {
            set strap $box
            break
          }
        }
        if {$strap eq ""} {
          error "views: feed segment of $net_name at x $x from $south to $north um is on no M9 strap"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal9 [lindex $strap 0] [ord::microns_to_dbu $south] \
          [lindex $strap 2] [ord::microns_to_dbu $north]
        $bpin setPlacementStatus FIRM
        incr ports
      }
    }
    puts "views: $ports M9 bump ports on $net_name"
  }
}

if {$corner eq "ss"} {
  if {[info exists ::env(VIEW_FEED)]} {
    add_bump_ports $::env(VIEW_FEED)
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Register clock arrival of each clock, against which the chip's tree balances its own
# registers at the ports. Registers inside hardened blocks are not counted.
set latency [open $view_dir/${design}_$corner.clock w]
puts $latency "clock,registers,min_ps,mean_ps,max_ps"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "views: $clock reaches no register with a propagated clock"
  }
  set arrivals {}
  dict for {pin scenes} $pins {
    dict for {scene time} $scenes {
      lappend arrivals [sta::time_sta_ui $time]
    }
  }
  set arrivals [lsort -real $arrivals]
  set row [format "%s,%d,%.1f,%.1f,%.1f" $clock [dict size $pins] [lindex $arrivals 0] \
    [mean_clock_arrival $clock] [lindex $arrivals end]]
  puts $latency $row
  puts "views: latency $corner $row"
}
close $latency
