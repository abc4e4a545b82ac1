# Scan chain reorder on the built clock tree. The chains keep their flops
# and their location order, but each step may take a flop a little further
# along that order, or one of the same leaf net close by, where the link's
# hold check comes out easier. A link's clock skew is counted as the hold
# check sees it at FF: the capture flop's late arrival less the launch
# flop's early arrival, less the pessimism that the two clock paths share
# up to their last common net.

proc reorder_um {value} {
  global block
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc reorder_clock_nets {} {
  global block reorder_parent reorder_credit
  set reorder_parent [dict create]
  set reorder_credit [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set reorder_credit [$net getName] 0.0
      continue
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    dict set reorder_credit [$net getName] \
      [expr {[clock_arrival $pin fast max] - [clock_arrival $pin fast min]}]
    set parent [[$inst findITerm $input] getNet]
    if {$parent ne "NULL"} {
      dict set reorder_parent [$net getName] [$parent getName]
    }
  }
}

proc reorder_ancestors {net} {
  global reorder_parent reorder_ancestry
  if {![dict exists $reorder_ancestry $net]} {
    set line [list $net]
    set up $net
    while {[dict exists $reorder_parent $up]} {
      set up [dict get $reorder_parent $up]
      lappend line $up
    }
    dict set reorder_ancestry $net $line
  }
  return [dict get $reorder_ancestry $net]
}

# pessimism shared by two leaf nets, in ps
proc reorder_shared {launch capture} {
  global reorder_credit reorder_shared_cache
  set key "$launch $capture"
  if {![dict exists $reorder_shared_cache $key]} {
    set above [reorder_ancestors $launch]
    set shared 0.0
    foreach net [reorder_ancestors $capture] {
      if {$net in $above} {
        if {[dict exists $reorder_credit $net]} {
          set shared [dict get $reorder_credit $net]
        }
        break
      }
    }
    dict set reorder_shared_cache $key $shared
    dict set reorder_shared_cache "$capture $launch" $shared
  }
  return [dict get $reorder_shared_cache $key]
}

proc reorder_skew {launch capture} {
  global reorder_flop
  lassign [dict get $reorder_flop $launch] x y leaf early late
  lassign [dict get $reorder_flop $capture] x y capture_leaf capture_early capture_late
  return [expr {$capture_late - $early - [reorder_shared $leaf $capture_leaf]}]
}

proc reorder_distance {from to} {
  global reorder_flop
  lassign [dict get $reorder_flop $from] x y
  lassign [dict get $reorder_flop $to] to_x to_y
  return [expr {abs($x - $to_x) + abs($y - $to_y)}]
}

proc reorder_link_figures {chains skew_limit} {
  global reorder_flop
  set wire 0.0
  set links 0
  set cross 0
  set skewed 0
  foreach order $chains {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      set wire [expr {$wire + [reorder_distance $launch $capture]}]
      incr links
      if {[lindex [dict get $reorder_flop $launch] 2] ne [lindex [dict get $reorder_flop $capture] 2]} {
        incr cross
      }
      if {[reorder_skew $launch $capture] > $skew_limit} {
        incr skewed
      }
    }
  }
  return [list $links $cross $skewed $wire]
}

# Picks the next flop from the first window_size unvisited flops in
# location order, and from the unvisited flops on the current flop's leaf
# net within leaf_reach_um. Cost: link length in um, plus skew_weight um for
# every ps of skew over skew_free_ps, plus rank_weight um for every place
# skipped in location order.
proc reorder_chain {order window_size leaf_reach_um skew_free_ps skew_weight rank_weight} {
  global reorder_flop
  set rest [lrange $order 1 end]
  set result [list [lindex $order 0]]
  set unvisited [dict create]
  foreach name $rest {
    dict lappend unvisited [lindex [dict get $reorder_flop $name] 2] $name
  }
  while {[llength $rest]} {
    set current [lindex $result end]
    set leaf [lindex [dict get $reorder_flop $current] 2]
    set candidates {}
    set rank 0
    foreach name [lrange $rest 0 [expr {$window_size - 1}]] {
      lappend candidates $name $rank
      incr rank
    }
    if {[dict exists $unvisited $leaf]} {
      foreach name [dict get $unvisited $leaf] {
        if {[lsearch -exact [lrange $rest 0 [expr {$window_size - 1}]] $name] < 0 \
            && [reorder_distance $current $name] <= $leaf_reach_um} {
          lappend candidates $name $window_size
        }
      }
    }
    set best {}
    foreach {name rank} $candidates {
      set skew [reorder_skew $current $name]
      set cost [expr {[reorder_distance $current $name] + $skew_weight * max(0.0, $skew - $skew_free_ps) \
        + $rank_weight * $rank}]
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    lappend result $best
    set index [lsearch -exact $rest $best]
    set rest [lreplace $rest $index $index]
    set best_leaf [lindex [dict get $reorder_flop $best] 2]
    set members [dict get $unvisited $best_leaf]
    set index [lsearch -exact $members $best]
    dict set unvisited $best_leaf [lreplace $members $index $index]
  }
  return $result
}

# next flop of a chain from a net, breadth first through buffers, with the
# buffers on the way
proc reorder_next_flop {net tail_name} {
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $path]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [$inst getName] ne $tail_name \
          && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [concat $path [list $inst]]]
        }
      }
    }
  }
  return {}
}

proc reorder_scan_chains {chain_count report_file listing_file} {
  global block reorder_flop reorder_ancestry reorder_shared_cache
  set window_size 40
  set leaf_reach_um 15.0
  set skew_free_ps 2.0
  set skew_weight 1.0
  set rank_weight 0.1
  set skew_limit_ps 4.0

  reorder_clock_nets
  set reorder_ancestry [dict create]
  set reorder_shared_cache [dict create]

  # chains as stitched, with the buffers on their links
  set chains {}
  set link_buffers {}
  set heads {}
  set tails {}
  set reorder_flop [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]
    set tail [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
    lappend heads $head
    lappend tails $tail
    set order {}
    set net $head
    while 1 {
      lassign [reorder_next_flop $net "scan_out_${chain}_buffer"] next path
      if {$next eq ""} {
        break
      }
      lappend link_buffers {*}$path
      set name [$next getName]
      lappend order $name
      set box [$next getBBox]
      set clock_pin [get_pins $name/CLK]
      dict set reorder_flop $name [list [reorder_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [reorder_um [expr {([$box yMin] + [$box yMax]) / 2}]] [[[$next findITerm CLK] getNet] getName] \
        [clock_arrival $clock_pin fast min] [clock_arrival $clock_pin fast max]]
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $order
  }
  set before [reorder_link_figures $chains $skew_limit_ps]

  set reordered {}
  foreach order $chains {
    lappend reordered [reorder_chain $order $window_size $leaf_reach_um $skew_free_ps $skew_weight $rank_weight]
  }
  set after [reorder_link_figures $reordered $skew_limit_ps]

  # stitching in the new order
  set handle [open $listing_file w]
  set chain 0
  foreach order $reordered head $heads tail $tails {
    set previous $head
    foreach name $order {
      set scan_in [[$block findInst $name] findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[[$block findInst $name] findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts $handle "chain $chain length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach name $order {
      puts $handle "  $name"
    }
    incr chain
  }
  close $handle

  # buffers of the old links now drive nothing
  set removed 0
  foreach inst [lreverse $link_buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }

  set handle [open $report_file w]
  puts $handle [format "%-28s %10s %10s" "" "location" "reordered"]
  foreach label {"links" "links across leaf nets" "links over $skew_limit_ps ps of skew" "link length (um)"} \
      first $before second $after {
    puts $handle [format "%-28s %10s %10s" [subst $label] [format %.0f $first] [format %.0f $second]]
  }
  puts $handle "$removed link buffers removed"
  close $handle
  return $after
}
