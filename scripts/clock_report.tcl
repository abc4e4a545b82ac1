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

set report [open $build/reports/[file rootname $stage_input]_clock.txt w]
puts $report "register clock arrival in ps, [llength $registers] registers, [llength $port_clocks] on port paths"
puts $report [format "%-10s %9s %9s %9s %9s %12s" corner earliest latest mean skew "port offset"]
foreach corner {slow typical fast} {
  set times {}
  foreach pin $registers {
    set middle($pin) [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2}]
    lappend times $middle($pin)
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset 0.0
  foreach pin $port_clocks {
    # clock gates on port paths are no registers
    if {[info exists middle($pin)]} {
      set offset [expr {max($offset, abs($middle($pin) - $mean))}]
    }
  }
  puts $report [format "%-10s %9.1f %9.1f %9.1f %9.1f %12.1f" $corner $low $high $mean [expr {$high - $low}] $offset]
}
puts $report "port offset limit $port_limit_ps ps"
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
