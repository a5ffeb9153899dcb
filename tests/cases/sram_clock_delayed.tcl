# Copy of a clock-tree layout before routing, in which the driver of one SRAM clock pin is a clock
# delay cell, so that this pin arrives late. CASE_DEF in, CASE_OUT out, CASE_PIN names the pin.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

regexp {^(.*)/([^/]*)$} $::env(CASE_PIN) -> inst_name pin_name
set sram [$block findInst $inst_name]
if {$sram eq "NULL" || ![[$sram getMaster] isBlock]} { error "no SRAM $inst_name" }
set net [[$sram findITerm $pin_name] getNet]
if {$net eq "NULL"} { error "$::env(CASE_PIN) is not connected" }

# The delay cell's pins lie elsewhere than the buffer's, so routed wires would no longer reach them.
if {[$net getWire] ne "NULL"} { error "[$net getName] is routed; the case takes the layout before routing" }
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    error "$::env(CASE_PIN) is not driven by a clock buffer"
}

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set old_master [[$driver getMaster] getName]
$driver swapMaster $delay_master
puts [format "delayed %s: %s from %s to %s" $::env(CASE_PIN) [$driver getName] $old_master [$delay_master getName]]
write_def $::env(CASE_OUT)
