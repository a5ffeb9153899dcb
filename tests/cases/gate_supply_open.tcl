# one SRAM's power pin taken off the grid
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_field_cur.u_sram [$inst getName]]} {
        [$inst findITerm vccd1] disconnect
    }
}
