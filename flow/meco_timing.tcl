# Worst setup (ss) and hold (ff) paths through the cone of mcdi_meco's ECO, on sign-off's parasitics

set ::eco_procs_only 1
source flow/eco_measure.tcl

set eco_dir $::env(ECO_DIR)
set report_dir [file join $eco_dir reports]
file mkdir $report_dir
read_libraries
read_db [file join $eco_dir 9_final.odb]
set sdc_eco_func $sdc_func
set sdc_eco_shift $sdc_shift
read_eco_modes
read_corner_parasitics $::env(MECO_SPEF_DIR)

# the new register and the test stage that reads it, with every net that the ECO made
set ends [list spare_54_sdfrtp_1/D {u_core.u_checker.test_consistent$_DFFE_PP_/D}]
set cone_nets [get_nets meco_*]
set least_slack [expr {[info exists ::env(MECO_MIN_SLACK)] ? $::env(MECO_MIN_SLACK) : 0.0}]
set faults 0
proc judge {path text} {
    global least_slack faults
    if {$path eq ""} {
        puts "meco: FAIL no path $text"
        incr faults
        return
    }
    set slack [get_property $path slack]
    if {$slack < $least_slack} {
        puts [format "meco: FAIL %s: slack %.3f ns, below %.3f ns" $text $slack $least_slack]
        incr faults
    }
}
foreach {corner delay} {ss max ff min} {
    foreach scene [list $corner shift_$corner] {
        foreach end $ends {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $end]] 0]
            judge $path "$delay [scene_label $scene] to $end"
            if {$path eq ""} continue
            puts [format "meco: %s %s to %s: slack %.3f ns from %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
                [scene_label $scene] $end [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        }
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $cone_nets] 0]
        judge $path "$delay [scene_label $scene] through the new nets"
        if {$path eq ""} continue
        puts [format "meco: %s %s through the new nets: slack %.3f ns, %s to %s" \
            [expr {$delay eq "max" ? "setup" : "hold"}] [scene_label $scene] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -scenes ss -through $cone_nets -format full_clock_expanded -fields {slew cap} \
    -digits 3 > $report_dir/meco_setup_ss.rpt
report_checks -path_delay min -scenes ff -through $cone_nets -format full_clock_expanded -fields {slew cap} \
    -digits 3 > $report_dir/meco_hold_ff.rpt
foreach end $ends {
    report_checks -path_delay max -scenes ss -to [get_pins $end] -format full_clock_expanded -digits 3 \
        >> $report_dir/meco_setup_ss.rpt
    report_checks -path_delay min -scenes ff -to [get_pins $end] -format full_clock_expanded -digits 3 \
        >> $report_dir/meco_hold_ff.rpt
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/meco_electrical.rpt

# transition and capacitance misses anywhere fail the step too
set source [open $report_dir/meco_electrical.rpt]
set electrical [string trim [read $source]]
close $source
if {$electrical ne ""} {
    puts "meco: FAIL transition or capacitance misses, see $report_dir/meco_electrical.rpt"
    incr faults
}
if {$faults} { error "meco: $faults timing faults" }
puts [format "meco: timing PASS, every path at least %.3f ns" $least_slack]
