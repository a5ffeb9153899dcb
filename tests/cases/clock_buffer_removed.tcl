# Copy of a layout with one cell of the core_clk tree taken out, its loads moved to the net in front
# of it. CASE_DEF in, CASE_OUT out, CASE_BUFFER to name the cell.
#
# By default the cell is the tree's inverter that splits the registers most evenly: with it gone,
# the registers below it take the other clock edge, so the skew figure must show about half a
# period. A tree without inverters loses the buffer with the most registers below it instead.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp} $master]} { return [[$inst findITerm GCLK] getNet] }
    if {[regexp {__(clk)?inv_} $master]} { return [[$inst findITerm Y] getNet] }
    if {[regexp {__(clk)?buf_} $master]} { return [[$inst findITerm X] getNet] }
    return ""
}

# registers below each tree cell
proc registers_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set out [tree_output [$iterm getInst]]
        if {$out ne "" && $out ne "NULL"} {
            incr count [registers_below $out]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
            incr count
        }
    }
    dict set ::below [$net getName] $count
    return $count
}
set root [[$block findBTerm core_clk] getNet]
set below [dict create]
set total [registers_below $root]

set best ""
set best_score -1
set queue [list $root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set out [tree_output $inst]
        if {$out eq "" || $out eq "NULL"} continue
        lappend queue $out
        set master [[$inst getMaster] getName]
        if {$net eq $root || [regexp {dlclkp} $master]} continue
        set count [dict get $below [$out getName]]
        set score [expr {[regexp {inv_} $master] ? 1000000 + min($count, $total - $count) : $count}]
        if {$score > $best_score} { set best $inst; set best_score $score }
    }
}
if {[info exists ::env(CASE_BUFFER)]} { set best [$block findInst $::env(CASE_BUFFER)] }
if {$best eq "" || $best eq "NULL"} { error "no core_clk tree cell to remove" }

set input_net [[$best findITerm A] getNet]
set output_net [tree_output $best]
set moved 0
foreach load [$output_net getITerms] {
    if {[$load getInst] eq $best} continue
    $load disconnect
    $load connect $input_net
    incr moved
}
puts [format "removed %s (%s), %d registers below, %d loads moved to %s" [$best getName] \
    [[$best getMaster] getName] [dict get $below [$output_net getName]] $moved [$input_net getName]]
odb::dbInst_destroy $best
odb::dbNet_destroy $output_net
write_def $::env(CASE_OUT)
