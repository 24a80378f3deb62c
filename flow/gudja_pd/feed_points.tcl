# Writes the [power] table of signoff/gudja_pd.toml from the grid in the database.
# The bumps are not drawn. They stand in two columns at 50 um pitch, with the rails
# alternating in each row, and each feeds the M9 straps of its rail under a 16 um
# footprint. A point every 2 um along each of those strap segments is a feed point.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pitch 50.0
set footprint 16.0
set step 2.0

proc strap_segments {net_name x0 y0 x1 y1} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name in the database"
  }
  set segments {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set south [expr {max($y0, [ord::dbu_to_microns [$box yMin]])}]
      set north [expr {min($y1, [ord::dbu_to_microns [$box yMax]])}]
      if {$x > $x0 && $x < $x1 && $north > $south} {
        lappend segments [list $x $south $north]
      }
    }
  }
  return $segments
}

set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {($row + 0.5) * $pitch <= $height} {incr row} {
  set y [expr {($row + 0.5) * $pitch}]
  foreach column {0 1} {
    set x [expr {($column * 2 + 1) * $width / 4}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set segments [strap_segments $net [expr {$x - $footprint / 2}] [expr {$y - $footprint / 2}] \
      [expr {$x + $footprint / 2}] [expr {$y + $footprint / 2}]]
    if {![llength $segments]} {
      error "no M9 strap of $net under the bump at $x $y"
    }
    dict incr bumps $net
    foreach segment $segments {
      lassign $segment strap_x south north
      for {set point $south} {$point <= $north + 1e-6} {set point [expr {$point + $step}]} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point]
      }
    }
  }
}

set toml [open $::env(CONFIG) r]
set text [read $toml]
close $toml
set start [string first "\n\[power\]" $text]
if {$start >= 0} {
  set text [string range $text 0 $start]
} else {
  append text "\n"
}
append text "\[power\]\n"
append text "# feed points written by flow/gudja_pd/feed_points.tcl from the power grid in the database\n"
foreach net {VDD VSS} {
  append text "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]\n"
}
set toml [open $::env(CONFIG) w]
puts -nonewline $toml $text
close $toml
dict for {net count} $bumps {
  puts "feed points: $count bumps and [llength [dict get $sources $net]] points on $net"
}
