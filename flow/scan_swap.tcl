# Scan flops: every flip-flop becomes its scan twin, with SCE on scan_en and SCD on its own Q until stitched

source flow/load.tcl
read_stage 4_pdn

set db [ord::get_db]
set block [ord::get_db_block]

proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix kind]} { return "" }
    set twin [$::db findMaster "${prefix}s$kind"]
    if {$twin eq "NULL"} { error "$master_name has no scan twin" }
    return $twin
}

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { error "no net $scan_enable_port" }

set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $pins Q] ? "Q" : "Q_N"}]
    [$scan_inst findITerm SCD] connect [dict get $pins $output]
    incr swapped
}
puts "scan: $swapped flip-flops swapped"

global_connect
save_stage 5_scan
