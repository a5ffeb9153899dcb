# Static drop of both supplies on the placed design, fed at the supply pins

source flow/load.tcl
read_stage 6_place
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Activity is a guess until the workload's is read; the SRAMs take the power the plan gives them.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $sram_power }
}
report_power -corner ss

file mkdir [file join $build_dir ir]
foreach net_name [list $power_net $ground_net] {
    set sources [file join $build_dir ir $net_name.vsrc]
    set out [open $sources w]
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "%.3f,%.3f,%.2f,%.2f" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {min([$box getDX], [$box getDY]) / double($dbu)}] \
                [expr {$net_name eq $power_net ? $ir_supply : 0.0}]]
        }
    }
    close $out
    analyze_power_grid -net $net_name -corner ss -vsrc $sources
}
