# Procedures of a repair on a routed layout: extraction, the state of cells and nets, slow nets,
# larger masters, placement of the changed cells and the wires to route again

set rc_rules {ss max ff min}

# Each corner is extracted with the kit's rules for its RC side, and every scene is timed from the SPEFs.
source flow/extract.tcl
proc extract_corners {folder} {
    global rc_rules
    file mkdir $folder
    dict for {corner side} $rc_rules {
        extract_corner $side [file join $folder [corner_label $corner].spef]
    }
    read_corner_parasitics $folder
}

# Each cell's master, place and pins, and each net's pins, to find what a round added, resized or moved.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set states [$net getName] [net_pins $net]
    }
    return $states
}

# {added resized moved removed changed-cells} against earlier states
proc cell_changes {states} {
    set counts {0 0 0 0}
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $states $name]} {
            lset counts 0 [expr {[lindex $counts 0] + 1}]
            lappend changed $inst
            continue
        }
        lassign [dict get $states $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            lset counts 1 [expr {[lindex $counts 1] + 1}]
            lappend changed $inst
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lset counts 2 [expr {[lindex $counts 2] + 1}]
            lappend changed $inst
        }
    }
    dict for {name state} $states {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} { lset counts 3 [expr {[lindex $counts 3] + 1}] }
    }
    list {*}$counts [lsort -unique $changed]
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew < 1e6 && $slew > $worst} { set worst $slew }
    }
    return $worst
}
proc larger_master {master} {
    global dont_use_cells
    if {![regexp {^(.+)_(\d+)$} [$master getName] -> family size]} { return "" }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp {^(.+)_(\d+)$} [$other getName] -> other_family other_size]} continue
            if {$other_family ne $family || $other_size <= $size} continue
            if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
            if {[llength [lmap pattern $dont_use_cells { expr {[string match $pattern [$other getName]] ? 1 : [continue]} }]]} continue
            if {$best eq "" || $other_size < [lindex $best 0]} { set best [list $other_size [$other getName]] }
        }
    }
    lindex $best 1
}

# Places the new and resized cells with every other cell locked, so that only those move. A resized
# cell that was fixed in place (read registers, pass-through stages) is freed for that step.
proc place_changed {states} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        lappend statuses $inst [$inst getPlacementStatus]
        if {[dict exists $states $name] && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } elseif {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        if {$status ni {NONE UNPLACED}} { $inst setPlacementStatus $status }
    }
    check_placement -verbose
}

# Nets whose pins changed or moved lose their wires; returns how many.
proc clear_changed_wires {states nets} {
    set cleared [dict create]
    foreach inst [lindex [cell_changes $states] 4] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set cleared [$net getName] $net }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set cleared $name $net }
    }
    dict for {name net} $cleared {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    dict size $cleared
}
