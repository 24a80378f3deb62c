# The tile's round is the top's, on the tile's functional constraints, which leave the scan
# controls free in this flow (SCAN_CONTROLS_FREE).
source [file join [file dirname [info script]] .. gudja_pd eco.tcl]
