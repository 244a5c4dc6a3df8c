source flow/constraints/sabf.sdc
source flow/constraints/reset_arcs.sdc
