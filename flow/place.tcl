source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../scripts/scan_stitch.tcl

read_db $build/global_place.odb
read_constraints $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# scan chains
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set stitched [stitch_scan_chains $block $scan_chains $buffer_master $scan_band $reports/scan_chains.txt]
global_connect

# repair and legalization
estimate_parasitics -placement
# repair skips nets held constant, so scan_en is let go for its buffer tree
# and then held at 0 again as the functional constraints have it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $reports/place_violations.rpt]
if {$violations > 0} {
  error "$violations placement violations, see $reports/place_violations.rpt"
}

# checks
global_connect
check_macros $block
check_supplies $block
check_power_grid -net VDD -error_file $reports/place_vdd.rpt
check_power_grid -net VSS -error_file $reports/place_vss.rpt
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set traced [trace_scan_chains $block $scan_chains]
if {$traced != $flops || $stitched != $flops} {
  error "chains hold $traced of $flops scan flops ($stitched stitched)"
}
check_constrained $reports/place_unconstrained.txt

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
with_output_to_variable timing {
  report_tns
  report_wns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded
  report_design_area
  report_cell_usage
}
set handle [open $reports/place_timing.txt w]
puts $handle $timing
close $handle
puts [exec grep -E "^(tns|wns|worst slack|Design area)" $reports/place_timing.txt]

write_db $build/place.odb
write_def $build/place.def
