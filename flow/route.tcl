# Global route, repair on routed estimates, antennas, detailed route

source flow/load.tcl
read_stage 7_cts

# constraints of both modes, with the tree
set ::clock_tree_built 1
set_mode func
set sdc_faults [read_constraints $sdc_func]
set_mode shift
incr sdc_faults [read_constraints $sdc_shift]
dict for {corner libs} $corners {
    set files [concat [lmap lib $libs { file join $cell_lib_dir $lib }] \
        [lmap master $sram_masters { file join $views_dir ${master}_$corner.lib }]]
    define_scene shift_$corner -mode shift -liberty $files
}
set_mode func
if {$sdc_faults} { error "route: $sdc_faults SDC queries match nothing" }

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The npc shapes of conb_1 on both sides, and of and2_0 on its west side, leave a notch narrower
# than rule npc.2 against several neighbours, so these cells keep a free site there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 {*}$and2_padding
file mkdir $build_dir/reports

# global route
# A fifth of met1 and met2 and a tenth of the layers above are held back for pin access and for the
# cells that hold repair adds later.
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met5 0.1
file delete -force $build_dir/reports/congestion.rpt $build_dir/reports/congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off's extraction reads some nets a few percent slower than the global routes do, so data
# nets are repaired to within 90% of their transition limit.
repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin 0.05
# Where the settings ask for it, the nets between the port buffers and the pins are held during hold
# repair, because a hold cell there drives the whole wire to a pin over a macro gap.
set held_port_nets {}
if {[info exists hold_off_port_nets] && $hold_off_port_nets} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held_port_nets $net
    }
}
repair_timing -hold -hold_margin 0.03
foreach net $held_port_nets { $net setDoNotTouch 0 }
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose
# The router writes a congestion report only where edges are left over the reduced capacity.
foreach report {congestion congestion_repair} {
    set edges 0
    set path $build_dir/reports/$report.rpt
    if {[file exists $path]} {
        set channel [open $path]
        set edges [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "route: $report: $edges gcell edges over the reduced capacity"
}

estimate_parasitics -global_routing
foreach scene [get_scenes] {
    set name [$scene name]
    puts [format "route: %s on global routes: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
check_antennas -report_file $build_dir/reports/antennas.rpt
global_connect

# The database and DEF are written ahead of the extraction, which drops the router's patches.
save_stage 8_route

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene [get_scenes] {
    set name [$scene name]
    puts [format "route: %s extracted: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
foreach clock {core_clk fab_clk} {
    foreach {corner delay} {ss max ff min} {
        set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner] 0] slack]
        set total 0.0
        foreach path_end [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
            set total [expr {$total + [get_property $path_end slack]}]
        }
        puts [format "route: %s %s at %s: WNS %.3f ns, TNS %.2f ns" $clock \
            [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst $total]
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/route_electrical.rpt
