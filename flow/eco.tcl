set stage_input route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl

set setup_margin_ps 5
set hold_margin_ps 3

# extracted parasitics
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef

# Slew, capacitance and fanout violations, counted in the checker's report.
proc violations {} {
  global reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
  set handle [open $reports/eco_electrical.txt]
  set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  return $count
}

set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical_before [violations]
set report [open $reports/eco.txt w]
puts $report [format "before  setup %8.1f ps  hold %8.1f ps  electrical %d" $setup_before $hold_before $electrical_before]

if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0} {
  puts $report "nothing to repair"
  close $report
  puts [exec cat $reports/eco.txt]
  write_db $build/eco.odb
  exit
}

# repair on extracted parasitics
# Cells that are there now are locked, so that only new and resized cells
# move when the changes are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold $hold_margin_ps 2
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement $legal_reach

# changed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
puts $report "added $added cells, resized $resized"

# reroute
# A fresh session holds no global routes. An incremental route of only the
# touched nets left the others without guides, and the router then reported
# 686,075 markers at 30% of its first pass (run r04). Every signal wire is
# taken off instead and the design is routed again from fresh guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
write_db $build/eco.odb

# figures after the round, on fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
read_spef $build/eco_after.spef
puts $report [format "after   setup %8.1f ps  hold %8.1f ps  electrical %d  router markers %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [violations] $markers]
close $report
puts [exec cat $reports/eco.txt]
