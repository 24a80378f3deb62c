# STEP picks the step: netlist, landings, tile, top or power
set step $::env(STEP)
set work $::env(IR_WORK)
set supply $::env(IR_SUPPLY)

# figures for the report, one "key value" line each
proc note {key value} {
  set notes [open $::env(IR_NOTES) a]
  puts $notes "$key $value"
  close $notes
}

proc read_timing {odb sdc {blocks {}}} {
  foreach library [concat $::env(IR_LIBERTY) $blocks] {
    read_liberty $library
  }
  read_db $odb
  read_sdc $sdc
  connect_supplies

  # extracted parasitics where the stage has them, else the placement estimate
  set spef [file rootname $odb].spef
  if {[file exists $spef]} {
    read_spef $spef
    note parasitics [file tail $spef]
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    note parasitics placement_estimate
  }
}

# Cells added after the grid (tree, hold and repair buffers) can come without their supply
# pins on a net, and analyze_power_grid leaves such a cell out. They are connected here by
# the database's own rules, and the count goes into the report.
proc connect_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName] [[$iterm getMTerm] getName] is on no net after global_connect"
      }
    }
  }
  note supply_pins_connected $loose
}

# Gate-level activity of one instance of the workload. A pin that the simulation did not
# reach would fall back to the default activity, so the annotation must be nearly complete.
proc read_activity {saif scope} {
  if {![file exists $saif]} {
    error "activity: no $saif"
  }
  read_saif -scope $scope $saif
  utl::redirectStringBegin
  report_activity_annotation
  set summary [utl::redirectStringEnd]
  if {![regexp {saif\s+(\d+)} $summary -> annotated] || ![regexp {unannotated\s+(\d+)} $summary -> missing]} {
    error "activity: unread annotation summary for $scope: $summary"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  puts [format "activity: %s %d pins annotated, %d not (%.2f%%)" $scope $annotated $missing $share]
  if {$share < 95.0} {
    error "activity: only [format %.2f $share]% of the pins of $scope have the workload's activity"
  }
  return $share
}

# a failed analysis must not leave an earlier run's map behind for the report
proc analyze {net vsrc voltage_file} {
  file delete $voltage_file
  if {![file exists $vsrc] || [file size $vsrc] == 0} {
    error "ir: no feed points in $vsrc"
  }
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    error "ir: analyze_power_grid wrote no $voltage_file"
  }
}

# physical cells have no function, so the netlist for simulation leaves them out
if {$step eq "netlist"} {
  read_db $::env(ODB)
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
  puts "netlist: $::env(NETLIST) without [llength $physical] physical masters"
  exit
}

# The tile's analysis is fed where the top's M7 straps land on the tile's M6 pins, that is
# at the M6-M7 vias of the top's grid over each tile. Each landing becomes a source square
# as wide as the via, in the tile's own coordinates.
if {$step eq "landings"} {
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set landings [open $work/landings.csv w]
  puts $landings "instance,net,x_um,y_um,size_um,tile_x_um,tile_y_um"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set name [$inst getName]
    set bbox [$inst getBBox]
    set transform [$inst getTransform]
    $transform invert
    foreach net {VDD VSS} {
      set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
      set pins {}
      foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set vsrc [open $work/feed/$name.$net.vsrc w]
      set count 0
      set elsewhere 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} continue
          set local [odb::new_Point $x $y]
          $transform apply $local

          # the top's own M6 straps along a channel can lie just inside the tile's outline
          set on_pin 0
          foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {[$local getX] >= $x0 && [$local getX] <= $x1 && [$local getY] >= $y0 && [$local getY] <= $y1} {
              set on_pin 1
              break
            }
          }
          if {!$on_pin} {
            incr elsewhere
            continue
          }
          set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
          puts $vsrc [format "%.4f, %.4f, %.4f, %.3f" [ord::dbu_to_microns [$local getX]] \
            [ord::dbu_to_microns [$local getY]] $size $voltage]
          puts $landings [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f" $name $net [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] $size [ord::dbu_to_microns [$local getX]] [ord::dbu_to_microns [$local getY]]]
          incr count
        }
      }
      close $vsrc
      if {!$count} {
        error "landings: no M6-M7 via of $net over $name"
      }
      puts "landings: $name $net $count on [llength $pins] pins, $elsewhere vias over the tile elsewhere"
    }
  }
  close $landings
  set found [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    $inst getName
  }]]
  if {$found ne [lsort $::env(TILE_INSTANCES)]} {
    error "landings: the top holds {$found} of $::env(TILE_MASTER), expected {$::env(TILE_INSTANCES)}"
  }
  exit
}

# every placement of the tile with its own activity and the landings over it
if {$step eq "tile"} {
  close [open $::env(IR_NOTES) w]
  read_timing $::env(TILE_ODB) $::env(TILE_SDC)
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  # written under another name and renamed at the end, so that make never takes a
  # half-written table from a failed session as up to date
  set powers [open $work/tile_power.csv.partial w]
  puts $powers "instance,power_w,annotated_pct"
  foreach name $::env(TILE_INSTANCES) {
    set share [read_activity $work/activity/$name.saif $name]
    set power [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts [format "power: %s %.3f mW" $name [expr {$power * 1e3}]]
    puts $powers [format "%s,%.6e,%.2f" $name $power $share]
    foreach net {VDD VSS} {
      analyze $net $work/feed/$name.$net.vsrc $work/voltage/$name.$net.csv
    }
  }
  close $powers
  file rename -force $work/tile_power.csv.partial $work/tile_power.csv
  exit
}

# the top with its own activity and each tile's power from its own analysis
if {$step eq "top"} {
  close [open $::env(IR_NOTES) w]
  read_timing $::env(TOP_ODB) $::env(TOP_SDC) $::env(TILE_LIBERTY)
  note annotated_pct [format %.2f [read_activity $work/activity/$::env(TOP_SCOPE).saif $::env(TOP_SCOPE)]]
  set power [lindex [sta::design_power [sta::cmd_scene]] 3]
  puts [format "power: top's own cells %.3f mW" [expr {$power * 1e3}]]
  note power_w [format %.6e $power]

  set block [ord::get_db_block]
  note root_height_um [ord::dbu_to_microns [[odb::dbIntProperty_find $block root_height] getValue]]
  source $::env(LAYER_RC)
  foreach layer {M6 M7 M8 M9} {
    note resistance_$layer [format %.4f [[[ord::get_db_tech] findLayer $layer] getResistance]]
  }

  set powers [open $work/tile_power.csv r]
  gets $powers
  while {[gets $powers line] >= 0} {
    lassign [split $line ,] name tile_power
    set_pdnsim_inst_power -inst $name -power $tile_power
  }
  close $powers

  # every feed point must lie on an M9 strap of its rail
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set vsrc [open $::env(TOP_FEED).$net.vsrc r]
    while {[gets $vsrc line] >= 0} {
      lassign [split $line ,] x y
      set x [ord::microns_to_dbu [string trim $x]]
      set y [ord::microns_to_dbu [string trim $y]]
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "feed: [string trim $line] is on no M9 strap of $net"
      }
    }
    close $vsrc
  }

  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze $net $::env(TOP_FEED).$net.vsrc $::env(IR_OUT)/voltage/$::env(TOP_SCOPE).$net.csv
  }
}

# Each scope's power by group, and by instance in the form that the power breakdown reads:
# every instance of the layout, physical and hardened ones too, named without escapes.
if {$step eq "power"} {
  close [open $::env(IR_NOTES) w]
  read_timing $::env(POWER_ODB) $::env(POWER_SDC) $::env(POWER_BLOCKS)
  set level [[ord::get_db_block] getName]
  set groups [open $work/power.$level.csv.partial w]
  puts $groups "scope,group,internal_w,switching_w,leakage_w,total_w,annotated_pct"
  foreach scope $::env(POWER_SCOPES) {
    set share [read_activity $work/activity/$scope.saif $scope]
    set powers [sta::design_power [sta::cmd_scene]]
    puts [format "power: %s %.3f mW" $scope [expr {[lindex $powers 3] * 1e3}]]
    foreach group {total sequential combinational clock macro pad} {
      lassign [lrange $powers 0 3] internal switching leakage total
      set powers [lrange $powers 4 end]
      puts $groups [format "%s,%s,%.6e,%.6e,%.6e,%.6e,%.2f" $scope $group $internal $switching $leakage $total $share]
    }

    set table [open $work/instances.$scope.tsv.partial w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
      puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
    file rename -force $work/instances.$scope.tsv.partial $work/instances.$scope.tsv
  }
  close $groups
  file rename -force $work/power.$level.csv.partial $work/power.$level.csv
}
