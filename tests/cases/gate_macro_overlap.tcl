# u_win_prev_odd moved onto u_win_prev_even
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_win_prev_even.u_sram [$inst getName]]} { set west $inst }
    if {[string match *u_win_prev_odd.u_sram [$inst getName]]} { set east $inst }
}
lassign [$west getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 200000}] $y
$east setPlacementStatus FIRM
