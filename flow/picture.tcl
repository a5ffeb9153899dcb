# Picture of a saved stage: openroad -exit flow/picture.tcl, with STAGE set

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
set stage $::env(STAGE)
read_def [file join $build_dir $stage.def]
file mkdir [file join $build_dir pictures]

# Without a window the display controls can't be set, so the grid and the taps, which hide the
# logic, are taken out of this session's copy instead.
set block [ord::get_db_block]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { odb::dbInst_destroy $inst }
}
save_image -resolution 2.0 [file join $build_dir pictures $stage.png]
