# Gate on the placed design: constraints, macros and supplies. Any fault ends the run with an error.

set faults {}

# constraints
if {$sdc_misses} { lappend faults "$sdc_misses SDC queries match nothing" }
set setup_report [with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -multiple_clock \
        -loops -generated_clocks
}]
set setup_report $text
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend faults "check_setup is not clean"
}
# Untimed ends that count: output ports and the inputs of registers and macros. Pins that case analysis
# cuts and unread macro outputs are no ends.
set unconstrained [find_timing_paths -unconstrained -path_delay max -group_path_count 1000 -slack_min 1e30]
foreach path_end $unconstrained {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        lappend faults "unconstrained end $name"
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {__s?e?df|__dl} [$master getName]]} {
        lappend faults "unconstrained end $name"
    }
}

# macros
set core [$block getCoreArea]
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net_name [list $power_net $ground_net] {
    if {[catch { check_power_grid -net $net_name } message]} { lappend faults "$net_name: $message" }
}

foreach fault [lrange $faults 0 49] { puts "gate: $fault" }
if {[llength $faults]} { error "gate: [llength $faults] faults" }
puts "gate: clean"
