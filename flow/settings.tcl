# Flow settings for mcdi, by stage

# design and kit
set design_top mcdi
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs [lmap master $sram_masters { file join $build_dir antenna_views $master.lef }]
set views_dir [file join $build_dir views]
set corners {
    ss {sky130_fd_sc_hd__ss_100C_1v60.lib}
    ff {sky130_fd_sc_hd__ff_n40C_1v95.lib}
}
# padding of and2_0 against rule npc.2, which the clock tree and routing stages set
set and2_padding {-left 1}
set dont_use_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__edfxtp_1}
set sdc_func $::env(SDC_FUNC)
set sdc_shift $::env(SDC_SHIFT)
set power_net VDD
set ground_net VSS

# floorplan
set site unithd
set utilization 0.46
set aspect_ratio 1.5
set core_margin 10.0
# Outer channels between the macro rows and the core edge take the drivers of din0, dout0 and wmask0.
set outer_channel 80.0
set macro_gap_min 60.0
set macro_edge_min 30.0
set macro_halo 10.0
set north_row {u_vec_fwd u_win_prev_even u_win_prev_odd u_field_old}
set south_row {u_vec_bwd u_win_next_even u_win_next_odd u_field_cur}
set north_orient MX
set south_orient R0
set pin_hor_layer met3
set pin_ver_layer met2
set pin_edges {
    left   {fetch_* pt_in_*}
    right  {pix_* pt_out_*}
    top    {ahb_* vec_*}
    bottom {core_clk fab_clk core_rst_n fab_rst_n scan_* test_mode}
}
# North pins sit over the macro gaps (vectors west, bus inputs and outputs apart), south pins over the middle one.
set pin_gaps {
    vec_*       {top 0}
    ahb_*       {top 1 input}
    ahb_*       {top 2 output}
    core_clk    {bottom 1}
    fab_clk     {bottom 1}
    core_rst_n  {bottom 1}
    fab_rst_n   {bottom 1}
    scan_*      {bottom 1}
    test_mode   {bottom 1}
}
# The pass-through bus keeps its bit order from the west pins to the east pins.
set passthrough_pins {pt_in_* left pt_out_* right}
set passthrough_pin_span 220.0
# Gaps and outer channels stay free of logic during global placement, for the macro-pin drivers
# and the hold cells that come later.
set channel_blockage soft

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6
set supply_pin_length 10.0
set sram_power 0.004
set ir_activity 0.2
set ir_supply 1.60

# scan
set scan_chains_core 7
set scan_chains_fabric 1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# placement
# The central band is about six times the cell area, so the placer spreads to 30% where it can.
set place_density 0.30
set compressor_masters {sky130_fd_sc_hd__fa_1 sky130_fd_sc_hd__fa_2 sky130_fd_sc_hd__fa_4}
set read_mux_masters {sky130_fd_sc_hd__a221oi_1 sky130_fd_sc_hd__o221ai_1 sky130_fd_sc_hd__a2bb2oi_1 sky130_fd_sc_hd__o22ai_1}
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3
# Stage 1 of the pass-through bus sits a third of the width from the west edge, stage 2 a third from
# the east edge, so that each segment is about 950 um long.
set passthrough_stages {
    u_passthru.stage1_* 0.333
    u_passthru.out_*    0.667
}
set passthrough_columns 2
# Every second register stands 30 um aside, so that each column holds a register every other row.
# Two solid columns cut the horizontal tracks where they stand, and with the interpolator's select
# gates beside stage 2, mcdi_100 went ten gcell edges over its reserve along it.
set passthrough_stagger 30.0
set driver_master sky130_fd_sc_hd__buf_4
set driver_pins {addr0 addr1 wmask0}
set driver_reach 30.0
set dout_register_reach 100.0
# port and reset synchronizer on the other clock, placed at the pin (none in the released block)
set reset_copies_at_pin {}

# the configuration's own settings, read last
set config_settings flow/settings_$::env(FLOW_CONFIG).tcl
if {[file exists $config_settings]} { source $config_settings }
