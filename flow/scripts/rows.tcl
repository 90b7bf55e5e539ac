# Rows stop short of every macro by its halo, which keeps its pin edge clear for access.
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
