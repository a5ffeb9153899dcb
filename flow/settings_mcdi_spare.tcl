# Block with spare cells: the settings that differ from the released block

# spare cells
# Two kinds of module take turns on the grid (doc/specification.rst, Spare cells). Names are the
# kit's without its prefix.
set spare_modules 1
set spare_kinds {
    a {inv_2 buf_2 nand2_1 nor2_1 a21oi_1 xor2_1 mux2_1 sdfrtp_1 diode_2}
    b {inv_2 nand2_1 nor2_1 and2_1 or2_1 o21ai_1 xnor2_1 sdfrtp_1}
}
set spare_tie conb_1
# The flow aims 5 um inside the check's limit. Over the central band, four staggered rows 85 um from
# the macros and 233 um apart then stand at most 230 um apart within a row.
set spare_reach 145.0
set spare_edge 85.0
set spare_row_pitch 235.0
set spare_reach_limit 150.0
set spare_margin 14.0
# share of the standard cells, taps and fill aside
set spare_share_pct {1.0 2.0}

# placement
# The constant upper bits of hrdata share one tie net, whose far pins saw 1.2 ns at ss against the
# 1.0 ns limit in mcdi_meco's first layout, so each load gets a tie cell of its own.
set split_tie_nets 1

# routing
# Hold repair on global routes put a buf_1 between the port buffer of vec_data[19] and its pin, 530 um
# away over a macro gap (1.92 ns and 105 fF at ss in sign-off), so port nets are held during it.
set hold_off_port_nets 1
