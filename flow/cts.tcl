set stage_input place.odb
source [file dirname [info script]]/../scripts/open_corners.tcl

set clock_buffer BUFx12_ASAP7_75t_L
set setup_margin_ps 20
set hold_margin_ps 15

# SRAM clock lead over the registers that drive the macro, at FF
# The lower bound meets the macros' 50 ps input hold by skew. The upper one
# keeps the read data (218 ps clock to output, less the derate) clear of
# the hold time of the registers that capture it.
set sram_lead_min_ps 60.0
set sram_lead_max_ps 110.0

# scattered registers
# A leaf sink farther than leaf_reach_um from its buffer is moved to a
# branch of its own, which must arrive within this window of the mean.
set leaf_reach_um 40.0
set register_early_ps 25.0
set register_late_ps 15.0

proc um {value} {
  global block
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [clock_arrival $pin fast max])}]
  }
  return $latest
}

proc earliest_arrival {pins} {
  global earliest_pin
  set earliest 1e9
  foreach pin $pins {
    set arrival [clock_arrival $pin fast min]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  return $earliest
}

# Window for the latest fast-corner arrival at a branch's sinks. An SRAM
# branch counts back from the registers that drive the macros, which move
# as other branches load the trunk.
proc branch_window {branch} {
  global sram_lead_min_ps sram_lead_max_ps
  if {[dict exists $branch registers]} {
    set earliest [earliest_arrival [dict get $branch registers]]
    return [list [expr {$earliest - $sram_lead_max_ps}] [expr {$earliest - $sram_lead_min_ps}]]
  }
  return [dict get $branch window]
}

proc sink_pins {branch} {
  set pins {}
  foreach iterm [dict get $branch sinks] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Hangs a branch's sinks on one new buffer below the ungated trunk, on the
# latest trunk net that keeps them inside their window. Taps are sought
# near the sinks first, because a long branch wire loads the trunk and
# delays every register below it. The branch delay is measured after each
# insertion, and a branch that comes out late moves up the trunk.
proc hang_branch {name} {
  global branches trunk trunk_driver block clock_buffer
  set branch [dict get $branches $name]
  set sinks [dict get $branch sinks]
  lassign [dict get $branch centre] centre_x centre_y
  lassign [branch_window $branch] low high

  set candidates {}
  foreach net $trunk {
    lassign [dict get $trunk_driver $net] x y label
    if {$label eq "clk"} {
      set arrival 0.0
    } else {
      set arrival [clock_arrival [get_pins $label] fast max]
    }
    lappend candidates [list $arrival [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net $label]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -real -index 1 $candidates]]

  # predicted branch delay: a buffer, whose delay is learnt, and its wire
  set delay [dict get $branch delay]
  set wire_ps_per_um 0.15
  set tried {}
  while 1 {
    set choice {}
    for {set radius 40.0} {$radius < 2000.0} {set radius [expr {2 * $radius}]} {
      foreach candidate $candidates {
        lassign $candidate arrival distance net label
        set predicted [expr {$arrival + $delay + $wire_ps_per_um * $distance}]
        if {$net ni $tried && $distance <= $radius && $predicted <= $high} {
          set choice $candidate
          set chosen $predicted
          break
        }
      }
      if {$choice ne "" && $chosen >= $low} {
        break
      }
    }
    if {$choice eq ""} {
      # nothing early enough: the earliest untried tap, and the report says so
      set best 1e9
      foreach candidate $candidates {
        lassign $candidate arrival distance net label
        set predicted [expr {$arrival + $delay + $wire_ps_per_um * $distance}]
        if {$net ni $tried && $predicted < $best} {
          set best $predicted
          set choice $candidate
        }
      }
      puts "branch $name: no trunk net reaches [format %.1f $high] ps, best predicted [format %.1f $best] ps"
      if {[dict exists $branch registers]} {
        puts "  earliest driving register $::earliest_pin"
      }
      if {$choice eq "" || ([dict exists $branch buffer] && [llength $tried] >= 4)} {
        break
      }
    }
    lassign $choice tap_arrival distance tap_net tap_label
    lappend tried $tap_net

    if {[dict exists $branch buffer]} {
      set old [dict get $branch buffer]
      set old_net [[$old findITerm Y] getNet]
      foreach iterm $sinks {
        $iterm disconnect
      }
      odb::dbInst_destroy $old
      odb::dbNet_destroy $old_net
    } else {
      foreach iterm $sinks {
        $iterm disconnect
      }
    }
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    estimate_parasitics -placement
    # insert_buffer appends a number to both names
    set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$tap_net getName]] \
      -load_pins [sink_pins $branch] -location [list $centre_x $centre_y] \
      -buffer_name [dict get $branch prefix] -net_name [dict get $branch prefix]]
    set buffer [sta::sta_to_db_inst $made]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    dict set branch buffer $buffer
    dict set branch tap $tap_label
    estimate_parasitics -placement

    set latest [latest_arrival [sink_pins $branch]]
    set delay [expr {max($delay, $latest - $tap_arrival - $wire_ps_per_um * $distance)}]
    dict set branch delay $delay
    lassign [branch_window $branch] low high
    if {$latest <= $high} {
      break
    }
  }
  dict set branches $name $branch
}

# Groups sinks that lie within leaf_reach_um of a seed, as {x y {iterms}}.
proc cluster_sinks {entries} {
  global leaf_reach_um
  set clusters {}
  while {[llength $entries]} {
    lassign [lindex $entries 0] seed_x seed_y
    set members {}
    set rest {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      lassign $entry x y iterm
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach_um} {
        lappend members $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend rest $entry
      }
    }
    lappend clusters [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    set entries $rest
  }
  return $clusters
}

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers. They are
# taken off here and hung on early branches once the tree is built.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on the clock port's net"
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "[llength $sram_pins] SRAM clock pins taken off the tree"

# register tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf buffers
# A leaf buffer that the tree builder left far from its registers drives
# a long wire whose slew breaks the clock-pin limit. It moves to the middle
# of its sinks, and the wire moves to its input, where one pin hangs on it.
# A middle that falls on a macro, between two pin channels, is left alone.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {![string match *DF* $master] && ![string match ICG* $master]} {
      set count 0
      break
    }
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found x y
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set on_macro 0
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$centre_x > $x_min && $centre_x < $x_max && $centre_y > $y_min && $centre_y < $y_max} {
      set on_macro 1
    }
  }
  if {!$on_macro && [um [expr {abs($x - $centre_x) + abs($y - $centre_y)}]] > $leaf_reach_um / 2} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {round($origin_x + $centre_x - $x)}] [expr {round($origin_y + $centre_y - $y)}]
    incr moved
  }
}
puts "$moved leaf buffers moved to their sinks"
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# ungated trunk
# Only nets above every clock gate can take a branch, and each candidate
# is the output of a tree buffer or the port itself.
set trunk [list $clock_net]
lassign [$clock_port getFirstPinLocation] found x y
set trunk_driver [dict create $clock_net [list [um $x] [um $y] clk]]
set frontier [list $clock_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || ![$load isInputSignal]} {
        continue
      }
      set output [$inst findITerm Y]
      set child [$output getNet]
      if {$child eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] found x y
      dict set trunk_driver $child [list [um $x] [um $y] [$inst getName]/Y]
      lappend trunk $child
      lappend next $child
    }
  }
  set frontier $next
}
puts "[llength $trunk] ungated trunk nets"

# scattered registers
# The tree builder serves a few scattered sinks, such as the ungated control
# registers, from one leaf with a long star wire, whose slew breaks the
# clock-pin limit at the typical corner.
set branches [dict create]
set register_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend register_clocks $pin
  }
}
set mean 0.0
foreach pin $register_clocks {
  set mean [expr {$mean + [clock_arrival $pin fast max]}]
}
set mean [expr {$mean / [llength $register_clocks]}]
set index 0
foreach net $trunk {
  lassign [dict get $trunk_driver $net] driver_x driver_y
  set far {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![string match *DF* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach_um} {
      lappend far [list $x $y $load]
    }
  }
  foreach cluster [cluster_sinks $far] {
    lassign $cluster x y members
    dict set branches registers_$index [dict create sinks $members centre [list $x $y] delay 20.0 \
      prefix clock_leaf window [list [expr {$mean - $register_early_ps}] [expr {$mean + $register_late_ps}]]]
    incr index
  }
}
puts "$index branches for scattered registers"

# SRAM groups
# Macros whose clock pins face one channel share a branch buffer.
set groups {}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  lappend groups [list [um $x] [um $y] $pin]
}
foreach cluster [cluster_sinks $groups] {
  lassign $cluster x y members
  set data_pins {}
  foreach iterm $members {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ne "clk" && [$input getNet] ne "NULL"} {
        lappend data_pins [get_pins [$inst getName]/[[$input getMTerm] getName]]
      }
    }
  }
  set drivers {}
  foreach start [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set master [get_property $start ref_name]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend drivers [get_pins [get_full_name $start]/CLK]
    }
  }
  dict set branches sram_$index [dict create sinks $members centre [list $x $y] delay 20.0 \
    prefix sram_clock registers $drivers]
  incr index
}

# branches
# Later branches load the trunk too, so every branch is measured again
# after the first pass, and one that left its window is hung once more.
foreach name [dict keys $branches] {
  hang_branch $name
}
estimate_parasitics -placement
foreach name [dict keys $branches] {
  set branch [dict get $branches $name]
  lassign [branch_window $branch] low high
  if {[latest_arrival [sink_pins $branch]] > $high} {
    hang_branch $name
  }
}
estimate_parasitics -placement
set report [open $reports/cts_branches.txt w]
puts $report [format "%-24s %-26s %8s %8s %8s  %s" branch tap low high latest sinks]
dict for {name branch} $branches {
  lassign [branch_window $branch] low high
  set latest [latest_arrival [sink_pins $branch]]
  set sinks {}
  foreach iterm [dict get $branch sinks] {
    lappend sinks [[$iterm getInst] getName]
  }
  puts $report [format "%-24s %-26s %8.1f %8.1f %8.1f  %s" [[dict get $branch buffer] getName] [dict get $branch tap] \
    $low $high $latest [join $sinks " "]]
  if {$latest > $high} {
    puts $report "  late by [format %.1f [expr {$latest - $high}]] ps"
  }
}
close $report
puts [exec cat $reports/cts_branches.txt]

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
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
close $report
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
puts [exec cat $reports/cts.txt $reports/cts_slack.txt]

write_db $build/cts.odb
