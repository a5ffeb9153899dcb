# Area-recovered derivative: mcdi_lp in the next chip's slot of at most 2,760 x 1,520 um

source flow/settings_mcdi_lp.tcl

# floorplan
# 5,955 sites by 550 rows with the core's corner on the site grid, so that the die is
# 2,759.54 x 1,517.76 um.
set core_margin {10.12 10.88}
set core_size {2739.30 1496.00}
set slot_size {2760.0 1520.0}
set utilization 0.60
set aspect_ratio 1.83
set placed_utilization {59.0 66.0}
# The macro origins and the met4 straps share a pitch of 26.97 um, which leaves row ends of 26.97 and
# 33.45 um and gaps of 59.62, 45.09 and 45.09 um. Origins are counted in pitches from the core's west edge.
set met4_pitch 26.97
set met4_offset 13.485
set macro_origins {1 21 48 75}
set macro_gap_min 45.0
set macro_edge_min 26.0
set outer_channel 45.0
# Vector pins over the west row end, the 52 AHB-Lite inputs over the widest gap and its outputs over
# gap 2, so that the north pins keep their order. Gap 1 carries the write nets of u_win_prev_odd.
set pin_gaps {
    vec_*       {top west}
    ahb_*       {top 0 input}
    ahb_*       {top 2 output}
    core_clk    {bottom 1}
    fab_clk     {bottom 1}
    core_rst_n  {bottom 1}
    fab_rst_n   {bottom 1}
    scan_*      {bottom 1}
    test_mode   {bottom 1}
}
# The 34 vector pins need every met2 track over the 27 um row end.
set pin_min_tracks 1
# The pass-through stages are one column each, in bit order, with every second register 30 um east
# of the others. Bits are spread evenly over 500 um of the band's 562.6 um, and each pin stands at the
# height of its registers, so that every bit runs straight across the band and the bus takes about
# a fifth of the met3 tracks wherever it runs.
set passthrough_columns 1
set passthrough_bit_rows 1
set passthrough_span 500.0
set passthrough_stagger 30.0

# placement
# The band holds about 0.47 mm2 of cells on 1.46 mm2 of free rows, a least density of 0.32.
set place_density 0.36
# The placer's own estimate put the band's worst 1% at 1.04 of the target where global routing then
# overflowed, so its cells swell at 90% of the reduced capacity.
set place_routability_target 0.9
# With the default start the placer looked at its routes three times and stopped at 1.10 of the
# target, so it starts looking at twice the overflow and swells the band's cells over more rounds.
set place_routability_check_overflow 0.6
# The constant upper bits of hrdata stand along gap 2 on one tie net, whose far pins saw 1.49 ns at ss.
set split_tie_nets 1

# clock tree
# Without a limit the tree's sink clusters drew SRAM clock gates 600 um away, whose edges came in at
# 0.49 ns, so four window SRAMs' gated clock pins were the latest sinks. Clusters of at most 100 um
# keep every gate near its driver.
set clock_sink_max_diameter 100

# routing
# One address net from the interpolator across the band came out at 1.004 ns against 1.0 at sign-off,
# where the global routes had read it under 0.9, so the route stage ends with a repair on extracted
# wires (flow/route_repair.tcl) that aims 5% under the limit.
set route_repair_slew_limit 1.0
set route_repair_slew_aim 0.95

# spare cells
# The gaps of 45 um and the row ends leave strips of 17 to 25 um beside the halos, too narrow for a
# module with a scan flop. Their modules hold gates alone, two a strip, and are numbered from 900.
set spare_strip_kind {inv_2 buf_2 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 xor2_1 xnor2_1 mux2_1 diode_2}
set spare_strip_base 900
set spare_strip_width 28.0
