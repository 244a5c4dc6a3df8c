source flow/s133/settings/common.tcl

# RESET ARCS
# As for release 1.3, the changes that a reset causes through clear pins are timed.
set sta_preset_clear_arcs_enabled 1
set flow_sdc flow/constraints/sabf_133_eco2.sdc
