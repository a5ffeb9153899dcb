# Placed design against the floorplan and scan targets of flow/settings.tcl. Run in the router:
#   router -exit scripts/check_placed.tcl, with BUILD_DIR and CHECK_DEF set. Exits with an error on any miss.

source flow/settings.tcl

set utilization_low 45.0
set utilization_high 52.0
# a configuration whose outline a slot fixes has targets of its own
if {[info exists placed_utilization]} { lassign $placed_utilization utilization_low utilization_high }
set aspect_tolerance 0.05
set scan_stitched 1

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set figures {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {double($value) / $::dbu} }
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_flop {inst} { regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName] }
proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName] }

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[$master getName] eq "sky130_fd_sc_hd__fill_1"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
dict set figures utilization_pct [format %.1f $utilization]
dict set figures aspect [format %.3f $aspect]
# The outline is cut at 46% of the synthesized cells and macros. Taps add about a point, scan flops
# half a point, and placement sizing, repair buffers and macro-pin drivers one to two more, so the
# placed figure lies between 45% (rounding of the outline) and 52%; above that the logic has grown
# and the outline must be derived again. A configuration in a fixed slot gives its own window.
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fault [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
}
if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
    fault [format "aspect %.3f, planned %.2f" $aspect $aspect_ratio]
}

# the die against the slot
set die_box [$block getDieArea]
dict set figures die_um [format "%.2f x %.2f" [um [$die_box dx]] [um [$die_box dy]]]
if {[info exists slot_size]} {
    lassign $slot_size slot_width slot_height
    if {[um [$die_box dx]] > $slot_width || [um [$die_box dy]] > $slot_height} {
        fault [format "die %.2f x %.2f um is outside the slot of %.0f x %.0f um" \
            [um [$die_box dx]] [um [$die_box dy]] $slot_width $slot_height]
    }
    if {[um [$die_box dx]] * [um [$die_box dy]] > $slot_width * $slot_height} {
        fault [format "die area %.0f um2 is over the slot's %.0f um2" \
            [expr {[um [$die_box dx]] * [um [$die_box dy]]}] [expr {$slot_width * $slot_height}]]
    }
}

# macro rows
proc find_macro {wrapper} {
    foreach inst $::macros {
        if {[string match "*$wrapper.u_sram" [$inst getName]]} { return $inst }
    }
    fault "no SRAM under $wrapper"
    return ""
}
set met3_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer met3]]
set met3_track_origin 0
set met3_track_pitch 0
if {$met3_grid ne "NULL"} {
    set met3_track_origin [lindex [$met3_grid getGridY] 0]
    set met3_track_pitch [expr {[lindex [$met3_grid getGridY] 1] - $met3_track_origin}]
}
set row_gaps(top) {}
set row_gaps(bottom) {}
foreach side {top bottom} wrappers [list $north_row $south_row] orient [list $north_orient $south_orient] {
    set previous ""
    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        if {$inst eq ""} continue
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { fault "$wrapper is [$inst getOrient], planned $orient" }
        set channel [expr {$side eq "top" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
        # The floorplan moves each row away from its edge onto the met5 strap pitch.
        if {$channel < $outer_channel - 0.5 || $channel > $outer_channel + $met5_pitch + 0.5} {
            fault [format "%s leaves an outer channel of %.1f um, planned %.1f to %.1f" $wrapper $channel \
                $outer_channel [expr {$outer_channel + $met5_pitch}]]
        }
        # origin on the strap pitch, met3 pins on met3 tracks
        lassign [$inst getLocation] x y
        set offset_x [expr {($x - [$core xMin]) % int(round($met4_pitch * $dbu))}]
        set offset_y [expr {($y - [$core yMin]) % int(round($met5_pitch * $dbu))}]
        if {$offset_x != 0} { fault [format "%s origin is %.3f um off the met4 strap pitch" $wrapper [um $offset_x]] }
        if {$offset_y >= int(round(0.68 * $dbu))} {
            fault [format "%s origin is %.3f um off the met5 strap pitch" $wrapper [um $offset_y]]
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set layers [lsort -unique [lmap shape [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] { $mpin getGeometry }]] {
                [$shape getTechLayer] getName }]]
            if {$layers ne "met3"} continue
            if {$met3_track_pitch == 0} { fault "no met3 tracks to hold the pins of $wrapper to"; break }
            set pin [$iterm getBBox]
            set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {($middle - $met3_track_origin) % $met3_track_pitch} {
                fault [format "%s/%s lies %.3f um off the met3 tracks" $wrapper [[$iterm getMTerm] getName] \
                    [um [expr {($middle - $met3_track_origin) % $met3_track_pitch}]]]
            }
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$gap < $macro_gap_min - 0.005} { fault [format "gap of %.2f um west of %s" $gap $wrapper] }
            lappend row_gaps($side) [list [um [[$previous getBBox] xMax]] [um [$box xMin]]]
        } else {
            set row_ends($side) [list [list [um [$core xMin]] [um [$box xMin]]]]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "$wrapper is not fixed" }
        set previous $inst
    }
    if {$previous ne ""} {
        lappend row_ends($side) [list [um [[$previous getBBox] xMax]] [um [$core xMax]]]
        foreach end $row_ends($side) {
            set width [expr {[lindex $end 1] - [lindex $end 0]}]
            if {$width < $macro_edge_min - 0.005} {
                fault [format "%s row end at %.1f um is %.2f um wide, planned at least %.1f" $side [lindex $end 0] $width $macro_edge_min]
            }
        }
    }
}
if {[llength $macros] != 8} { fault "[llength $macros] macros, planned 8" }

# keep-outs: no cell in a macro halo, and blockages over gaps and outer channels
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [expr {int($macro_halo * $dbu)}]
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fault "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}
set soft_blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]} }]
foreach side {top bottom} {
    foreach gap $row_gaps($side) {
        set middle [expr {int(([lindex $gap 0] + [lindex $gap 1]) / 2.0 * $dbu)}]
        set covered 0
        foreach box $soft_blockages {
            if {[$box xMin] <= $middle && $middle <= [$box xMax]} { set covered 1 }
        }
        if {$channel_blockage eq "soft" && !$covered} { fault "no blockage over the $side gap at [lindex $gap 0] um" }
    }
}

# pins by edge and gap
set die [$block getDieArea]
set band_y0 [tcl::mathfunc::max {*}[lmap inst [lmap wrapper $south_row { find_macro $wrapper }] { um [[$inst getBBox] yMax] }]]
set band_y1 [tcl::mathfunc::min {*}[lmap inst [lmap wrapper $north_row { find_macro $wrapper }] { um [[$inst getBBox] yMin] }]]
proc pin_side {bterm} {
    set die $::die
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} { return "" }
    set box [lindex [$box getBoxes] 0]
    lassign [center $box] x y
    set distances [list left [expr {$x - [um [$die xMin]]}] right [expr {[um [$die xMax]] - $x}] \
        bottom [expr {$y - [um [$die yMin]]}] top [expr {[um [$die yMax]] - $y}]]
    list [lindex [lsort -stride 2 -index 1 -real $distances] 0] $x $y [[$box getTechLayer] getName]
}
set pins_checked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set planned ""
    foreach {side patterns} $pin_edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { set planned $side } }
    }
    lassign [pin_side $bterm] side x y layer
    if {$planned eq ""} { fault "$name has no planned edge"; continue }
    if {$side ne $planned} { fault "$name is on the $side edge, planned $planned"; continue }
    if {$layer ni [list $pin_hor_layer $pin_ver_layer]} { fault "$name is on $layer" }
    if {$side in {left right} && ($y < $band_y0 || $y > $band_y1)} {
        fault [format "%s at y %.1f is outside the central band" $name $y]
    }
    foreach {pattern where} $pin_gaps {
        lassign $where gap_side index direction
        if {![string match $pattern $name]} continue
        if {$direction ne "" && [string tolower [$bterm getIoType]] ne $direction} continue
        switch $index {
            west { lassign [lindex $row_ends($gap_side) 0] x0 x1 }
            east { lassign [lindex $row_ends($gap_side) 1] x0 x1 }
            default { lassign [lindex $row_gaps($gap_side) $index] x0 x1 }
        }
        if {$x < $x0 || $x > $x1} { fault [format "%s at x %.1f is not over gap %s" $name $x $index] }
        break
    }
    incr pins_checked
}
dict set figures pins $pins_checked

# routing layers
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$min_routing_layer ne "met1" || $max_routing_layer ne "met5"} {
    fault "signal layers $min_routing_layer to $max_routing_layer, planned met1 to met5"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
            fault "[$net getName] is routed above $max_routing_layer"
            break
        }
    }
}

# scan flops and chains
set flops 0
set plain 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    if {![is_scan_flop $inst]} { incr plain; if {$plain <= 10} { fault "[$inst getName] is not a scan flop" } }
}
if {$plain > 10} { fault "[expr {$plain - 10}] more flops are not scan flops" }
dict set figures flops $flops

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$cell findITerm $input] eq "NULL"} { return "" }
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}
# Repair may have put buffers into the chain.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                    lappend found $inst
                } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            if {$port in [lmap bterm [$current getBTerms] { $bterm getName }]} { return 1 }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}
if {$scan_stitched} {
    set in_chain [dict create]
    set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$bterm eq "NULL"} { fault "no port $scan_in_port\[$chain\]"; continue }
        set net [$bterm getNet]
        set length 0
        set roots {}
        while {1} {
            set next [scan_loads $net]
            if {[llength $next] != 1} break
            set inst [lindex $next 0]
            if {[dict exists $in_chain [$inst getName]]} { fault "chain $chain loops at [$inst getName]"; break }
            dict set in_chain [$inst getName] $chain
            dict set roots [clock_root $inst] 1
            incr length
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} break
        }
        lappend lengths $length
        if {!$length} { fault "chain $chain is not stitched"; continue }
        if {![reaches_port $net "$scan_out_port\[$chain\]"]} { fault "chain $chain does not end at $scan_out_port\[$chain\]" }
        set wanted [expr {$chain < $scan_chains_core ? "core_clk" : "fab_clk"}]
        if {[dict keys $roots] ne [list $wanted]} { fault "chain $chain runs on [dict keys $roots], planned $wanted" }
    }
    if {[dict size $in_chain] != $flops} { fault "[expr {$flops - [dict size $in_chain]}] flops are in no chain" }
    dict set figures chains $lengths
}

# macro-pin drivers and read registers
set driver_worst 0.0
set register_worst 0.0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![regexp {^(\w+)\[\d+\]$} [[$iterm getMTerm] getName] -> bus]} continue
        set where [center [$iterm getBBox]]
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$bus in $driver_pins} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL"} { fault "$pin has no driver"; continue }
            set reach [distance $where [center [$driver getBBox]]]
            set driver_worst [expr {max($driver_worst, $reach)}]
            if {$reach > $driver_reach} { fault [format "%s: driver %.1f um away" $pin $reach] }
            if {[llength [$net getITerms]] != 2} { fault "$pin shares its driver" }
        } elseif {$bus eq "dout1"} {
            if {$net eq "NULL"} continue
            set best ""
            set nets [list $net]
            for {set depth 0} {$depth < 4 && $best eq ""} {incr depth} {
                set next {}
                foreach current $nets {
                    foreach load [$current getITerms] {
                        if {![$load isInputSignal]} continue
                        set cell [$load getInst]
                        if {[is_flop $cell]} {
                            set reach [distance $where [center [$load getBBox]]]
                            if {$best eq "" || $reach < $best} { set best $reach }
                        } elseif {![[$cell getMaster] isBlock]} {
                            foreach out [$cell getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                            }
                        }
                    }
                }
                set nets $next
            }
            if {$best eq ""} { continue }
            set register_worst [expr {max($register_worst, $best)}]
            if {$best > $dout_register_reach} { fault [format "%s: first register %.1f um away" $pin $best] }
        }
    }
}
dict set figures driver_worst_um [format %.1f $driver_worst]
dict set figures dout1_register_worst_um [format %.1f $register_worst]

dict for {name value} $figures { puts "check_placed: $name $value" }
foreach text [lrange $faults 0 299] { puts "check_placed: FAIL $text" }
if {[llength $faults] > 300} { puts "check_placed: FAIL [expr {[llength $faults] - 300}] more" }
if {[llength $faults]} { error "check_placed: [llength $faults] misses" }
puts "check_placed: all targets met"
