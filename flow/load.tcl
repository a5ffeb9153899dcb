# Libraries and the saved database of the previous stage

source flow/settings.tcl

proc read_libraries {} {
    global tech_lef cell_lef macro_lefs corners cell_lib_dir sram_masters views_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    define_corners {*}[dict keys $corners]
    dict for {corner libs} $corners {
        foreach lib $libs { read_liberty -corner $corner [file join $cell_lib_dir $lib] }
        foreach master $sram_masters { read_liberty -corner $corner [file join $views_dir ${master}_$corner.lib] }
    }
}

proc read_stage {stage} {
    global build_dir
    read_libraries
    read_db [file join $build_dir $stage.odb]
}

proc save_stage {stage} {
    global build_dir
    write_db [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
}

# Every query of the SDC must find something: a name that matches nothing counts as a fault.
proc read_constraints {sdc} {
    global platform_dir dont_use_cells
    set ::sdc_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::sdc_query_$query
        proc $query {args} [format {
            set found [uplevel 1 [list ::sdc_query_%1$s {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::sdc_misses "%1$s $args" }
            return $found
        } $query]
    }
    set failed [catch { read_sdc $sdc } message]
    foreach query $queries {
        rename $query {}
        rename ::sdc_query_$query $query
    }
    if {$failed} { error $message }
    foreach miss $::sdc_misses { puts "sdc: matches nothing: $miss" }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    return [llength $::sdc_misses]
}
