source [file dirname [info script]]/views_libs.tcl
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set kit [dict get {slow SS fast FF} $corner]
set side [dict get {slow setup fast hold} $corner]
set path_delay [dict get {setup max hold min} $side]
set sdc [dict get [list func $::env(SDC_FUNC) shift [file dirname [info script]]/../flow/constraints/shift.sdc] $mode]
set run [expr {[info exists ::env(PATH_RUN)] && $::env(PATH_RUN) ne "" ? "run $::env(PATH_RUN)" : "an unnamed run"}]

define_corners $corner
read_corner_libs $corner $mode
read_db $build/$::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# worst path of every group
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no $side path at $kit in $mode"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
  error "$side slack '$slack' at $kit in $mode unreadable"
}
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set summary [format "worst %s at %s in %s: slack %+.1f ps, %s to %s" $side $kit $mode $slack $start $end]

# The report is taken to the worst path's endpoint, whose worst path it is.
sta::redirect_string_begin
report_checks -path_delay $path_delay -to [get_property $path endpoint] -group_path_count 1 -endpoint_path_count 1 -digits 1
set text [string trim [sta::redirect_string_end]]
if {![regexp {(?n)^\s*(-?[\d.]+)\s+slack} $text -> reported] || abs($reported - $slack) > 0.05} {
  error "report to $end does not give the slack [format %.1f $slack] ps of the worst path"
}

set source "[info script] under make worst-paths from $run ($::env(STAGE_ODB) with [file tail $::env(STAGE_SPEF)], [file tail $sdc], $kit)"
set handle [open $::env(PATH_REPORT) w]
puts $handle "Written by $source"
puts $handle $summary
puts $handle ""
puts $handle $text
close $handle
puts $summary

# Hold in both modes
# Given the other mode's excerpt at the same corner, the session also writes
# one excerpt for the corner. It holds the other mode's path, and this one's
# as well when it is worse or ends elsewhere.
if {[info exists ::env(PATH_OTHER)] && $::env(PATH_OTHER) ne ""} {
  set handle [open $::env(PATH_OTHER)]
  set other [split [read $handle] \n]
  close $handle
  if {![regexp {^worst \S+ at \S+ in (\S+): slack ([-+\d.]+) ps, (\S+) to (\S+)$} [lindex $other 1] -> other_mode other_slack other_start other_end]} {
    error "no summary line in $::env(PATH_OTHER)"
  }
  set own_slack [format %.1f $slack]
  if {$own_slack < $other_slack} {
    set verdict "the worst is in $mode"
  } elseif {$own_slack > $other_slack} {
    set verdict "the worst is in $other_mode"
  } elseif {$end eq $other_end && $start eq $other_start} {
    set verdict "the same path in both modes"
  } else {
    set verdict "equal in both modes on different paths"
  }
  set handle [open $::env(PATH_WORST) w]
  puts $handle "Written by [info script] under make worst-paths from $run ($::env(STAGE_ODB) with [file tail $::env(STAGE_SPEF)], $kit, $other_mode and $mode)"
  puts $handle [format "worst %s at %s: %s %+.1f ps, %s %+.1f ps, %s" $side $kit $other_mode $other_slack $mode $slack $verdict]
  puts $handle ""
  puts $handle [string trim [join [lrange $other 3 end] \n]]
  if {$verdict ne "the same path in both modes"} {
    puts $handle ""
    puts $handle $summary
    puts $handle ""
    puts $handle $text
  }
  close $handle
}
