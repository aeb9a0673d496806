# Rows around the macros

source $::env(FLOORPLAN_TCL)

# Cut the rows with a halo around each macro
cut_rows -halo_width_x $::floorplan_macro_halo -halo_width_y $::floorplan_macro_halo
