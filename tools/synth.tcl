# Synthesis of mcdi: gatesyn tools/synth.tcl, run from the repository root with the variables of tools/tools.mk

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries and layout estimate
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef -library $lef }

# registers stay as written, so that every register of the RTL has its flip-flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv

report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 3 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
