set stage_input $::env(STAGE_ODB)
set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

set slew_limit_ps 60.0
set registers {}
set macros {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gates [get_pins [get_full_name $gate]/CLK]
}

# registers on port paths, held to 5% of the period from the mean
set port_limit_ps [expr {0.05 * $clock_period_ps}]
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n scan_in*}]
set port_registers [concat \
  [get_fanout -from $stream_inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
set port_clocks {}
foreach inst [lsort -unique $port_registers] {
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $pin] && ![string match fakeram* [get_property $inst ref_name]]} {
    lappend port_clocks $pin
  }
}

proc middle_arrival {pin corner} {
  return [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2}]
}

set report [open $build/reports/[file rootname $stage_input]_clock.txt w]
puts $report "register clock arrival in ps, [llength $registers] registers, [llength $port_clocks] on port paths"
puts $report [format "%-10s %9s %9s %9s %9s %12s  %s" corner earliest latest mean skew "port offset" "worst port register"]
foreach corner $stage_corners {
  set times {}
  foreach pin $registers {
    set middle($pin) [middle_arrival $pin $corner]
    lappend times $middle($pin)
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset 0.0
  set worst ""
  foreach pin $port_clocks {
    # clock gates on port paths are no registers
    if {[info exists middle($pin)] && abs($middle($pin) - $mean) > $offset} {
      set offset [expr {abs($middle($pin) - $mean)}]
      set worst [format "%s %+.1f" [get_full_name [$pin instance]] [expr {$middle($pin) - $mean}]]
    }
  }
  set line [format "%-10s %9.1f %9.1f %9.1f %9.1f %12.1f  %s" $corner $low $high $mean [expr {$high - $low}] $offset $worst]
  if {$offset > $port_limit_ps} {
    append line "  over the limit"
  }
  puts $report $line
}
puts $report "port offset limit $port_limit_ps ps (5% of the period)"
puts $report ""

# SRAM clock lead
# At FF the earliest register that drives a macro input must lead the macro
# clock for its hold. At SS the latest one leads by the time that the
# register-to-SRAM paths lose from the period.
puts $report "SRAM clock lead in ps, FF from the earliest driving register, SS from the latest"
puts $report [format "%-48s %9s %9s" macro FF SS]
foreach pin $macros {
  set inst [$pin instance]
  set data_pins {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $input lib_pin_name] ne "clk"} {
      lappend data_pins $input
    }
  }
  set earliest 1e9
  set latest -1e9
  foreach start [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $clock_pin] && ![string match ICG* [get_property $start ref_name]]} {
      set earliest [expr {min($earliest, [middle_arrival $clock_pin fast])}]
      set latest [expr {max($latest, [middle_arrival $clock_pin slow])}]
    }
  }
  puts $report [format "%-48s %9.1f %9.1f" [get_full_name $inst] [expr {$earliest - [middle_arrival $pin fast]}] \
    [expr {$latest - [middle_arrival $pin slow]}]]
}
puts $report ""

# loop clocks
# Each lane's q register launches the loop, and q and the three row head
# registers capture it.
puts $report "lane loop clock arrival at SS in ps, launch late from q, capture early at q and the head rows"
puts $report [format "%-24s %9s %9s %9s" lane launch capture skew]
set lanes [dict create]
foreach cell [get_cells -quiet u_rows.g_lane*.u_lane.q*_reg] {
  set name [get_full_name $cell]
  dict lappend lanes [string range $name 0 [string first .q $name]-1] launch [get_pins $name/CLK]
}
foreach cell [get_cells -quiet u_rows.g_lane*.u_lane.head*_reg] {
  set name [get_full_name $cell]
  dict lappend lanes [string range $name 0 [string first .head $name]-1] head [get_pins $name/CLK]
}
dict for {lane entries} $lanes {
  set launch -1e9
  set capture 1e9
  foreach {kind pin} $entries {
    set capture [expr {min($capture, [clock_arrival $pin slow min])}]
    if {$kind eq "launch"} {
      set launch [expr {max($launch, [clock_arrival $pin slow max])}]
    }
  }
  puts $report [format "%-24s %9.1f %9.1f %9.1f" $lane $launch $capture [expr {$launch - $capture}]]
}
puts $report ""
puts $report "clock-pin slew at the typical corner, limit $slew_limit_ps ps"
set typical [list [sta::find_scene typical]]
foreach {label pins} [list registers $registers "clock gates" $gates macros $macros] {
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
  puts $report [format "%-12s %5d pins  worst %6.1f ps at %s  over the limit %d" $label [llength $pins] $worst $worst_pin $over]
}
close $report

report_clock_skew -setup -scenes slow >> $build/reports/[file rootname $stage_input]_clock.txt
report_clock_skew -hold -scenes fast >> $build/reports/[file rootname $stage_input]_clock.txt
puts [exec cat $build/reports/[file rootname $stage_input]_clock.txt]
