# Well taps

source flow/load.tcl
read_stage 2_floorplan

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_taps
