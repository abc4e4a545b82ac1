source [file dirname [info script]]/../scripts/views_libs.tcl
set run [expr {[info exists ::env(LOOP_RUN)] && $::env(LOOP_RUN) ne "" ? "run $::env(LOOP_RUN)" : "an unnamed run"}]

define_corners slow
read_corner_libs slow func
read_db $::env(LOOP_ODB)
read_spef $::env(LOOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

proc worst_path {to {from {}} {through {}}} {
  set args [list -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -to $to]
  if {$from ne ""} {
    lappend args -from $from
  }
  if {$through ne ""} {
    lappend args -through $through
  }
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    error "no setup path to [llength $to] pins"
  }
  return [lindex $paths 0]
}

proc path_line {label path} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$label: slack '$slack' unreadable"
  }
  return [format "%-34s %+7.1f ps  %s -> %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# loop endpoints of each lane
# The loop closes from q through the west terms into the D pins of q and of
# the three row head registers. The selection-3 sum is the term that the
# selection-7 sum parallels.
set handle [open $::env(LOOP_REPORT) w]
puts $handle "Written by [info script] from $run ([file tail $::env(LOOP_ODB)] with [file tail $::env(LOOP_SPEF)], func, SS)"
puts $handle ""
set worst {}
foreach lane {0 1 2} {
  set prefix "u_rows.g_lane?$lane?.u_lane"
  set q_regs [get_cells -filter "full_name =~ $prefix.q?*?_reg" *]
  set head_regs [get_cells -filter "full_name =~ $prefix.head?*_reg" *]
  set q_pins [get_pins -of_objects $q_regs -filter "direction == input && name == D"]
  set head_pins [get_pins -of_objects $head_regs -filter "direction == input && name == D"]
  if {[llength $q_pins] != 16 || [llength $head_pins] != 48} {
    error "lane $lane: [llength $q_pins] q and [llength $head_pins] head D pins, expected 16 and 48"
  }
  set q_clocks [get_pins -of_objects $q_regs -filter "name == CLK"]
  set lines {}
  set path [worst_path $q_pins]
  lappend lines [path_line "lane $lane q, any start" $path]
  lappend worst [get_property $path slack]
  set path [worst_path $head_pins]
  lappend lines [path_line "lane $lane head, any start" $path]
  lappend worst [get_property $path slack]
  set path [worst_path $q_pins $q_clocks]
  lappend lines [path_line "lane $lane q from q (loop)" $path]
  set path [worst_path $head_pins $q_clocks]
  lappend lines [path_line "lane $lane head from q (loop)" $path]
  set average [get_pins -of_objects [get_cells -filter "full_name =~ $prefix.b_pick_average_reg" *] -filter "name == CLK"]
  set path [worst_path $q_pins $average]
  lappend lines [path_line "lane $lane q from the average flag" $path]
  foreach line $lines {
    puts $handle $line
  }
  puts $handle ""
}

# the worst loop path in full
set all_q {}
foreach lane {0 1 2} {
  lappend all_q {*}[get_pins -of_objects [get_cells -filter "full_name =~ u_rows.g_lane?$lane?.u_lane.q?*?_reg" *] -filter "name == D"]
}
sta::redirect_string_begin
report_checks -path_delay max -to $all_q -group_path_count 1 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
puts $handle [string trim [sta::redirect_string_end]]
close $handle
puts [format "least loop slack %+.1f ps" [tcl::mathfunc::min {*}$worst]]
