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

proc middle_arrival {pin corner} {
  return [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2}]
}

proc fast_arrival {pin} {
  return [middle_arrival $pin fast]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [middle_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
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

# Lead of each group at SS: the latest driving register less the earliest
# macro clock pin, which is what the register-to-SRAM paths lose.
proc group_slow_leads {} {
  global groups
  set leads {}
  foreach group $groups {
    set latest 0.0
    foreach pin [dict get $group drivers] {
      set latest [expr {max($latest, [middle_arrival $pin slow])}]
    }
    set earliest 1e9
    foreach iterm [dict get $group pins] {
      set earliest [expr {min($earliest, [middle_arrival [sta_pin $iterm] slow])}]
    }
    lappend leads [expr {$latest - $earliest}]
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
# At SS the register tree's buffers slow down more than the SRAM branch's
# wires, so the lead grows to about three times its FF figure, and each
# register-to-SRAM path loses it from the period. A group that leads by
# more than sram_lead_slow_max_ps at SS also gets delay stages of its own,
# as far as its FF lead stays at sram_lead_aim_ps. The bound of 350 ps
# leaves 1,000 - 35 - 50 - 350 = 565 ps of the period, or about 525 ps once
# the 5% derates of the two clock paths below the pin are taken off, for
# the 500 ps of logic and wire that those paths need. Run r13's tree led
# by at most 291 ps (a ring bank).
set sram_lead_min_ps 60.0
set sram_lead_aim_ps 75.0
set sram_lead_max_ps 110.0
set sram_lead_slow_max_ps 350.0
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
set slow_leads [group_slow_leads]
puts "SRAM group leads at SS: [lmap lead $slow_leads {format %.1f $lead}]"
set steps [lrepeat [llength $groups] 0.0]
set slow_steps [lrepeat [llength $groups] 0.0]
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set before $leads
  set slow_before $slow_leads
  set counts {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set lead [lindex $leads $index]
    set step [lindex $steps $index]
    set slow_lead [lindex $slow_leads $index]
    set slow_step [lindex $slow_steps $index]
    set count 0
    if {$lead > $sram_lead_max_ps} {
      set count [expr {$step > 0 ? max(1, int(0.8 * ($lead - $target_ps) / $step)) : 1}]
    } elseif {$slow_lead > $sram_lead_slow_max_ps && $lead > $sram_lead_aim_ps + max($step, 3.0)} {
      set room [expr {$step > 0 ? int(($lead - $sram_lead_aim_ps) / $step) : 1}]
      set count [expr {$slow_step > 0 ? int(ceil(($slow_lead - $sram_lead_slow_max_ps) / $slow_step)) : 1}]
      set count [expr {max(0, min($count, $room))}]
    }
    if {$count > 0 && [dict get [lindex $groups $index] delay_stages] + $count <= $delay_stages_max} {
      group_delay $index $count
      set changed 1
    } else {
      set count 0
    }
    lappend counts $count
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set leads [group_leads]
  set slow_leads [group_slow_leads]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set count [lindex $counts $index]
    if {$count > 0} {
      lset steps $index [expr {max(3.0, ([lindex $before $index] - [lindex $leads $index]) / $count)}]
      lset slow_steps $index [expr {max(5.0, ([lindex $slow_before $index] - [lindex $slow_leads $index]) / $count)}]
    }
  }
  puts "round $round: group leads [lmap lead $leads {format %.1f $lead}] at FF, [lmap lead $slow_leads {format %.1f $lead}] at SS"
}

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

# port registers
# The port budgets count from the registers' mean clock arrival, and
# sign-off holds every register on a port path within 5% of the period of
# that mean at every corner. The reorder above picks each chain's last flop,
# which drives scan_out, so this step follows it. A late unit (a clock gate
# with its subtree, or the port registers of one ungated leaf) moves up its
# clock path past one buffer whose input lies within port_reach_um, and an
# early one gets a buffer of its own. Each round is measured at SS and FF,
# and a move that does not bring its unit's worst offset closer to the mean
# is undone. The loop clock gates of the lanes are left where they are.
# A unit is one gate pin or a few registers, so it can take twice the wire
# of a leaf.
set port_reach_um 80.0
set port_offset_aim_ps [expr {0.05 * $clock_period_ps - 15.0}]
set port_rounds 4
set all_registers {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend all_registers $pin
  }
}
set in_lane [dict create]
foreach gate [get_cells -quiet {u_rows.g_lane*.u_lane.u_q_gate.u_icg u_rows.g_lane*.u_lane.g_head*.u_head_gate.u_icg}] {
  dict set in_lane [[sta::sta_to_db_inst $gate] getName] 1
}
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n scan_in*}]
set port_cells [lsort -unique [concat \
  [get_fanout -from $stream_inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]]
set port_registers {}
foreach cell $port_cells {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin] && [string match *DF* [get_property $cell ref_name]]} {
    lappend port_registers [sta::sta_to_db_pin $pin]
  }
}

# Each port register's unit is the clock gate above it, or else its leaf
# net, as {key {pins registers}}, where pins are the clock pins that move.
proc port_units {} {
  global port_registers in_lane
  set pins [dict create]
  set registers [dict create]
  foreach iterm $port_registers {
    set net [$iterm getNet]
    set key leaf:[$net getName]
    set gate {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $inst
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gate ne ""} {
      if {[dict exists $in_lane [$gate getName]]} {
        continue
      }
      set key gate:[$gate getName]
      dict set pins $key [list [$gate findITerm CLK]]
    } else {
      dict lappend pins $key $iterm
    }
    dict lappend registers $key $iterm
  }
  set units [dict create]
  dict for {key members} $registers {
    dict set units $key [list [dict get $pins $key] $members]
  }
  return $units
}

proc port_offsets {units} {
  global all_registers
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_arrival $all_registers $corner]
  }
  set offsets [dict create]
  dict for {key unit} $units {
    set low 1e9
    set high -1e9
    foreach iterm [lindex $unit 1] {
      foreach corner {slow fast} {
        set offset [expr {[middle_arrival [sta_pin $iterm] $corner] - [dict get $means $corner]}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
      }
    }
    dict set offsets $key [list $low $high]
  }
  return $offsets
}

proc worst_offset {range} {
  lassign $range low high
  return [expr {max(-$low, $high)}]
}

# Units are taken once, so that a moved unit keeps its pins and its name.
set units [port_units]
set offsets [port_offsets $units]
set first_offsets $offsets
set port_moves [dict create]
set settled {}
for {set round 0} {$round < $port_rounds} {incr round} {
  set undo [dict create]
  dict for {key unit} $units {
    lassign [dict get $offsets $key] low high
    if {$key in $settled || [worst_offset [list $low $high]] <= $port_offset_aim_ps} {
      continue
    }
    set pins [lindex $unit 0]
    set net [[lindex $pins 0] getNet]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + [um $x]}]
      set sum_y [expr {$sum_y + [um $y]}]
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    set driver [$net getFirstOutput]
    if {$high > -$low} {
      # up past the driving buffer, where its input lies near the unit
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend settled $key
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver eq "NULL"} {
        lappend settled $key
        continue
      }
      lassign [$parent_driver getAvgXY] found x y
      if {abs([um $x] - $centre_x) + abs([um $y] - $centre_y) > $port_reach_um} {
        lappend settled $key
        continue
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $parent
      }
      dict set undo $key [list up $net]
    } else {
      set loads [lmap iterm $pins {sta_pin $iterm}]
      set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location [list $centre_x $centre_y] -buffer_name clock_port_buffer -net_name clock_port]
      set buffer [sta::sta_to_db_inst $made]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      dict set undo $key [list down $buffer]
    }
  }
  if {![dict size $undo]} {
    break
  }
  estimate_parasitics -placement
  set after [port_offsets $units]
  set undone 0
  dict for {key move} $undo {
    if {[worst_offset [dict get $after $key]] < [worst_offset [dict get $offsets $key]]} {
      dict lappend port_moves $key [lindex $move 0]
      continue
    }
    lassign $move direction object
    if {$direction eq "up"} {
      foreach iterm [lindex [dict get $units $key] 0] {
        $iterm disconnect
        $iterm connect $object
      }
    } else {
      set input [[$object findITerm A] getNet]
      set output [[$object findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $object
      odb::dbNet_destroy $output
    }
    lappend settled $key
    incr undone
  }
  if {$undone} {
    estimate_parasitics -placement
    set after [port_offsets $units]
  }
  set offsets $after
  puts "port round $round: [dict size $undo] units moved, $undone undone, worst offset [format %.1f [tcl::mathfunc::max {*}[lmap range [dict values $offsets] {worst_offset $range}]]] ps"
}

set report [open $reports/cts_ports.txt w]
puts $report "port registers [llength $port_registers] in [dict size $units] units, aim $port_offset_aim_ps ps at SS and FF"
puts $report "offset from the mean in ps, least and most over SS and FF"
puts $report [format "%-56s %19s %19s" "" "before" "after"]
puts $report [format "%-56s %9s %9s %9s %9s  %s" unit least most least most moves]
foreach key [lsort [dict keys $units]] {
  lassign [dict get $first_offsets $key] low_before high_before
  lassign [dict get $offsets $key] low high
  set moves [expr {[dict exists $port_moves $key] ? [dict get $port_moves $key] : ""}]
  puts $report [format "%-56s %9.1f %9.1f %9.1f %9.1f  %s" $key $low_before $high_before $low $high $moves]
}
close $report
puts "port registers: worst offset [format %.1f [tcl::mathfunc::max {*}[lmap range [dict values $first_offsets] {worst_offset $range}]]] ps before, \
[format %.1f [tcl::mathfunc::max {*}[lmap range [dict values $offsets] {worst_offset $range}]]] ps after"


# SRAM leads once the port registers are set
set leads [group_leads]
set slow_leads [group_slow_leads]
set report [open $reports/cts_sram.txt w]
puts $report "$common delay stages in front of the register tree"
puts $report "lead at FF from the earliest driving register, $sram_lead_min_ps to $sram_lead_max_ps ps"
puts $report "lead at SS from the latest driving register, at most $sram_lead_slow_max_ps ps"
puts $report [format "%-6s %8s %8s %8s %8s  %s" group stages delays "FF ps" "SS ps" macros]
set index 0
foreach group $groups {
  set names {}
  foreach iterm [dict get $group pins] {
    lappend names [[$iterm getInst] getName]
  }
  puts $report [format "%-6d %8d %8d %8.1f %8.1f  %s" $index [dict get $group stages] [dict get $group delay_stages] \
    [lindex $leads $index] [lindex $slow_leads $index] [join $names " "]]
  if {[lindex $leads $index] < $sram_lead_min_ps || [lindex $leads $index] > $sram_lead_max_ps} {
    puts $report "  outside $sram_lead_min_ps to $sram_lead_max_ps ps at FF"
  }
  if {[lindex $slow_leads $index] > $sram_lead_slow_max_ps} {
    puts $report "  over $sram_lead_slow_max_ps ps at SS"
  }
  incr index
}
close $report
puts [exec cat $reports/cts_sram.txt]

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
