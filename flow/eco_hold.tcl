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

# The database keeps a name's brackets escaped where the timer does not.
proc db_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Clock cells that drive the register the port delays count from. The
# functional SDC takes as reference the register nearest the mean clock
# arrival when it is read, so a swap on its clock path would move every port
# budget in this session only; sign-off reads the SDC afresh and picks the
# register nearest the mean again (run r18 lost 7.8 ps of hold that way).
proc reference_clock_cells {} {
  global block
  set cells {}
  foreach key [array names ::clock_arrival::chosen] {
    set label [join [lrange [split $key ,] 1 end] ,]
    set slash [string last / $label]
    set inst [db_inst [string range $label 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "reference register [string range $label 0 [expr {$slash - 1}]] not in the database"
    }
    set iterm [$inst findITerm [string range $label [expr {$slash + 1}] end]]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      lappend cells [string map {\\ {}} [$cell getName]]
      set iterm [$cell findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$cell findITerm A]
      }
    }
  }
  return $cells
}
set reference_cells [reference_clock_cells]

set report [open $reports/eco_hold.txt w]
puts $report "reference [llength $reference_cells] clock cells of the port delays' register, kept"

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

# port buffer swaps
# A hold miss from an input port counts from the registers' mean arrival, so
# a clock swap at the capture only moves the miss to other endpoints. The
# port's buffer takes a hold buffer of its own size instead, where the routed
# wire's ends on M1 lie on the same pins and clear the rest of the cell by
# the M1 spacing, so that no wire changes.
set m1_spacing 18

proc boxes_of {master names} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $names} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc obstruction_boxes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# M1 of a net's routed wire that lies in an instance, in the master's frame
# (rows are N or FS): via landings as their M1 enclosure, and M1 segments.
proc m1_ends {inst net} {
  set ends {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $ends
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set height [expr {[$box yMax] - $y0}]
  set flip [expr {[$inst getOrient] eq "MX"}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
      continue
    }
    if {$op == $odb::dbWireDecoder_RECT && [$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] eq "M1"} {
      lappend ends [list patch {*}$point {*}$point]
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M1" && [llength $previous]} {
        lappend ends [list segment {*}$previous {*}$point]
      }
      set previous $point
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA && [[[$decoder getTechVia] getBottomLayer] getName] eq "M1"} {
      foreach via_box [[$decoder getTechVia] getBoxes] {
        if {[[$via_box getTechLayer] getName] eq "M1"} {
          lassign $point x y
          lappend ends [list enclosure [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
      set previous $point
    }
  }
  set local {}
  foreach end $ends {
    lassign $end kind ax ay bx by
    set lx1 [expr {min($ax, $bx) - $x0}]
    set lx2 [expr {max($ax, $bx) - $x0}]
    set ly1 [expr {min($ay, $by) - $y0}]
    set ly2 [expr {max($ay, $by) - $y0}]
    if {$lx2 < 0 || $ly2 < 0 || $lx1 > [$box xMax] - $x0 || $ly1 > $height} {
      continue
    }
    if {$flip} {
      lassign [list [expr {$height - $ly2}] [expr {$height - $ly1}]] ly1 ly2
    }
    lappend local [list $kind $lx1 $ly1 $lx2 $ly2]
  }
  return $local
}

proc touches {box boxes gap} {
  lassign $box ax1 ay1 ax2 ay2
  foreach other $boxes {
    lassign $other bx1 by1 bx2 by2
    if {$ax1 < $bx2 + $gap && $bx1 < $ax2 + $gap && $ay1 < $by2 + $gap && $by1 < $ay2 + $gap} {
      return 1
    }
  }
  return 0
}

# A segment or a via landing's centre must lie on the new pin of its own
# terminal, and its metal must clear the other pins and the obstructions.
proc keeps_wires {inst master} {
  global m1_spacing
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$master findMTerm $name] eq "NULL"} {
      return 0
    }
    set own [boxes_of $master [list $name]]
    set others [obstruction_boxes $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $name && [$mterm getSigType] ni {POWER GROUND}} {
        lappend others {*}[boxes_of $master [list [$mterm getName]]]
      }
    }
    foreach end [m1_ends $inst $net] {
      lassign $end kind x1 y1 x2 y2
      if {$kind eq "patch"} {
        return 0
      }
      set centre [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
      if {![touches $centre $own 0.5] || [touches [list $x1 $y1 $x2 $y2] $others $m1_spacing]} {
        return 0
      }
    }
  }
  return 1
}

proc hold_twin {inst} {
  set master [$inst getMaster]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![string match HB* [$other getName]] || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        continue
      }
      if {[keeps_wires $inst $other]} {
        return [$other getName]
      }
    }
  }
  return ""
}

set port_swaps 0
set tried {}
for {set round 0} {$round < $round_limit && [slack_ps min] < $hold_margin_ps} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin_ps -sort_by_slack]
  set swapped_one 0
  foreach path $paths {
    set points [get_property $path points]
    if {[llength $points] < 3} {
      continue
    }
    set start [get_property [lindex $points 0] pin]
    if {[string first / [get_full_name $start]] >= 0} {
      continue
    }
    set name [get_full_name [get_cells -of_objects [get_property [lindex $points 1] pin]]]
    if {$name in $tried} {
      continue
    }
    lappend tried $name
    set inst [db_inst $name]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set other [hold_twin $inst]
    if {$other eq ""} {
      puts $report "port    $name $master has no hold buffer of its size that keeps its wires"
      continue
    }
    set hold [slack_ps min]
    set setup [slack_ps max]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
    set new_hold [slack_ps min]
    set new_setup [slack_ps max]
    if {$new_hold > $hold && $new_setup >= min($setup_margin_ps, $setup)} {
      puts $report [format "port    %s %s to %s, hold %.1f to %.1f ps, setup %.1f ps" $name $master $other $hold $new_hold $new_setup]
      incr port_swaps
      set swapped_one 1
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  if {!$swapped_one} {
    break
  }
}
puts $report [format "port    %d swaps, setup %.1f ps  hold %.1f ps" $port_swaps [slack_ps max] [slack_ps min]]

# swaps
# A launch clock cell goes to RVT, which delays the launch, and a capture
# clock cell to LVT, which advances the capture. A swap stays only if the
# worst hold slack rises and the worst setup slack keeps its margin.
set swapped 0
for {set round 0} {$round < $round_limit && [slack_ps min] < $hold_margin_ps} {incr round} {
  lassign [clock_cells] launch capture
  set candidates {}
  foreach cell $launch {
    if {$cell ni $reference_cells} {
      lappend candidates [list $cell R]
    }
  }
  foreach cell $capture {
    if {$cell ni $reference_cells} {
      lappend candidates [list $cell L]
    }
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
