# Revision mcdi_meco: the labelling change as a metal-only ECO on mcdi_spare's routed layout

source flow/load.tcl

set eco_dir $::env(ECO_DIR)
set report_dir [file join $eco_dir reports]
file mkdir $report_dir
read_stage 9_final
set block [ord::get_db_block]

# patch
# Each spare pin with the net it takes. The compares come from the parts_unreliable cone, which
# computes both of them with the top bits left to a shared term (scripts/meco_cone.py finds no net
# with either compare alone). _27284_ (inverted on net8044) is the forward compare except where the cost's top bit is 0
# and the limit's is 1, _14700_ the inverted backward compare likewise, so each gets that case back
# from the top bits (_14701_ and _14698_ are the inverted cost bits 15, net4269 is limit bit 15).
# Module 60 lies beside that cone, the relay inverters in 59 to 54 follow the row to the checker,
# and the register sits in module 54 beside job_valid's load (net8512) and the test stage in 53.
set patch {
    spare_60_a21oi_1  {A1 _14701_ A2 net4269 B1 net8044 Y meco_forward_over}
    spare_60_nand2_1  {A _14698_ B net4269 Y meco_backward_top_n}
    spare_60_inv_2    {A meco_backward_top_n Y meco_backward_top}
    spare_60_nor2_1   {A _14700_ B meco_backward_top Y meco_backward_over}
    spare_60_mux2_1   {A0 meco_backward_over A1 spare_60_high S meco_forward_over X meco_either_over}
    spare_59_inv_2    {A meco_either_over Y meco_relay_1}
    spare_58_inv_2    {A meco_relay_1 Y meco_relay_2}
    spare_57_inv_2    {A meco_relay_2 Y meco_relay_3}
    spare_56_inv_2    {A meco_relay_3 Y meco_relay_4}
    spare_55_inv_2    {A meco_relay_4 Y meco_relay_5}
    spare_54_inv_2    {A meco_relay_5 Y meco_relay_6}
    spare_54_mux2_1   {A0 u_core.u_checker.parts_either_over A1 meco_relay_6 S net8512 X meco_either_next}
    spare_54_sdfrtp_1 {D meco_either_next Q u_core.u_checker.parts_either_over}
    spare_53_inv_2    {A u_core.u_checker.parts_either_over Y meco_either_held_n}
    spare_53_and2_1   {A _14727_ B meco_either_held_n X meco_agrees_within}
    _52082_           {A3 meco_agrees_within}
}
# The spare flop's Q net takes the register's name, by which sign-off's equivalence can find it.
set renamed_nets {spare_54_sdfrtp_1_scan_q u_core.u_checker.parts_either_over}

# checks ahead of the edit
proc fail {text} { puts "meco: FAIL $text"; error "meco: $text" }
foreach {old new} $renamed_nets {
    if {[$block findNet $old] eq "NULL"} { fail "no net $old to rename" }
}
set new_nets {}
dict for {name pins} $patch {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
        if {[string match spare_* $name] && [$iterm isInputSignal]} {
            set current [$iterm getNet]
            if {$current eq "NULL" || ![regexp "^spare_\\d+_(low|high)\$" [$current getName]]} {
                fail "$name/$pin is not on its module's tie net"
            }
        }
        if {[string match meco_* $net_name]} {
            if {[$block findNet $net_name] ne "NULL"} { fail "net $net_name exists already" }
            dict set new_nets $net_name 1
        } elseif {[$block findNet $net_name] eq "NULL" && $net_name ni [dict values $renamed_nets]} {
            fail "no net $net_name"
        }
    }
}

# cell places
proc inst_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start_places [inst_places]

# MECO_TOP_LAYER keeps the guides of the changed nets below a layer. It must not go to the detailed
# router as its top layer: there, every net with a wire above it is routed again.
set top_layer [expr {[info exists ::env(MECO_TOP_LAYER)] ? $::env(MECO_TOP_LAYER) : $max_routing_layer}]
set_routing_layers -signal $min_routing_layer-$top_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met5 0.1
global_route -start_incremental

# edit
set touched [dict create]
foreach {old new} $renamed_nets {
    [$block findNet $old] rename $new
    puts "meco: net $old renamed $new"
}
foreach net_name [dict keys $new_nets] {
    odb::dbNet_create $block $net_name
}
# Spare gates and tie nets are dont_touch, which odb also holds against a new connection, so it is
# lifted for the edit and set again after it.
set lifted {}
dict for {name pins} $patch {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend lifted $inst }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $lifted} { $net setDoNotTouch 0; lappend lifted $net }
    }
}
dict for {name pins} $patch {
    set inst [$block findInst $name]
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0; lappend lifted $net }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq $net_name} continue
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched $net_name $net
        puts "meco: $name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
    }
}
foreach object $lifted { $object setDoNotTouch 1 }

# The spare check takes this list of spares in use.
set channel [open [file join $eco_dir spares_used.txt] w]
foreach name [lsort [dict keys $patch]] {
    if {[string match spare_* $name]} { puts $channel $name }
}
close $channel

# Nets whose pins changed lose their wires and are routed again; every other wire stays.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/meco_congestion.rpt
detailed_route -output_drc $report_dir/meco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/meco_antennas.rpt]

# what changed
set dbu [$block getDbUnitsPerMicron]
set end_places [inst_places]
set moved 0
dict for {name place} $start_places {
    if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} { incr moved }
}
foreach name [lsort [dict keys $patch]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "meco: cell %s (%s) at %.1f %.1f um" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort [dict keys $touched]] {
    puts "meco: rerouted $name ([llength [[$block findNet $name] getITerms]] pins)"
}

write_db [file join $eco_dir 9_final.odb]
write_def [file join $eco_dir 9_final.def]
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $eco_dir 9_final.v]

puts "meco: summary: [dict size $patch] cells reconnected, [dict size $touched] nets rerouted, $moved cells moved or\
    resized, $violations router violations, $antenna_nets antenna nets"
if {$moved} { fail "$moved cells moved, resized or removed" }
