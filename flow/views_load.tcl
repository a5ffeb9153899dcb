# Libraries and routed database of one revision, for its hand-off views

source flow/load.tcl

set layout_dir $::env(VIEW_LAYOUT)
set handoff_dir [file join $layout_dir handoff]
set handoff_work [file join $handoff_dir work]

# corner: cell library, RC side of the kit's extraction rules
set view_corners {
    ss {sky130_fd_sc_hd__ss_100C_1v60.lib max}
    tt {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
    ff {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}

# The SRAMs have a typical view only, so their timing in every view and at every corner is an estimate.
# The flow makes ss and ff copies of it; the tt copy is made beside the hand-off.
proc sram_view {master corner} {
    global views_dir handoff_work
    set folder [expr {$corner eq "tt" ? $handoff_work : $views_dir}]
    return [file join $folder ${master}_$corner.lib]
}

proc corner_libraries {corner} {
    global cell_lib_dir view_corners sram_masters
    set files [list [file join $cell_lib_dir [lindex [dict get $view_corners $corner] 0]]]
    foreach master $sram_masters { lappend files [sram_view $master $corner] }
    return $files
}

proc read_revision {corner_names} {
    global tech_lef cell_lef macro_lefs layout_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
    }
    read_db [file join $layout_dir 9_final.odb]
}
