# Small picture of the routed layout: openroad -exit scripts/layout_picture.tcl, with LAYOUT_DEF,
# PICTURE and PICTURE_WIDTH set

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The grid, taps and fill would cover the logic and its wires at this scale, so this session's copy
# loses them.
set block [ord::get_db_block]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_master || [string match sky130_fd_sc_hd__fill_* $master]} { odb::dbInst_destroy $inst }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
