set stage_input cts.odb
set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl
source [file dirname [info script]]/../scripts/gate_feeds.tcl
source [file dirname [info script]]/../scripts/hold_sizing.tcl

set setup_margin_ps 10
set slew_margin_percent 10
# A clock-gate clock pin whose estimated slew at TT is over this threshold
# gets a feed. On run r06's routed database the estimate of the 137 pins
# was within 1.7 ps of extraction at the 99th percentile, but one pin read
# 40.1 ps estimated and 61.5 ps extracted, against the 60 ps limit; the route
# guides of its leaf net run 32 um on each of M2 and M3 (make hold-estimate).
# The threshold leaves 25 ps to such an error; on r06's estimate it would
# have fed four more pins.
set gate_slew_ps 35.0

# Hold on extracted parasitics came out up to 16 ps worse than the global
# route's estimate on the same endpoints (run r05, median 1.6 ps), mostly
# where launch and capture clocks run through differently loaded branches.
# The margin here covers that, so that the routed database meets hold after
# extraction and the ECO round adds no cell.
set hold_margin_ps 16

# global route
# M2 loses capacity to the followpin rails, so it is derated more than the
# layers above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_percent
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

# clock-gate feeds
# They follow a legalization in this session, since insert_buffer stopped
# on a floating-point exception in the legalizer's macro test before one.
# The feeds are routed before the timing repair, so that it sees their wires.
estimate_parasitics -global_routing
global_route -start_incremental
set report [open $reports/route_feeds.txt w]
puts $report "[feed_gates $gate_slew_ps $report] clock-gate feeds"
close $report
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/route_congestion_feeds.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold $hold_margin_ps 6
lassign [size_hold_buffers $hold_margin_ps $setup_margin_ps] hold_total hold_resized
puts [format "hold after resizing %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
# The resizing checks each buffer's paths and its driver's, but still left
# a few paths under the margin on the first trial, so a second repair follows.
repair_hold $hold_margin_ps 6
puts "hold buffers resized: $hold_resized of $hold_total, [hold_buffer_masters]"
repair_design -slew_margin $slew_margin_percent
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt

# electrical repair on the final placement
# Legalization can move a repair buffer far from its loads. On run r09's
# development run two BUFx2 ended 94 um from theirs, at 431 and 378 ps of
# slew against 320 ps, which no threshold-voltage swap could mend after
# routing. The repair therefore runs again until the estimate is clean.
proc electrical_violations {} {
  global reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
  set handle [open $reports/route_electrical.txt]
  set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  return $count
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set violations [electrical_violations]
  puts "electrical violations before round $round: $violations"
  if {$violations == 0} {
    break
  }
  repair_design -slew_margin $slew_margin_percent
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental -congestion_report_file $reports/route_congestion_electrical.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_global_slack.txt
report_worst_slack -min >> $reports/route_global_slack.txt
report_tns >> $reports/route_global_slack.txt
set handle [open $reports/route_global_slack.txt a]
puts $handle "electrical violations [electrical_violations]"
close $handle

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
