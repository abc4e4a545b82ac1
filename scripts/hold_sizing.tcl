# The hold repair puts in HB4xp67, which gives the most delay for its area,
# so the last buffer of a path often gives far more delay than the path
# lacks. Each hold buffer is tried here in the smaller delay cells, least
# area first, and keeps the first one under which every path through it
# still meets hold by the margin and setup by the setup margin, or as well
# as it did before. A smaller input load also speeds up the other loads of
# the buffer's driver, so the driver's paths must hold as well.
proc size_hold_buffers {hold_margin_ps setup_margin_ps} {
  global block
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set resized 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr count
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set limit [lsearch -exact $sizes $original]
    if {$limit <= 0} {
      continue
    }
    set output [get_pins $name/Y]
    set setup_floor [expr {min([get_property $output slack_max], $setup_margin_ps)}]
    set driver [hold_buffer_driver $inst]
    set driver_floor [expr {min([get_property $driver slack_min], $hold_margin_ps)}]
    set kept $original
    foreach size [lrange $sizes 0 [expr {$limit - 1}]] {
      replace_cell $name $size
      if {[get_property $output slack_min] >= $hold_margin_ps && [get_property $output slack_max] >= $setup_floor \
          && [get_property $driver slack_min] >= $driver_floor} {
        set kept $size
        break
      }
    }
    if {$kept ne $original} {
      incr resized
    } elseif {[[$inst getMaster] getName] ne $original} {
      replace_cell $name $original
    }
  }
  return [list $count $resized]
}

proc hold_buffer_driver {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc hold_buffer_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  return [lsort -stride 2 -index 0 $masters]
}
