set stage_input cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl

set setup_margin_ps 10
set hold_margin_ps 5

# global route
# M2 loses capacity to the followpin rails, so it is derated more than the
# layers above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold $hold_margin_ps 4
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_global_slack.txt
report_worst_slack -min >> $reports/route_global_slack.txt
report_tns >> $reports/route_global_slack.txt

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check below must stay empty and nothing is repaired.
check_antennas -report_file $reports/route_antennas_global.txt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
set report [open $reports/route.txt w]
puts $report "router markers   $markers"
close $report
puts "router markers $markers"

report_design_area
write_db $build/route.odb
