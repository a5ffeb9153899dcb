# Layout picture with marks: openroad -exit scripts/marked_picture.tcl, with LAYOUT_DEF, PICTURE_WORK,
# PICTURE_WIDTH and MARK_INSTS (a name pattern) or MARK_NETS (a file of net names) set, MARK_EACH optional.
# Without a window nothing can be highlighted, so three images of one area are saved: the layout,
# the marked objects alone and the empty die. scripts/marked_picture.py paints the difference.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set work $::env(PICTURE_WORK)
file mkdir $work
set width $::env(PICTURE_WIDTH)

# marked objects
set mark_pattern [expr {[info exists ::env(MARK_INSTS)] ? $::env(MARK_INSTS) : ""}]
set mark_nets {}
if {[info exists ::env(MARK_NETS)]} {
    set source [open $::env(MARK_NETS)]
    foreach name [split [string trim [read $source]] \n] {
        if {[$block findNet $name] eq "NULL"} { error "marked_picture: no net $name" }
        lappend mark_nets $name
    }
    close $source
}
set marked_insts {}
if {$mark_pattern ne ""} {
    foreach inst [$block getInsts] {
        if {[string match $mark_pattern [$inst getName]]} { lappend marked_insts $inst }
    }
}
if {![llength $marked_insts] && ![llength $mark_nets]} { error "marked_picture: nothing to mark" }
puts "marked_picture: [llength $marked_insts] cells and [llength $mark_nets] nets marked"

# The grid, taps and fill would cover the logic at this scale.
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_master || [string match sky130_fd_sc_hd__fill_* $master]} { odb::dbInst_destroy $inst }
}
save_image -area $area -width $width [file join $work layout.png]

# marks alone
# Small cells are not drawn at this scale, so each group of marked cells (the name up to its second
# underscore, such as spare_12, or each cell alone with MARK_EACH set) becomes one box of special
# wire on met4.
set groups [dict create]
foreach inst $marked_insts {
    set group [join [lrange [split [$inst getName] _] 0 1] _]
    if {[info exists ::env(MARK_EACH)]} { set group [$inst getName] }
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [lindex $bounds 0])}] [expr {min($y0, [lindex $bounds 1])}] \
            [expr {max($x1, [lindex $bounds 2])}] [expr {max($y1, [lindex $bounds 3])}]]
    }
    dict set groups $group $bounds
}
foreach inst [$block getInsts] { odb::dbInst_destroy $inst }
if {[dict size $groups]} {
    set mark_net [odb::dbNet_create $block picture_marks]
    $mark_net setSpecial
    set mark_wire [odb::dbSWire_create $mark_net ROUTED]
    set mark_layer [[ord::get_db_tech] findLayer met4]
    # boxes of under about six pixels are not drawn
    set least [expr {6 * ([$die xMax] - [$die xMin]) / $width}]
    foreach {group bounds} $groups {
        lassign $bounds x0 y0 x1 y1
        set grow_x [expr {max(0, ($least - ($x1 - $x0)) / 2)}]
        set grow_y [expr {max(0, ($least - ($y1 - $y0)) / 2)}]
        set x0 [expr {$x0 - $grow_x}]
        set x1 [expr {$x1 + $grow_x}]
        set y0 [expr {$y0 - $grow_y}]
        set y1 [expr {$y1 + $grow_y}]
        odb::dbSBox_create $mark_wire $mark_layer $x0 $y0 $x1 $y1 STRIPE
    }
    puts "marked_picture: [dict size $groups] groups of cells"
}
foreach net [$block getNets] {
    if {[$net getName] in $mark_nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
save_image -area $area -width $width [file join $work marks.png]

# empty die
if {[dict size $groups]} { odb::dbNet_destroy $mark_net }
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
save_image -area $area -width $width [file join $work empty.png]
