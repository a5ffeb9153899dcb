# Idle spares by module, nearest first to the registers of one unit. Run in the router with BUILD_DIR,
# FLOW_CONFIG and CHECK_DEF set; UNIT is an instance pattern (default u_core.u_checker.*), RADIUS in um.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set unit [expr {[info exists ::env(UNIT)] ? $::env(UNIT) : "u_core.u_checker.*"}]
set radius [expr {[info exists ::env(RADIUS)] ? $::env(RADIUS) : 700.0}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# An input off the module's tie nets, or an output with a load, makes a spare busy. A spare flop's
# Q drives its scan chain, through hold buffers at times, so only its D and reset pins count for it.
proc busy {inst} {
    set flop [regexp {__sdf} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin in {CLK SCE SCD}} continue
        if {[$iterm isInputSignal] && ![regexp {^spare_\d+_(low|high)$} [$net getName]]} { return 1 }
        if {[$iterm isOutputSignal] && !$flop} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                if {[[$load getMTerm] getName] eq "SCD"} continue
                return 1
            }
        }
    }
    return 0
}

# registers of the unit
set registers {}
foreach inst [$block getInsts] {
    if {[string match $unit [$inst getName]] && [regexp {__s?df} [[$inst getMaster] getName]]} {
        lappend registers [centre $inst]
    }
}
if {![llength $registers]} { error "spare_budget: no register matches $unit" }
set xs [lmap point $registers { lindex $point 0 }]
set ys [lmap point $registers { lindex $point 1 }]
puts [format "spare_budget: %d registers of %s, x %.0f to %.0f um, y %.0f to %.0f um" [llength $registers] $unit \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# modules
set modules [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> module cell] && $cell ne "tie"} {
        dict lappend modules $module $inst
    }
}
set rows {}
dict for {module members} $modules {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set nearest 1e30
    foreach point $registers {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$nearest > $radius} continue
    set idle {}
    set used {}
    foreach inst $members {
        regsub {^spare_\d+_} [$inst getName] {} cell
        if {[busy $inst]} { lappend used $cell } else { lappend idle $cell }
    }
    lappend rows [list $nearest $module $x $y [lsort $idle] [lsort $used]]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row nearest module x y idle used
    puts [format "spare_budget: module %d at %.0f %.0f um, %.0f um from the nearest register; idle %d {%s}; used %d {%s}" \
        $module $x $y $nearest [llength $idle] [join $idle] [llength $used] [join $used]]
}
