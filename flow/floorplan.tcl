# Floorplan: outline, macro rows, channels and pins

source flow/load.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "expected 8 SRAM macros, found [llength $macros]"
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
# A revision in a released socket keeps that socket's core, whatever its own cell area.
if {[info exists core_size]} { lassign $core_size core_width core_height }
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%% utilization)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# A margin given for x and y apart puts the core's corner on the site grid.
lassign [concat $core_margin $core_margin] margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# macro rows
proc find_macro {wrapper} {
    set found {}
    foreach inst $::macros {
        if {[string match "*$wrapper.u_sram" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "no single SRAM under $wrapper: [llength $found] found" }
    return [lindex $found 0]
}

# Spare width is shared by the three inner gaps and the two row ends. Each macro origin then moves onto
# the met4 strap pitch in x and the met5 strap pitch in y, counted from the core origin, so that the
# straps cross every macro alike. A small y shift on top puts the macro's met3 pins on met3 tracks.
# Its met4 pins lie on the macro's own 5 nm grid in many phases of the met4 pitch, so no x origin puts
# them all on tracks, and x stays on the strap pitch.
proc on_pitch {value origin pitch {rounding round}} {
    expr {$origin + [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch}]] * $pitch}
}
proc met3_track_shift {inst} {
    set layer [[[ord::get_db] getTech] findLayer met3]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set pitch [lindex [$grid getGridY] 1]
    incr pitch -[lindex [$grid getGridY] 0]
    set origin [lindex [$grid getGridY] 0]
    set shifts {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met3"} continue
                set pin [$iterm getBBox]
                set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
                lappend shifts [expr {($origin - $middle) % $pitch}]
            }
        }
    }
    set shifts [lsort -unique -integer $shifts]
    if {[llength $shifts] != 1} { error "met3 pins of [$inst getName] need shifts $shifts to reach the tracks" }
    return [lindex $shifts 0]
}
proc place_row {wrappers orient y_of rounding} {
    global block core_x0 core_y0 core_width macro_gap_min macro_edge_min met4_pitch met5_pitch
    set core [$block getCoreArea]
    set origin_x [um [$core xMin]]
    set origin_y [um [$core yMin]]
    set insts [lmap wrapper $wrappers { find_macro $wrapper }]
    set widths [lmap inst $insts { um [[$inst getMaster] getWidth] }]
    set spare [expr {$core_width - [tcl::mathop::+ {*}$widths]}]
    set gap [expr {max($macro_gap_min, $spare / 5.0)}]
    set edge [expr {($spare - 3 * $gap) / 2.0}]
    set x [expr {$core_x0 + $edge}]
    set previous_end ""
    set index 0
    foreach inst $insts width $widths {
        set height [um [[$inst getMaster] getHeight]]
        set x [on_pitch $x $origin_x $met4_pitch]
        if {$previous_end ne "" && $x - $previous_end < $macro_gap_min} {
            set x [expr {$x + $met4_pitch}]
        }
        # A row derived together with its strap pitch gives each origin in pitches.
        if {[info exists ::macro_origins]} {
            set x [expr {$origin_x + [lindex $::macro_origins $index] * $met4_pitch}]
            if {$previous_end ne "" && $x - $previous_end < $macro_gap_min - 0.005} {
                error [format "gap of %.2f um west of [$inst getName], %.1f needed" [expr {$x - $previous_end}] $macro_gap_min]
            }
        }
        incr index
        set y [on_pitch [apply [list {height} $y_of] $height] $origin_y $met5_pitch $rounding]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set y [expr {$y + [um [met3_track_shift $inst]]}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set previous_end [expr {$x + $width}]
        set x [expr {$previous_end + $gap}]
    }
    set east_edge [expr {[um [$core xMax]] - $previous_end}]
    set west_edge [expr {[um [[[lindex $insts 0] getBBox] xMin]] - $origin_x}]
    if {min($east_edge, $west_edge) < $macro_edge_min} {
        error [format "macro row does not fit: %.1f and %.1f um at the row ends, %.1f needed" \
            $west_edge $east_edge $macro_edge_min]
    }
}

# The outer channels stay at least as wide as planned.
place_row $north_row $north_orient [format {expr {%f - %f - $height}} $core_y1 $outer_channel] floor
place_row $south_row $south_orient [format {expr {%f + %f}} $core_y0 $outer_channel] ceil

# the central band and the gaps, as the macros left them
proc macro_box {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}
set band_y0 [tcl::mathfunc::max {*}[lmap wrapper $south_row { lindex [macro_box $wrapper] 3 }]]
set band_y1 [tcl::mathfunc::min {*}[lmap wrapper $north_row { lindex [macro_box $wrapper] 1 }]]
proc row_gaps {wrappers} {
    set gaps {}
    foreach left [lrange $wrappers 0 end-1] right [lrange $wrappers 1 end] {
        lappend gaps [list [lindex [macro_box $left] 2] [lindex [macro_box $right] 0]]
    }
    return $gaps
}
set row_gaps(top) [row_gaps $north_row]
set row_gaps(bottom) [row_gaps $south_row]
# the strips between the core edge and each row's first and last macro
foreach side {top bottom} wrappers [list $north_row $south_row] {
    set row_ends($side) [list [list $core_x0 [lindex [macro_box [lindex $wrappers 0]] 0]] \
        [list [lindex [macro_box [lindex $wrappers end]] 2] $core_x1]]
}
proc row_span {side where} {
    switch $where {
        west { lindex $::row_ends($side) 0 }
        east { lindex $::row_ends($side) 1 }
        default { lindex $::row_gaps($side) $where }
    }
}
puts [format "floorplan: central band %.1f to %.1f um" $band_y0 $band_y1]

# halos and channels
proc add_blockage {x0 y0 x1 y1 soft} {
    set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    if {$soft} { $blockage setSoft }
}
foreach wrapper [concat $north_row $south_row] {
    lassign [macro_box $wrapper] x0 y0 x1 y1
    add_blockage [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}] 0
}
if {$channel_blockage eq "soft"} {
    foreach side {top bottom} wrappers [list $north_row $south_row] {
        set boxes [lmap wrapper $wrappers { macro_box $wrapper }]
        set row_y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set row_y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        set y0 [expr {$side eq "top" ? $row_y0 : $core_y0}]
        set y1 [expr {$side eq "top" ? $core_y1 : $row_y1}]
        add_blockage $core_x0 $y0 [lindex $boxes 0 0] $y1 1
        add_blockage [lindex $boxes end 2] $y0 $core_x1 $y1 1
        foreach gap $row_gaps($side) { add_blockage [lindex $gap 0] $y0 [lindex $gap 1] $y1 1 }
        set outer_y0 [expr {$side eq "top" ? $row_y1 : $core_y0}]
        set outer_y1 [expr {$side eq "top" ? $core_y1 : $row_y0}]
        add_blockage $core_x0 $outer_y0 $core_x1 $outer_y1 1
    }
} elseif {$channel_blockage eq "gaps"} {
    # the gaps between macros alone, from the band to the outer channel
    foreach side {top bottom} wrappers [list $north_row $south_row] {
        set boxes [lmap wrapper $wrappers { macro_box $wrapper }]
        set row_y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set row_y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        foreach gap $row_gaps($side) { add_blockage [lindex $gap 0] $row_y0 [lindex $gap 1] $row_y1 1 }
    }
}

# pins
proc ports_matching {patterns direction} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$direction ne "any" && [string tolower [$bterm getIoType]] ne $direction} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

set placed_ports {}
foreach {pattern where} $pin_gaps {
    lassign $where side gap_index direction
    if {$direction eq ""} { set direction any }
    set names [ports_matching [list $pattern] $direction]
    if {![llength $names]} { error "no port matches $pattern" }
    lassign [row_span $side $gap_index] x0 x1
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $x0 $x1]
    lappend placed_ports {*}$names
}
proc bit_order {names} {
    set keyed [lmap name $names {
        list [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}] $name
    }]
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
foreach {pattern side} $passthrough_pins {
    set names [bit_order [ports_matching [list $pattern] any]]
    if {![llength $names]} { error "no port matches $pattern" }
    if {[info exists passthrough_bit_rows] && $passthrough_bit_rows} {
        # each pin at the height of its stage registers, evenly over the span about the core's middle
        set middle [expr {($core_y0 + $core_y1) / 2.0}]
        set step [expr {max($row_height, $passthrough_span / [llength $names])}]
        set first [expr {$middle - [llength $names] * $step / 2.0}]
        foreach name $names {
            set_io_pin_constraint -pin_names [list $name] -region [format "%s:%.2f-%.2f" $side $first \
                [expr {$first + $step}]]
            set first [expr {$first + $step}]
        }
    } else {
        set_io_pin_constraint -pin_names $names -group -order -region [format "%s:%.2f-%.2f" $side \
            [expr {$band_middle - $passthrough_pin_span / 2}] [expr {$band_middle + $passthrough_pin_span / 2}]]
    }
    lappend placed_ports {*}$names
}
foreach {side patterns} $pin_edges {
    if {$side ni {left right}} continue
    set names [lmap name [ports_matching $patterns any] { expr {$name in $placed_ports ? [continue] : $name} }]
    if {![llength $names]} { error "no port matches $patterns" }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $band_y0 $band_y1]
    lappend placed_ports {*}$names
}
set unplaced [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $placed_ports} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports without an edge: $unplaced" }
if {![info exists pin_min_tracks]} { set pin_min_tracks 2 }
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_tracks -min_distance_in_tracks

save_stage 2_floorplan
