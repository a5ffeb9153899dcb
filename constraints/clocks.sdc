# Clocks, shared by both modes: the caller sets core_period and fabric_period.

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.45 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.04 [get_clocks {core_clk fab_clk}]

set_max_transition 0.6 -clock_path [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
