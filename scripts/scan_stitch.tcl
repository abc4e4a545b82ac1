proc flop_order {flops band ascending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {!$ascending} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc port_buffer {block master name input output port} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# gives the port a net of its own, since the netlist may tie several scan
# outputs to one constant net, and removes the cells that then drive nothing.
proc free_port_net {block port} {
  set dead [list [$port getNet]]
  $port disconnect
  set net [odb::dbNet_create $block [string map {[ _ ] {}} [$port getName]]]
  $port connect $net

  while {[llength $dead] > 0} {
    set old [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$old getBTerms]] > 0} {
      continue
    }
    foreach inst $drivers {
      if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
        error "scan port [$port getName] was driven by [$inst getName]"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
  return $net
}

# stitches every SDFH flop into chains by placement. The flops are cut into
# vertical strips of equal count, west to east, one chain a strip. A chain
# climbs the west half of its strip and comes back down the east half, row
# band by row band, so that both of its ends lie near the south edge where
# scan_in and scan_out are. SDFHx1 gives QN = !SI in shift, so the data
# inverts at every flop of a chain.
proc stitch_scan_chains {block chain_count buffer_master band listing} {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set total [llength $flops]
  set flops [lsort -real -index 1 $flops]
  set handle [open $listing w]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [flop_order [lrange $strip 0 [expr {$half - 1}]] $band 1] [flop_order [lrange $strip $half end] $band 0]]

    # scan_in through its port buffer to the first flop
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set net_in [$port_in getNet]
    if {$net_in eq "NULL"} {
      set net_in [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port_in connect $net_in
    }
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer $block $buffer_master "scan_in_${chain}_buffer" $net_in $previous $port_in

    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # last flop through its port buffer to scan_out
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set net_out [free_port_net $block $port_out]
    port_buffer $block $buffer_master "scan_out_${chain}_buffer" $previous $net_out $port_out

    puts $handle "chain $chain length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach inst $order {
      puts $handle "  [$inst getName]"
    }
    puts "chain $chain: [llength $order] flops"
  }
  close $handle
  return $total
}

# follows each chain from its scan_in port through SI and QN, and through
# any buffers that repair added, to its scan_out port.
proc next_in_chain {net chain} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_scan_chains {block chain_count} {
  set traced 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next [next_in_chain $net $chain]
      if {$next eq "end"} {
        break
      }
      if {$next eq "" || [incr length] > 100000} {
        error "chain $chain breaks after $length flops at net [$net getName]"
      }
      set net [[$next findITerm QN] getNet]
    }
    puts "chain $chain traced: $length flops"
    incr traced $length
  }
  return $traced
}
