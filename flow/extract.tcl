# Parasitics of a routed layout, extracted as sign-off extracts them

# The platform's technology LEF gives the cuts no resistance. Each gets the kit's value for one cut,
# in ohms, as the kit's nominal technology LEF and its Magic technology give it.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# side: the kit's rules of the corner's RC side (max, nom or min)
proc extract_corner {side spef} {
    global cut_ohms rc_rules_dir
    set tech [ord::get_db_tech]
    foreach {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance $ohms }
    if {![info exists ::extract_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extract_process_corner X
    }
    extract_parasitics -ext_model_file [file join $rc_rules_dir rules.openrcx.sky130A.$side.calibre]
    write_spef $spef
}
