# Power grid: rails, met4 and met5 straps, met5 over the SRAMs to their met4 pins

source flow/load.tcl
read_stage 3_taps

set block [ord::get_db_block]

# supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The SRAMs block met1 to met4, so the core's met5 straps run over them and drop vias onto their
# met4 supply pins.
set sram_insts [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -instances $sram_insts \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Supply pins: the ends of the met5 straps on the west and east edges.
set die [$block getDieArea]
set pin_length [expr {int(round($supply_pin_length * [$block getDbUnitsPerMicron]))}]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            if {[$box getDX] < [$box getDY]} continue
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                  [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {!$ends} { error "$net_name: no met5 strap reaches the west or east edge" }
    puts "pdn: $net_name has $ends pins at the met5 strap ends"
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 4_pdn
