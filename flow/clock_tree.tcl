set stage_input place.odb
source [file dirname [info script]]/../scripts/open_corners.tcl
set started [clock seconds]

set clock_buffer BUFx12_ASAP7_75t_L

# scattered registers
# A leaf sink farther than leaf_reach_um from its buffer is moved to a
# branch of its own, which must arrive within this window of the mean.
set leaf_reach_um 40.0
set register_early_ps 25.0
set register_late_ps 15.0

# A branch longer than repeater_um gets repeaters at that spacing.
set repeater_um 70.0

proc um {value} {
  global block
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Clock arrival midway between early and late, as the mean arrival of the
# port budgets counts it. The derates are left to the checks.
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

# Clock pins of the registers behind a clock gate, with the number of tree
# buffers between the gate and each of them.
proc gated_registers {gate} {
  set found {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  set depth 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match BUF* $master]} {
          # the tree builder's dummy loads drive nothing
          set child [[[$load getInst] findITerm Y] getNet]
          if {$child ne "NULL"} {
            lappend next $child
          }
        } elseif {[string match *DF* $master]} {
          lappend found [list [sta_pin $load] $depth]
        }
      }
    }
    set frontier $next
    incr depth
  }
  return $found
}

# Puts count tree buffers in series behind a clock gate.
proc delay_gate {gate count} {
  global clock_buffer
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [sta_pin $load]
      }
    }
    set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$output getName]] -load_pins $loads -location [list [um $x] [um $y]] \
      -buffer_name clock_balance_buffer -net_name clock_balance]
    [[[sta::sta_to_db_inst $made] findITerm Y] getNet] setSigType CLOCK
  }
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [fast_arrival $pin])}]
  }
  return $latest
}

proc sink_pins {branch} {
  set pins {}
  foreach iterm [dict get $branch sinks] {
    lappend pins [sta_pin $iterm]
  }
  return $pins
}

# Hangs a branch's sinks on one new buffer below the ungated trunk, on the
# latest trunk net that keeps them inside their window. Taps are sought
# near the sinks first, because a long branch wire loads the trunk and
# delays every register below it. The branch delay is measured after each
# insertion, and a branch that comes out late moves up the trunk.
proc hang_branch {name} {
  global branches trunk trunk_driver block clock_buffer repeater_um
  set branch [dict get $branches $name]
  set sinks [dict get $branch sinks]
  lassign [dict get $branch centre] centre_x centre_y
  lassign [dict get $branch window] low high

  set candidates {}
  foreach net $trunk {
    lassign [dict get $trunk_driver $net] x y label
    if {$label eq "clk"} {
      set arrival 0.0
    } else {
      set arrival [fast_arrival [get_pins $label]]
    }
    lappend candidates [list $arrival [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net $label]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -real -index 1 $candidates]]

  # predicted branch delay, a learnt buffer delay plus the wire
  set delay [dict get $branch delay]
  set wire_ps_per_um 0.3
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
      # With no tap early enough, the earliest untried one is taken and the
      # report flags the branch.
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
      if {$choice eq "" || ([dict exists $branch buffer] && [llength $tried] >= 4)} {
        break
      }
    }
    lassign $choice tap_arrival distance tap_net tap_label
    lappend tried $tap_net

    foreach iterm $sinks {
      $iterm disconnect
    }
    if {[dict exists $branch parts]} {
      foreach part [dict get $branch parts] {
        set old_net [[$part findITerm Y] getNet]
        odb::dbInst_destroy $part
        odb::dbNet_destroy $old_net
      }
    }
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    estimate_parasitics -placement
    # insert_buffer appends a number to both names, which must differ, since
    # SPEF reads a node of net N as a pin of instance N
    set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$tap_net getName]] \
      -load_pins [sink_pins $branch] -location [list $centre_x $centre_y] \
      -buffer_name [dict get $branch prefix]_buffer -net_name [dict get $branch prefix]]
    set buffer [sta::sta_to_db_inst $made]
    [[$buffer findITerm Y] getNet] setSigType CLOCK

    # repeaters every repeater_um, across the band first and then up the
    # pin channel, as the wire runs
    lassign [dict get $trunk_driver $tap_net] tap_x tap_y
    set across [expr {abs($centre_x - $tap_x)}]
    set count [expr {int($distance / $repeater_um)}]
    set parts [list $buffer]
    set head $buffer
    for {set step $count} {$step >= 1} {incr step -1} {
      set along [expr {$distance * $step / ($count + 1)}]
      if {$along <= $across} {
        set x [expr {$tap_x + ($centre_x > $tap_x ? $along : -$along)}]
        set y $tap_y
      } else {
        set x $centre_x
        set y [expr {$tap_y + ($centre_y > $tap_y ? 1 : -1) * ($along - $across)}]
      }
      set made [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$head getName]/A] \
        -location [list $x $y] -buffer_name [dict get $branch prefix]_repeater -net_name [dict get $branch prefix]_repeated]
      set head [sta::sta_to_db_inst $made]
      [[$head findITerm Y] getNet] setSigType CLOCK
      lappend parts $head
    }
    dict set branch parts $parts
    dict set branch buffer $buffer
    dict set branch tap $tap_label
    estimate_parasitics -placement

    set latest [latest_arrival [sink_pins $branch]]
    set delay [expr {max($delay, $latest - $tap_arrival - $wire_ps_per_um * $distance)}]
    dict set branch delay $delay
    lassign [dict get $branch window] low high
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
# taken off here and get a branch of their own in the next stage.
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
# The tree builder's dummy loads only pad leaf nets for balance, and cost
# area and clock power. On run r07's placement, leaving them out and driving
# the sink clusters with BUFx6f took the tree's power at TT from 2.93 to
# 2.51 mW, at the same skew.
set leaf_buffer BUFx6f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_buffer $leaf_buffer -dont_use_dummy_load -repair_clock_nets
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
puts "$moved leaf buffers moved to their sinks, [expr {[clock seconds] - $started}] s"
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# far sinks of gated leaves
# A leaf that serves registers on both sides of a macro, in two pin
# channels, has its middle on the macro and cannot move there. Its far
# registers get a buffer of their own in their cluster, driven from the net
# above the leaf buffer, so that they keep the same number of stages.
set split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      set driver_inst [$driver getInst]
      lassign [$driver getAvgXY] found driver_x driver_y
      set far {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[[$load getInst] findITerm Y] getNet]
          continue
        }
        lassign [$load getAvgXY] found x y
        if {[string match *DF* $master] && [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $leaf_reach_um} {
          lappend far [list [um $x] [um $y] $load]
        }
      }
      if {![llength $far]} {
        continue
      }
      # behind a gate with no buffer of its own, the cluster buffer adds a stage
      if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set parent [[$driver_inst findITerm A] getNet]
      } else {
        set parent $net
      }
      foreach cluster [cluster_sinks $far] {
        lassign $cluster x y members
        set pins {}
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $parent
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        estimate_parasitics -placement
        set made [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$parent getName]] -load_pins $pins \
          -location [list $x $y] -buffer_name clock_split_buffer -net_name clock_split]
        [[[sta::sta_to_db_inst $made] findITerm Y] getNet] setSigType CLOCK
        incr split
      }
    }
    set frontier $next
  }
}
puts "$split buffers for far registers of gated leaves, [expr {[clock seconds] - $started}] s"
estimate_parasitics -placement

# loop clock gates
# Each lane's loop runs from its q register to itself and to the three row
# head registers, each group behind a clock gate of its own. The head gates
# join the q gate on its leaf net, and every one of the four gets the same
# number of buffers behind it, so that the loop's launch and capture share
# their clock path up to the gates. The q gate stays where the tree builder
# put it, because the paths into q and from it to the row store and to
# dequantization are timed against it.
set lane_gates [dict create]
foreach gate [get_cells -quiet u_rows.g_lane*.u_lane.u_q_gate.u_icg] {
  set name [get_full_name $gate]
  dict set lane_gates [string range $name 0 [string first .u_q_gate $name]-1] [list [sta::sta_to_db_inst $gate]]
}
foreach gate [get_cells -quiet u_rows.g_lane*.u_lane.g_head*.u_head_gate.u_icg] {
  set name [get_full_name $gate]
  dict lappend lane_gates [string range $name 0 [string first .g_head $name]-1] [sta::sta_to_db_inst $gate]
}
if {[dict size $lane_gates] != 3} {
  error "[dict size $lane_gates] lanes with q and head clock gates found, 3 expected"
}
set lane_moved 0
set lane_buffers 0
dict for {lane gates} $lane_gates {
  if {[llength $gates] != 4} {
    error "$lane has [llength $gates] q and head clock gates, 4 expected"
  }
  set leaf [[[lindex $gates 0] findITerm CLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne $leaf} {
      $pin disconnect
      $pin connect $leaf
      incr lane_moved
    }
  }
  set depths {}
  foreach gate $gates {
    set levels [lsort -unique -integer [lmap entry [gated_registers $gate] {lindex $entry 1}]]
    if {[llength $levels] > 1} {
      puts "[$gate getName] has registers at [join $levels {, }] buffers behind it"
    }
    lappend depths [lindex $levels end]
  }
  set deepest [tcl::mathfunc::max {*}$depths]
  foreach gate $gates depth $depths {
    delay_gate $gate [expr {$deepest - $depth}]
    incr lane_buffers [expr {$deepest - $depth}]
  }
}
puts "$lane_moved head clock gates moved to their lane's q gate net, $lane_buffers buffers behind shallower gates"
estimate_parasitics -placement

# gated subtrees
# The tree builder balances the subtrees of the clock gates against each
# other coarsely, and buffer delay shrinks more than wire delay at FF, so
# the early subtrees come out up to 40 ps before the mean there. A subtree
# whose registers arrive more than balance_slack_ps early gets buffers in
# series behind its gate, counted at the fast corner. The four loop gates
# of a lane are judged together and get the same count.
set balance_slack_ps 10.0
set buffer_step_ps 15.0
set all_registers {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend all_registers $pin
  }
}
set mean [mean_arrival $all_registers fast]
set units {}
set in_lane [dict create]
foreach gates [dict values $lane_gates] {
  lappend units $gates
  foreach gate $gates {
    dict set in_lane [$gate getName] 1
  }
}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && ![dict exists $in_lane [$gate getName]] \
    && [[$gate findITerm GCLK] getNet] ne "NULL"} {
    lappend units [list $gate]
  }
}
set balanced 0
foreach gates $units {
  set registers {}
  foreach gate $gates {
    lappend registers {*}[lmap entry [gated_registers $gate] {lindex $entry 0}]
  }
  if {![llength $registers]} {
    continue
  }
  set early [expr {$mean - [mean_arrival $registers fast]}]
  set count [expr {int(round(($early - $balance_slack_ps) / $buffer_step_ps))}]
  if {$count > 0} {
    foreach gate $gates {
      delay_gate $gate $count
      incr balanced $count
    }
  }
}
puts "$balanced buffers behind early clock gates, [expr {[clock seconds] - $started}] s"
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
  set mean [expr {$mean + [fast_arrival $pin]}]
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
puts "$index branches for scattered registers, [expr {[clock seconds] - $started}] s"

# branches
# Later branches load the trunk too, so every branch is measured again
# after the first pass, and one that left its window is hung once more.
foreach name [dict keys $branches] {
  hang_branch $name
}
estimate_parasitics -placement
foreach name [dict keys $branches] {
  set branch [dict get $branches $name]
  lassign [dict get $branch window] low high
  if {[latest_arrival [sink_pins $branch]] > $high} {
    hang_branch $name
  }
}
estimate_parasitics -placement

# idle tree buffers
# A trunk buffer whose registers all moved to branches drives nothing (one
# in run r09), and is removed with its net.
set removed 1
set idle 0
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
      incr idle
    }
  }
}
puts "$idle idle tree buffers removed"
estimate_parasitics -placement

set report [open $reports/clock_tree_branches.txt w]
puts $report [format "%-24s %-26s %8s %8s %8s  %s" branch tap low high latest sinks]
dict for {name branch} $branches {
  lassign [dict get $branch window] low high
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
puts [exec cat $reports/clock_tree_branches.txt]

write_db $build/clock_tree.odb
