# regional copies of the stall and the reset
# Each copy stands at the centre of the endpoints that it reaches (clock-gate
# enables, SRAM enables and the registers of its region), so that the wire to
# its region is on the port or pin side of the copy, whose budget is the
# longer one. Detailed placement legalizes the copies afterwards.
proc place_region_copies {block report} {
  set handle [open $report w]
  set moved 0
  foreach pattern {u_stall.u_*.q_reg u_rst_*.q_reg} {
    set copies [get_cells $pattern]
    if {[llength $copies] != 4} {
      error "[llength $copies] cells match $pattern, 4 expected"
    }
    foreach copy $copies {
      set name [get_full_name $copy]
      set output [get_pins -of_objects $copy -filter "direction == output"]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach pin [get_fanout -from $output -endpoints_only -flat] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count == 0} {
        error "$name reaches no endpoint"
      }
      set inst [$block findInst $name]
      lassign [$inst getLocation] old_x old_y
      set x [expr {round($sum_x / $count)}]
      set y [expr {round($sum_y / $count)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts $handle [format "%-24s %4d endpoints, moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name $count \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr moved
    }
  }
  close $handle
  return $moved
}
