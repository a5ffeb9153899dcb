# Spare cells of a layout against the spare plan in the configuration's settings. Run in the router:
#   router -exit scripts/check_spares.tcl, with BUILD_DIR, FLOW_CONFIG and CHECK_DEF set. Exits with an error on any miss.
# SPARE_USED may name a file of the spares that a metal-only change put to use, one a line.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set figures {}
proc fault {text} { lappend ::faults $text }
proc report {} {
    dict for {name value} $::figures { puts "check_spares: $name $value" }
    foreach text [lrange $::faults 0 199] { puts "check_spares: FAIL $text" }
    if {[llength $::faults] > 200} { puts "check_spares: FAIL [expr {[llength $::faults] - 200}] more" }
    if {[llength $::faults]} { error "check_spares: [llength $::faults] misses" }
    puts "check_spares: all targets met"
}
if {![info exists spare_kinds]} {
    fault "no spare plan in the settings of $::env(FLOW_CONFIG)"
    report
}
set cell_prefix sky130_fd_sc_hd__
proc is_flop {inst} { regexp {__s?e?df} [[$inst getMaster] getName] }
proc is_tie {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}
}
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        expr {[$iterm getIoType] eq $direction ? $iterm : [continue]}
    }
}

# spares in use
# A listed spare is reported and left out of the tie and load rules, but must really be in use.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { dict set used [string trim $line] 1 }
    }
    close $channel
}

# spares by module
set modules [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr standard_cells
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> module cell]} { dict lappend modules $module [list $cell $inst] }
}
set spare_count 0
set by_master [dict create]
set spare_flops {}
set centres {}
set kind_count [expr {[llength $spare_kinds] / 2}]
foreach module [lsort -integer [dict keys $modules]] {
    set members [dict get $modules $module]
    set cells [lsort [lmap member $members { expr {[lindex $member 0] eq "tie" ? [continue] : [lindex $member 0]} }]]
    set planned [lsort [lindex $spare_kinds [expr {2 * ($module % $kind_count) + 1}]]]
    if {[info exists spare_strip_base] && $module >= $spare_strip_base} { set planned [lsort $spare_strip_kind] }
    if {$cells ne $planned} { fault "module $module holds {$cells}, planned {$planned}" }
    set ties 0
    set x 0.0
    set y 0.0
    foreach member $members {
        lassign $member cell inst
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left + [[$inst getMaster] getWidth] / 2.0}]
        set y [expr {$y + $bottom + [[$inst getMaster] getHeight] / 2.0}]
        if {$cell eq "tie"} {
            incr ties
            if {$master ne "$cell_prefix$spare_tie"} { fault "[$inst getName] is $master, planned $spare_tie" }
            continue
        }
        # Repair may size a spare flop, which is left free for the tree builder, but not change its function.
        regsub {_\d+$} $cell {} function
        if {[is_flop $inst] ? ![regexp "^$cell_prefix${function}_\\d+\$" $master] : $master ne "$cell_prefix$cell"} {
            fault "[$inst getName] is $master"
        }
        incr spare_count
        dict incr by_master $cell
        if {[is_flop $inst]} { lappend spare_flops $inst }
    }
    if {$ties != 1} { fault "module $module has $ties tie cells" }
    lappend centres [list [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}]]
}
set module_count [dict size $modules]
dict set figures modules $module_count
dict set figures spare_cells $spare_count
dict set figures by_cell [lsort -stride 2 -index 0 $by_master]
if {!$module_count} { fault "no spare module" }

# Every function that the plan names must stand in at least every second module, whatever the
# settings' module kinds hold.
set functions {
    inverter {^(clk)?inv_} buffer {^(clk)?buf_} nand {^nand} nor {^nor} and {^and} or {^or}
    aoi {^a\d+oi_} oai {^o\d+ai_} xor {^xor} xnor {^xnor} mux {^mux2i?_} "scan flop" {^sdf} diode {^diode_}
}
set function_counts {}
foreach {function pattern} $functions {
    set count 0
    dict for {cell number} $by_master { if {[regexp $pattern $cell]} { incr count $number } }
    lappend function_counts $function $count
    if {$count < $module_count / 2} {
        fault "$count spare cells of function $function, planned at least [expr {$module_count / 2}]"
    }
}
dict set figures by_function $function_counts

# share of the standard cells
set share [expr {$standard_cells ? 100.0 * $spare_count / $standard_cells : 0.0}]
dict set figures standard_cells $standard_cells
dict set figures share_pct [format %.2f $share]
lassign $spare_share_pct share_low share_high
if {$share < $share_low || $share > $share_high} {
    fault [format "spares are %.2f%% of the standard cells, planned %.1f to %.1f%%" $share $share_low $share_high]
}

# spacing
# The farthest point of the standard-cell area (the core less the macros and their halos, on a 5 um
# grid) from the nearest module centre.
set core [$block getCoreArea]
set halo $macro_halo
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set farthest 0.0
set farthest_point {}
if {[llength $centres]} {
    for {set x [expr {[$core xMin] / double($dbu) + 2.5}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + 5.0}]} {
        for {set y [expr {[$core yMin] / double($dbu) + 2.5}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + 5.0}]} {
            set inside 0
            foreach box $keep_outs {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
            }
            if {$inside} continue
            set nearest 1e30
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
            if {$nearest > $farthest} { set farthest $nearest; set farthest_point [list $x $y] }
        }
    }
}
dict set figures farthest_um [format %.1f $farthest]
if {$farthest > $spare_reach_limit} {
    fault [format "point (%.1f, %.1f) lies %.1f um from the nearest module, limit %.1f" {*}$farthest_point $farthest $spare_reach_limit]
}

# inputs tied, outputs unloaded
proc reaches_port {net pattern {depth 0}} {
    if {$net eq "NULL" || $depth > 64} { return 0 }
    foreach bterm [$net getBTerms] { if {[string match $pattern [$bterm getName]]} { return 1 } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv|bufinv|bufbuf)_} [[[$driver getInst] getMaster] getName]]} { return 0 }
    reaches_port [[[$driver getInst] findITerm A] getNet] $pattern [expr {$depth + 1}]
}
# Loads that a spare flop may have: scan data pins and scan outputs, directly or through the buffers,
# inverter pairs and hold delay cells that repair puts into a chain.
set chain_cells {__((clk)?(buf|inv)|dlygate|dlymetal|clkdlybuf)\w*_\d+$}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc chain_loads_only {net {depth 0}} {
    global scan_out_port
    if {$depth > 32} { return 0 }
    foreach bterm [$net getBTerms] {
        if {![string match "$scan_out_port\\\[*" [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdf} $master] && [[$iterm getMTerm] getName] eq "SCD"} continue
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[regexp $::chain_cells $master]} {
            set next [output_net $inst]
            # A buffer or inverter whose output drives nothing (the flow's antenna loads) carries Q nowhere.
            if {$next eq "NULL" || ([llength [$next getITerms]] == 1 && ![llength [$next getBTerms]])} continue
            if {[chain_loads_only $next [expr {$depth + 1}]]} continue
        }
        return 0
    }
    return 1
}
foreach module [dict keys $modules] {
    foreach member [dict get $modules $module] {
        lassign $member cell inst
        if {$cell eq "tie"} {
            foreach iterm [signal_pins $inst OUTPUT] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                        fault "[$inst getName] also drives [[$load getInst] getName]"
                    }
                }
            }
            continue
        }
        set name [$inst getName]
        foreach iterm [signal_pins $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[is_flop $inst]} {
                switch $pin {
                    CLK { continue }
                    SCD { continue }
                    SCE { if {![reaches_port $net $scan_enable_port]} { fault "$name/SCE is not on $scan_enable_port" }; continue }
                }
            }
            if {![is_tie $net]} {
                if {[dict exists $used $name]} { set busy($name) 1; continue }
                fault "$name/$pin is not tied"
            }
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] && $pin eq "Q"} {
                if {[chain_loads_only $net]} continue
                if {[dict exists $used $name]} { set busy($name) 1; continue }
                fault "$name/Q drives more than the scan chain"
            } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                if {[dict exists $used $name]} { set busy($name) 1; continue }
                fault "$name/$pin is loaded"
            }
        }
    }
}

set used_cells {}
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_} $name]} {
        fault "$name is listed as used but is no spare cell"
    } elseif {![info exists busy($name)]} {
        fault "$name is listed as used but is still tied and unloaded"
    } else {
        lappend used_cells "$name ([[$inst getMaster] getName])"
    }
}
if {[dict size $used]} {
    dict set figures used_spares [llength $used_cells]
    foreach cell $used_cells { puts "check_spares: used $cell" }
}

# flops on a clock tree and on a chain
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
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" && [regexp {__sdf} [[$inst getMaster] getName]]} {
                    lappend found $inst
                } elseif {[regexp $::chain_cells [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}
set chain_of [dict create]
set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $chain_of [$inst getName]]} break
        dict set chain_of [$inst getName] $chain
        set net [[$inst findITerm Q] getNet]
    }
}
# Once the trees stand, no flop hangs on a clock port itself.
set tree_built 1
foreach clock {core_clk fab_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { set tree_built 0 }
    }
}
set on_clock [dict create core_clk 0 fab_clk 0]
set tree_driven 0
foreach inst $spare_flops {
    set name [$inst getName]
    set root [clock_root $inst]
    if {![dict exists $on_clock $root]} {
        fault "$name is clocked from '$root', planned core_clk or fab_clk"
    } else {
        dict incr on_clock $root
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && ![llength [$clock_net getBTerms]]} {
        incr tree_driven
    } elseif {$tree_built} {
        fault "$name is not on the clock tree"
    }
    if {![dict exists $chain_of $name]} {
        fault "$name is in no scan chain"
    } elseif {[dict get $chain_of $name] >= $scan_chains_core && $root ne "fab_clk" ||
              [dict get $chain_of $name] < $scan_chains_core && $root ne "core_clk"} {
        fault "$name on $root is in chain [dict get $chain_of $name]"
    }
}
dict set figures flops_core_clk [dict get $on_clock core_clk]
dict set figures flops_fab_clk [dict get $on_clock fab_clk]
dict set figures flops_behind_tree_cells $tree_driven
dict set figures flops_in_chains [llength [lmap inst $spare_flops { expr {[dict exists $chain_of [$inst getName]] ? 1 : [continue]} }]]

report
