set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set hierarchy_limit 100.0
set tile_limit 80.0
set tile_budget 60.0
set alignment_budget 40.0

# summary of the sessions named in FLAT_SUMMARY, after they have run
if {[info exists ::env(FLAT_SUMMARY)]} {
  set summary [open $out_dir/summary.txt w]
  set columns "%-7s %-6s %10s %10s %10s %10s %8s %13s %13s  %s"
  puts $summary [format $columns corner mode "setup wns" "setup tns" "hold wns" "hold tns" spread "tile spread" "tile offset" result]
  set reasons {}
  set budgets {}
  set notes {}
  foreach run $::env(FLAT_SUMMARY) {
    lassign [split $run _] corner mode
    set file $out_dir/$run.figures
    if {![file readable $file]} {
      puts $summary [format $columns $corner $mode - - - - - - - FAIL]
      lappend reasons "$run: no result, the session stopped before its report"
      continue
    }
    set channel [open $file]
    set figures [read $channel]
    close $channel
    set row {}
    foreach key {setup_wns setup_tns hold_wns hold_tns spread tile_spread tile_offset} {
      lappend row [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]
    }
    set failures [dict get $figures failures]
    puts $summary [format $columns $corner $mode {*}$row [expr {[llength $failures] ? "FAIL" : "PASS"}]]
    lappend reasons {*}[lmap reason $failures {string cat "$run: " $reason}]
    lappend budgets {*}[lmap line [dict get $figures budgets] {string cat "$run: " $line}]
    foreach note [dict get $figures notes] {
      if {$note ni $notes} {
        lappend notes $note
      }
    }
  }
  puts $summary ""
  puts $summary [format "Times in ps. Spread is over every core_clk register of the flat design (limit %.0f)," $hierarchy_limit]
  puts $summary [format "tile spread the widest inside one copy (limit %.0f, budget %.0f), tile offset the largest" $tile_limit $tile_budget]
  puts $summary [format "difference between a copy's mean arrival and the top's own (budget %.0f)." $alignment_budget]
  foreach lines [list $reasons $budgets $notes] {
    if {[llength $lines]} {
      puts $summary ""
      puts $summary [join $lines \n]
    }
  }
  close $summary
  set channel [open $out_dir/summary.txt]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {[llength $reasons] > 0}]
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set run ${corner}_$mode
file delete $out_dir/$run.figures
set report [open $out_dir/$run.txt w]
set failures {}
set notes {}
set budgets {}
set figures [dict create corner $corner mode $mode]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL: $reason"
}

proc finish {} {
  dict set ::figures failures $::failures
  dict set ::figures notes $::notes
  dict set ::figures budgets $::budgets
  say ""
  say "result: [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
  close $::report
  set channel [open $::out_dir/$::run.figures w]
  puts $channel $::figures
  close $channel
  exit [expr {[llength $::failures] > 0}]
}

proc stop {reason} {
  fail $reason
  finish
}

# runs a command with its messages captured: {status text}
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text $message
  }
  return [list $status $text]
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

# whether a driver pin has a wire to any load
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

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs
set libraries $::env(FLAT_LIBERTY)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set sdc_files [list $::env(FLAT_SDC) {*}[expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]]
say "Flat timing of gudja_pd with eight binning_tile copies, [string toupper $corner] corner, $mode mode"
say ""
say "top netlist     $top_netlist"
say "tile netlist    $tile_netlist"
say "top parasitics  $top_spef"
say "tile parasitics $tile_spef, read for each copy"
say "constraints     [join $sdc_files {, }]"
say "liberty         [llength $libraries] files in [lsort -unique [lmap file $libraries {file dirname $file}]]"
say ""
lappend notes "netlists: top $top_netlist, tile $tile_netlist"
if {![llength $libraries]} {
  fail "no Liberty files for corner $corner"
}
foreach file [list $top_netlist $tile_netlist {*}$sdc_files {*}$libraries] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach file [list $top_spef $tile_spef] {
  if {$file ne "none" && ![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# libraries
suppress_msg 1212
foreach file $libraries {
  lassign [captured {read_liberty $file}] status text
  if {$status} {
    stop "Liberty $file does not read: $text"
  }
}

# netlists
foreach file [list $tile_netlist $top_netlist] {
  lassign [captured {read_verilog $file}] status text
  if {$status} {
    stop "netlist $file does not read: $text"
  }
}
lassign [captured {link_design -no_black_boxes gudja_pd}] status text
if {$status || [llength [warnings $text]]} {
  say $text
  stop "the top does not link with the tile netlist"
}
set tiles {}
for {set k 0} {$k < 8} {incr k} {
  set instance [get_cells -quiet tile_$k]
  if {![llength $instance] || [get_property $instance ref_name] ne "binning_tile"} {
    stop "the top has no instance tile_$k of binning_tile"
  }
  lappend tiles tile_$k
}
say "linked: [llength [get_cells -hierarchical *]] instances, [llength [all_registers -clock_pins]] register clock pins"

# parasitics
# The flow extracts one RC corner (ASAP7 has one set of extraction rules), so the same
# SPEF serves the SS and the FF session.
set extracted {}
if {$top_spef eq "none"} {
  fail "run without parasitics for the top, whose wires count as zero"
} else {
  lassign [captured {read_spef $top_spef}] status text
  if {$status || [llength [warnings $text]]} {
    say [join [lrange [split $text \n] 0 19] \n]
    # OpenSTA takes an internal node (net:index) for a pin when an instance has the net's name
    set clashes [lsort -unique [regexp -all -inline -line {pin \S+:\d+ not found} $text]]
    if {[regexp {pin (\S+):\d+ not found} [lindex $clashes 0] -> name] && [llength [get_cells -quiet $name]]} {
      stop "top parasitics $top_spef do not read cleanly: nets that share an instance's name ($name and others) lose their internal nodes"
    }
    stop "top parasitics $top_spef do not read cleanly"
  }
  lappend extracted top
}
if {$tile_spef eq "none"} {
  fail "run without parasitics for the tiles, whose wires count as zero"
} else {
  # A tile output that the top leaves open has no net above its pin, and the SPEF reader
  # warns that the port node is not connected. The net inside is still read.
  foreach tile $tiles {
    lassign [captured {read_spef -path $tile $tile_spef}] status text
    set open_port "^Warning 1655: .*, (\\S+) not connected to net $tile/\\1\\.\$"
    if {$status || [llength [lsearch -all -inline -not -regexp [warnings $text] $open_port]]} {
      say [join [lrange [split $text \n] 0 19] \n]
      stop "tile parasitics $tile_spef do not read cleanly for $tile"
    }
    lappend extracted $tile
  }
}
lappend notes "parasitics: top $top_spef, tile $tile_spef[expr {[llength $extracted] == 9 ? {, one extraction for both corners} : {}}]"

# every driver in an extracted level is annotated
if {[llength $extracted]} {
  lassign [captured {report_parasitic_annotation -report_unannotated}] status text
  if {$status || [regexp -all -line {^Found \d+ (?:partially )?unannotated drivers\.$} $text] != 2} {
    say $text
    stop "parasitic annotation report not understood"
  }
  # Outputs that drive nothing have no net to extract, such as the tree's dummy loads (clkload*).
  set missing {}
  set open_outputs 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set kind [expr {$part eq "" ? "without" : "in part"}]
    } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
      set level [expr {[regexp {^(tile_\d+)/} $driver -> tile] ? $tile : "top"}]
      set pin [sta::find_pin $driver]
      if {$kind eq "without" && $pin ne "NULL" && ![drives_load $pin]} {
        incr open_outputs
      } elseif {$level in $extracted} {
        dict lappend missing $kind $driver
      }
    } elseif {[string trim $line] ne ""} {
      say $text
      stop "parasitic annotation report line not understood: $line"
    }
  }
  set without [expr {[dict exists $missing without] ? [llength [dict get $missing without]] : 0}]
  set partial [expr {[dict exists $missing "in part"] ? [llength [dict get $missing "in part"]] : 0}]
  say "parasitics of [join $extracted {, }]: $without drivers unannotated, $partial in part, $open_outputs drive nothing"
  if {$without || $partial} {
    dict for {kind drivers} $missing {
      say "  $kind: [join [lrange $drivers 0 9] {, }][expr {[llength $drivers] > 10 ? ", ..." : ""}]"
    }
    fail "parasitics do not cover every net ($without drivers without, $partial in part)"
  }
}

# constraints
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated
# register without a clock in shift. SE is held at 0 on the gates instead, ahead of the SDC so that
# its mean arrival counts those registers too. The clock arcs of the gate are the same, and in shift
# the enable is a false path because SE keeps the gate open.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  if {$mode eq "shift"} {
    set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  }
  lappend notes "clock gates: SE held at 0 on [llength $gates] ICG cells, so that OpenSTA passes their clocks"
  say [lindex $notes end]
}
set ::clock_tree_built 1
foreach file $sdc_files {
  lassign [captured {read_sdc $file}] status text
  if {$status || [llength [warnings $text]]} {
    say [join [lrange [split $text \n] 0 19] \n]
    stop "constraints $file do not read cleanly"
  }
}
set_propagated_clock [all_clocks]

# every register sees an edge of some clock
set clocked {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  dict set clocked $name $pins
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set seen 0
  dict for {name clock_pins} $clocked {
    if {[dict exists $clock_pins $pin]} {
      set seen 1
    }
  }
  if {!$seen} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  say "unclocked: [join [lrange $unclocked 0 9] {, }][expr {[llength $unclocked] > 10 ? ", ..." : ""}]"
  fail "[llength $unclocked] register clock pins see no clock edge"
}

# slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
if {$setup_wns > 1e29 || $hold_wns > 1e29} {
  stop "no constrained path for setup or hold"
}
dict set figures setup_wns [ps $setup_wns]
dict set figures setup_tns [ps [sta::total_negative_slack_cmd max]]
dict set figures hold_wns [ps $hold_wns]
dict set figures hold_tns [ps [sta::total_negative_slack_cmd min]]
say ""
say [format "%-6s %10s %10s" check "wns (ps)" "tns (ps)"]
say [format "%-6s %10s %10s" setup [dict get $figures setup_wns] [dict get $figures setup_tns]]
say [format "%-6s %10s %10s" hold [dict get $figures hold_wns] [dict get $figures hold_tns]]
if {$setup_wns < 0} {
  fail "setup missed by [ps [expr {-$setup_wns}]] ps"
}
if {$hold_wns < 0} {
  fail "hold missed by [ps [expr {-$hold_wns}]] ps"
}

# core_clk arrival at every register
if {![dict exists $clocked core_clk]} {
  stop "no clock named core_clk"
}
set pins [dict get $clocked core_clk]
set arrivals [dict create top {}]
foreach tile $tiles {
  dict set arrivals $tile {}
}
dict for {pin corners} $pins {
  set group [expr {[regexp {^(tile_\d+)/} [get_full_name $pin] -> tile] ? $tile : "top"}]
  dict lappend arrivals $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set all {}
dict for {group values} $arrivals {
  if {![llength $values]} {
    stop "no core_clk register arrivals for $group"
  }
  lappend all {*}$values
}
dict set arrivals all $all

set top_mean [expr {[tcl::mathop::+ {*}[dict get $arrivals top]] / [llength [dict get $arrivals top]]}]
set tile_spread 0
set widest [lindex $tiles 0]
set tile_offset 0
set farthest [lindex $tiles 0]
say ""
say "core_clk arrival at register clock pins (ps, midway between early and late)"
say [format "%-6s %9s %8s %8s %8s %8s %12s" group registers min max mean spread "mean - top"]
dict for {group values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {$mean - $top_mean}]
  say [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f %12.1f" $group [llength $values] $low $high $mean [expr {$high - $low}] $offset]
  if {$group in $tiles} {
    if {$high - $low > $tile_spread} {
      set tile_spread [expr {$high - $low}]
      set widest $group
    }
    if {abs($offset) >= abs($tile_offset)} {
      set tile_offset $offset
      set farthest $group
    }
  }
  if {$group eq "all"} {
    set spread [expr {$high - $low}]
    set all_mean $mean
  }
}
dict set figures spread [format %.1f $spread]
dict set figures tile_spread [format %.1f $tile_spread]
dict set figures tile_offset [format %.1f $tile_offset]

say ""
say [format "spread across the hierarchy  %6.1f ps, limit %.0f" $spread $hierarchy_limit]
say [format "widest spread in a tile      %6.1f ps (%s), limit %.0f, budget %.0f" $tile_spread $widest $tile_limit $tile_budget]
say [format "largest tile mean offset     %6.1f ps (%s), budget %.0f" $tile_offset $farthest $alignment_budget]
if {$spread > $hierarchy_limit} {
  fail [format "core_clk spreads over %.1f ps across the hierarchy, limit %.0f" $spread $hierarchy_limit]
}
if {$tile_spread > $tile_limit} {
  fail [format "core_clk spreads over %.1f ps inside %s, limit %.0f" $tile_spread $widest $tile_limit]
}
if {$tile_spread > $tile_budget} {
  lappend budgets [format "over budget: core_clk spreads over %.1f ps inside %s, budget %.0f" $tile_spread $widest $tile_budget]
}
if {abs($tile_offset) > $alignment_budget} {
  lappend budgets [format "over budget: the mean arrival of %s is %.1f ps from the top's, budget %.0f" $farthest $tile_offset $alignment_budget]
}
foreach line $budgets {
  say $line
}

# port budgets
# at_mean_arrival in the SDC picks the register nearest the mean of every core_clk register it
# sees. Here that includes the tiles' registers, where the top's own timing sees only its own.
say ""
set references [lsort [array names ::clock_arrival::chosen core_clk,*]]
if {![llength $references]} {
  fail "the port budgets of the constraints count from no core_clk register"
}
foreach key $references {
  set pin $::clock_arrival::chosen($key)
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $pins $pin]] 0]]
  say [format "port budgets count from %s at %.1f ps (mean of all registers %.1f, of the top's own %.1f)" \
    [get_full_name $pin] $arrival $all_mean $top_mean]
}

# worst paths
say ""
say [string trim [lindex [captured {report_checks -path_delay max -group_path_count 5 -format end}] 1]]
say ""
say [string trim [lindex [captured {report_checks -path_delay min -group_path_count 5 -format end}] 1]]

finish
