source [file dirname [info script]]/../flow/settings.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die origin is not at (0, 0)"
}

proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "" || $text eq "-0" ? 0 : $text}]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# signal pins, as placed
set pins {}
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  if {![llength $shapes]} {
    error "pin [$bterm getName] has no shape"
  }
  set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  dict set pins [$bterm getName] [list $direction $use $shapes]
}

# supply pins: the M9 straps
set supplies {}
foreach {net use} {VDD POWER VSS GROUND} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {![llength $straps]} {
    error "$net has no M9 strap"
  }
  dict set supplies $net [list $use $straps]
}

# obstructed layers
# Every routing and cut layer from M1 up to the top of the grid, and the
# threshold-voltage implants of the cells in use.
set obstructed {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $highest} {
    lappend obstructed $layer
  } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getRoutingLevel] >= 1 \
      && [[$layer getLowerLayer] getRoutingLevel] < $highest} {
    lappend obstructed $layer
  }
}
set implants {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
      dict set implants [$layer getName] $layer
    }
  }
}
set obstructed [concat [lmap name [lsort [dict keys $implants]] {dict get $implants $name}] $obstructed]

# pin cuts
# Each signal pin is cut out of the obstruction on its own layer, grown by the
# spacing that the layer asks next to a wide shape (0.072 um on M4 and M5, the
# kit's spacing table), since a router spaces its wires from an obstruction as
# from metal as wide as the obstruction. With only the minimum spacing, the
# wire that enters the pin would violate against the cut's sides.
set cuts {}
dict for {name pin} $pins {
  foreach shape [lindex $pin 2] {
    lassign $shape layer_name box
    set layer [$tech findLayer $layer_name]
    set spacing [expr {max([$layer getSpacing], [$layer findV55Spacing [expr {$width + $height}] [expr {$width + $height}]])}]
    lassign $box x0 y0 x1 y1
    set sides [expr {($x0 == 0) + ($x1 == $width) + ($y0 == 0) + ($y1 == $height)}]
    if {$sides != 1} {
      error "pin $name touches $sides edges of the outline"
    }
    dict lappend cuts $layer_name [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
      [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
  }
}

# Metal of another net inside a cut stays obstructed. The tie cell's net of
# the constant outputs runs at minimum spacing beside a live east pin.
set reach 0
dict for {layer_name boxes} $cuts {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set reach [expr {max($reach, min($x1, $y1, $width - $x0, $height - $y0))}]
  }
}
proc near_edge {x0 y0 x1 y1} {
  global reach width height
  return [expr {$x0 <= $reach || $y0 <= $reach || $width - $x1 <= $reach || $height - $y1 <= $reach}]
}
set covered {}
proc cover {layer_name box net_name} {
  global cuts covered owners
  if {![dict exists $cuts $layer_name] || ![near_edge {*}$box]} {
    return
  }
  lassign $box x0 y0 x1 y1
  foreach cut [dict get $cuts $layer_name] owner [dict get $owners $layer_name] {
    lassign $cut a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0 && $net_name ne $owner} {
      dict lappend covered $layer_name [list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]]
    }
  }
}
set owners {}
dict for {name pin} $pins {
  foreach shape [lindex $pin 2] {
    dict lappend owners [lindex $shape 0] [[[$block findBTerm $name] getNet] getName]
  }
}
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
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          foreach via_box [[$shape getTechVia] getBoxes] {
            cover [[$via_box getTechLayer] getName] [list [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
              [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}]] [$net getName]
          }
        } else {
          cover [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach layer_name [dict keys $cuts] {
          cover $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
        }
      } else {
        cover [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach layer_name [dict keys $cuts] {
    cover $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ""
  }
}

# The outline less the cuts, in horizontal bands, where adjacent bands with the
# same spans are joined.
proc outline_less {cuts} {
  global width height
  set ys [list 0 $height]
  foreach cut $cuts {
    lappend ys [lindex $cut 1] [lindex $cut 3]
  }
  set ys [lsort -integer -unique $ys]
  set bands {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set bottom [lindex $ys $i]
    set top [lindex $ys $i+1]
    set holes {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$y0 <= $bottom && $top <= $y1} {
        lappend holes [list $x0 $x1]
      }
    }
    set spans {}
    set x 0
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole x0 x1
      if {$x0 > $x} {
        lappend spans [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $width} {
      lappend spans [list $x $width]
    }
    if {[llength $bands] && [lindex $bands end 2] eq $spans && [lindex $bands end 1] == $bottom} {
      lset bands end 1 $top
    } else {
      lappend bands [list $bottom $top $spans]
    }
  }
  set boxes {}
  foreach band $bands {
    lassign $band bottom top spans
    foreach span $spans {
      lappend boxes [list [lindex $span 0] $bottom [lindex $span 1] $top]
    }
  }
  return $boxes
}

# abstract
file mkdir $build/views
set lef [open $build/views/dclf.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO dclf\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dclf 0 0 ;\n  SIZE [um $width] BY [um $height] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $name] direction use shapes
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach shape $shapes {
    puts $lef "      LAYER [lindex $shape 0] ;\n        [rect [lindex $shape 1]]"
  }
  puts $lef "    END\n  END $name"
}
dict for {net supply} $supplies {
  lassign $supply use straps
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
  foreach strap [lsort -integer -index 0 $straps] {
    puts $lef "        [rect $strap]"
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
set counts {}
foreach layer $obstructed {
  set name [$layer getName]
  set boxes [outline_less [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]]
  if {[dict exists $covered $name]} {
    lappend boxes {*}[lsort -unique [dict get $covered $name]]
  }
  puts $lef "    LAYER $name ;"
  foreach box $boxes {
    puts $lef "      [rect $box]"
  }
  lappend counts "$name [llength $boxes]"
}
puts $lef "  END\nEND dclf\n\nEND LIBRARY"
close $lef
puts "abstract: [dict size $pins] signal pins, obstructions [join $counts {, }], [llength [concat {*}[dict values $covered]]] shapes of other nets kept under cover in the cuts"
