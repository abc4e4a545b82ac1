set trial $::env(TRIAL_DIR)
set keepout_x $::env(TRIAL_KEEPOUT_X)
set keepout_y $::env(TRIAL_KEEPOUT_Y)
set failed 0

proc result {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr ::failed
  }
}

foreach file [list $trial/trial.odb $trial/route_drc.rpt] {
  if {![file readable $file]} {
    result trial_route 0 "$file is missing"
    exit 1
  }
}
read_db $trial/trial.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst u_dclf]
if {$block_inst eq "NULL"} {
  result trial_outline 0 "no instance u_dclf in $trial/trial.odb"
  exit 1
}
set outline [$block_inst getBBox]
set left [$outline xMin]
set bottom [$outline yMin]
set right [$outline xMax]
set top [$outline yMax]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inside {x0 y0 x1 y1} {
  global left bottom right top
  return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

# router markers
# An empty report is the router's word for no marker; each marker opens
# with a violation type line, and a report with text but none is unread.
set handle [open $trial/route_drc.rpt]
set report [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type:} $report]
set unread [expr {[string trim $report] ne "" && !$markers}]

# pin shapes of the block, in top coordinates
set pin_shapes {}
foreach iterm [$block_inst getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_shapes [list [[$iterm getNet] getName] [[$box getTechLayer] getName] \
        [expr {$left + [$box xMin]}] [expr {$bottom + [$box yMin]}] [expr {$left + [$box xMax]}] [expr {$bottom + [$box yMax]}]]
    }
  }
}

proc on_pin {net layer x0 y0 x1 y1} {
  global left bottom right top pin_shapes
  set x0 [expr {max($x0, $left)}]
  set y0 [expr {max($y0, $bottom)}]
  set x1 [expr {min($x1, $right)}]
  set y1 [expr {min($y1, $top)}]
  foreach shape $pin_shapes {
    lassign $shape pin_net pin_layer px0 py0 px1 py1
    if {$pin_net eq $net && $pin_layer eq $layer && $px0 <= $x0 && $x1 <= $px1 && $py0 <= $y0 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

# every top wire and via, against the outline
set problems {}
set length 0
set vias 0
set routed 0
set on_pins 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        lappend problems "[$net getName] special shape at [um [$sbox xMin]] [um [$sbox yMin]]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        incr vias
        if {[inside {*}$box]} {
          lappend problems "via [[$shape getTechVia] getName] of [$net getName] at [lmap value $box {um $value}]"
        }
        continue
      }
      set length [expr {$length + [$shape getLength]}]
      if {[inside {*}$box]} {
        if {[on_pin [$net getName] [[$shape getTechLayer] getName] {*}$box]} {
          incr on_pins
        } else {
          lappend problems "[[$shape getTechLayer] getName] wire of [$net getName] at [lmap value $box {um $value}]"
        }
      }
    }
  }
}

# top cells against the keep-out
set nearest 1e9
foreach inst [$block getInsts] {
  if {$inst eq $block_inst} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {max($left - [$box xMax], [$box xMin] - $right)}]
  set dy [expr {max($bottom - [$box yMax], [$box yMin] - $top)}]
  if {[um $dx] < $keepout_x - 1e-6 && [um $dy] < $keepout_y - 1e-6} {
    lappend problems "[$inst getName] within the keep-out"
  }
  set nearest [expr {min($nearest, max($dx, $dy))}]
}

set summary [format "%d markers in %s, %.0f um of wire and %d vias on %d nets" $markers [file tail $trial/route_drc.rpt] \
  [um $length] $vias $routed]
result trial_route [expr {!$markers && !$unread && $routed > 0}] \
  [expr {$unread ? "[file tail $trial/route_drc.rpt] has text but no marker line" : $summary}]
result trial_outline [expr {![llength $problems] && $on_pins > 0}] \
  [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 9] {; }]" : \
    [format "no top wire, via or cell inside the outline, %d wire shapes end on the %d pin shapes, nearest top cell %.3f um from the outline (keep-out %.3f by %.3f um)" \
      $on_pins [llength $pin_shapes] [um $nearest] $keepout_x $keepout_y]}]
exit [expr {$failed ? 1 : 0}]
