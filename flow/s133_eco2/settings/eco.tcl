source flow/s133/settings/eco.tcl
