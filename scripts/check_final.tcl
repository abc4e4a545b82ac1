set stage_input [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : "final.odb"}]
set stage_corners {slow typical fast}
set ::clock_tree_built 1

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

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

check database {
  if {![file readable $::env(BUILD_DIR)/$stage_input]} {
    error "$::env(BUILD_DIR)/$stage_input is missing"
  }
  source [file dirname [info script]]/open_corners.tcl
}
if {$failed} {
  finish
}

check parasitics {
  set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
  if {$spef eq ""} {
    estimate_parasitics -placement
    result parasitics 1 "estimated from placement"
  } else {
    if {![file readable $spef]} {
      error "$spef is missing"
    }
    read_spef $spef
    result parasitics 1 "read from $spef"
  }
}

proc um2 {master} {
  global block
  set unit [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

proc is_logic {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}}]
}

# threshold voltage mix
check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  result slvt_share [expr {$share <= 32.0}] [format "%d of %d cells SLVT (%.1f%%), at most 32%% allowed" $slvt $cells $share]
}

# hold buffers
# The resizer names the buffers of its hold repair hold<N>.
check hold_buffer_area {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    set area [um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  result hold_buffer_area [expr {$share < 8.0}] \
    [format "%d hold buffers, %.1f of %.1f um2 (%.2f%%), under 8%% required" $hold_count $hold_area $cell_area $share]
}

# A hold buffer left on a link that a reorder removed drives nothing.
check hold_buffer_loads {
  set idle {}
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr count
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
      lappend idle [$inst getName]
    }
  }
  set text "[llength $idle] of $count hold buffers drive no pin"
  if {[llength $idle]} {
    append text ", such as [lindex $idle 0]"
  }
  result hold_buffer_loads [expr {$count > 0 && ![llength $idle]}] $text
}

proc middle_arrival {pin corner} {
  return [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2}]
}

set register_pins {}
set macro_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# SRAM clock lead
# Each macro's clock must arrive at FF at least 60 ps before that of every
# register whose path ends at one of its inputs.
check sram_lead {
  set lead_min_ps 60.0
  set worst 1e9
  set worst_text ""
  set short {}
  foreach macro_pin $macro_pins {
    set inst [$macro_pin instance]
    set data_pins {}
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $input lib_pin_name] ne "clk"} {
        lappend data_pins $input
      }
    }
    set macro_arrival [middle_arrival $macro_pin fast]
    set earliest 1e9
    set earliest_name ""
    foreach start [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
      if {![llength $clock_pin]} {
        continue
      }
      set arrival [middle_arrival $clock_pin fast]
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_name [get_full_name $start]
      }
    }
    if {$earliest_name eq ""} {
      error "no register drives [get_full_name $inst]"
    }
    set lead [expr {$earliest - $macro_arrival}]
    set line [format "%s %.1f ps at FF, clock %.1f ps, earliest driving register %s %.1f ps" \
      [get_full_name $inst] $lead $macro_arrival $earliest_name $earliest]
    puts "  lead $line"
    if {$lead < $lead_min_ps} {
      lappend short [get_full_name $inst]
    }
    if {$lead < $worst} {
      set worst $lead
      set worst_text $line
    }
  }
  if {![llength $macro_pins]} {
    error "no SRAM clock pin"
  }
  set text [format "%d macros, least lead %s, at least %.0f ps required" [llength $macro_pins] $worst_text $lead_min_ps]
  if {[llength $short]} {
    append text ", short: [join $short {, }]"
  }
  result sram_lead [expr {![llength $short]}] $text
}

# Each macro's clock may lead that of every register whose path ends at one
# of its inputs by at most 350 ps at SS, so that those paths keep their time.
check sram_lead_slow {
  set lead_max_ps 350.0
  set worst -1e9
  set worst_text ""
  set long {}
  foreach macro_pin $macro_pins {
    set inst [$macro_pin instance]
    set data_pins {}
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $input lib_pin_name] ne "clk"} {
        lappend data_pins $input
      }
    }
    set macro_arrival [middle_arrival $macro_pin slow]
    set latest -1e9
    set latest_name ""
    foreach start [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
      if {![llength $clock_pin] || [string match ICG* [get_property $start ref_name]]} {
        continue
      }
      set arrival [middle_arrival $clock_pin slow]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_name [get_full_name $start]
      }
    }
    if {$latest_name eq ""} {
      error "no register drives [get_full_name $inst]"
    }
    set lead [expr {$latest - $macro_arrival}]
    set line [format "%s %.1f ps at SS, clock %.1f ps, latest driving register %s %.1f ps" \
      [get_full_name $inst] $lead $macro_arrival $latest_name $latest]
    puts "  lead $line"
    if {$lead > $lead_max_ps} {
      lappend long [get_full_name $inst]
    }
    if {$lead > $worst} {
      set worst $lead
      set worst_text $line
    }
  }
  if {![llength $macro_pins]} {
    error "no SRAM clock pin"
  }
  set text [format "%d macros, largest lead %s, at most %.0f ps allowed" [llength $macro_pins] $worst_text $lead_max_ps]
  if {[llength $long]} {
    append text ", long: [join $long {, }]"
  }
  result sram_lead_slow [expr {![llength $long]}] $text
}

# clock-pin slew at TT
check clock_slew {
  set slew_limit_ps 60.0
  set typical [list [sta::find_scene typical]]
  set pins [concat $register_pins $macro_pins]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins [get_pins [get_full_name $gate]/CLK]
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 3], [$vertex slew_scenes_string fall $typical max 0 3])}]
    if {$slew > $slew_limit_ps} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result clock_slew [expr {$over == 0}] \
    [format "%d clock pins, worst %.1f ps at %s, %d over the %.0f ps limit" [llength $pins] $worst $worst_pin $over $slew_limit_ps]
}

# skew and insertion delay
# The plan sets no bound on either, so they are reported, not judged.
check insertion {
  foreach corner {slow typical fast} {
    set times {}
    foreach pin $register_pins {
      lappend times [middle_arrival $pin $corner]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "INFO insertion %-8s registers %d, earliest %.1f ps, latest %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}

finish
