source flow/constraints/sabf_133.sdc
source flow/constraints/reset_arcs.sdc
