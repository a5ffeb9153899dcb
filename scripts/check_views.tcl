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
