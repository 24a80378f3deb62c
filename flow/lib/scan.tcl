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

# Stitch every instance of scan_master into chain_count chains of equal length, by location.
# The flops are cut into bands along y, one a chain, and each band into an even number of
# stripes of about stripe_um, which the chain crosses west to east and back, so that it
# starts and ends at the west edge. Chain k runs from port in_port[k] to out_port[k], which
# a buffer drives, and each flop's QN feeds the next SI, so the data inverts at every stage.
proc stitch_scan_chains {scan_master in_port out_port chain_count stripe_um buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] flops of $scan_master for $chain_count chains"
  }
  set flops [lsort -integer -index 2 $flops]
  set buffer [[ord::get_db] findMaster $buffer_master]

  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$total * $chain / $chain_count}]
    set last [expr {$total * ($chain + 1) / $chain_count - 1}]
    set band [lrange $flops $first $last]

    # stripes along the band, serpentine
    set height [ord::dbu_to_microns [expr {[lindex $band end 2] - [lindex $band 0 2]}]]
    set stripes [expr {max(2, 2 * int(round($height / $stripe_um / 2.0)))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members [lrange $band [expr {[llength $band] * $stripe / $stripes}] [expr {[llength $band] * ($stripe + 1) / $stripes - 1}]]
      if {$stripe % 2} {
        lappend order {*}[lsort -integer -decreasing -index 1 $members]
      } else {
        lappend order {*}[lsort -integer -increasing -index 1 $members]
      }
    }

    # scan input to the first SI, each QN to the next SI
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      }
      set previous [$qn getNet]
    }

    # the last QN drives the output port through a buffer of its own, in place of the tie
    set port_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    remove_driver_cone $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    lassign [[lindex $order end 0] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $previous
      } else {
        $iterm connect $port_net
      }
    }
    puts "scan: chain $chain, [llength $order] flops in $stripes stripes, $in_port\[$chain\] to $out_port\[$chain\]"
  }
}

# Remove the cells that drive net and, behind them, every cell left driving nothing.
proc remove_driver_cone {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] {
        if {[$other getIoType] ne "OUTPUT"} { incr loads }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_driver_cone $input
        odb::dbNet_destroy $input
      }
    }
  }
}
