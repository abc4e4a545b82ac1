set stage_input final.odb
set stage_corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl
read_spef $build/final.spef
file mkdir $build/views

# functional mode
# The model is written without the ports' driving cell, which
# write_timing_model would otherwise count into every arc.
set_case_analysis 0 [get_ports scan_en]
set_drive 0 [all_inputs]
write_timing_model -scene $::env(VIEW_CORNER) -library_name dclf_$::env(VIEW_CORNER) $build/views/dclf_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dclf.lef
}
