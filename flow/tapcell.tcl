source flow/setup.tcl

read_db $build_dir/2_floorplan.odb

# TAPS
# Rows are cut around every macro with its halo, so no cell row runs under a halo.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# SAVE
write_db $build_dir/3_tapcell.odb
write_def $build_dir/3_tapcell.def
