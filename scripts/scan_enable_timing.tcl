source [file dirname [info script]]/views_libs.tcl
set corner $::env(SCAN_CORNER)
set kit [dict get {slow SS fast FF} $corner]
set side [dict get {slow setup fast hold} $corner]
set path_delay [dict get {setup max hold min} $side]

define_corners $corner
read_corner_libs $corner func
read_db $build/$::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# The functional SDC holds scan_en at 0. Without the case analysis, a change
# of scan_en launches at the edge of the register that the port budgets count
# from, with no delay.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -max 0 $scan_enable
set_input_delay {*}$reference -min 0 $scan_enable
set reference_pin [lindex $reference 3]
set reference_clock [rising_clock_arrival $reference_pin $corner $path_delay]
set reference_span [list [rising_clock_arrival $reference_pin $corner min] [rising_clock_arrival $reference_pin $corner max]]

# endpoints by kind
set gates {}
set flops {}
set others {}
foreach pin [get_fanout -from $scan_enable -flat -endpoints_only] {
  set cell [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match ICG* $cell] && $name eq "SE"} {
    lappend gates $pin
  } elseif {[string match SDF* $cell] && $name eq "SE"} {
    lappend flops $pin
  } else {
    lappend others $pin
  }
}
if {![llength $gates] || ![llength $flops]} {
  error "scan_en reaches [llength $gates] clock-gate and [llength $flops] flip-flop SE pins"
}

# worst path to each kind, in ps
set lines [list [format "scan_en at %s on %s with %s, input delay 0 from %s (clock %.1f to %.1f ps, registers' mean %.1f ps)" \
  $kit $::env(STAGE_ODB) [file tail $::env(STAGE_SPEF)] [get_full_name $reference_pin] {*}$reference_span [mean_clock_arrival clk]]]
set worst {}
foreach {label pins} [list "clock-gate SE" $gates "flip-flop SE" $flops "other endpoints" $others] {
  if {![llength $pins]} {
    lappend lines "scan_en $side at $kit to $label: none"
    continue
  }
  set paths [find_timing_paths -from $scan_enable -to $pins -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path from scan_en to [llength $pins] $label pins"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach figure [list $slack $arrival $required] {
    if {![string is double -strict $figure] || abs($figure) > 1e6} {
      error "$side figure '$figure' to $endpoint unreadable"
    }
  }
  lappend lines [format "scan_en %s at %s to %s: slack %.1f ps, arrival %.1f ps (%.1f ps from the pin), required %.1f ps, at %s" \
    $side $kit $label $slack $arrival [expr {$arrival - $reference_clock}] $required $endpoint]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack $endpoint]
  }
}

# A change that reaches the pin d ps after the reference edge leaves slack
# less d for setup and slack plus d for hold.
lassign $worst slack endpoint
if {$side eq "setup"} {
  set period [get_property [get_clocks clk] period]
  lappend lines [format "scan_en setup at %s: a change must reach the pin at least %.1f ps before the next edge (%s)" \
    $kit [expr {$period - $slack}] $endpoint]
} elseif {$slack <= 0} {
  lappend lines [format "scan_en hold at %s: a change must reach the pin at least %.1f ps after an edge (%s)" \
    $kit [expr {-$slack}] $endpoint]
} else {
  lappend lines [format "scan_en hold at %s: a change may reach the pin up to %.1f ps before an edge (%s)" \
    $kit $slack $endpoint]
}

set report [open $::env(SCAN_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
