# Placement: timing-driven global placement, scan chains, macro-pin drivers, repair, legalization

source flow/load.tcl
source flow/scan_stitch.tcl
read_stage 5_scan
set sdc_misses [read_constraints $sdc_func]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# a place in front of a macro pin, just outside the halo
proc pin_front {iterm} {
    global dbu macro_halo
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away [expr {int(($macro_halo + 2.0) * $dbu)}]
    set distances [dict create \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $side {
        west  { set x [expr {[$macro xMin] - $away}] }
        east  { set x [expr {[$macro xMax] + $away}] }
        south { set y [expr {[$macro yMin] - $away}] }
        north { set y [expr {[$macro yMax] + $away}] }
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Cells that must stay at a pin are put on free sites at once and stay fixed: legalization would
# otherwise push some of them out of reach.
proc build_site_map {} {
    global block site_map row_orient taken
    set site_map [dict create]
    set row_orient [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend site_map [$box yMin] [list [$box xMin] [$box xMax]]
        dict set row_orient [$box yMin] [$row getOrient]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc fix_near {inst x y} {
    global site_map row_orient taken dbu
    set site_object [[lindex [$::block getRows] 0] getSite]
    set step [$site_object getWidth]
    set pitch [$site_object getHeight]
    set width [[$inst getMaster] getWidth]
    # tie cells keep a free site on each side (npc.2)
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $step : 0}]
    set origin_x [[[lindex [$::block getRows] 0] getBBox] xMin]
    set origin_y [[[lindex [$::block getRows] 0] getBBox] yMin]
    set base_x [expr {$origin_x + round(($x * $dbu - $width / 2.0 - $origin_x) / $step) * $step}]
    set base_y [expr {$origin_y + round(($y * $dbu - $pitch / 2.0 - $origin_y) / $pitch) * $pitch}]
    set candidates {}
    for {set rows -6} {$rows <= 6} {incr rows} {
        for {set sites -40} {$sites <= 40} {incr sites} {
            lappend candidates [list [expr {abs($sites) * $step + abs($rows) * $pitch}] $sites $rows]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate -> sites rows
        set x0 [expr {$base_x + $sites * $step}]
        set x1 [expr {$x0 + $width}]
        set claim0 [expr {$x0 - $pad}]
        set claim1 [expr {$x1 + $pad}]
        set row_y [expr {$base_y + $rows * $pitch}]
        if {![dict exists $site_map $row_y]} continue
        set inside 0
        foreach segment [dict get $site_map $row_y] {
            if {$claim0 >= [lindex $segment 0] && $claim1 <= [lindex $segment 1]} { set inside 1 }
        }
        if {!$inside} continue
        set free 1
        if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
                if {$claim0 < [lindex $span 1] && [lindex $span 0] < $claim1} { set free 0; break }
            }
        }
        if {!$free} continue
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $x0 $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $claim0 $claim1]
        return
    }
    error "no free site near [$inst getName]"
}
build_site_map

# read registers
# Read data leaves the SRAM after the falling edge, so each dout1 bit has half a cycle to its first
# register, and the pin drives 27.6 fF at most: the register moves in front of its pin, together
# with the buffers and enable gates right ahead of it. The placer then puts the logic around them,
# and the nets from the pins keep no buffers.
proc first_registers {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {__se?df} $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $cell
                } elseif {![[$cell getMaster] isBlock] && ![regexp {__(s?dl|conb)} $master] && [[$load getMTerm] getName] ne "S"} {
                    set output [lindex [lmap out [$cell getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
                    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 3} continue
                    lappend found $cell
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set read_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {dout1\[*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set location [pin_front $iterm]
        foreach register [first_registers [$iterm getNet]] {
            if {[$register getPlacementStatus] eq "FIRM"} continue
            fix_near $register {*}$location
            lappend read_registers $register
        }
        [$iterm getNet] setDoNotTouch 1
    }
}
puts "place: [llength $read_registers] read registers and their input cells placed at the dout1 pins"

# macro-pin drivers
# Each SRAM address and mask pin gets a buffer of its own, placed just outside the macro halo in
# front of the pin, because the pins' hold and slew margins allow no long wire.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set pin_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^(\w+)\[\d+\]$} $pin_name -> bus] || $bus ni $driver_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[$inst getName]/$pin_name is not connected" }
        set location [pin_front $iterm]
        set source [$net getFirstOutput]
        set name "[$inst getName]_${pin_name}_driver"
        regsub -all {[\[\].]} $name _ name
        if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq [$tie_master getName]} {
            # A constant pin gets a tie cell of its own.
            set tie [odb::dbInst_create $block $tie_master $name]
            set level [expr {[[$source getMTerm] getName] eq "HI" ? "HI" : "LO"}]
            $iterm disconnect
            set tie_net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $level] connect $tie_net
            $iterm connect $tie_net
            fix_near $tie {*}$location
            $tie setDoNotTouch 1
            lappend pin_drivers $tie
        } elseif {$source ne "NULL" && [llength [$net getITerms]] == 2 && ![[[$source getInst] getMaster] isBlock]} {
            # The pin already has a driver of its own: it moves to the front of the pin.
            set driver [$source getInst]
            fix_near $driver {*}$location
            $driver setDoNotTouch 1
            lappend pin_drivers $driver
        } else {
            set pin [sta::find_pin "[$inst getName]/$pin_name"]
            set buffer [insert_buffer -buffer_cell $driver_master -load_pins [list $pin] \
                -location $location -buffer_name $name -net_name ${name}_net]
            set_dont_touch $buffer
            set driver [sta::sta_to_db_inst $buffer]
            fix_near $driver {*}$location
            lappend pin_drivers $driver
        }
    }
}
puts "place: [llength $pin_drivers] macro-pin drivers"

# pass-through stages
# Each stage is a column of registers in bit order, in the middle of the central band, held in place
# during global placement like the pins it lies between.
set core [$block getCoreArea]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set passthrough_registers {}
# The register names hold escaped brackets, which the plain pattern misses, so its columns stand in
# name order. Released layouts keep that order; a configuration that sets passthrough_bit_rows reads
# the bit through the escape and puts the registers in bit order.
set bit_pattern {\[(\d+)\]}
if {[info exists passthrough_bit_rows] && $passthrough_bit_rows} { set bit_pattern {\[(\d+)\\?\]} }
foreach {pattern fraction} $passthrough_stages {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {__se?df} [[$inst getMaster] getName]]} {
            set bit [expr {[regexp $bit_pattern [$inst getName] -> index] ? $index : -1}]
            lappend flops [list $bit $inst]
        }
    }
    if {![llength $flops]} { error "no register matches $pattern" }
    set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
    set per_column [expr {int(ceil([llength $flops] / double($passthrough_columns)))}]
    set site_object [[lindex [$block getRows] 0] getSite]
    set pitch [$site_object getHeight]
    set width [expr {[[[lindex $flops 0] getMaster] getWidth] + 4 * [$site_object getWidth]}]
    set x0 [expr {int([$core xMin] + $fraction * [$core dx] - $passthrough_columns * $width / 2)}]
    # With the bits spread over a span, each register stands at the height of its pin.
    if {[info exists passthrough_bit_rows] && $passthrough_bit_rows} {
        set pitch [expr {max($pitch, int(round($passthrough_span * $dbu / $per_column)))}]
    }
    set y0 [expr {$band_middle - $per_column * $pitch / 2}]
    # Every second register may stand apart in x, so that each column holds a register every other row.
    set stagger [expr {[info exists passthrough_stagger] ? int($passthrough_stagger * $dbu) : 0}]
    set index 0
    foreach inst $flops {
        set column [expr {$index / $per_column}]
        set row_index [expr {$index % $per_column}]
        $inst setLocation [expr {$x0 + $column * $width + ($row_index % 2) * $stagger}] [expr {$y0 + $row_index * $pitch}]
        $inst setPlacementStatus FIRM
        lappend passthrough_registers $inst
        incr index
    }
}
puts "place: [llength $passthrough_registers] pass-through registers placed in their columns"

# port buffers
# Every port that switches gets a buffer of its own, inserted before global placement so that the
# placer puts it next to its pin. buffer_ports passes over the inputs under case analysis (scan_en and
# test_mode in this mode), so those get theirs one by one. The scan inputs have no loads until the
# chains are stitched and get theirs then.
set port_buffer_master sky130_fd_sc_hd__buf_4
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
set core [$block getCoreArea]
proc pin_location {bterm} {
    global core dbu
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set margin [expr {int(2.0 * $dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
proc is_buffer {inst} {
    regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}
proc buffer_port {port_name} {
    global block port_buffer_master
    set bterm [$block findBTerm $port_name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} return
    regsub -all {[\[\]]} $port_name _ name
    insert_buffer -buffer_cell $port_buffer_master -net [get_nets -of_objects [get_ports $port_name]] \
        -location [pin_location $bterm] -buffer_name ${name}_input -net_name ${name}_buffered
}
foreach port_name {scan_en test_mode} { buffer_port $port_name }

# The last timing-driven pass of global placement repairs for real, and may otherwise take a port's
# buffer out again.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} { lappend port_buffers [lindex $cells 0] }
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }

# reset copies at their pin
# A reset synchronizer on the other clock hangs on its port's buffer alone and sits beside the pin.
# The port's other loads move behind a buffer of their own, and the short net keeps its shape.
set reset_copies {}
foreach {port_name pattern} $reset_copies_at_pin {
    set bterm [$block findBTerm $port_name]
    set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set net [[lindex [lmap iterm [$port_buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set copy_flops {}
    set other_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $pattern [$inst getName]]} {
            lappend copy_flops $inst
        } else {
            lappend other_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $copy_flops]} { error "place: no register $pattern on $port_name" }
    set location [pin_location $bterm]
    insert_buffer -buffer_cell $port_buffer_master -load_pins $other_pins -location $location \
        -buffer_name ${port_name}_tree -net_name ${port_name}_tree
    foreach inst $copy_flops { fix_near $inst {*}$location }
    $net setDoNotTouch 1
    lappend reset_copies {*}$copy_flops
    puts "place: [llength $copy_flops] reset copy flops at $port_name, [llength $other_pins] loads behind ${port_name}_tree"
}

# tie cells for each constant load
# A tie cell that drives constant register bits across the band gives its far loads too slow an
# edge, so where the settings ask, every load gets a tie cell of its own. The split comes ahead of
# global placement, so that the placer and its routability estimate see the new cells.
if {[info exists split_tie_nets] && $split_tie_nets} {
    repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
    repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
}

# first global placement
# The full adders of the SAD trees and the AOI gates of the region's read multiplexers sat at every
# spot where global routing overflowed, so they keep a free site on both sides while the placer
# spreads them.
set_placement_padding -masters $compressor_masters -left 1 -right 1
set_placement_padding -masters $read_mux_masters -left 1 -right 1
# Routability-driven placement sees the same reserve as global routing and inflates cells where
# its estimate overflows.
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met5 0.1
set routability_options {}
if {[info exists place_routability_target]} {
    lappend routability_options -routability_target_rc_metric $place_routability_target
}
if {[info exists place_routability_check_overflow]} {
    lappend routability_options -routability_check_overflow $place_routability_check_overflow
}
global_placement -timing_driven -routability_driven -density $place_density {*}$routability_options
# Fixed cells ahead of the pins sit closer than the padding, so legalization works without it.
set_placement_padding -masters [concat $compressor_masters $read_mux_masters] -left 0 -right 0
foreach inst $port_buffers { $inst setDoNotTouch 0 }
foreach inst $passthrough_registers { $inst setPlacementStatus PLACED }
foreach inst $reset_copies { $inst setPlacementStatus PLACED }
if {[info exists spare_modules] && $spare_modules} { source flow/spares.tcl }

# scan chains
stitch_scan_chains
foreach bterm [$block getBTerms] {
    if {[string match "$scan_in_port\\\[*" [$bterm getName]]} { buffer_port [$bterm getName] }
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
if {[llength $unbuffered]} { error "place: ports without a buffer of their own: [lrange $unbuffered 0 19]" }


# Placement repairs can leave a buffer without loads.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
puts "place: $removed buffers without loads removed"

# repair and legalization
estimate_parasitics -placement
repair_design -case_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# timing at the slow corner
estimate_parasitics -placement
file mkdir $build_dir/reports
proc clock_slack {clock corner} {
    set worst [find_timing_paths -path_group $clock -path_delay max -scenes $corner -group_path_count 1]
    set worst [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set total 0.0
    set ends [find_timing_paths -path_group $clock -path_delay max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path_end $ends { set total [expr {$total + [get_property $path_end slack]}] }
    list $worst $total [llength $ends]
}
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__se?df} $master]} { incr scan_flops }
    if {[regexp {__s?dlclkp} $master]} { incr clock_gates }
}
puts "place: timed with $scan_flops scan flops, $clock_gates clock gates, derates and uncertainty"
foreach clock {core_clk fab_clk} {
    lassign [clock_slack $clock ss] worst total count
    puts [format "place: %s setup at ss: WNS %.3f ns, TNS %.2f ns, %d failing ends" $clock $worst $total $count]
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/place_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $build_dir/reports/place_hold_ff.rpt
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/place_electrical.rpt
report_design_area

save_stage 6_place
write_verilog -remove_cells [list $tap_master] $build_dir/6_place.v
source flow/gate.tcl
