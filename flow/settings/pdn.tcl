# POWER GRID
set rail_width 0.44
set strap_width_top 2.2
set strap_pitch_top 75.6
set strap_offset_top 13.6
set strap_width_macro 2.0
set strap_pitch_macro 15.0
