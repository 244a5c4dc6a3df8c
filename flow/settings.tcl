# A flow stage reads the settings of the stages up to its own, so that a stage's result depends
# only on settings that its content hash covers. Scripts outside the flow read them all.
foreach flow_settings {common floorplan pdn place scan cts grt route eco} {
    source flow/settings/$flow_settings.tcl
    if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq $flow_settings} {
        break
    }
}
