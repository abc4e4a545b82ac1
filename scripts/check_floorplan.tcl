proc setting {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

set floorplan_odb [setting FLOORPLAN_ODB build/dclf/floorplan.odb]
set placed_odb [setting PLACED_ODB build/dclf/place.odb]
set settings_file [setting FLOW_SETTINGS flow/settings.tcl]

set passed 0
set failed 0

proc result {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
    incr ::passed
  } else {
    puts "FAIL $name: $text"
    incr ::failed
  }
}

# A check whose inputs are missing or that stops with an error is a failure.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc open_block {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [list $db [[$db getChip] getBlock]]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block box} {
  return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc is_flop {master} {
  if {[$master isBlock] || ![$master isSequential]} {
    return 0
  }
  return [expr {![string match ICG* [$master getName]] && ![regexp {^D[HL]L} [$master getName]]}]
}

proc cell_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![is_physical $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# inputs
check settings {
  if {![file readable $settings_file]} {
    error "$settings_file is missing"
  }
  set handle [open $settings_file]
  set values {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+([^\s\[\]{}$]+)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $handle
  set signal_layers [dict get $values signal_layers]
  set macro_halo [dict get $values macro_halo]
}

check floorplan_database {
  lassign [open_block $floorplan_odb] floorplan_db floorplan
}

check placed_database {
  lassign [open_block $placed_odb] placed_db block
  set ports {}
  foreach term [$block getBTerms] {
    dict set ports [plain_name $term] $term
  }
}

check routing_layers {
  set text "signal layers $signal_layers in the flow settings"
  set ok [expr {$signal_layers eq "M2-M7"}]
  set tech [$placed_db getTech]
  if {[$block getMaxRoutingLayer] > 0} {
    set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    append text " and $lowest-$highest in the database"
    set ok [expr {$ok && $lowest eq "M2" && $highest eq "M7"}]
  }
  result routing_layers $ok "$text, M2-M7 required"
}

# floorplan
check utilization {
  set core_area [area_um2 $floorplan [$floorplan getCoreArea]]
  lassign [cell_areas $floorplan] cells macros
  set start [expr {100.0 * ($cells + $macros) / $core_area}]
  set text [format "%.1f%% at floorplan, cells %.0f um2 and macros %.0f um2 in a core of %.0f um2" $start $cells $macros $core_area]
  if {[info exists block]} {
    lassign [cell_areas $block] placed_cells placed_macros
    set placed [expr {100.0 * ($placed_cells + $placed_macros) / [area_um2 $block [$block getCoreArea]]}]
    append text [format ", %.1f%% placed" $placed]
  }
  result utilization [expr {abs($start - 56.0) <= 2.0}] "$text, 54 to 58% required"
}

check aspect {
  set core [$floorplan getCoreArea]
  set width [um $floorplan [$core dx]]
  set height [um $floorplan [$core dy]]
  set ratio [expr {$height / $width}]
  set text [format "core %.2f x %.2f um, height over width %.3f, 1.2 to 1.4 required" $width $height $ratio]
  result aspect [expr {$ratio >= 1.2 && $ratio <= 1.4}] $text
}

# outline fixed at RTL freeze
check frozen_outline {
  set die [$floorplan getDieArea]
  set core [$floorplan getCoreArea]
  set found [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [um $floorplan [$die dx]] [um $floorplan [$die dy]] [um $floorplan [$core dx]] [um $floorplan [$core dy]]]
  set frozen "die 181.872 x 237.600 um, core 179.712 x 233.280 um"
  result frozen_outline [expr {$found eq $frozen}] "$found, frozen $frozen"
}

# macros on the placed design
check macro_count {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  set macros $found
  result macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros, 9 required"
}

check macro_edges {
  set core [$block getCoreArea]
  set wrong {}
  foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set north [expr {[$box yMax] == [$core yMax]}]
    set south [expr {[$box yMin] == [$core yMin]}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {$master eq "fakeram7_256x256"} {
      set ok [expr {$inside && $north}]
      set edge north
    } else {
      set ok [expr {$inside && $south}]
      set edge south
    }
    if {!$ok || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[plain_name $inst] ([format {%.3f %.3f} [um $block [$box xMin]] [um $block [$box yMin]]], [$inst getPlacementStatus], $edge edge expected)"
    }
  }
  result macro_edges [expr {[llength $macros] && ![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "ring banks flush with the north core edge, row stores with the south, all fixed"}]
}

check macro_orientation {
  set wrong {}
  set seen {}
  foreach inst $macros {
    set orient [$inst getOrient]
    dict incr seen $orient
    if {$orient ni {R0 MY MX R180}} {
      lappend wrong "[plain_name $inst] $orient"
    }
  }
  result macro_orientation [expr {[llength $macros] && ![llength $wrong]}] [expr {[llength $wrong] ? "turned by 90 degrees: [join $wrong {, }]" : "orientations $seen, none turned"}]
}

check macro_halo {
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    set grow $halo
    set own [$inst getHalo]
    if {$own ne "NULL"} {
      set grow [expr {max($grow, [$own xMin], [$own yMin], [$own xMax], [$own yMax])}]
    }
    lappend keepouts [list [plain_name $inst] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[plain_name $inst] in $name"
      }
    }
  }
  set text "[llength $intruders] cells within $macro_halo um of a macro"
  if {[llength $intruders]} {
    append text ": [join [lrange $intruders 0 4] {, }]"
  }
  result macro_halo [expr {[llength $macros] && ![llength $intruders]}] $text
}

# pins
check pin_sides {
  set die [$block getDieArea]
  set wrong {}
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [plain_name $term]
    switch -glob -- $name {
      s_axis_* { set want west }
      m_axis_* { set want east }
      clk - rst_n - scan_* { set want south }
      default { set want none }
    }
    set sides {}
    foreach pin [$term getBPins] {
      if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      foreach box [$pin getBoxes] {
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
      }
    }
    set sides [lsort -unique $sides]
    incr count
    if {$sides ne $want} {
      lappend wrong "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], $want expected"
    }
  }
  set text "[expr {$count - [llength $wrong]}] of $count signal pins on their edge"
  if {[llength $wrong]} {
    append text ": [join [lrange $wrong 0 4] {, }]"
  }
  result pin_sides [expr {$count > 0 && ![llength $wrong]}] $text
}

# scan chains
# Buffers and inverters that the flow puts on a chain are followed to the next scan input or scan output.
proc follow {net} {
  set found {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [plain_name $term]]} {
        lappend found [list port [plain_name $term]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend found [list [[$iterm getMTerm] getName] $inst]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc sinks {found kind} {
  set result {}
  foreach item $found {
    if {[lindex $item 0] eq $kind} {
      lappend result $item
    }
  }
  return $result
}

check scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
      dict set flops [$inst getId] $inst
    }
  }
  set plain {}
  dict for {id inst} $flops {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      lappend plain [plain_name $inst]
    }
  }
  set lengths {}
  set errors {}
  set chained {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set term [expr {[dict exists $ports "scan_in\[$chain\]"] ? [dict get $ports "scan_in\[$chain\]"] : "NULL"}]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      lappend errors "scan_in\[$chain\] missing or unconnected"
      lappend lengths 0
      continue
    }
    set net [$term getNet]
    set length 0
    while {1} {
      set found [follow $net]
      set next [sinks $found SI]
      set outputs [sinks $found port]
      if {[llength $next] == 1 && ![llength $outputs]} {
        set inst [lindex $next 0 1]
        if {[dict exists $chained [$inst getId]]} {
          lappend errors "chain $chain reaches [plain_name $inst] a second time"
          break
        }
        dict set chained [$inst getId] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend errors "chain $chain ends at [plain_name $inst], whose QN is open"
          break
        }
      } elseif {![llength $next] && [llength $outputs] == 1 && [lindex $outputs 0 1] eq "scan_out\[$chain\]"} {
        break
      } else {
        set ends [expr {[llength $outputs] ? [join [lmap item $outputs {lindex $item 1}] /] : "no scan output"}]
        lappend errors "chain $chain splits or stops after $length flops, at [llength $next] scan inputs and $ends"
        break
      }
    }
    lappend lengths $length
  }
  set missing [expr {[dict size $flops] - [dict size $chained]}]
  if {$missing} {
    lappend errors "$missing of [dict size $flops] flops are in no chain"
  }
  if {[llength $plain]} {
    lappend errors "[llength $plain] flops have no scan input, such as [lindex $plain 0]"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set balanced [expr {$shortest > 0 && $longest <= 1.10 * $shortest}]
  if {!$balanced} {
    lappend errors "lengths differ by more than 10%"
  }
  set text "lengths [join $lengths /] ([dict size $chained] of [dict size $flops] flops)"
  if {[llength $errors]} {
    append text ": [join $errors {; }]"
  }
  result scan_chains [expr {![llength $errors]}] $text
}

check scan_enable {
  set reached {}
  set queue [list [[dict get $ports scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $reached [$net getId]]} continue
    dict set reached [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set loose {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] && ![string match ICG* [$master getName]]} continue
    incr count
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $reached [[$iterm getNet] getId]]} {
      lappend loose [plain_name $inst]
    }
  }
  set text "[expr {$count - [llength $loose]}] of $count scan flops and clock gates take scan_en"
  if {[llength $loose]} {
    append text ", not [join [lrange $loose 0 4] {, }]"
  }
  result scan_enable [expr {$count > 0 && ![llength $loose]}] $text
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
