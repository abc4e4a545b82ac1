set stage_input route.odb
set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl

set setup_margin_ps 5
set hold_margin_ps 5
set gate_slew_ps 50.0

# Hold misses down to this figure, setup misses down to the next one and
# slew misses are left to the second round, which mends them by
# threshold-voltage swaps that keep every wire, since any cell added here
# costs a full reroute of about two hours. In run r14 the routed database
# had 14 setup misses down to -43.6 ps on extraction, which the repair met
# with three threshold-voltage swaps alone.
set hold_swap_ps -10.0
set setup_swap_ps -50.0

# A clock-gate pin up to 70 ps at TT gets a feed only when the round routes
# again anyway, since a feed alone costs a full reroute. The final check
# still holds every clock pin to 60 ps and fails above it (run r06: 61.5 ps).
set gate_limit_ps 70.0

# net names
# The clock-tree stage names the SRAM root and group nets like their
# buffers, and a SPEF reader then takes a node of such a net for a pin of
# the instance. Those nets are renamed before the first extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from their drivers"

# The database is written ahead of any extraction, since one written after
# extraction in the same session lost router patches in the GDS (run r05).
# A round with nothing to repair leaves it as it is here.
write_db $build/eco.odb

# extracted parasitics
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef

# Slew, capacitance and fanout violations, counted in the checker's report.
proc violations {{types {-max_slew -max_capacitance -max_fanout}}} {
  global reports
  report_check_types {*}$types -violators > $reports/eco_electrical.txt
  set handle [open $reports/eco_electrical.txt]
  set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  return $count
}

source [file dirname [info script]]/../scripts/gate_feeds.tcl

proc figures {} {
  set gate [lindex [gate_slews] 0]
  return [format "setup %8.1f ps  hold %8.1f ps  electrical %d  gate clock slew %.1f ps at %s" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [violations] \
    [lindex $gate 1] [get_full_name [lindex $gate 0]]]
}

set report [open $reports/eco.txt w]
puts $report "before  [figures]"
set worst_gate [lindex [gate_slews] 0 1]
set slew_misses [violations -max_slew]
if {[sta::worst_slack_cmd max] * 1e12 >= $setup_swap_ps && [sta::worst_slack_cmd min] * 1e12 >= $hold_swap_ps
    && [violations {-max_capacitance -max_fanout}] == 0 && $worst_gate <= $gate_limit_ps} {
  if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $slew_misses > 0} {
    puts $report [format "left to the second round: setup %.1f ps, hold %.1f ps, %d slew violations" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew_misses]
  }
  puts $report "nothing to repair"
  close $report
  puts [exec cat $reports/eco.txt]
  file copy -force $build/eco_before.spef $build/eco_after.spef
  exit
}

# Every cell that is there now is locked, so that only new and resized
# cells move when the changes are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

set fed [feed_gates $gate_slew_ps $report]

# repair on extracted parasitics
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
puts $report "changed $fed clock-gate feeds, added $added cells, resized $resized"
check_placement -verbose

# reroute
# Every signal wire is taken off and the design is routed again from the
# route stage's guides, with fresh guides only for the nets that changed.
# With the untouched nets' wires kept, the router reported 686,075 and
# 691,221 markers at 30% of its first pass (runs r04 and r05), although every
# guide was present in the second, so the kept wires must go.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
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
puts $report "after   [figures]  router markers $markers"
close $report
puts [exec cat $reports/eco.txt]
if {$markers > 0} {
  error "$markers router markers after the ECO route"
}
