# DETAILED ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_seed 42
set route_iterations 64
set antenna_rounds 3
set antenna_ratio_margin 20
