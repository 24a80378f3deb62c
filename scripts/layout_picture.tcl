read_db $::env(ODB)
gui::show "source [file normalize [file dirname [info script]]]/layout_view.tcl" false
