# Fill cells, final netlist and DEF

source flow/load.tcl
read_stage 8_route

# Plain fill only: decap cells carry metal that can break spacing to the routed wires.
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 9_final
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $build_dir/9_final.v
