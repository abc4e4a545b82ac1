source [file dirname [info script]]/../flow/settings.tcl
set lef_file $::env(LEF)
set floorplan_file [file dirname [info script]]/../flow/floorplan.tcl

set passed 0
set failed 0

proc result {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed || !$::passed ? 1 : 0}]
}

# the abstract, read as text
# Every line of the macro is taken by one of these patterns, and any other
# line stops the check.
proc read_abstract {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set abstract [dict create size {} pins {} obstructions {}]
  set section header
  set layer ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[regexp {^MACRO (\S+)$} $line -> name]} {
      dict set abstract name $name
      set section macro
    } elseif {$section eq "header"} {
      continue
    } elseif {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} $line -> width height]} {
      dict set abstract size [list $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      set section pin
      dict set abstract pins $pin [dict create direction "" use "" shapes {}]
    } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> value]} {
      dict set abstract pins $pin direction $value
    } elseif {$section eq "pin" && [regexp {^USE (\S+) ;$} $line -> value]} {
      dict set abstract pins $pin use $value
    } elseif {$line eq "OBS"} {
      set section obs
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$} $line -> x0 y0 x1 y1]} {
      set box [list $x0 $y0 $x1 $y1]
      if {$section eq "pin"} {
        set shapes [dict get $abstract pins $pin shapes]
        lappend shapes [list $layer $box]
        dict set abstract pins $pin shapes $shapes
      } elseif {$section eq "obs"} {
        set boxes [expr {[dict exists $abstract obstructions $layer] ? [dict get $abstract obstructions $layer] : {}}]
        lappend boxes $box
        dict set abstract obstructions $layer $boxes
      } else {
        error "rectangle outside a pin or the obstructions: $line"
      }
    } elseif {[regexp {^(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|PORT|END)\M} $line]} {
      if {$line eq "END" && $section eq "obs"} {
        set section macro
      }
    } else {
      error "unparsed line in $file: $line"
    }
  }
  return $abstract
}

# area of the union of boxes within a box, by coordinate compression
proc covered_area {box boxes} {
  lassign $box left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  set clipped {}
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach other $clipped {
        lassign $other x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc same {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

proc same_box {a b} {
  foreach x $a y $b {
    if {![same $x $y]} {
      return 0
    }
  }
  return 1
}

check inputs {
  foreach file [list $lef_file $build/final.odb $floorplan_file] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  set abstract [read_abstract $lef_file]
  if {[dict get $abstract name] ne "dclf" || ![dict size [dict get $abstract pins]]} {
    error "$lef_file holds no macro dclf with pins"
  }
  read_db $build/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  result inputs 1 "[dict size [dict get $abstract pins]] pins in [file tail $lef_file], final database read"
}
if {$failed} {
  finish
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline against the frozen die
check abstract_size {
  lassign [dict get $abstract size] width height
  set frozen_width [expr {$core_width + 2 * $core_margin_x}]
  set frozen_height [expr {$core_height + 2 * $core_margin_y}]
  lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
  set ok [expr {[same $width $frozen_width] && [same $height $frozen_height] && [same $die_left 0] && [same $die_bottom 0] \
    && [same $die_right $frozen_width] && [same $die_top $frozen_height]}]
  result abstract_size $ok [format "SIZE %s x %s um, die %.3f x %.3f um, frozen %.3f x %.3f um" $width $height \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $frozen_width $frozen_height]
}

# pin plan of the floorplan script: each spread_pins call names a list, a
# layer setting and an edge, and the list's lappend lines name the ports
check pin_plan {
  set handle [open $floorplan_file]
  set script [read $handle]
  close $handle
  set plan {}
  foreach {- list layer_setting edge} [regexp -all -inline {(?n)^\s*spread_pins \$(\w+) \$(\w+) (west|east|south|north) } $script] {
    set layer [set $layer_setting]
    foreach {- items} [regexp -all -inline "(?n)^\\s*lappend $list (.*)\$" $script] {
      foreach item $items {
        if {![regexp {^([A-Za-z_]\w*)} $item -> stem]} {
          error "unparsed pin name $item in $floorplan_file"
        }
        dict set plan $stem [list $edge $layer]
      }
    }
  }
  if {![dict size $plan]} {
    error "no spread_pins call in $floorplan_file"
  }
  set groups {}
  foreach stem [lsort [dict keys $plan]] {
    dict lappend groups [join [dict get $plan $stem] " on "] $stem
  }
  set summary {}
  dict for {place stems} $groups {
    lappend summary "[join $stems {, }] $place"
  }
  result pin_plan 1 "floorplan script places [join $summary {; }]"
}

# signal pins: side and layer of the plan, and the final database's shape
check abstract_pins {
  lassign [dict get $abstract size] width height
  set layer_index {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set layer_index [$layer getName] [$layer getRoutingLevel]
  }
  lassign [split [string map {M ""} $signal_layers] -] lowest highest
  set problems {}
  set checked 0
  set database_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    dict set database_pins $name 1
    if {![dict exists $abstract pins $name]} {
      lappend problems "$name missing"
      continue
    }
    set pin [dict get $abstract pins $name]
    set shapes [dict get $pin shapes]
    regexp {^([A-Za-z_]\w*)} $name -> stem
    if {![dict exists $plan $stem]} {
      lappend problems "$name not in the pin plan"
      continue
    }
    lassign [dict get $plan $stem] edge layer
    if {[llength $shapes] != 1} {
      lappend problems "$name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] shape_layer box
    lassign $box x0 y0 x1 y1
    set sides {}
    if {[same $x0 0]} {lappend sides west}
    if {[same $x1 $width]} {lappend sides east}
    if {[same $y0 0]} {lappend sides south}
    if {[same $y1 $height]} {lappend sides north}
    if {$sides ne [list $edge]} {
      lappend problems "$name on the [expr {[llength $sides] ? [join $sides {, }] : "no"}] edge, plan $edge"
    }
    set level [string map {M ""} $shape_layer]
    if {$shape_layer ne $layer || $level < $lowest || $level > $highest} {
      lappend problems "$name on $shape_layer, plan $layer within $signal_layers"
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach database_box [$bpin getBoxes] {
        lappend placed [list [[$database_box getTechLayer] getName] [box_um $database_box]]
      }
    }
    if {[llength $placed] != 1 || [lindex $placed 0 0] ne $shape_layer || ![same_box [lindex $placed 0 1] $box]} {
      lappend problems "$name at $shape_layer $box, final database $placed"
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    if {[dict get $pin direction] ne $direction || [dict get $pin use] ni {SIGNAL CLOCK}} {
      lappend problems "$name is [dict get $pin direction] [dict get $pin use], final database $direction"
    }
    incr checked
  }
  dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] ni {POWER GROUND} && ![dict exists $database_pins $name]} {
      lappend problems "$name is not a port of the final database"
    }
  }
  result abstract_pins [expr {![llength $problems] && $checked > 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 9] {; }]" : "$checked signal pins on their edge and layer, each as placed in the final database"}]
}

# supply pins: the M9 straps of the final database
check abstract_supplies {
  set problems {}
  set counts {}
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $abstract pins $net]} {
      lappend problems "$net missing"
      continue
    }
    set pin [dict get $abstract pins $net]
    if {[dict get $pin use] ne $use} {
      lappend problems "$net is USE [dict get $pin use]"
    }
    set boxes {}
    foreach shape [dict get $pin shapes] {
      lassign $shape layer box
      if {$layer ne "M9"} {
        lappend problems "$net has a shape on $layer"
      }
      lappend boxes $box
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
          lappend straps [box_um $sbox]
        }
      }
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      if {[covered_area $strap $boxes] < $area - 1e-6} {
        lappend problems "$net strap $strap is not a pin shape"
      }
    }
    if {![llength $straps]} {
      lappend problems "$net has no M9 strap in the final database"
    }
    lappend counts "$net [llength $boxes] shapes for [llength $straps] straps"
  }
  result abstract_supplies [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "USE POWER and GROUND on M9, [join $counts {, }]"}]
}

# obstructions: the core on M1 to M7 and every strap of the M8 and M9 mesh
check abstract_obstructions {
  set problems {}
  set obstructions [dict get $abstract obstructions]
  set core [box_um [$block getCoreArea]]
  lassign $core left bottom right top
  set core_area [expr {($right - $left) * ($top - $bottom)}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set area [covered_area $core $boxes]
    if {$area < $core_area - 1e-3} {
      lappend problems [format "%s covers %.1f of %.1f um2 of the core" $layer $area $core_area]
    }
  }
  set straps 0
  foreach layer {M8 M9} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
            continue
          }
          set strap [box_um $sbox]
          lassign $strap x0 y0 x1 y1
          incr straps
          if {[covered_area $strap $boxes] < ($x1 - $x0) * ($y1 - $y0) - 1e-6} {
            lappend problems "$layer strap of $net at $strap uncovered"
          }
        }
      }
    }
  }
  if {!$straps} {
    lappend problems "no M8 or M9 strap in the final database"
  }
  result abstract_obstructions [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "M1 to M7 cover the core, M8 and M9 cover all $straps mesh straps"}]
}

# clock pins
check abstract_clock {
  set problems {}
  set clocks {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend clocks $name
    if {![dict exists $abstract pins $name] || [dict get $abstract pins $name use] ne "CLOCK"} {
      lappend problems "$name is [expr {[dict exists $abstract pins $name] ? "USE [dict get $abstract pins $name use]" : "missing"}]"
    }
  }
  if {![llength $clocks]} {
    lappend problems "no clock net at a port of the final database"
  }
  result abstract_clock [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[join $clocks {, }] USE CLOCK"}]
}

# pin cuts
# Each signal pin is cut out of its layer's obstruction by the spacing that
# the layer asks next to a wide shape, the larger of its SPACING and its
# spacing table (0.072 um on M4 and M5).
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_um [box_um $die]
lassign $die_um - - die_width die_height
set cuts {}
dict for {name pin} [dict get $abstract pins] {
  if {[dict get $pin use] in {POWER GROUND}} {
    continue
  }
  foreach shape [dict get $pin shapes] {
    lassign $shape layer box
    set tech_layer [$tech findLayer $layer]
    set large [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}]
    set spacing [um [expr {max([$tech_layer getSpacing], [$tech_layer findV55Spacing $large $large])}]]
    lassign $box x0 y0 x1 y1
    dict lappend cuts $layer [list $name $box [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
      [expr {min($die_width, $x1 + $spacing)}] [expr {min($die_height, $y1 + $spacing)}]] $spacing]
  }
}

proc layer_boxes {layer} {
  set obstructions [dict get $::abstract obstructions]
  return [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
}

proc layer_cuts {layer} {
  return [expr {[dict exists $::cuts $layer] ? [dict get $::cuts $layer] : {}}]
}

# the parts of a box that no obstruction covers, in horizontal bands
proc uncovered {box boxes} {
  lassign $box left bottom right top
  set ys [list $bottom $top]
  set clipped {}
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend ys $y0 $y1
    }
  }
  set ys [lsort -real -unique $ys]
  set open {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys $j+1]
    set spans {}
    foreach other $clipped {
      lassign $other x0 y0 x1 y1
      if {$y0 <= $ya && $yb <= $y1} {
        lappend spans [list $x0 $x1]
      }
    }
    set x $left
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x + 1e-6} {
        lappend open [list $x $ya $x0 $yb]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right - 1e-6} {
      lappend open [list $x $ya $right $yb]
    }
  }
  return $open
}

proc within {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  return [expr {$x0 >= $a0 - 1e-6 && $y0 >= $b0 - 1e-6 && $x1 <= $a1 + 1e-6 && $y1 <= $b1 + 1e-6}]
}

# obstructions along the outline: every edge on M1 to M9 is covered but
# where a pin is cut out
check abstract_edges {
  set problems {}
  set edge 0.001
  set sides [list west [list 0 0 $edge $die_height] east [list [expr {$die_width - $edge}] 0 $die_width $die_height] \
    south [list 0 0 $die_width $edge] north [list 0 [expr {$die_height - $edge}] $die_width $die_height]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    foreach {side strip} $sides {
      set length 0.0
      foreach gap [uncovered $strip [layer_boxes $layer]] {
        set cut_gap 0
        foreach cut [layer_cuts $layer] {
          if {[within $gap [lindex $cut 2]]} {
            set cut_gap 1
          }
        }
        if {!$cut_gap} {
          lassign $gap x0 y0 x1 y1
          set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
        }
      }
      if {$length > 0} {
        lappend problems [format "%s leaves %.3f um of the %s edge open" $layer $length $side]
      }
    }
  }
  result abstract_edges [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "M1 to M9 reach the west, east, south and north edges, open only at the pin cuts"}]
}

# block metal of other nets inside the pin cuts, which may stay obstructed
proc wire_shapes {body} {
  set lambda [list {layer box net} $body]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          foreach via_box [[$shape getTechVia] getBoxes] {
            apply $lambda [[$via_box getTechLayer] getName] \
              [list [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
                [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}]] [$net getName]
          }
        } else {
          apply $lambda [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]
        }
      }
    }
  }
}

set foreign {}
check foreign_metal {
  set reach_um 0.0
  dict for {layer layer_cut_list} $cuts {
    foreach cut $layer_cut_list {
      lassign [lindex $cut 2] x0 y0 x1 y1
      set reach_um [expr {max($reach_um, min($x1, $y1, $die_width - $x0, $die_height - $y0))}]
    }
  }
  set ::cut_reach [expr {round($reach_um * $dbu)}]
  wire_shapes {
    if {![dict exists $::cuts $layer]} {
      return
    }
    lassign $box x0 y0 x1 y1
    if {$x0 > $::cut_reach && $y0 > $::cut_reach && [$::die xMax] - $x1 > $::cut_reach && [$::die yMax] - $y1 > $::cut_reach} {
      return
    }
    lassign [lmap value $box {expr {double($value) / $::dbu}}] x0 y0 x1 y1
    foreach cut [dict get $::cuts $layer] {
      lassign $cut name - zone
      lassign $zone a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0 && $net ne [[[$::block findBTerm $name] getNet] getName]} {
        dict lappend ::foreign $name [list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]]
      }
    }
  }
}

# no obstruction on a signal pin or within its cut, but over metal of
# another net
check abstract_cuts {
  set problems {}
  set count 0
  set kept 0
  dict for {layer layer_cut_list} $cuts {
    set boxes [layer_boxes $layer]
    foreach cut $layer_cut_list {
      lassign $cut name box zone spacing
      lassign $zone x0 y0 x1 y1
      set area [covered_area $zone $boxes]
      if {[dict exists $foreign $name]} {
        set overlaps {}
        foreach metal [dict get $foreign $name] {
          lassign $metal m0 n0 m1 n1
          foreach other $boxes {
            lassign $other o0 p0 o1 p1
            if {max($m0, $o0) < min($m1, $o1) && max($n0, $p0) < min($n1, $p1)} {
              lappend overlaps [list [expr {max($m0, $o0)}] [expr {max($n0, $p0)}] [expr {min($m1, $o1)}] [expr {min($n1, $p1)}]]
            }
          }
        }
        set area [expr {$area - [covered_area $zone $overlaps]}]
        incr kept
      }
      if {$area > 1e-9} {
        lappend problems [format "%s on %s: %.5f um2 of obstruction within %.3f um" $name $layer $area $spacing]
      }
      incr count
    }
  }
  result abstract_cuts [expr {![llength $problems] && $count > 0}] \
    [expr {[llength $problems] ? "[llength $problems] pins: [join [lrange $problems 0 9] {; }]" : "$count pin shapes with no obstruction within their cut ([join [lsort -unique [lmap {layer list} $cuts {format "%s %.3f um" $layer [lindex $list 0 3]}]] {, }]) but over other nets' metal in $kept of them"}]
}

# block shapes outside the obstructions: each open part of a layer lies in
# the cut of a pin, and holds metal of that pin's net only
check abstract_exposed {
  set problems {}
  set open {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT} || $name in {V0 V9 Pad}} {
      continue
    }
    foreach gap [uncovered $die_um [layer_boxes $name]] {
      set owner ""
      foreach cut [layer_cuts $name] {
        if {[within $gap [lindex $cut 2]]} {
          set bterm [$block findBTerm [lindex $cut 0]]
          set owner [expr {$bterm eq "NULL" ? "" : [[$bterm getNet] getName]}]
        }
      }
      if {$owner eq ""} {
        lappend problems "$name open at [lmap value $gap {format %.3f $value}] outside every pin cut"
      }
      lappend open [list $name $gap $owner]
    }
  }
  # open parts by squares of 2 um, for the search
  set square [expr {2 * $dbu}]
  set ::squares {}
  foreach item $open {
    lassign [lindex $item 1] x0 y0 x1 y1
    for {set i [expr {int(floor($x0 * $dbu / $square))}]} {$i <= int(floor($x1 * $dbu / $square))} {incr i} {
      for {set j [expr {int(floor($y0 * $dbu / $square))}]} {$j <= int(floor($y1 * $dbu / $square))} {incr j} {
        dict lappend ::squares $i,$j $item
      }
    }
  }
  proc hits {box_dbu} {
    global square squares
    lassign $box_dbu x0 y0 x1 y1
    set found {}
    for {set i [expr {$x0 / $square}]} {$i <= $x1 / $square} {incr i} {
      for {set j [expr {$y0 / $square}]} {$j <= $y1 / $square} {incr j} {
        if {[dict exists $squares $i,$j]} {
          lappend found {*}[dict get $squares $i,$j]
        }
      }
    }
    set overlapping {}
    lassign [lmap value $box_dbu {um $value}] x0 y0 x1 y1
    foreach item [lsort -unique $found] {
      lassign [lindex $item 1] a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        lappend overlapping $item
      }
    }
    return $overlapping
  }
  proc exposed {layer_name box_dbu net_name} {
    foreach item [hits $box_dbu] {
      lassign $item name gap owner
      if {$name eq $layer_name && $net_name ne $owner} {
        lappend ::problems "$layer_name of [expr {$net_name eq "" ? "a cell" : $net_name}] at [format "%.3f %.3f" [um [lindex $box_dbu 0]] [um [lindex $box_dbu 1]]] open in [expr {$owner eq "" ? "a hole" : "a cut of $owner"}]"
      }
    }
  }
  set shapes 0
  if {[llength $open]} {
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
          while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            incr shapes
            if {[$shape isVia]} {
              foreach via_box [[$shape getTechVia] getBoxes] {
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                exposed [[$via_box getTechLayer] getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                  [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]] [$net getName]
              }
            } else {
              exposed [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]
            }
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          incr shapes
          if {[$sbox isVia]} {
            foreach item [hits [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] {
              lappend problems "via of [$net getName] at [format "%.3f %.3f" [um [$sbox xMin]] [um [$sbox yMin]]] by the open [lindex $item 0]"
            }
          } else {
            exposed [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [$net getName]
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach item [hits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
        lappend problems "cell [$inst getName] under the open [lindex $item 0] at [format "%.3f %.3f" {*}[lrange [lindex $item 1] 0 1]]"
      }
    }
  }
  set problems [lsort -unique $problems]
  result abstract_exposed [expr {![llength $problems] && [llength $open] > 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 9] {; }]" : \
      "[llength $open] open parts on M1 to M9 and V1 to V8, each in a pin cut, hold only the pin's own net among $shapes wire and strap shapes and every cell"}]
}

finish
