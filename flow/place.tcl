source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../scripts/scan_stitch.tcl
source [file dirname [info script]]/../scripts/region_copies.tcl

read_db $build/global_place.odb
read_constraints $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc logic_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc repair_figures {step start} {
  global block
  lassign [logic_cells $block] cells slvt
  return [format "%-16s worst %7.1f ps  tns %9.1f ps  failing %5d  cells %6d  slvt %5d (%.1f%%)  %4d s" $step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max] $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {[clock seconds] - $start}]]
}

# regional copies
puts "[place_region_copies $block $reports/region_copies.txt] regional copies placed"
puts [exec cat $reports/region_copies.txt]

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

# setup repair
# The clocks are still ideal, so the margin stands for the skew that the tree
# adds on a launch-late path and for the placement estimate's error against
# the routed wires. No power recovery follows. On the first 1 GHz placement
# it halved the worst slack and left slew violations on the drivers that it
# downsized, and the repair that restored the margin then left more SLVT
# cells than the first repair alone (293 against 243).
set repair_report [open $reports/place_repair.txt w]
set start [clock seconds]
puts $repair_report [repair_figures "before repair" $start]
repair_timing -setup -setup_margin $place_setup_margin_ps -repair_tns 100
puts $repair_report [repair_figures "setup repair" $start]
close $repair_report
puts [exec cat $reports/place_repair.txt]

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
lassign [logic_cells $block] cells slvt
set handle [open $reports/place_timing.txt w]
puts $handle "failing endpoints [sta::endpoint_violation_count max]"
puts $handle [format "logic cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle $timing
close $handle
puts [exec grep -E "^(tns|wns|worst slack|failing|logic cells|Design area)" $reports/place_timing.txt]

write_db $build/place.odb
write_def $build/place.def
