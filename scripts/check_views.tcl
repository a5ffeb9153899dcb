# Read-back of the hand-off views: ports in openroad, constraints and parasitics in sta

source flow/views_load.tcl

set step $::env(CHECK_STEP)
set netlist $::env(CHECK_NETLIST)
set faults 0
proc fault {text} {
    incr ::faults
    puts "check_views: FAIL $text"
}

# Runs a command of the timer and counts an error, or a warning that it prints, as a fault.
proc clean_load {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} { fault "$label: $message" }
    foreach line [split $output \n] {
        if {[regexp {^(Warning|Error)} $line]} { fault "$label: $line" }
    }
}

# Ports by name without the bit index: {direction {indices}}, with no indices for a single bit.
proc add_port {ports_var name direction} {
    upvar 1 $ports_var ports
    set direction [string map {bidirect inout} [string tolower $direction]]
    set indices {}
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set name $base
        set indices [list $index]
    }
    if {[dict exists $ports $name]} {
        lassign [dict get $ports $name] known earlier
        if {$known ne $direction} { set direction mixed }
        set indices [concat $earlier $indices]
    }
    dict set ports $name [list $direction $indices]
}

proc bits {indices} {
    if {![llength $indices]} { return "1 bit" }
    set sorted [lsort -integer $indices]
    return "[llength $indices] bits, [lindex $sorted end] to [lindex $sorted 0]"
}

proc describe {ports} {
    set width 0
    dict for {name port} $ports { incr width [expr {max(1, [llength [lindex $port 1]])}] }
    return "$width bits in [dict size $ports] ports"
}

proc compare_ports {label expected found} {
    foreach name [lsort [dict keys $expected]] {
        if {![dict exists $found $name]} { fault "$label: netlist port $name is missing"; continue }
        lassign [dict get $expected $name] direction indices
        lassign [dict get $found $name] other_direction other_indices
        if {$direction ne $other_direction} { fault "$label: $name is $other_direction, the netlist's is $direction" }
        if {[lsort -integer $indices] ne [lsort -integer $other_indices]} {
            fault "$label: $name has [bits $other_indices], the netlist's [bits $indices]"
        }
    }
    foreach name [lsort [dict keys $found]] {
        if {![dict exists $expected $name]} { fault "$label: $name is not a port of the netlist" }
    }
}

proc liberty_libraries {} {
    set libraries {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} { lappend libraries [$iterator next] }
    $iterator finish
    return $libraries
}

proc read_netlist {corner} {
    global netlist design_top
    foreach file [corner_libraries $corner] { clean_load "Liberty $file" [list read_liberty $file] }
    clean_load "netlist $netlist" [list read_verilog $netlist]
    clean_load "netlist $netlist" [list link_design $design_top]
}

if {$step eq "ports"} {
    # netlist against the abstract and each timing model
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_netlist ss

    set lef $::env(CHECK_LEF)
    set pins {}
    set supply_pins {}
    if {[catch {read_lef -lib $lef} message]} { fault "[file tail $lef]: $message" }
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        fault "[file tail $lef]: no macro $design_top"
    } else {
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                add_port supply_pins [$term getName] [$term getIoType]
            } else {
                add_port pins [$term getName] [$term getIoType]
            }
        }
    }
    puts "check_views: [file tail $lef]: [describe $pins], supplies [dict keys $supply_pins]"
    if {![dict size $supply_pins]} { fault "[file tail $lef]: no supply pins" }

    # The netlist's supply ports are those that the abstract names as supplies. A netlist with
    # supply pins has exactly those, one without has none.
    set signals {}
    set supplies {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $supply_pins $name]} {
            add_port supplies $name [get_property $port direction]
        } else {
            add_port signals $name [get_property $port direction]
        }
    }
    puts "check_views: [file tail $netlist]: [describe $signals], supplies [dict keys $supplies]"
    if {![dict size $signals]} { fault "[file tail $netlist]: no ports" }
    if {$::env(CHECK_SUPPLIES)} {
        compare_ports "[file tail $lef] supplies" $supplies $supply_pins
    } elseif {[dict size $supplies]} {
        fault "[file tail $netlist]: supply ports [dict keys $supplies] in a netlist without supplies"
    }
    compare_ports [file tail $lef] $signals $pins

    foreach file $::env(CHECK_LIBERTY) {
        set known [lmap library [liberty_libraries] { $library name }]
        clean_load "Liberty $file" [list read_liberty $file]
        set cell NULL
        foreach library [liberty_libraries] {
            if {[$library name] ni $known} { set cell [$library find_liberty_cell $design_top] }
        }
        if {$cell eq "NULL"} { fault "[file tail $file]: no cell $design_top"; continue }
        set model_ports {}
        set model_supplies {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            set direction [sta::liberty_port_direction $port]
            if {$direction in {power ground}} {
                dict set model_supplies [get_name $port] $direction
            } elseif {[$port has_members]} {
                set members [$port member_iterator]
                while {[$members has_next]} { add_port model_ports [get_name [$members next]] $direction }
                $members finish
            } else {
                add_port model_ports [get_name $port] $direction
            }
        }
        $iterator finish
        compare_ports [file tail $file] $signals $model_ports
        if {[lsort [dict keys $model_supplies]] ne [lsort [dict keys $supply_pins]]} {
            fault "[file tail $file]: supplies [dict keys $model_supplies], the abstract's [dict keys $supply_pins]"
        }
        puts "check_views: [file tail $file]: [describe $model_ports], supplies [dict keys $model_supplies]"
    }
} elseif {$step in {boundary model}} {
    # The timing model against the netlist that it was made from, at the ports. A model holds
    # arcs from the clock ports, so both are timed with a boundary copy of the stand-alone SDC:
    # port delays from the clock's edge at its port (no -reference_pin), no driving cells, and
    # false paths between the clocks in place of the bounds that ignore clock latency (the
    # crossings and core_rst_n's), which no model can carry; those stay sign-off's to judge.
    # A hold false path from a port stays, since the model, written from the same SDC, has no
    # hold arc there either.
    # Each port's worst setup and hold slack must agree; an input that the netlist leaves
    # without a load must have no arc in the model. The clock ports, which time the paths inside,
    # are left out.
    set corner $::env(CHECK_CORNER)
    set boundary_sdc $::env(CHECK_BOUNDARY_SDC)
    set slack_file $::env(CHECK_SLACKS)
    if {$step eq "boundary"} {
        set source [open $::env(CHECK_SDC)]
        set text [string map [list "\\\n" " "] [read $source]]
        close $source
        set kept {}
        set clocks {}
        foreach line [split $text \n] {
            if {[regexp {^\s*set_driving_cell\s} $line]} continue
            if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} continue
            if {[regexp {^\s*set_false_path\s+-hold\s} $line] && ![regexp {^\s*set_false_path\s+-hold\s+-from \[get_ports} $line]} continue
            if {[regexp {^\s*create_clock\s.*get_ports \{?([^\]\}]+)\}?\]} $line -> clock_port]} {
                lappend clocks [string trim $clock_port]
            }
            regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
            if {[regexp {get_pins} $line]} { fault "boundary SDC: a pin remains in: [string range $line 0 80]" }
            lappend kept $line
        }
        lappend kept "set_false_path -from \[get_clocks core_clk\] -to \[get_clocks fab_clk\]"
        lappend kept "set_false_path -from \[get_clocks fab_clk\] -to \[get_clocks core_clk\]"
        if {![llength $clocks]} { fault "boundary SDC: no clock on a port" }
        set target [open $boundary_sdc w]
        puts $target "# clock ports: $clocks"
        puts $target [join $kept \n]
        close $target
        read_netlist $corner
        clean_load "SDC $boundary_sdc" [list read_sdc $boundary_sdc]
        clean_load "SPEF $::env(CHECK_SPEF)" [list read_spef $::env(CHECK_SPEF)]
    } else {
        set source [open $boundary_sdc]
        set text [read $source]
        close $source
        regexp {^# clock ports: ([^\n]*)} $text -> clocks
        # The model session has no SRAM cells, and its top is a wrapper around the model.
        set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*current_design\s|get_lib_cells}]
        set model_sdc [file rootname $boundary_sdc]_model.sdc
        set target [open $model_sdc w]
        puts $target [join $lines \n]
        close $target
        # the wrapper: the model's cell with every port of the netlist's top
        set source [open $netlist]
        set text [read $source]
        close $source
        if {![regexp "module $design_top \\((\[^;\]*)\\);" $text -> header]} {
            fault "[file tail $netlist]: no module $design_top"
        }
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]
        set wrapper "module ${design_top}_model_top ([join $names {, }]);\n"
        foreach name $names {
            if {![regexp "\n\\s*(input|output|inout)\\s*(\\\[\\d+:\\d+\\\])?\\s*$name\\s*;" $text -> direction range]} {
                fault "[file tail $netlist]: no declaration of port $name"
                continue
            }
            append wrapper " $direction $range $name;\n"
        }
        append wrapper " $design_top u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);\nendmodule\n"
        set wrapper_file [file rootname $boundary_sdc]_wrapper.v
        set target [open $wrapper_file w]
        puts -nonewline $target $wrapper
        close $target
        clean_load "Liberty $::env(CHECK_MODEL)" [list read_liberty $::env(CHECK_MODEL)]
        clean_load "wrapper" [list read_verilog $wrapper_file]
        clean_load "wrapper" [list link_design ${design_top}_model_top]
        clean_load "SDC $model_sdc" [list read_sdc $model_sdc]
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        set loads 1
        if {$step eq "boundary" && [get_property $port direction] eq "input"} {
            set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]
        }
        lappend slacks [list $name $loads [get_property $port slack_max] [get_property $port slack_min]]
    }
    if {$step eq "boundary"} {
        set target [open $slack_file w]
        puts $target [join $slacks \n]
        close $target
        puts "check_views: [llength $slacks] ports timed on the netlist, boundary SDC [file tail $boundary_sdc]"
    } else {
        set source [open $slack_file]
        set expected {}
        foreach entry [split [string trim [read $source]] \n] { dict set expected [lindex $entry 0] [lrange $entry 1 end] }
        close $source
        # A model slack above the netlist's is optimism, which the chip would not see; one below is
        # pessimism, which costs the chip margin only. Each has its limit, and pessimism's depends on
        # the port. An input's setup and hold arcs are read at the first index of their tables (no
        # slew on the clock or the data), where they hold the model session's own figure for the
        # port's worst register, so only the two timers' delay calculation on the same SPEF is left.
        # An output's delay is interpolated at the port's load between the first two loads of its
        # table, which reads it a few ps slow.
        set optimism_limit $::env(CHECK_OPTIMISM)
        set pessimism_limits [dict create input $::env(CHECK_PESSIMISM_INPUT) output $::env(CHECK_PESSIMISM_OUTPUT)]
        set most_optimistic {0.0 none}
        set most_pessimistic {0.0 none}
        set compared 0
        foreach entry $slacks {
            lassign $entry name - model_max model_min
            set direction [get_property [get_ports $name] direction]
            if {![dict exists $pessimism_limits $direction]} { fault "$name: no pessimism limit for a port of direction $direction"; continue }
            set pessimism_limit [dict get $pessimism_limits $direction]
            if {![dict exists $expected $name]} { fault "model port $name is not a port of the netlist"; continue }
            lassign [dict get $expected $name] loads netlist_max netlist_min
            dict unset expected $name
            if {!$loads} {
                if {$model_max ne "INF" || $model_min ne "INF"} {
                    fault "$name has no load in the netlist, but arcs in the model (slack $model_max, $model_min)"
                }
                continue
            }
            foreach kind {max min} netlist_slack [list $netlist_max $netlist_min] model_slack [list $model_max $model_min] {
                if {$netlist_slack eq "INF" || $model_slack eq "INF"} {
                    if {$netlist_slack ne $model_slack} {
                        fault "$name $kind slack: netlist $netlist_slack, model $model_slack"
                    }
                    continue
                }
                incr compared
                set difference [expr {$model_slack - $netlist_slack}]
                if {$difference > [lindex $most_optimistic 0]} { set most_optimistic [list $difference "$name $kind"] }
                if {-$difference > [lindex $most_pessimistic 0]} { set most_pessimistic [list [expr {-$difference}] "$name $kind"] }
                if {$difference > $optimism_limit || -$difference > $pessimism_limit} {
                    fault [format "%s %s slack: netlist %+.3f ns, model %+.3f ns (limits +%.0f ps, -%.0f ps)" $name $kind \
                        $netlist_slack $model_slack [expr {$optimism_limit * 1000}] [expr {$pessimism_limit * 1000}]]
                }
            }
        }
        foreach name [dict keys $expected] { fault "netlist port $name is not in the model" }
        if {!$compared} { fault "$::env(CHECK_MODE) $corner: no port slack compared" }
        puts [format "check_views: model %s %s: %d port slacks; model above the netlist by at most %.1f ps (%s, limit %.0f), below by at most %.1f ps (%s, limits %.0f at inputs, %.0f at outputs)" \
            $::env(CHECK_MODE) $corner $compared [expr {[lindex $most_optimistic 0] * 1000}] [lindex $most_optimistic 1] \
            [expr {$optimism_limit * 1000}] [expr {[lindex $most_pessimistic 0] * 1000}] [lindex $most_pessimistic 1] \
            [expr {[dict get $pessimism_limits input] * 1000}] [expr {[dict get $pessimism_limits output] * 1000}]]
    }
} else {
    set corner $::env(CHECK_CORNER)
    set sdc $::env(CHECK_SDC)
    read_netlist $corner

    if {$step eq "timing"} {
        # The SDC stands alone: one flat file of SDC commands, which every corner can read.
        set commands {
            current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
            set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
            set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
            set_max_fanout set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
            set_timing_derate set_disable_timing set_units
        }
        set source [open $sdc]
        set text [string map [list "\\\n" " "] [read $source]]
        close $source
        set number 0
        foreach line [split $text \n] {
            incr number
            if {[regexp {^\s*(#|$)} $line]} continue
            regexp {^\s*(\S+)} $line -> command
            if {$command ni $commands} { fault "[file tail $sdc] command $number is not a plain SDC command: [string range $line 0 60]" }
        }
    }
    clean_load "SDC $sdc" [list read_sdc $sdc]

    # inputs and outputs without a port delay
    sta::redirect_string_begin
    check_setup -verbose -no_input_delay -no_output_delay
    set report [sta::redirect_string_end]
    set open_ports [lsort [lmap line [split $report \n] { if {[regexp {^\s+(\S+)$} $line -> name]} { set name } else continue }]]

    if {$step eq "reference"} {
        set target [open $::env(CHECK_OUT) w]
        puts $target [join $open_ports \n]
        close $target
        puts "check_views: [file tail $sdc] leaves [llength $open_ports] ports without a delay: $open_ports"
    } else {
        set source [open $::env(CHECK_REFERENCE)]
        set expected [lsort [split [string trim [read $source]] \n]]
        close $source
        if {$open_ports ne $expected} {
            fault "[file tail $sdc]: ports without a delay are {$open_ports}, the project's SDC leaves {$expected}"
        }

        clean_load "SPEF $::env(CHECK_SPEF)" [list read_spef $::env(CHECK_SPEF)]
        # A driver without parasitics counts only where its net has a load. Unused SRAM outputs and
        # the spare outputs of tie and antenna cells have none.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        set unannotated 0
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                fault "SPEF: unannotated driver $name is not in the netlist"
                continue
            }
            if {![llength $net]} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {![llength $loads]} continue
            incr unannotated
            if {$unannotated <= 5} { fault "SPEF: no parasitics on $name, which has [llength $loads] loads" }
        }
        if {$unannotated > 5} { fault "SPEF: [expr {$unannotated - 5}] more drivers with loads and no parasitics" }

        set setup [worst_slack -max]
        set hold [worst_slack -min]
        if {abs($setup) > 1e6 || abs($hold) > 1e6} { fault "$::env(CHECK_MODE) $corner: no timed paths" }
        puts [format "check_views: %s %s setup WNS %+.3f ns, hold WNS %+.3f ns" $::env(CHECK_MODE) $corner $setup $hold]
    }
}

if {$faults} {
    puts "check_views: $step: $faults faults"
    exit 1
}
puts "check_views: $step: PASS"
