set stage_input clock_tree.odb
source [file dirname [info script]]/../scripts/open_corners.tcl
source [file dirname [info script]]/../scripts/scan_reorder.tcl
source [file dirname [info script]]/../scripts/hold_sizing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_buffer BUFx12_ASAP7_75t_L
set group_buffer BUFx16f_ASAP7_75t_L
set setup_margin_ps 20
set hold_margin_ps 5

proc um {value} {
  global block
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc fast_arrival {pin} {
  return [expr {([clock_arrival $pin fast min] + [clock_arrival $pin fast max]) / 2}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# SRAM groups
# Macros whose clock pins face one channel share a group buffer.
set group_reach_um 40.0
set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      error "[$inst getName]/clk is already on a clock net"
    }
    lassign [$pin getAvgXY] found x y
    lappend entries [list [um $x] [um $y] $pin]
  }
}
set groups {}
while {[llength $entries]} {
  lassign [lindex $entries 0] seed_x seed_y
  set members {}
  set rest {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry x y pin
    if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach_um} {
      lappend members $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    } else {
      lappend rest $entry
    }
  }
  lappend groups [dict create pins $members centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
  set entries $rest
}
puts "[llength $groups] SRAM groups"

# registers whose paths end at each group's macros
set index 0
foreach group $groups {
  set data_pins {}
  foreach iterm [dict get $group pins] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ne "clk" && [$input getNet] ne "NULL"} {
        lappend data_pins [sta_pin $input]
      }
    }
  }
  set drivers {}
  foreach start [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $clock_pin] && ![string match ICG* [get_property $start ref_name]]} {
      lappend drivers $clock_pin
    }
  }
  dict set group drivers $drivers
  lset groups $index $group
  incr index
}

# Lead of each group at FF: the earliest driving register less the latest macro clock pin.
proc group_leads {} {
  global groups
  set leads {}
  foreach group $groups {
    set earliest 1e9
    foreach pin [dict get $group drivers] {
      set earliest [expr {min($earliest, [fast_arrival $pin])}]
    }
    set latest 0.0
    foreach iterm [dict get $group pins] {
      set latest [expr {max($latest, [fast_arrival [sta_pin $iterm]])}]
    }
    lappend leads [expr {$earliest - $latest}]
  }
  return $leads
}

# SRAM branch
# The macros hang on a branch of their own from the clock pin, so that
# their long wires load no register trunk. Each group's wire leaves the
# pin northward, runs across the logic band and then into its pin channel,
# with a repeater every repeater_um.
set repeater_um 70.0
set band_margin_um 4.0
set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found x y
set root_x [um $x]
set root_y [expr {[um $y] + $band_margin_um}]
set core [$block getCoreArea]
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_low [um [$core yMin]]
set band_high [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[um [$box yMin]] > $core_middle} {
      set band_high [expr {min($band_high, [um [$box yMin]])}]
    } else {
      set band_low [expr {max($band_low, [um [$box yMax]])}]
    }
  }
}

set all_pins {}
foreach group $groups {
  foreach iterm [dict get $group pins] {
    $iterm connect $clock_net
    lappend all_pins [sta_pin $iterm]
  }
}
estimate_parasitics -placement
set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$clock_net getName]] -load_pins $all_pins \
  -location [list $root_x $root_y] -buffer_name sram_clock_root -net_name sram_clock_root]
set root [sta::sta_to_db_inst $made]
set root_net [[$root findITerm Y] getNet]
$root_net setSigType CLOCK

set index 0
foreach group $groups {
  lassign [dict get $group centre] centre_x centre_y
  set pins {}
  foreach iterm [dict get $group pins] {
    lappend pins [sta_pin $iterm]
  }
  set made [insert_buffer -buffer_cell $group_buffer -net [get_nets [$root_net getName]] -load_pins $pins \
    -location [list $centre_x $centre_y] -buffer_name sram_clock_group -net_name sram_clock_group]
  set head [sta::sta_to_db_inst $made]
  [[$head findITerm Y] getNet] setSigType CLOCK

  if {$centre_y > $core_middle} {
    set band_y [expr {$band_high - $band_margin_um}]
  } else {
    set band_y [expr {$band_low + $band_margin_um}]
  }
  set legs [list [expr {abs($band_y - $root_y)}] [expr {abs($centre_x - $root_x)}] [expr {abs($centre_y - $band_y)}]]
  set length [tcl::mathop::+ {*}$legs]
  set count [expr {int($length / $repeater_um)}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / ($count + 1)}]
    if {$along <= [lindex $legs 0]} {
      set x $root_x
      set y [expr {$root_y + ($band_y > $root_y ? $along : -$along)}]
    } elseif {$along <= [lindex $legs 0] + [lindex $legs 1]} {
      set x [expr {$root_x + ($centre_x > $root_x ? 1 : -1) * ($along - [lindex $legs 0])}]
      set y $band_y
    } else {
      set x $centre_x
      set y [expr {$band_y + ($centre_y > $band_y ? 1 : -1) * ($along - [lindex $legs 0] - [lindex $legs 1])}]
    }
    set made [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$head getName]/A] \
      -location [list $x $y] -buffer_name sram_clock_repeater -net_name sram_clock_repeated]
    set head [sta::sta_to_db_inst $made]
    [[$head findITerm Y] getNet] setSigType CLOCK
  }
  dict set group head $head
  dict set group stages [expr {$count + 1}]
  lset groups $index $group
  incr index
}
estimate_parasitics -placement

# branch delay
# Even from the clock pin, the branch to the ring banks' pins, at the north
# ends of their channels, is slower than the register tree at FF. Delay
# stages therefore go in front of the register tree at the pin until every
# group leads by sram_lead_aim_ps, which leaves room for the routed wires.
# A group that then leads by more than sram_lead_max_ps gets delay stages
# of its own. Each stage is measured at FF, where buffer delay is least.
set sram_lead_min_ps 60.0
set sram_lead_aim_ps 75.0
set sram_lead_max_ps 110.0
set delay_cell BUFx2_ASAP7_75t_L
set delay_stages_max 24
set leads [group_leads]
puts "SRAM group leads before delay stages: [lmap lead $leads {format %.1f $lead}]"

# One stage is measured first, and the count that the rest need follows
# from its delay, so that the leads are timed only a few times. Later
# stages come out slower than the first, so each round adds only 80% of
# the estimate and the next round corrects it.
proc register_delay {count} {
  global clock_buffer clock_net register_loads root_x root_y
  for {set step 0} {$step < $count} {incr step} {
    set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$clock_net getName]] -load_pins $register_loads \
      -location [list $root_x $root_y] -buffer_name clock_root_delay -net_name clock_root_delayed]
    [[[sta::sta_to_db_inst $made] findITerm Y] getNet] setSigType CLOCK
    set register_loads [list [get_pins [get_full_name $made]/A]]
  }
  estimate_parasitics -placement
}

proc group_delay {index count} {
  global groups delay_cell
  set group [lindex $groups $index]
  for {set step 0} {$step < $count} {incr step} {
    set head [dict get $group head]
    lassign [[$head findITerm A] getAvgXY] found x y
    set made [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$head getName]/A] \
      -location [list [um $x] [um $y]] -buffer_name sram_clock_delay -net_name sram_clock_delayed]
    set head [sta::sta_to_db_inst $made]
    [[$head findITerm Y] getNet] setSigType CLOCK
    dict set group head $head
    dict incr group delay_stages
  }
  lset groups $index $group
}

set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$root getName]} {
    lappend register_loads [sta_pin $iterm]
  }
}
set common 0
set step_ps 0.0
while {[tcl::mathfunc::min {*}$leads] < $sram_lead_aim_ps && $common < $delay_stages_max} {
  set shortfall [expr {$sram_lead_aim_ps - [tcl::mathfunc::min {*}$leads]}]
  set count [expr {$step_ps > 0 ? max(1, int(ceil($shortfall / $step_ps))) : 1}]
  set before [tcl::mathfunc::min {*}$leads]
  register_delay $count
  incr common $count
  set leads [group_leads]
  set step_ps [expr {max(5.0, ([tcl::mathfunc::min {*}$leads] - $before) / $count)}]
}
puts "$common delay stages in front of the register tree, leads [lmap lead $leads {format %.1f $lead}]"

set target_ps [expr {($sram_lead_aim_ps + $sram_lead_max_ps) / 2}]
set index 0
foreach group $groups {
  dict set group delay_stages 0
  lset groups $index $group
  incr index
}
set steps [lrepeat [llength $groups] 0.0]
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set before $leads
  set counts {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set lead [lindex $leads $index]
    set step [lindex $steps $index]
    set count 0
    if {$lead > $sram_lead_max_ps} {
      set count [expr {$step > 0 ? max(1, int(0.8 * ($lead - $target_ps) / $step)) : 1}]
    }
    if {$count > 0 && [dict get [lindex $groups $index] delay_stages] + $count <= $delay_stages_max} {
      group_delay $index $count
      set changed 1
    }
    lappend counts $count
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set leads [group_leads]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set count [lindex $counts $index]
    if {$count > 0} {
      lset steps $index [expr {max(3.0, ([lindex $before $index] - [lindex $leads $index]) / $count)}]
    }
  }
  puts "round $round: group leads [lmap lead $leads {format %.1f $lead}]"
}

set report [open $reports/cts_sram.txt w]
puts $report "$common delay stages in front of the register tree"
puts $report [format "%-6s %8s %8s %8s  %s" group stages delays "lead ps" macros]
set index 0
foreach group $groups {
  set names {}
  foreach iterm [dict get $group pins] {
    lappend names [[$iterm getInst] getName]
  }
  puts $report [format "%-6d %8d %8d %8.1f  %s" $index [dict get $group stages] [dict get $group delay_stages] \
    [lindex $leads $index] [join $names " "]]
  if {[lindex $leads $index] < $sram_lead_min_ps || [lindex $leads $index] > $sram_lead_max_ps} {
    puts $report "  outside $sram_lead_min_ps to $sram_lead_max_ps ps"
  }
  incr index
}
close $report
puts [exec cat $reports/cts_sram.txt]
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement

# scan chain order
# The chains were stitched by location before the tree existed, so many
# links join flops on different branches and need hold buffers. They are
# reordered here, ahead of every hold repair.
reorder_scan_chains $scan_chains $reports/cts_scan_reorder.txt $reports/scan_chains_reordered.txt
puts [exec cat $reports/cts_scan_reorder.txt]
estimate_parasitics -placement

# scan enable tree
# Placement sees scan_en as a constant, so its net reaches this stage
# unbuffered. Freed here, it gets its tree from the electrical repair.
repair_design

# setup at SS, hold at FF
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_hold $hold_margin_ps 8
lassign [size_hold_buffers $hold_margin_ps $setup_margin_ps] hold_total hold_resized
puts [format "hold after resizing %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
# The resizing checks each buffer's paths and its driver's, but still left
# a few paths under the margin on the first trial, so a second repair follows.
repair_hold $hold_margin_ps 8
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

detailed_placement -max_displacement $legal_reach
check_placement -verbose
estimate_parasitics -placement

# reports
set report [open $reports/cts.txt w]
puts $report [format "hold buffers     %d" $hold_count]
puts $report [format "hold area        %.1f um2 of %.1f um2 (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report "hold resized     $hold_resized of $hold_total"
puts $report "hold masters     [hold_buffer_masters]"
close $report
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
puts [exec cat $reports/cts.txt $reports/cts_slack.txt]

write_db $build/cts.odb
