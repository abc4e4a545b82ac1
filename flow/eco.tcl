set stage_input route.odb
set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl

set setup_margin_ps 5
set hold_margin_ps 5
set gate_slew_ps 50.0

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

# extracted parasitics
# The kit has one set of extraction rules, which serves every corner.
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

# Clock pins of the clock gates, with their slew at the typical corner.
proc gate_slews {} {
  set typical [list [sta::find_scene typical]]
  set slews {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    set vertex [lindex [$pin vertices] 0]
    lappend slews [list $pin [expr {max([$vertex slew_scenes_string rise $typical max 0 3], [$vertex slew_scenes_string fall $typical max 0 3])}]]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc figures {} {
  set gate [lindex [gate_slews] 0]
  return [format "setup %8.1f ps  hold %8.1f ps  electrical %d  gate clock slew %.1f ps at %s" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [violations] \
    [lindex $gate 1] [get_full_name [lindex $gate 0]]]
}

set report [open $reports/eco.txt w]
puts $report "before  [figures]"
set worst_gate [lindex [gate_slews] 0 1]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [violations] == 0 && $worst_gate <= $gate_slew_ps} {
  puts $report "nothing to repair"
  close $report
  puts [exec cat $reports/eco.txt]
  write_db $build/eco.odb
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

# clock-gate feeds
# A leaf net can reach a clock gate across 90 um of wire, whose resistance
# alone takes the gate's clock pin over 60 ps at TT. Such a pin gets a clock
# buffer halfway along, on a net of its own. The gated registers then see a
# few picoseconds more insertion, which the repairs below take into account.
set fed 0
foreach entry [gate_slews] {
  lassign $entry pin slew
  if {$slew <= $gate_slew_ps} {
    break
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set gate_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set driver_box [$driver_inst getBBox]
  set gate_box [$gate_inst getBBox]
  set unit [$block getDbUnitsPerMicron]
  set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$gate_box xMin] + [$gate_box xMax]) / 4.0 / $unit}]
  set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$gate_box yMin] + [$gate_box yMax]) / 4.0 / $unit}]
  set made [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $pin -location [list $x $y] \
    -buffer_name clock_gate_feed -net_name clock_gate_feed_wire]
  [[[sta::sta_to_db_inst $made] findITerm Y] getNet] setSigType CLOCK
  puts $report [format "feed    %s, %.1f ps at TT, buffer %s at (%.1f, %.1f)" [get_full_name $pin] $slew [get_full_name $made] $x $y]
  incr fed
}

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
# Untouched nets that keep their wires have no guides in a new session, and
# the router then reported 686,075 markers at 30% of its first pass (run r04).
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
