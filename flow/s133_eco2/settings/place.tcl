source flow/s133/settings/place.tcl
