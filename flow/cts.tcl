# Clock trees, timing repair at both corners and both modes, scan enable tree

source flow/load.tcl
read_stage 6_place
set_mode func
set sdc_faults [read_constraints $sdc_func]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The npc shapes of conb_1 on both sides, and of and2_0 on its west side, leave a notch narrower
# than rule npc.2 against several neighbours, so these cells keep a free site there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 {*}$and2_padding

# port buffers
# Placement put a buffer of its own next to every port that switches; the trees and repairs must
# have kept them.
proc is_buffer {inst} {
    regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk fab_clk}} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {![llength $cells]} continue
    if {[llength $cells] != 1 || ![is_buffer [lindex $cells 0]]} {
        if {[$bterm getIoType] eq "OUTPUT" && [[[lindex $cells 0] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} { error "cts: ports without a buffer of their own: [lrange $unbuffered 0 19]" }

# SRAM clock drivers
# Each SRAM clock pin gets a buffer of its own in front of the pin before the tree is built. The tree
# then ends at these buffers and balances their delay with the registers, and no wire runs from one
# macro pin to the next.
proc pin_front {iterm} {
    global dbu macro_halo
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away [expr {int(($macro_halo + 3.0) * $dbu)}]
    set distances [dict create \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
        west  { set x [expr {[$macro xMin] - $away}] }
        east  { set x [expr {[$macro xMax] + $away}] }
        south { set y [expr {[$macro yMin] - $away}] }
        north { set y [expr {[$macro yMax] + $away}] }
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set macro_clock_master sky130_fd_sc_hd__clkbuf_4
set macro_clock_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match clk* $pin_name] || [$iterm getNet] eq "NULL"} continue
        set name "[$inst getName]_${pin_name}_clock"
        regsub -all {[\[\].]} $name _ name
        set buffer [insert_buffer -buffer_cell $macro_clock_master \
            -load_pins [list [sta::find_pin "[$inst getName]/$pin_name"]] \
            -location [pin_front $iterm] -buffer_name $name -net_name ${name}_net]
        set_dont_touch $buffer
        lappend macro_clock_drivers [sta::sta_to_db_inst $buffer]
    }
}
puts "cts: [llength $macro_clock_drivers] SRAM clock pins with a driver of their own"
detailed_placement
foreach inst $macro_clock_drivers { $inst setPlacementStatus FIRM }

# clock trees
# Sign-off allows 150 ps on clock pins at the typical corner. An aim of 0.22 ns at ss gave 147 ps
# there, so the aim is 0.2 ns.
set clock_max_skew 0.6
set clock_max_slew 0.2
set tree_options {}
if {[info exists clock_sink_max_diameter]} { lappend tree_options -sink_clustering_max_diameter $clock_sink_max_diameter }
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none {*}$tree_options
foreach inst $macro_clock_drivers { $inst setPlacementStatus PLACED }
foreach inst $macro_clock_drivers {
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { error "cts: [$inst getName] drives [llength $loads] pins, planned one SRAM clock pin" }
}

# The port budgets are measured from the mean clock arrival at the registers, so the constraints
# are read again once the tree stands.
set ::clock_tree_built 1
set_mode func
incr sdc_faults [read_constraints $sdc_func]
set_mode shift
incr sdc_faults [read_constraints $sdc_shift]
dict for {corner libs} $corners {
    set files [concat [lmap lib $libs { file join $cell_lib_dir $lib }] \
        [lmap master $sram_masters { file join $views_dir ${master}_$corner.lib }]]
    define_scene shift_$corner -mode shift -liberty $files
}
set_mode func
if {$sdc_faults} { error "cts: $sdc_faults SDC queries match nothing" }

# scan enable tree
# scan_en reaches every scan flop and clock gate, and is timed only in shift mode.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# timing repair
# Hold is repaired 50 ps past the SDC's uncertainty, for the routed wires and the extraction to come.
set setup_margin 0.1
set hold_margin 0.05
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_skew > $build_dir/reports/cts_skew.rpt
foreach scene [get_scenes] {
    set name [$scene name]
    puts [format "cts: %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/cts_electrical.rpt
report_design_area

save_stage 7_cts
