# RELEASE 1.3
# The 120 MHz build runs beside the grade's on 7 threads.
set flow_threads 7

# RESET ARCS
# OpenSTA leaves the clear and set arcs of registers out of the timing graph. The resets are
# synchronized, so each change that a reset causes through a clear pin is a path from a clock
# edge, and repair and the ECO check must see it.
set sta_preset_clear_arcs_enabled 1
set flow_sdc flow/constraints/sabf_eco2.sdc
