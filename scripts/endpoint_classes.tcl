# Setup endpoints of one stage at ss by unit and path type, with the worst paths
#   router -exit scripts/endpoint_classes.tcl, with BUILD_DIR, SDC_FUNC, CLASS_STAGE (6_place, 7_cts or
#   9_final) and CLASS_WINDOW (ns: endpoints with less slack are counted) set. A routed stage is timed
#   from the SPEF files in CLASS_SPEF_DIR (ss_100C_1v60.spef), else from its own extraction.

source flow/load.tcl

set stage $::env(CLASS_STAGE)
set window $::env(CLASS_WINDOW)
read_stage $stage
if {$stage ni {6_place 7_cts}} { set ::clock_tree_built 1 }
set misses [read_constraints $sdc_func]
if {$misses} { error "classes: $misses SDC queries match nothing" }

if {$stage in {6_place 7_cts}} {
    estimate_parasitics -placement
} elseif {[info exists ::env(CLASS_SPEF_DIR)] && $::env(CLASS_SPEF_DIR) ne ""} {
    read_spef -corner ss [file join $::env(CLASS_SPEF_DIR) ss_100C_1v60.spef]
} else {
    source flow/extract.tcl
    extract_corner max [file join $build_dir classes_ss.spef]
    read_spef -corner ss [file join $build_dir classes_ss.spef]
}

# The first rule that matches the endpoint, or the startpoint for reads and ports, names the class.
set class_rules {
    ports           {start {^[a-z_]+(\[\d+\])?$}}
    ports           {end {^[a-z_]+(\[\d+\])?$}}
    window_read     {start {u_win_.*u_sram/}}
    field_read      {start {u_field_.*u_sram/}}
    vector_read     {start {u_vec_.*u_sram/}}
    sram_pins       {end {u_sram/}}
    lane_sad        {end {g_lane\[\d\]\.u_lane\.(sad|diff)_}}
    lane_cost       {end {g_lane\[\d\]\.u_lane\.(cost|vector|prev_offset|next_offset)}}
    region_buffer   {end {u_region\.}}
    winner          {end {u_winner\.}}
    candidate_gen   {end {u_candgen\.}}
    search_control  {end {u_search_ctrl\.}}
    checker         {end {u_checker\.}}
    interpolator    {end {u_interp\.}}
    filler          {end {u_filler\.}}
    outputs         {end {u_(pix|vec)_out\.}}
    fabric          {end {u_(ahb_regs|cfg_cdc|passthru)\.}}
    core_other      {end {u_core\.}}
    other           {end {.}}
}
proc path_class {start end} {
    foreach {class rule} $::class_rules {
        lassign $rule side pattern
        if {[regexp $pattern [expr {$side eq "start" ? $start : $end}]]} { return $class }
    }
}

set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window]
set counts [dict create]
set rows {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    dict lappend counts $class $slack
    lappend rows [list $slack $class $start $end]
}
puts [format "classes: %s, %d endpoints under %.2f ns of slack at ss" $stage [llength $ends] $window]
puts [format "classes: %-16s %6s %6s %9s %9s" class ends fail worst tns]
foreach class [lsort [dict keys $counts]] {
    set slacks [lsort -real [dict get $counts $class]]
    set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    puts [format "classes: %-16s %6d %6d %9.3f %9.3f" $class [llength $slacks] [llength $failing] [lindex $slacks 0] $total]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack class start end
    puts [format "classes: path %+.3f %-14s %s -> %s" $slack $class $start $end]
}
