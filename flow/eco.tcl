# Second stepping's ECO on the base's final layout: 1.0 ns transition on data nets, 60 ps hold uncertainty

set ::eco_procs_only 1
source flow/eco_measure.tcl
source flow/eco_procs.tcl

set eco_dir $::env(ECO_DIR)
set report_dir [file join $eco_dir reports]
file mkdir $report_dir
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set diode_master sky130_fd_sc_hd__diode_2

# design and parasitics
read_stage 9_final
read_eco_modes
set block [ord::get_db_block]
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file readable [file join $spef_dir [corner_label ss].spef]]} {
    puts "eco: parasitics of sign-off from $spef_dir"
    read_corner_parasitics $spef_dir
    set sign_off_parasitics 1
} else {
    puts "eco: no parasitics of sign-off, the frozen layout is extracted"
    extract_corners [file join $eco_dir parasitics_start]
    set sign_off_parasitics 0
}
report_eco_state start [file join $report_dir eco_start.rpt]


set start_cells [cell_states]

# The clock tree stays as it is: its nets and the cells that drive them are kept from every repair.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
    }
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The npc shapes of conb_1 on both sides, and of and2_0 on its west side, leave a notch narrower
# than rule npc.2 against several neighbours, so these cells keep a free site there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# rounds of repair
# The first round times the frozen wires as sign-off extracted them. Our own extraction reads
# transitions up to 7% above sign-off's, so that round aims 10% under the limit. Nets at resized
# or moved cells are routed again and can come out slower, so a later round repairs what our
# extraction of the new wires still finds, 2% under the limit.
set hold_margin 0.03
set max_rounds 3
set ::scan_enable [scan_enable_nets]
for {set round 1} {1} {incr round} {
    set slew_margin_pct [expr {$round == 1 && $sign_off_parasitics ? 10 : 2}]
    set slew_aim [expr {1.0 - $slew_margin_pct / 100.0}]
    set round_cells [cell_states]
    set round_nets [net_states]
    global_route -start_incremental

    # slow nets: a stronger driver of the same function first, which keeps the wire
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        if {[net_slew $net] > $slew_aim} { lappend slow_nets $net }
    }
    set size_steps 0
    set sized_classes [dict create]
    foreach net $slow_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set steps 0
        while {[net_slew $net] > $slew_aim} {
            set larger [larger_master [$inst getMaster]]
            if {$larger eq ""} break
            replace_cell [sta::db_inst_to_sta $inst] $larger
            incr steps
        }
        if {$steps} { dict incr sized_classes [net_class $net] }
        incr size_steps $steps
    }
    puts "eco: round $round: [llength $slow_nets] nets over $slew_aim ns, $size_steps size steps on their drivers\
        ([join [lmap {class count} $sized_classes { string cat "$class $count" }] {, }])"

    # Buffers only where the largest driver is not enough.
    repair_design -slew_margin $slew_margin_pct

    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap

    # Setup is repaired only where a scene misses it.
    set setup_missed 0
    foreach scene [get_scenes] {
        if {[worst_slack -max -scene [$scene name]] < 0} { set setup_missed 1 }
    }
    if {$setup_missed} {
        repair_timing -setup -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal
    }

    place_changed $round_cells
    set cleared [clear_changed_wires $round_cells $round_nets]
    lassign [cell_changes $round_cells] added resized moved removed
    puts "eco: round $round: $added added, $resized resized, $moved moved, $removed removed, $cleared nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

    # antennas and detailed route
    # Rerouted long nets can break the antenna rule again: repair and routing repeat while the
    # check finds violations.
    repair_antennas $diode_master -iterations 5 -ratio_margin 30
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    for {set pass 1} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas $diode_master -iterations 5 -ratio_margin 30
        detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
        set violations [detailed_route_num_drvs]
    }

    extract_corners [file join $eco_dir parasitics]
    lassign [report_eco_state round$round [file join $report_dir eco_round$round.rpt]] hold_failing slew_over
    if {(!$hold_failing && !$slew_over) || $round >= $max_rounds} break
}
foreach object $held { $object setDoNotTouch 0 }
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $violations router violations, $antenna_nets nets with antenna violations"

# fill
filler_placement $fill_masters
global_connect
check_placement -verbose
lassign [cell_changes $start_cells] added resized moved removed

write_db [file join $eco_dir 9_final.odb]
write_def [file join $eco_dir 9_final.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $eco_dir 9_final.v]

# timing on the extracted wires of the last round
foreach scene [get_scenes] {
    set name [$scene name]
    puts [format "eco: %s extracted: setup WNS %.3f ns, hold WNS %.3f ns" [scene_label $name] \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
puts "eco: summary: $round rounds, $added added, $resized resized, $moved moved, $removed removed,\
    $violations router violations, $antenna_nets antenna nets, $hold_failing failing hold ends,\
    $slew_over nets over the transition limit"
