source $::env(FLOW_LIBRARY)/scan.tcl

set block [ord::get_db_block]
set scan_master SDFHx1_ASAP7_75t_L
set chain_count 2
set stripe_um 6.0

# clock port behind a clock net, through the tree's buffers and the clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# serpentine over the clock nets of a set of flops, from the south end to the north end,
# each net's flops in a row, so that a shift path inside a leaf of the tree sees no skew
proc serpentine {flops stripe_um} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    lappend centres [list $name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set centres [lsort -integer -increasing -index 2 $centres]
  set height [ord::dbu_to_microns [expr {[lindex $centres end 2] - [lindex $centres 0 2]}]]
  set stripes [expr {max(1, int(round($height / $stripe_um)))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $centres [expr {[llength $centres] * $stripe / $stripes}] [expr {[llength $centres] * ($stripe + 1) / $stripes - 1}]]
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach centre [lsort -integer $direction -index 1 $members] {
      set located {}
      foreach flop [dict get $groups [lindex $centre 0]] {
        lappend located [list $flop [lindex [$flop getLocation] 0]]
      }
      foreach entry [lsort -integer $direction -index 1 $located] {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

# A synchronizer's first stage must feed only its second stage, so no segment of a chain
# ends on one: it swaps places with the flop before it.
proc avoid_first_stage_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match "*synchronizer.first_stage*" [[lindex $order $index] getName]]} break
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# scan flops by clock, south to north
set domains [dict create hclk {} core_clk {}]
# The placement's repair may have swapped a flop to another flavour or drive of the scan
# cell (spine.c_open was SDFHx1_ASAP7_75t_SL, spine.b_open SDFHx3_ASAP7_75t_SL, and both
# were left off the chains), so every scan cell counts.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $y]
}
dict for {port entries} $domains {
  dict set domains $port [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}]
  puts "scan: [llength [dict get $domains $port]] flops on $port"
}

# Each chain runs from its scan_in pin through hclk flops, then a lockup latch that holds
# the last hclk bit through hclk's high phase, then core_clk flops from south to north.
# The long wire back to the scan_out pin is then behind the output gate, which scan_en
# holds low in functional mode, and not on a path from the hclk latch, which is bounded by
# one core_clk period. Chain 0 takes the southern half of each domain.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments {}
  foreach port {hclk core_clk} {
    set flops [dict get $domains $port]
    set first [expr {[llength $flops] * $chain / $chain_count}]
    set last [expr {[llength $flops] * ($chain + 1) / $chain_count - 1}]
    lappend segments [avoid_first_stage_end [serpentine [lrange $flops $first $last] $stripe_um]]
  }
  lassign $segments hclk_order core_order

  # hclk segment
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $hclk_order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
    }
    set previous [$qn getNet]
  }

  # lockup latch on the last hclk flop's clock net
  set tail [lindex $hclk_order end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  lassign [$tail getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $previous

  # core_clk segment
  foreach flop $core_order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
    }
    set previous [$qn getNet]
  }

  # the output pin is the chain's end ANDed with scan_en, as in the RTL, in place of the tie
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_driver_cone $port_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  lassign [[lindex $core_order end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $port_net
  puts "scan: chain $chain, [llength $hclk_order] hclk flops, lockup latch, [llength $core_order] core_clk flops"
}
