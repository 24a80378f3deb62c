# Detailed routing of the top's ECO, one attempt a session (flow/eco.mk runs it until it
# passes or ECO_ROUTE_ATTEMPTS is spent). It reads 6_eco_grt.odb and the guides written
# by eco.tcl.
#
# The router can stop with DRT-1231 on a pin without an access point, also on a cell that
# the ECO did not touch. The Tcl error carries only the code, so the pin is read from this
# attempt's own copy of the router's messages. Every net of that pin's cell and of the
# cells within ECO_ROUTE_RADIUS um of it then loses its wires, the database is written
# again, and eco_route.retry asks for a new session: a detailed_route started again in the
# session where it stopped kept the stopped run's 437 markers through 20 passes. A net with
# a non-default rule that the router left open loses its wires and asks for a new session
# the same way (eco_route_guard.tcl), and the M5 tracks beside the tiles' edges are closed
# while the router runs.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/6_eco_grt.odb
read_guides $::env(RESULTS_DIR)/6_eco.guide
set block [ord::get_db_block]
set retry [file join $::env(RESULTS_DIR) eco_route.retry]
file delete -force $retry

proc cells_near {block inst radius} {
  set units [[$block getTech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $radius * $units}]
  set y0 [expr {[$box yMin] - $radius * $units}]
  set x1 [expr {[$box xMax] + $radius * $units}]
  set y1 [expr {[$box yMax] + $radius * $units}]
  set cells {}
  foreach other [$block getInsts] {
    set at [$other getBBox]
    if {[$at xMax] >= $x0 && [$at xMin] <= $x1 && [$at yMax] >= $y0 && [$at yMin] <= $y1} {
      lappend cells $other
    }
  }
  return $cells
}

# The router prints a name with its brackets escaped; the database may hold either form.
proc find_pin {block name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set slash [string last / $candidate]
    if {$slash < 0} continue
    set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

source [file join [file dirname [info script]] eco_route_guard.tcl]

set closed [close_tile_edge_tracks $block]
puts "eco route: [llength $closed] M5 tracks closed beside the tiles"

set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set messages [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).drt]
set stopped [catch {tee -file $messages [list detailed_route {*}$arguments]} message]
foreach blockage $closed {
  odb::dbObstruction_destroy $blockage
}
if {$stopped} {
  puts "eco route: detailed routing stopped: $message"
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stream [open $messages]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {whole pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $text] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    error "eco route: DRT-1231 without a pin name in $messages"
  }
  # A pin that stops the router again after its neighbours' wires were removed: every
  # signal net then loses its wires and is routed again along its guides (about 50
  # minutes for the top at 8 threads).
  set seen [file join $::env(RESULTS_DIR) eco_route.pins]
  set before {}
  if {[file exists $seen]} {
    set stream [open $seen]
    set before [split [string trim [read $stream]] \n]
    close $stream
  }
  set again [llength [lmap pin $pins {expr {$pin in $before ? $pin : [continue]}}]]
  set stream [open $seen a]
  puts $stream [join $pins \n]
  close $stream
  set nets {}
  if {$again} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    set pins {}
  }
  foreach name $pins {
    set iterm [find_pin $block $name]
    if {$iterm eq "NULL"} {
      error "eco route: DRT-1231 pin $name is not in the database"
    }
    foreach inst [cells_near $block [$iterm getInst] $::env(ECO_ROUTE_RADIUS)] {
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$again} {
    puts "eco route: DRT-1231 again at a pin already cleared; all [dict size $nets] signal nets lose their wires"
  } else {
    puts "eco route: DRT-1231 at [join $pins {, }]; [dict size $nets] nets within\
      $::env(ECO_ROUTE_RADIUS) um of their cells lose their wires"
  }
  write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  set stream [open $retry w]
  puts $stream [join $pins \n]
  close $stream
  exit
}

# nets with a non-default rule that the router left open lose their wires and are routed
# again in a new session
set opens [ruled_opens $block]
if {[llength $opens]} {
  foreach entry $opens {
    lassign $entry net reason
    puts "eco route: [$net getName] open after routing ($reason); its wires are removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  set stream [open $retry w]
  puts $stream [join [lmap entry $opens {[lindex $entry 0] getName}] \n]
  close $stream
  exit
}
puts "eco route: no net with a non-default rule is open"
puts "eco route: [narrow_trunk_jogs $block] short M7 jogs at a rule's width narrowed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
