# Storage registers that a clock gate serves by entry lie bit-sliced after global placement,
# so every entry's registers spread over the whole storage span. Here the span is cut into
# windows of about group_size registers of each entry, and inside a window the registers'
# places are dealt out again, entry by entry and bit by bit, in rows of half that many
# places, each row the other way from the one before. An entry's registers in a window then
# lie along two neighbouring rows, and each window is recorded on its registers, so that the
# copies of a gate serve one window each.
proc order_storage_by_entry {pattern group_size} {
  set block [ord::get_db_block]
  set registers {}
  set entries {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name -> entry bit]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y $entry $bit]
    dict set entries $entry 1
  }
  if {![llength $registers]} {
    error "storage order: no register matches $pattern"
  }

  set windows [bisect_sinks $registers [expr {$group_size * [dict size $entries]}]]
  set row_size [expr {max(1, $group_size / 2)}]
  set number 0
  foreach window $windows {
    incr number
    set rows {}
    set sorted [lsort -integer -index 2 $window]
    for {set start 0} {$start < [llength $sorted]} {incr start $row_size} {
      set row [lrange $sorted $start [expr {$start + $row_size - 1}]]
      set direction [expr {($start / $row_size) % 2 ? "-decreasing" : "-increasing"}]
      lappend rows {*}[lmap entry [lsort -integer $direction -index 1 $row] {lrange $entry 1 2}]
    }
    set order [lsort -integer -index 4 $window]
    set order [lsort -dictionary -index 3 $order]
    foreach register $order place $rows {
      [lindex $register 0] setLocation {*}$place
      odb::dbIntProperty_create [lindex $register 0] storage_window $number
    }
  }
  puts "storage order: [llength $registers] registers of [dict size $entries] entries in [llength $windows] windows"
}

proc set_storage_status {pattern status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst setPlacementStatus $status
    }
  }
}

proc hold_storage {pattern} {
  set_storage_status $pattern FIRM
}

proc release_storage {pattern} {
  set_storage_status $pattern PLACED
}
