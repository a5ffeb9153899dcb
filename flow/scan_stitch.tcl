# Scan stitching by location, after the first global placement

proc clock_sinks {root_net} {
    set flops {}
    set queue [list $root_net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {__se?df} $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {__s?dlclkp} $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $flops
}

proc flop_location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Rows of 40 um, walked east and west in turn.
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_location $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A chain must not end on a flop whose D comes straight from another clock or a port: that would be
# the first stage of a synchronizer, which may feed nothing but its second stage.
proc captures_foreign {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [[$driver getInst] getName]
    expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]}
}

proc drive_scan_out {port_name net} {
    global block driver_master
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] ${port_name}_scan_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
}

proc stitch_scan_chains {} {
    global block scan_chains_core scan_chains_fabric scan_in_port scan_out_port
    set domains [list core_clk $scan_chains_core fab_clk $scan_chains_fabric]
    set domain_of [dict create]
    set sinks [dict create]
    foreach {clock count} $domains {
        set flops [clock_sinks [[$block findBTerm $clock] getNet]]
        dict set sinks $clock $flops
        foreach inst $flops { dict set domain_of [$inst getName] $clock }
    }
    set all_flops [lmap inst [$block getInsts] {
        expr {[regexp {__se?df} [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {[dict size $domain_of] != [llength $all_flops]} {
        error "scan: [llength $all_flops] scan flops, [dict size $domain_of] of them on core_clk or fab_clk"
    }

    set chain 0
    set band [expr {40 * [$block getDbUnitsPerMicron]}]
    foreach {clock count} $domains {
        set by_x [lsort -integer -index 1 [lmap inst [dict get $sinks $clock] {
            list $inst [lindex [flop_location $inst] 0]
        }]]
        set total [llength $by_x]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set flops [snake_order [lmap item [lrange $by_x $first $last] { lindex $item 0 }] $band]
            for {set tail [expr {[llength $flops] - 1}]} {$tail > 0} {incr tail -1} {
                if {![captures_foreign [lindex $flops $tail] $domain_of]} break
            }
            set flops [concat [lrange $flops 0 $tail-1] [lrange $flops $tail+1 end] [list [lindex $flops $tail]]]

            set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
            foreach inst $flops {
                set scan_data [$inst findITerm SCD]
                $scan_data disconnect
                $scan_data connect $previous
                set output [$inst findITerm Q]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
                }
                set previous [$output getNet]
            }
            drive_scan_out "$scan_out_port\[$chain\]" $previous
            puts "scan: chain $chain on $clock, [llength $flops] flops"
            incr chain
        }
    }
}
