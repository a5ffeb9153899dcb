# Liberty model of one corner, from the functional mode

source flow/views_load.tcl
set corner $::env(VIEW_CORNER)
read_revision [list $corner]
read_spef [file join $handoff_dir ${design_top}_$corner.spef]

# The model is written from the stand-alone SDC without its set_driving_cell lines, because
# write_timing_model counts the clock port's driver into every arc.
set source [open [file join $handoff_dir ${design_top}_func_$corner.sdc]]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set model_sdc [file join $handoff_work ${design_top}_func_model_$corner.sdc]
set target [open $model_sdc w]
puts $target [join $lines \n]
close $target
read_sdc $model_sdc

# The router's own settings make the model time each gate as the netlist's read-back does.
if {$::env(VIEW_MODEL_HOOK) ne ""} { source $::env(VIEW_MODEL_HOOK) }

set model [file join $handoff_dir ${design_top}_$corner.lib]
if {[info exists ::env(VIEW_MODEL_LIB)]} { set model $::env(VIEW_MODEL_LIB) }
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model
