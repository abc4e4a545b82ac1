source [file dirname [info script]]/open.tcl

read_db $build/pdn.odb
read_constraints $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the synthesis buffers go, so that repair sizes the nets afresh.
remove_buffers

# port buffers
# buffer_ports leaves out scan_en, which the constraints hold at 0.
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
insert_buffer -net scan_en -buffer_cell [lindex $buffer_cell 0] -buffer_name scan_en_buffer
global_connect

if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
global_connect
estimate_parasitics -placement

# checks
check_macros $block
check_supplies $block
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS
check_constrained $reports/global_place_unconstrained.txt

report_design_area
write_db $build/global_place.odb
