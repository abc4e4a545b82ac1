set stage_input eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl

set hold_margin_ps 3
set setup_margin_ps 5
set round_limit 20

# extracted parasitics
# The first round leaves small hold misses and slew misses to this round.
# They are met here by threshold-voltage swaps, which keep every wire, since
# RVT and LVT cells of the kit share their footprint and pins. The first round's final extraction is
# read, because a database written after extraction in the same session
# lost 15 router patches on M2 in the GDS (run r05).
read_spef $build/eco_after.spef

proc slack_ps {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# The same cell in the other threshold voltage, or nothing.
proc twin {master vt} {
  set name [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_$vt]
  if {$name eq $master} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}

# Clock cells of the worst hold path, launch side and capture side, leaf
# first, without the part that both clocks share.
proc clock_cells {} {
  global reports
  report_checks -path_delay min -scenes fast -format full_clock_expanded > $reports/eco_hold_path.txt
  set handle [open $reports/eco_hold_path.txt]
  set text [read $handle]
  close $handle
  set launch {}
  set capture {}
  set side launch
  set startpoint_clocked 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
      continue
    }
    if {![regexp {\s(\S+)/(Y|GCLK|CLK) \((\S+)\)\s*$} $line -> cell pin master]} {
      continue
    }
    if {$pin eq "CLK"} {
      if {$side eq "launch"} {
        set startpoint_clocked 1
      }
      continue
    }
    if {$side eq "launch" && !$startpoint_clocked} {
      lappend launch $cell
    } elseif {$side eq "capture"} {
      lappend capture $cell
    }
  }
  set own_launch {}
  foreach cell [lreverse $launch] {
    if {$cell ni $capture} {
      lappend own_launch $cell
    }
  }
  set own_capture {}
  foreach cell [lreverse $capture] {
    if {$cell ni $launch} {
      lappend own_capture $cell
    }
  }
  return [list $own_launch $own_capture]
}

set report [open $reports/eco_hold.txt w]
puts $report [format "before  setup %.1f ps  hold %.1f ps" [slack_ps max] [slack_ps min]]

# setup swaps
# The slowest data cell of each of the worst setup paths goes one flavour
# faster, RVT to LVT or LVT to SLVT, in its own footprint. Flops, clock
# cells and delay cells keep their masters, and buffers go no faster than
# LVT, as the flow's cell selection has it. A swap that takes hold under the margin, or under its
# value before the swaps where that is lower, is undone.
proc faster_twin {master} {
  if {[regexp {^(DFF|SDF|ICG|HB)} $master]} {
    return ""
  }
  if {[string match *_ASAP7_75t_R $master]} {
    set name [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L]
  } elseif {[string match *_ASAP7_75t_L $master] && ![regexp {^(BUF|CKINV)} $master]} {
    set name [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}

set clock_insts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_insts [[$iterm getInst] getName] 1
    }
  }
}
set setup_swaps 0
set setup_undone 0
set hold_floor [expr {min($hold_margin_ps, [slack_ps min])}]
for {set round 0} {$round < 40 && [slack_ps max] < $setup_margin_ps} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -slack_max $setup_margin_ps -sort_by_slack]
  set candidates [dict create]
  foreach path $paths {
    set slowest {}
    set slowest_delay 0.0
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set delay [expr {$arrival - $previous}]
        if {$delay > $slowest_delay && ![dict exists $clock_insts $name]} {
          set other [faster_twin [get_property $inst ref_name]]
          if {$other ne ""} {
            set slowest [list $inst [get_property $inst ref_name] $other]
            set slowest_name $name
            set slowest_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {[llength $slowest] && ![dict exists $candidates $slowest_name]} {
      dict set candidates $slowest_name $slowest
    }
  }

  # The paths are read in full before any swap, since a swap rebuilds the
  # timing graph under them.
  set changed 0
  dict for {name candidate} $candidates {
    lassign $candidate inst master other
    replace_cell $inst $other
    if {[slack_ps min] < $hold_floor} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr setup_undone
      continue
    }
    incr setup_swaps
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts $report [format "setup   %d swaps, %d undone for hold, setup %.1f ps  hold %.1f ps" \
  $setup_swaps $setup_undone [slack_ps max] [slack_ps min]]

# slew swaps
# The driver of a net over its slew limit goes to LVT, which keeps its
# footprint and wires. A swap stays only if the violations fall, setup keeps
# its margin and hold gets no worse than it was or than zero.
proc slew_violators {} {
  global reports
  report_check_types -max_slew -violators > $reports/eco_hold_electrical.txt
  set handle [open $reports/eco_hold_electrical.txt]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

set slew_swaps 0
set slew_pins [slew_violators]
puts $report "slew    [llength $slew_pins] pins over their limit"
foreach pin $slew_pins {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $found] -filter "direction == output"]
  if {![llength $driver]} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set other [twin $master L]
  if {$other eq ""} {
    continue
  }
  set count [llength [slew_violators]]
  set hold [slack_ps min]
  replace_cell $inst $other
  set new_count [llength [slew_violators]]
  set new_hold [slack_ps min]
  set new_setup [slack_ps max]
  if {$new_count < $count && $new_setup >= $setup_margin_ps && $new_hold >= min($hold, 0.0)} {
    puts $report [format "swap    %s %s to %s, slew violations %d to %d, hold %.1f to %.1f ps, setup %.1f ps" \
      [get_full_name $inst] $master [get_name $other] $count $new_count $hold $new_hold $new_setup]
    incr slew_swaps
  } else {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
}
puts $report "slew    [llength [slew_violators]] pins over their limit after $slew_swaps swaps"

# swaps
# A launch clock cell goes to RVT, which delays the launch, and a capture
# clock cell to LVT, which advances the capture. A swap stays only if the
# worst hold slack rises and the worst setup slack keeps its margin.
set swapped 0
for {set round 0} {$round < $round_limit && [slack_ps min] < $hold_margin_ps} {incr round} {
  lassign [clock_cells] launch capture
  set candidates {}
  foreach cell $launch {
    lappend candidates [list $cell R]
  }
  foreach cell $capture {
    lappend candidates [list $cell L]
  }
  set improved 0
  foreach candidate $candidates {
    lassign $candidate cell vt
    set inst [get_cells $cell]
    set master [get_property $inst ref_name]
    set other [twin $master $vt]
    if {$other eq ""} {
      continue
    }
    set hold [slack_ps min]
    replace_cell $inst $other
    set new_hold [slack_ps min]
    set new_setup [slack_ps max]
    if {$new_hold > $hold && $new_setup >= $setup_margin_ps} {
      puts $report [format "swap    %s %s to %s, hold %.1f to %.1f ps, setup %.1f ps" $cell $master [get_name $other] $hold $new_hold $new_setup]
      incr swapped
      set improved 1
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
  if {!$improved} {
    puts $report "no swap on the clock paths of the worst hold path helps"
    break
  }
}

puts $report [format "after   setup %.1f ps  hold %.1f ps  %d swaps" [slack_ps max] [slack_ps min] $swapped]
close $report
puts [exec cat $reports/eco_hold.txt]
write_db $build/eco_hold.odb
