# Spare modules, inserted after the first global placement and ahead of scan stitching

set cell_prefix sky130_fd_sc_hd__
set halo [expr {int($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# standard-cell area
# Points on a 10 um grid over the core, less the macros and their halos. A module centre keeps
# spare_margin from every keep-out and from the core edge, so that the whole module fits beside it.
proc area_points {margin} {
    global core keep_outs dbu
    set step [expr {int(10.0 * $dbu)}]
    set edge [expr {int($margin * $dbu)}]
    set points {}
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge} continue
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
            if {$y < [$core yMin] + $edge || $y > [$core yMax] - $edge} continue
            set inside 0
            foreach box $keep_outs {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 - $edge && $x < $x1 + $edge && $y > $y0 - $edge && $y < $y1 + $edge} { set inside 1; break }
            }
            if {!$inside} { lappend points [list $x $y] }
        }
    }
    return $points
}
set area [area_points 0.0]
set centre_points [area_points $spare_margin]

proc nearest {points x y} {
    set best ""
    set best_distance 1e30
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} { set best $point; set best_distance $distance }
    }
    list $best $best_distance
}

proc within {points x y distance} {
    lmap point $points {
        expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $distance ? $point : [continue]}
    }
}

# module grid
# Modules stand in rows along each free band across the core: one row along each outer channel and
# staggered rows over the central band, spare_edge from its macros and at most spare_row_pitch
# apart. Within a row they are as far apart as spare_reach allows at that row pitch and edge
# distance. Each gap between macros and each row end, from the core edge to the band, gets two.
set south_keep_outs {}
set north_keep_outs {}
foreach box $keep_outs {
    set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    if {$middle < ([$core yMin] + [$core yMax]) / 2} { lappend south_keep_outs $box } else { lappend north_keep_outs $box }
}
proc lowest {boxes index} { tcl::mathfunc::min {*}[lmap box $boxes { lindex $box $index }] }
proc highest {boxes index} { tcl::mathfunc::max {*}[lmap box $boxes { lindex $box $index }] }
set free_bands [list \
    [list [$core yMin] [lowest $south_keep_outs 1]] \
    [list [highest $south_keep_outs 3] [lowest $north_keep_outs 1]] \
    [list [highest $north_keep_outs 3] [$core yMax]]]

set reach [expr {$spare_reach * $dbu}]
set edge [expr {$spare_edge * $dbu}]
set row_pitch_max [expr {$spare_row_pitch * $dbu}]
set width [expr {double([$core dx])}]
set grid {}
foreach band $free_bands {
    lassign $band y0 y1
    set height [expr {double($y1 - $y0)}]
    if {$height <= 2 * $edge} {
        set rows 1
        set row_pitch 0.0
        set half_pitch [expr {sqrt($reach ** 2 - ($height / 2) ** 2)}]
    } else {
        set rows [expr {1 + int(ceil(($height - 2 * $edge) / $row_pitch_max))}]
        set row_pitch [expr {($height - 2 * $edge) / ($rows - 1)}]
        set half_pitch [expr {min(sqrt($reach ** 2 - $edge ** 2), sqrt(2 * $row_pitch * $reach - $row_pitch ** 2))}]
    }
    set columns [expr {int(ceil($width / (2 * $half_pitch)))}]
    set pitch [expr {$width / $columns}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$rows == 1 ? ($y0 + $y1) / 2.0 : $y0 + $edge + $row * $row_pitch}]
        set shift [expr {$row % 2 ? 0.0 : 0.5}]
        for {set column 0} {$column < $columns + $row % 2} {incr column} {
            lappend grid [list [expr {[$core xMin] + ($column + $shift) * $pitch}] $y]
        }
    }
}
# A strip narrower than spare_strip_width gets modules of the narrow kind at its middle, where the
# settings plan one.
set band [lindex $free_bands 1]
set strip_centres {}
foreach row_boxes [list $south_keep_outs $north_keep_outs] y0 [list [$core yMin] [lindex $band 1]] \
        y1 [list [lindex $band 0] [$core yMax]] {
    set x0 [$core xMin]
    foreach box [concat [lsort -integer -index 0 $row_boxes] [list [list [$core xMax]]]] {
        if {[lindex $box 0] > $x0} {
            set x [expr {($x0 + [lindex $box 0]) / 2.0}]
            set points [list [list $x [expr {$y0 + 0.25 * ($y1 - $y0)}]] [list $x [expr {$y0 + 0.75 * ($y1 - $y0)}]]]
            if {[info exists spare_strip_kind] && [lindex $box 0] - $x0 < $spare_strip_width * $dbu} {
                lappend strip_centres {*}$points
            } else {
                lappend grid {*}$points
            }
        }
        set x0 [lindex $box 2]
    }
}
set centres {}
foreach point $grid {
    set centre [lindex [nearest $centre_points {*}$point] 0]
    if {$centre ni $centres} { lappend centres $centre }
}
set grid_modules [llength $centres]

# Where the grid still leaves a point of the area farther than spare_reach from every module, a
# module goes to the free centre within reach of that point that covers most of the points left.
set distances [lmap point $area { lindex [nearest [concat $centres $strip_centres] {*}$point] 1 }]
while {1} {
    set worst ""
    set worst_distance 0.0
    foreach point $area distance $distances {
        if {$distance > $worst_distance} { set worst $point; set worst_distance $distance }
    }
    if {$worst_distance <= $reach} break
    set open [lmap point $area distance $distances { expr {$distance > $reach ? $point : [continue]} }]
    set best ""
    set best_count -1
    foreach candidate [within $centre_points {*}$worst $reach] {
        set count [llength [within $open {*}$candidate $reach]]
        if {$count > $best_count} { set best $candidate; set best_count $count }
    }
    if {$best eq ""} { error "spares: no module centre within reach of ([join $worst {, }])" }
    lappend centres $best
    set distances [lmap point $area distance $distances {
        expr {min($distance, hypot([lindex $point 0] - [lindex $best 0], [lindex $point 1] - [lindex $best 1]))}
    }]
}
set filled [expr {[llength $centres] - $grid_modules}]

# A module whose every point another module also reaches is dropped, the last placed first.
set cover [lmap point $area { llength [within [concat $centres $strip_centres] {*}$point $reach] }]
set index_of [dict create]
set index 0
foreach point $area { dict set index_of $point $index; incr index }
set dropped 0
for {set module [expr {[llength $centres] - 1}]} {$module >= 0} {incr module -1} {
    set indices [lmap point [within $area {*}[lindex $centres $module] $reach] { dict get $index_of $point }]
    if {[llength [lmap index $indices { expr {[lindex $cover $index] < 2 ? $index : [continue]} }]]} continue
    foreach index $indices { lset cover $index [expr {[lindex $cover $index] - 1}] }
    set centres [lreplace $centres $module $module]
    incr dropped
}
set farthest [tcl::mathfunc::max {*}[lmap point $area { lindex [nearest [concat $centres $strip_centres] {*}$point] 1 }]]
puts [format "spares: %d modules (%d on the grid, %d added at gaps, %d dropped), farthest point %.1f um" \
    [llength $centres] $grid_modules $filled $dropped [expr {$farthest / $dbu}]]
if {[llength $strip_centres]} {
    puts "spares: [llength $strip_centres] narrow modules in the strips, numbered from $spare_strip_base"
}

# clock of each module
# A module's flops take the clock of most of the 12 scan flops nearest its centre, so that modules
# among the fabric units get fab_clk.
set flop_clocks {}
foreach clock {core_clk fab_clk} {
    foreach inst [clock_sinks [[$block findBTerm $clock] getNet]] {
        lassign [$inst getLocation] x y
        lappend flop_clocks [list $x $y $clock]
    }
}
proc module_clock {x y} {
    global flop_clocks
    set near [lrange [lsort -real -index 0 [lmap flop $flop_clocks {
        list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] [lindex $flop 2]
    }]] 0 11]
    set fabric [llength [lsearch -all -index 1 $near fab_clk]]
    expr {$fabric > [llength $near] / 2 ? "fab_clk" : "core_clk"}
}

# scan enable as the stitched flops see it
set scan_enable ""
foreach inst [$block getInsts] {
    if {[regexp {__sdf} [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$scan_enable eq ""} { error "spares: no scan flop to take the scan enable from" }

# modules
# One tie cell a module holds every spare input: gate inputs and flop D low, flop resets high.
# Gates, diodes, ties and tie nets are dont_touch. Flops stay free, so that the tree builder takes
# their clock pins, and hang on the root of their clock until then.
build_site_map
foreach inst $passthrough_registers {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set counts [dict create]
set module 0
set strip_index 0
foreach centre [concat $centres $strip_centres] {
    lassign $centre x y
    set kind [lindex $spare_kinds [expr {2 * ($module % ([llength $spare_kinds] / 2)) + 1}]]
    if {$module >= [llength $centres]} {
        set kind $spare_strip_kind
        set module [expr {$spare_strip_base + $strip_index}]
        incr strip_index
    }
    set clock [module_clock $x $y]
    set clock_net [[$block findBTerm $clock] getNet]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set tie [odb::dbInst_create $block [$db findMaster $cell_prefix$spare_tie] spare_${module}_tie]
    set low [odb::dbNet_create $block spare_${module}_low]
    set high [odb::dbNet_create $block spare_${module}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    fix_near $tie {*}$location
    $tie setDoNotTouch 1

    foreach cell $kind {
        set inst [odb::dbInst_create $block [$db findMaster $cell_prefix$cell] spare_${module}_$cell]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK     { $iterm connect $clock_net }
                SCE     { $iterm connect $scan_enable }
                SCD     {}
                RESET_B { $iterm connect $high }
                default { $iterm connect $low }
            }
        }
        fix_near $inst {*}$location
        if {[regexp {^sdf} $cell]} {
            $inst setPlacementStatus PLACED
            dict incr counts $clock
        } else {
            $inst setDoNotTouch 1
        }
        dict incr counts cells
    }
    foreach net [list $low $high] { $net setDoNotTouch 1 }
    incr module
}
set module_count [expr {[llength $centres] + [llength $strip_centres]}]
puts "spares: [dict get $counts cells] spare cells in $module_count modules, with $module_count tie cells;\
    flops on core_clk [expr {[dict exists $counts core_clk] ? [dict get $counts core_clk] : 0}],\
    on fab_clk [expr {[dict exists $counts fab_clk] ? [dict get $counts fab_clk] : 0}]"
