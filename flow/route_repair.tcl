# Repair on extracted wires, after the detailed route of a configuration whose settings set an aim
#
# The global routes read some data nets more than 10% faster than the kit's rules extract their
# detailed wires, so a net can pass the route stage's repair and still come out over its transition
# limit at sign-off. Here the routed layout is extracted as sign-off extracts it, each net over the aim
# gets a larger driver, or a buffer where the largest is not enough, with every other cell locked, and
# only the nets whose pins changed are routed again.

set ::eco_procs_only 1
source flow/eco_measure.tcl
source flow/eco_procs.tcl
read_stage 8_route

# the configuration's own constraints
set sdc_eco_func $sdc_func
set sdc_eco_shift $sdc_shift
read_eco_modes

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set repair_dir [file join $build_dir route_repair]

# data nets over the aim at any scene
proc slow_nets {aim} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        if {[net_slew $net] > $aim} { lappend nets $net }
    }
    return $nets
}

# Rounds repeat while a net stays over the limit, since a buffer that repair_design adds can itself
# drive a net over it.
extract_corners [file join $repair_dir before]
set slow [slow_nets $route_repair_slew_aim]
puts "route_repair: [llength $slow] nets over $route_repair_slew_aim ns: [join [lmap net $slow { $net getName }] {, }]"
set round 0
set over [slow_nets $route_repair_slew_limit]

while {[llength $slow] && ($round == 0 || [llength $over]) && $round < 3} {
    incr round

    # The clock tree stays as it is.
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held $net }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
        }
    }

    set start_cells [cell_states]
    set start_nets [net_states]
    global_route -start_incremental

    # a stronger driver of the same function first, which keeps the wire
    foreach net $slow {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        while {[net_slew $net] > $route_repair_slew_aim} {
            set larger [larger_master [$inst getMaster]]
            if {$larger eq ""} break
            replace_cell [sta::db_inst_to_sta $inst] $larger
            puts "route_repair: [$inst getName] to $larger for [$net getName]"
        }
    }
    # Buffers only where the largest driver is not enough.
    set margin_pct [expr {round(100.0 * (1.0 - $route_repair_slew_aim / $route_repair_slew_limit))}]
    repair_design -slew_margin $margin_pct

    place_changed $start_cells
    set cleared [clear_changed_wires $start_cells $start_nets]
    lassign [cell_changes $start_cells] added resized moved removed
    puts "route_repair: round $round: $added added, $resized resized, $moved moved, $removed removed, $cleared nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/reports/route_repair_congestion.rpt
    foreach object $held { $object setDoNotTouch 0 }

    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1
    puts "route_repair: [detailed_route_num_drvs] router violations"
    check_antennas -report_file $build_dir/reports/route_repair_antennas.rpt
    global_connect
    save_stage 8_route

    extract_corners [file join $repair_dir after_$round]
    set over [slow_nets $route_repair_slew_limit]
    set slow [slow_nets $route_repair_slew_aim]
    puts "route_repair: [llength $over] nets over $route_repair_slew_limit ns after round $round: [join [lmap net $over { $net getName }] {, }]"
}
