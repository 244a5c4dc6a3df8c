# GLOBAL ROUTE
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_congestion_iterations 50
set grt_slew_margin 20                ;# percent
set grt_cap_margin 20                 ;# percent
set grt_setup_margin 0.3
