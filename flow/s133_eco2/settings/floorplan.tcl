source flow/s133/settings/floorplan.tcl
