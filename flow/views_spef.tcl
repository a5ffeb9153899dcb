# Parasitics of one corner from the routed layout's DEF

source flow/views_load.tcl
source flow/extract.tcl
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [file join $layout_dir 9_final.def]

extract_corner [lindex [dict get $view_corners $corner] 1] [file join $handoff_dir ${design_top}_$corner.spef]
