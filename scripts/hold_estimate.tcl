set stage_input $::env(STAGE_ODB)
set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/gate_feeds.tcl

# The routed wires are taken off in this session only, so that the global
# router routes every net of the routed netlist again, with the route
# stage's layer adjustments.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_iterations 100

# hold slack of the worst endpoints, in ps
proc endpoint_slacks {} {
  set file [file join $::env(BUILD_DIR) reports hold_endpoints.txt]
  report_checks -path_delay min -format end -group_path_count 5000 -endpoint_path_count 1 -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  if {![dict size $slacks]} {
    error "no endpoint read from the hold report"
  }
  return $slacks
}

# clock-gate clock pins' slew at TT, in ps
proc gate_slew_table {} {
  set slews [dict create]
  foreach entry [gate_slews] {
    dict set slews [get_full_name [lindex $entry 0]] [lindex $entry 1]
  }
  return $slews
}

# The first ECO round renames the nets that carry the name of their driver
# before it extracts, so the SPEF reaches the SRAM clock nets only under the
# new names.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

estimate_parasitics -global_routing
set estimated [endpoint_slacks]
set estimated_gates [gate_slew_table]
read_spef $::env(STAGE_SPEF)
set extracted [endpoint_slacks]
set extracted_gates [gate_slew_table]

set out [open $::env(HOLD_TABLE) w]
puts $out "endpoint,estimated_ps,extracted_ps"
set differences {}
set short {}
dict for {pin slack} $extracted {
  if {[dict exists $estimated $pin]} {
    set estimate [dict get $estimated $pin]
    puts $out "$pin,$estimate,$slack"
    lappend differences [expr {$estimate - $slack}]
    if {$slack < 5.0} {
      lappend short [expr {$estimate - $slack}]
    }
  }
}
close $out

proc quantiles {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set result {}
  foreach fraction {0.5 0.9 0.99 1.0} {
    lappend result [format %.1f [lindex $sorted [expr {min($count - 1, int($fraction * $count))}]]]
  }
  return $result
}
puts [format "hold estimate less extracted, %d endpoints: median %s, 90%% %s, 99%% %s, worst %s ps" \
  [llength $differences] {*}[quantiles $differences]]
puts [format "on the %d endpoints under 5 ps extracted: median %s, 90%% %s, 99%% %s, worst %s ps" \
  [llength $short] {*}[quantiles $short]]

# clock-gate pins: extracted less estimated slew, and the lowest estimate of
# a pin that extraction puts over 50 ps
set out [open $::env(GATE_TABLE) w]
puts $out "pin,estimated_ps,extracted_ps"
set gate_differences {}
set lowest_over 1e9
set over 0
dict for {pin slew} $extracted_gates {
  set estimate [dict get $estimated_gates $pin]
  puts $out [format "%s,%.1f,%.1f" $pin $estimate $slew]
  lappend gate_differences [expr {$slew - $estimate}]
  if {$slew > 50.0} {
    incr over
    set lowest_over [expr {min($lowest_over, $estimate)}]
  }
}
close $out
if {![llength $gate_differences]} {
  error "no clock-gate pin read"
}
puts [format "gate clock slew extracted less estimated, %d pins: median %s, 90%% %s, 99%% %s, worst %s ps" \
  [llength $gate_differences] {*}[quantiles $gate_differences]]
if {$over} {
  puts [format "%d pins over 50 ps extracted; the lowest estimate among them %.1f ps" $over $lowest_over]
} else {
  puts "no pin over 50 ps extracted"
}
