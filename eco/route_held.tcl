set ::env(BUILD_DIR) $::env(ECO_BUILD)
source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}
set_thread_count [expr {min($thread_count, 8)}]

proc step {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "step %-12s %8.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# scratch design from the patched DEF
step read {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(ROUTE_DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set pass $::env(ROUTE_PASS)
set routed [dict create]
set handle [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed [string trim $name] 1
}
close $handle

# pins of cells wholly on rerouted nets
# A new cell stands where fillers were, under kept M1 and M2 wiring that may
# cover every access point of its pins, and the router then leaves shorts
# that no iteration clears (trial on run r10). Kept nets with M1 or M2 metal
# over such a pin are rerouted with the patch.
set bucket 2000
set pin_boxes [dict create]
set whole_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {![dict exists $routed [$net getName]]} {
      set pins {}
      break
    }
    lappend pins $iterm
  }
  if {![llength $pins]} {
    continue
  }
  incr whole_cells
  foreach iterm $pins {
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[lindex $pin 0] / $bucket}]} {$i <= [lindex $pin 2] / $bucket} {incr i} {
      for {set j [expr {[lindex $pin 1] / $bucket}]} {$j <= [lindex $pin 3] / $bucket} {incr j} {
        dict lappend pin_boxes $i,$j $pin
      }
    }
  }
}

proc covers_pin {x1 y1 x2 y2} {
  global pin_boxes bucket
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      if {![dict exists $pin_boxes $i,$j]} {
        continue
      }
      foreach pin [dict get $pin_boxes $i,$j] {
        lassign $pin px1 py1 px2 py2
        if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# held nets
# Every other net becomes special, with each wire shape as a special box of
# the same size, so that the router takes the kept wiring as fixed metal of
# that net and never rips it up. The path iterator skips patches, whose
# offsets are read from the raw wire data.
# Against special wiring the router's checker does not apply the corner-to-
# corner rule of M2 and M3 (run r11: 0 router markers, 125 corner-spacing
# violations at sign-off). The held nets named in ROUTE_OBSTRUCT, those of
# the held-wire check's markers, are held instead as routing obstructions of
# the same shapes, against which the checker finds every such violation (a
# 20 x 20 um window of run r11's route: the 36 violations of the sign-off's
# kind, and 66 more at joints between the pieces of one held wire, which
# only keep rerouted wires further off). Obstructions cost the router about
# twice the memory of special wiring, so only those nets get them.
set obstruct [dict create]
if {[info exists ::env(ROUTE_OBSTRUCT)] && $::env(ROUTE_OBSTRUCT) ne ""} {
  set handle [open $::env(ROUTE_OBSTRUCT)]
  foreach name [split [string trim [read $handle]] \n] {
    if {[string trim $name] ne ""} {
      dict set obstruct [string trim $name] 1
    }
  }
  close $handle
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set held 0
set boxes 0
set freed {}
set held_extent [dict create]
set held_shapes [dict create]
step hold {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set as_obstruction [dict exists $obstruct [$net getName]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes {}
      set over_pin 0
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              error "held net [$net getName] has a via that is not a tech via"
            }
            lassign [$shape getViaXY] vx vy
            if {$as_obstruction} {
              foreach via_box [$via getBoxes] {
                lappend shapes [list box [$via_box getTechLayer] [expr {[$via_box xMin] + $vx}] [expr {[$via_box yMin] + $vy}] \
                  [expr {[$via_box xMax] + $vx}] [expr {[$via_box yMax] + $vy}]]
              }
            } else {
              lappend shapes [list via $via $vx $vy]
            }
            set low [expr {[$via getBottomLayer] in $low_layers}]
          } else {
            set layer [$shape getTechLayer]
            lappend shapes [list box $layer {*}$box]
            set low [expr {$layer in $low_layers}]
          }
          if {$low && !$over_pin && [dict size $pin_boxes] && [covers_pin {*}$box]} {
            set over_pin 1
          }
        }
      }
      if {$over_pin} {
        odb::dbWire_destroy $wire
        dict set routed [$net getName] 1
        lappend freed [$net getName]
        continue
      }
      set patches {}
      for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
          lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
            [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
      }
      if {[llength $patches]} {
        $decoder begin $wire
        set patch 0
        while {[set op [$decoder next]] != 12} {
          switch $op {
            0 {set layer [$decoder getLayer]}
            4 {lassign [$decoder getPoint] x y}
            5 {lassign [$decoder getPoint_ext] x y}
            7 {
              set via [$decoder getTechVia]
              set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 {
              lassign [lindex $patches $patch] x1 y1 x2 y2
              lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
              incr patch
            }
          }
        }
      }
      set extent {}
      foreach shape $shapes {
        if {[lindex $shape 0] ne "box"} {
          continue
        }
        lassign [lrange $shape 2 5] x1 y1 x2 y2
        if {![llength $extent]} {
          set extent [list $x1 $y1 $x2 $y2]
        }
        lassign $extent ex1 ey1 ex2 ey2
        set extent [list [expr {min($x1, $ex1)}] [expr {min($y1, $ey1)}] [expr {max($x2, $ex2)}] [expr {max($y2, $ey2)}]]
      }
      if {$as_obstruction} {
        dict set held_shapes [$net getName] $shapes
      } else {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
          if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
          } else {
            odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
          }
        }
      }
      incr boxes [llength $shapes]
      odb::dbWire_destroy $wire
      if {[llength $extent]} {
        dict set held_extent [$net getName] $extent
      }
    }
    $net setSpecial
    incr held
  }
}
puts "cells wholly on rerouted nets $whole_cells"
puts "kept nets over their pins, rerouted too [llength $freed]: [lrange $freed 0 19]"
set handle [open $build/eco_nets_routed_$pass.txt w]
puts $handle [join [dict keys $routed] \n]
close $handle
puts "held nets $held, [dict size $held_shapes] of them as obstructions, $boxes wire shapes"

# routing region
# Only the neighbourhood of the rerouted nets is routed. Cells and held nets
# that lie wholly more than 10 um from the box of every rerouted pin are
# taken out of the scratch design, and routing blockages on the signal
# layers cover the rest of the die, so that the router reads and sweeps only
# that region. No wire of a rerouted net may leave it.
# A pass of the held-wire check (ROUTE_REACH set) reroutes a few nets spread
# over the patch, and there the region is the union of each rerouted net's
# pin box grown by that reach, in tiles of 1 um: cells and held nets that
# touch no tile of it are taken out, and blockages cover every other tile
# of the bounding box, so that the router sweeps that union only.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set union 0
if {[info exists ::env(ROUTE_REACH)] && $::env(ROUTE_REACH) ne ""} {
  set reach [expr {round($::env(ROUTE_REACH) * $dbu)}]
  set union 1
}
set die [$block getDieArea]
set region {}
set net_boxes {}
dict for {name unused} $routed {
  set net [$block findNet $name]
  set net_box {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    foreach part [list region net_box] {
      if {![llength [set $part]]} {
        set $part [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign [set $part] x1 y1 x2 y2
      set $part [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  if {[llength $net_box]} {
    lassign $net_box x1 y1 x2 y2
    lappend net_boxes [list [expr {max([$die xMin], $x1 - $reach)}] [expr {max([$die yMin], $y1 - $reach)}] \
      [expr {min([$die xMax], $x2 + $reach)}] [expr {min([$die yMax], $y2 + $reach)}]]
  }
}
lassign $region x1 y1 x2 y2
set region [list [expr {max([$die xMin], $x1 - $reach)}] [expr {max([$die yMin], $y1 - $reach)}] \
  [expr {min([$die xMax], $x2 + $reach)}] [expr {min([$die yMax], $y2 + $reach)}]]
lassign $region rx1 ry1 rx2 ry2
set tile $dbu
set open_tiles [dict create]
if {$union} {
  foreach box $net_boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $rx1) / $tile}]} {$i <= ($x2 - $rx1) / $tile} {incr i} {
      for {set j [expr {($y1 - $ry1) / $tile}]} {$j <= ($y2 - $ry1) / $tile} {incr j} {
        dict set open_tiles $i,$j 1
      }
    }
  }
}
proc outside {x1 y1 x2 y2} {
  global rx1 ry1 rx2 ry2 union open_tiles tile
  if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} {
    return 1
  }
  if {!$union} {
    return 0
  }
  for {set i [expr {(max($x1, $rx1) - $rx1) / $tile}]} {$i <= (min($x2, $rx2) - $rx1) / $tile} {incr i} {
    for {set j [expr {(max($y1, $ry1) - $ry1) / $tile}]} {$j <= (min($y2, $ry2) - $ry1) / $tile} {incr j} {
      if {[dict exists $open_tiles $i,$j]} {
        return 0
      }
    }
  }
  return 1
}
set removed_cells 0
set removed_nets 0
set tile_blocks 0
step crop {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  set obstructions 0
  dict for {name extent} $held_extent {
    if {[outside {*}$extent]} {
      odb::dbNet_destroy [$block findNet $name]
      incr removed_nets
      continue
    }
    if {[dict exists $held_shapes $name]} {
      foreach shape [dict get $held_shapes $name] {
        odb::dbObstruction_create $block {*}[lrange $shape 1 5]
        incr obstructions
      }
    }
  }
  lassign [split $signal_layers -] lowest highest
  set levels [list [[$tech findLayer $lowest] getRoutingLevel] [[$tech findLayer $highest] getRoutingLevel]]
  set closed {}
  if {$union} {
    # closed tiles of each tile row, merged into runs
    set columns [expr {($rx2 - $rx1 + $tile - 1) / $tile}]
    set rows [expr {($ry2 - $ry1 + $tile - 1) / $tile}]
    for {set j 0} {$j < $rows} {incr j} {
      set start -1
      for {set i 0} {$i <= $columns} {incr i} {
        set shut [expr {$i < $columns && ![dict exists $open_tiles $i,$j]}]
        if {$shut && $start < 0} {
          set start $i
        } elseif {!$shut && $start >= 0} {
          lappend closed [list [expr {$rx1 + $start * $tile}] [expr {$ry1 + $j * $tile}] \
            [expr {min($rx2, $rx1 + $i * $tile)}] [expr {min($ry2, $ry1 + ($j + 1) * $tile)}]]
          set start -1
        }
      }
    }
  }
  for {set level [lindex $levels 0]} {$level <= [lindex $levels 1]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    foreach strip [concat [list \
        [list [$die xMin] [$die yMin] $rx1 [$die yMax]] \
        [list $rx2 [$die yMin] [$die xMax] [$die yMax]] \
        [list $rx1 [$die yMin] $rx2 $ry1] \
        [list $rx1 $ry2 $rx2 [$die yMax]]] $closed] {
      lassign $strip sx1 sy1 sx2 sy2
      if {$sx2 > $sx1 && $sy2 > $sy1} {
        odb::dbObstruction_create $block $layer $sx1 $sy1 $sx2 $sy2
      }
    }
  }
  set tile_blocks [llength $closed]
}
puts "held wire shapes as obstructions $obstructions"
if {$union} {
  puts "routing union of [llength $net_boxes] net boxes grown by [expr {$reach / double($dbu)}] um: [dict size $open_tiles] open tiles of 1 um, $tile_blocks blocked runs"
}
puts [format "routing region %.1f x %.1f um at (%.1f, %.1f), %d cells and %d held nets outside it removed" \
  [expr {($rx2 - $rx1) / double($dbu)}] [expr {($ry2 - $ry1) / double($dbu)}] \
  [expr {$rx1 / double($dbu)}] [expr {$ry1 / double($dbu)}] $removed_cells $removed_nets]

# routing
# Markers that stay past the first iterations sit on kept wires the router
# may not move, so the route stops at 10 iterations and the step routes the
# nets named in the markers once more, with all other wiring held.
# The global router works from the pin shapes here. A pin_access ahead of
# it would cost five minutes, and the detailed router computes the access
# points again in any case.
set_routing_layers -signal $signal_layers -clock $clock_layers
step global {
  global_route -congestion_report_file $reports/eco_route_congestion_$pass.rpt -verbose
}
# A pass of the held-wire check stops at 6 iterations (ROUTE_END_ITER):
# the later iterations work in larger boxes, and one of them grew a
# check pass to 20 GB in development while its markers stayed at 16.
set end_iter 10
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter $::env(ROUTE_END_ITER)
}
step detailed {
  detailed_route -output_drc $reports/eco_route_drc_$pass.rpt -droute_end_iter $end_iter -verbose 1
}

set markers 0
if {[file exists $reports/eco_route_drc_$pass.rpt]} {
  set handle [open $reports/eco_route_drc_$pass.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "router markers $markers"

# wiring of the rerouted nets
# Each wire is written as its encoder calls, patches from the raw data again,
# so that the patched database takes it unchanged.
step export {
  set handle [open $build/eco_wires_$pass.txt w]
  dict for {name unused} $routed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $handle [list $name {}]
      continue
    }
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    set calls {}
    set pending {}
    set patch 0
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
      if {[llength $pending]} {
        if {$op == 11} {
          set rule [$decoder getRule]
          lappend pending [[$rule getNonDefaultRule] getName]
          lappend calls $pending
          set pending {}
          continue
        }
        lappend calls $pending
        set pending {}
      }
      switch $op {
        0 {set pending [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
        4 {lappend calls [list point {*}[$decoder getPoint]]}
        5 {lappend calls [list point {*}[$decoder getPoint_ext]]}
        6 {lappend calls [list via [[$decoder getVia] getName]]}
        7 {lappend calls [list tech_via [[$decoder getTechVia] getName]]}
        8 {
          lappend calls [list rect {*}[lindex $patches $patch]]
          incr patch
        }
        default {
          error "net $name: wire opcode $op is not handled"
        }
      }
    }
    if {[llength $pending]} {
      lappend calls $pending
    }
    puts $handle [list $name $calls]
  }
  close $handle
}
write_def $build/eco_route_held_$pass.def

set escaped {}
dict for {name unused} $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMin] < $rx1 || [$shape xMax] > $rx2 || [$shape yMin] < $ry1 || [$shape yMax] > $ry2} {
        lappend escaped $name
        break
      }
    }
  }
}
if {[llength $escaped]} {
  error "[llength $escaped] rerouted nets leave the routing region: [lrange $escaped 0 9]"
}

if {$markers > 0} {
  error "$markers router markers after the ECO route, see $reports/eco_route_drc_$pass.rpt"
}
