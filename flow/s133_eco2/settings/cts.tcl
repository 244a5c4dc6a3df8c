source flow/s133/settings/cts.tcl
