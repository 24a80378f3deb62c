# ODB=... SDC=... CORNER=ss|ff TILE_VIEWS=... [PARASITICS=global_routing] [TILE_RANGE="below above"]
# A tile's registers are taken at its clock pin plus its mean register arrival from the views.
# TILE_RANGE is how far a tile's own registers spread below and above that mean (ps), from the
# flat timing of a routed top, and only the estimate of the spread across the hierarchy uses it.
# At global route the database is routed again, since no parasitics are estimated from guides.
source /opt/signoff/sdc.tcl

foreach name {ODB SDC CORNER TILE_VIEWS} {
  if {![info exists ::env($name)]} {
    error "clock_balance: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "clock_balance: CORNER is $corner, not ss or ff"
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set port_window 47.15

# the flow's Liberty for the three flavours, and the tile's view
set platform /opt/orfs/flow/platforms/asap7
set library_corner [string toupper $corner]
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${library_corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "clock_balance: no $family $flavour Liberty at $library_corner"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $::env(TILE_VIEWS)/binning_tile_$corner.lib
set channel [open $::env(TILE_VIEWS)/binning_tile_$corner.clock]
set tile_insertion [string trim [read $channel]]
close $channel
if {![string is double -strict $tile_insertion]} {
  error "clock_balance: binning_tile_$corner.clock holds '$tile_insertion'"
}

read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$parasitics eq "global_routing"} {
  if {[info exists ::env(ROUTE_LAYERS)]} {
    source $::env(ROUTE_LAYERS)
  } else {
    source [file join [file dirname [info script]] .. flow gudja_pd route_layers.tcl]
  }
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_height [expr {double([[odb::dbIntProperty_find $block root_height] getValue]) / $dbu}]

proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk]} {
    error "clock_balance: no core_clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $found core_clk]] 0]]
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

# top's own registers, in the root region and beside the tiles
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $pins]} {
  error "clock_balance: core_clk reaches no register of the top"
}
set arrival {}
set region {root {} beside {}}
dict for {pin corners} $pins {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict set arrival $pin $time
  set y [expr {double([lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1]) / $dbu}]
  dict lappend region [expr {$y > $root_height ? "beside" : "root"}] $time
}
lassign [summary [dict values $arrival]] top_low top_high top_mean

puts [format "core_clk at %s, %s parasitics, tile insertion %.1f ps" $corner $parasitics $tile_insertion]
puts [format "%-12s %9s %8s %8s %8s %8s %10s" group registers min max mean spread "mean - top"]
dict for {group values} $region {
  if {![llength $values]} continue
  lassign [summary $values] low high mean
  puts [format "%-12s %9d %8.1f %8.1f %8.1f %8.1f %10.1f" $group [llength $values] $low $high $mean \
    [expr {$high - $low}] [expr {$mean - $top_mean}]]
}
puts [format "%-12s %9d %8.1f %8.1f %8.1f %8.1f %10.1f" top [dict size $arrival] $top_low $top_high $top_mean \
  [expr {$top_high - $top_low}] 0.0]

# tiles: pin, and pin plus the tile's mean
set tile_means {}
puts [format "%-12s %9s %8s %10s" tile pin mean "mean - top"]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "binning_tile"} continue
    $inst getName
  }]] {
  set pin_time [rise_arrival [get_pins $inst/core_clk]]
  set mean [expr {$pin_time + $tile_insertion}]
  dict set tile_means $inst $mean
  puts [format "%-12s %9.1f %8.1f %10.1f" $inst $pin_time $mean [expr {$mean - $top_mean}]]
}
lassign [summary [dict values $tile_means]] tile_low tile_high
set offsets [lmap mean [dict values $tile_means] {expr {abs($mean - $top_mean)}}]
puts [format "tile means %.1f to %.1f ps, largest offset from the top's mean %.1f ps" \
  $tile_low $tile_high [tcl::mathfunc::max {*}$offsets]]

# spread across the hierarchy, with the tile's own range about its mean
if {[info exists ::env(TILE_RANGE)]} {
  lassign $::env(TILE_RANGE) below above
  set low [expr {min($top_low, $tile_low - $below)}]
  set high [expr {max($top_high, $tile_high + $above)}]
  puts [format "estimated spread across the hierarchy %.1f ps (tile range -%.1f / +%.1f about its mean)" \
    [expr {$high - $low}] $below $above]
}

# registers on port paths against the mean of the top's registers
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] in {core_clk hclk}} continue
  set direction [sta::port_direction $port]
  if {$direction eq "input"} {
    set found [get_fanout -from $port -endpoints_only -flat]
  } else {
    set found [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $found {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq [sta::top_instance]} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      if {[dict exists $arrival $clock_pin]} {
        dict set port_registers $clock_pin [dict get $arrival $clock_pin]
      }
    }
  }
}
set worst 0.0
set worst_name ""
set over 0
dict for {pin time} $port_registers {
  set off [expr {abs($time - $top_mean)}]
  if {$off > $port_window} {
    incr over
  }
  if {$off > $worst} {
    set worst $off
    set worst_name [get_full_name $pin]
  }
}
puts [format "port registers %d, worst %.1f ps off the mean (%s), %d over %.2f ps" \
  [dict size $port_registers] $worst $worst_name $over $port_window]

# clock buffers and clock power
set counts {}
set places {trunk {} tree {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set kind [expr {[string match core_clk_* [$inst getName]] ? "trunk" : "tree"}]
  dict incr counts $kind
  set box [$inst getBBox]
  dict lappend places $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
puts "clock buffers: [dict get $counts trunk] trunk, [dict get $counts tree] tree"

# most clock buffers in one 5 x 5 um window, its edges on buffer centres
proc crowding {points size} {
  set points [lsort -integer -index 0 $points]
  set best {0 {}}
  foreach left $points {
    set column [lmap point $points {
      expr {[lindex $point 0] >= [lindex $left 0] && [lindex $point 0] <= [lindex $left 0] + $size ? $point : [continue]}
    }]
    foreach bottom $column {
      set inside [lmap point $column {
        expr {[lindex $point 1] >= [lindex $bottom 1] && [lindex $point 1] <= [lindex $bottom 1] + $size ? [lindex $point 2] : [continue]}
      }]
      if {[llength $inside] > [lindex $best 0]} {
        set best [list [llength $inside] $inside]
      }
    }
  }
  return $best
}
set window [expr {5 * $dbu}]
lassign [crowding [dict get $places trunk] $window] most names
puts "most trunk buffers in 5 x 5 um: $most ([join [lrange $names 0 5] {, }])"
lassign [crowding [concat [dict get $places trunk] [dict get $places tree]] $window] most names
puts "most clock buffers in 5 x 5 um: $most ([join [lrange $names 0 5] {, }])"
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[regexp {^\s*(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts [format "power %-6s %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $group \
      [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  }
}
