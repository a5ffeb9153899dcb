# The placement gate in a session of its own: GATE_SDC names the constraints (default: functional),
# and GATE_FAULT an optional script that damages this session's copy of the placed design first.

source flow/load.tcl
read_stage 6_place
set block [ord::get_db_block]

set sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : $sdc_func}]
set sdc_misses [read_constraints $sdc]
if {[info exists ::env(GATE_FAULT)]} { source $::env(GATE_FAULT) }

source flow/gate.tcl
