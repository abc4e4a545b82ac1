source [file dirname [info script]]/views_libs.tcl
set run [expr {[info exists ::env(SLACK_RUN)] && $::env(SLACK_RUN) ne "" ? "run $::env(SLACK_RUN)" : "an unnamed run"}]
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]

define_corners slow
read_corner_libs slow func
read_db $::env(SLACK_ODB)

# timing models
# A cell without a Liberty model would cut every path through it.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND} ? 1 : 0}}]
  if {1 in $signals && ![llength [get_lib_cells -quiet */$name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "no Liberty model for [join $missing {, }]"
}

# parasitics and constraints
# Without a SPEF the database is taken as placed, before the tree, so the
# clock stays ideal and the port delays count from the ideal edge.
set database [file join [file tail [file dirname $::env(SLACK_ODB)]] [file tail $::env(SLACK_ODB)]]
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  set source "$database with [file join [file tail [file dirname $spef]] [file tail $spef]]"
} else {
  set source "$database with placement estimates"
}
read_sdc $::env(SDC_FUNC)
if {$spef eq ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set clock [get_clocks clk]
set period [get_property $clock period]
set propagated [get_property $clock is_propagated]
if {$propagated != ($spef ne "")} {
  error "clock clk is [expr {$propagated ? {propagated} : {ideal}}] on a database [expr {$spef ne {} ? {with} : {without}}] a SPEF"
}

# endpoints and their worst setup paths
set timed {}
set untimed {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack in {INF -INF}} {
    lappend untimed $pin
  } elseif {[string is double -strict $slack]} {
    lappend timed $pin
  } else {
    error "[get_full_name $pin]: setup slack '$slack' unreadable"
  }
}
if {![llength $timed]} {
  error "no endpoint has a setup check"
}
foreach path [find_timing_paths -path_delay max -group_path_count [llength $timed] -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![info exists worst_slack($name)] || $slack < $worst_slack($name)} {
    set worst_slack($name) $slack
    set worst_start($name) [get_property $path startpoint]
  }
}
if {[array size worst_slack] != [llength $timed]} {
  error "[array size worst_slack] endpoints have a worst setup path, [llength $timed] have a setup slack"
}
foreach pin $timed {
  set name [get_full_name $pin]
  if {![info exists worst_slack($name)] || abs($worst_slack($name) - [get_property $pin slack_max]) > 0.05} {
    error "$name: no worst path or one that disagrees with the endpoint's slack"
  }
}

# clock pins of the stall registers
set stall_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match u_stall.* [get_full_name [$pin instance]]]} {
    lappend stall_clocks $pin
  }
}
if {![llength $stall_clocks]} {
  error "no register under u_stall"
}

# the transform, found by its instance name
set tops {}
foreach inst [all_registers -cells] {
  set top [lindex [split [get_full_name $inst] .] 0]
  if {[string match *transform* $top]} {
    lappend tops $top
  }
}
set tops [lsort -unique $tops]
if {[llength $tops] != 1} {
  error "[llength $tops] top-level instances hold transform registers, expected one: $tops"
}
set transform [lindex $tops 0]

# stage registers of the two-stage multipliers
# Each multiplier registers its carry-save sum and carry, then the rounded and
# saturated result. The smoothing's weighted sum, gap product and blend are
# built the same way from adder trees.
set multiplier_registers {
  u_dequant {scale_sum_q scale_carry_q dequant_value cfl_sum_q cfl_carry_q shift_term}
  u_smoothing {weighted_sum weighted_carry average product_sum product_carry product_saturate gap blend_sum blend_carry sm_value}
}
set multiplier_names {}
dict for {unit names} $multiplier_registers {
  foreach register $names {
    lappend multiplier_names $unit.$register
  }
}

# endpoint kinds
set gate_enables {}
set sram_controls {}
foreach pin $timed {
  if {[$pin is_top_level_port]} {
    continue
  }
  set ref [get_property [$pin instance] ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[string match ICG* $ref] && $lib_pin eq "ENA"} {
    lappend gate_enables $pin
  } elseif {[string match fakeram* $ref] && [get_property $pin direction] eq "input" && ![string match wd_in* $lib_pin]} {
    dict set sram_controls [get_full_name $pin] $pin
  }
}

# worst path from a stall register to each of some pins
proc stall_paths {pins} {
  global stall_clocks
  set found {}
  if {![llength $pins]} {
    return $found
  }
  foreach path [find_timing_paths -path_delay max -from $stall_clocks -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}
set stall_to_gates [stall_paths $gate_enables]
set stall_to_srams [stall_paths [dict values $sram_controls]]

# classes
# Each endpoint counts in the first class that matches it. The lane and unit
# classes take flip-flop D pins only, so clock-gate enables and SRAM pins
# inside a unit fall to their own classes.
set classes {
  loop "loop"
  transform "transform"
  multipliers "multipliers"
  smoothing "smoothing"
  stall_gates "stall to clock-gate enables"
  sram_controls "stall and grants to SRAM enables and addresses"
  sram_outputs "SRAM outputs"
  inputs "input ports"
  outputs "output ports"
  rest "other endpoints"
}
set loop_pattern {^u_rows\.g_lane\[(\d+)\]\.u_lane\.(q|head)\[\d+\]_reg/D$}
set multiplier_pattern "^([join [lmap name $multiplier_names {string map [list . {\.}] $name}] |])\\\["
dict for {key label} $classes {
  set count($key) 0
  set failing($key) 0
  set matched($key) 0
}
set lanes {}
set multiplier_found {}
set parts {}
set part_slacks {}
set failing_units {}
foreach pin $timed {
  set name [get_full_name $pin]
  set slack $worst_slack($name)
  set start $worst_start($name)
  set port [$pin is_top_level_port]
  set inst [expr {$port ? "" : [get_full_name [$pin instance]]}]
  set ref [expr {$port ? "" : [get_property [$pin instance] ref_name]}]
  set lib_pin [expr {$port ? $name : [get_property $pin lib_pin_name]}]
  set data [expr {!$port && $lib_pin eq "D" && ![string match ICG* $ref] && ![string match fakeram* $ref]}]
  set start_port [$start is_top_level_port]
  set start_ref [expr {$start_port ? "" : [get_property [$start instance] ref_name]}]

  set found {}
  if {[regexp $loop_pattern $name -> lane register]} {
    lappend found loop
    dict lappend lanes $lane $register
  }
  if {$data && [string match $transform.* $inst]} {
    lappend found transform
  }
  if {$data && [regexp $multiplier_pattern $inst -> register]} {
    lappend found multipliers
    dict incr multiplier_found $register
  }
  if {$data && [string match u_smoothing.* $inst]} {
    lappend found smoothing
  }
  if {[dict exists $stall_to_gates $name]} {
    lappend found stall_gates
  }
  if {[dict exists $sram_controls $name]} {
    lappend found sram_controls
  }
  if {[string match fakeram* $start_ref]} {
    lappend found sram_outputs
  }
  if {$start_port} {
    lappend found inputs
  }
  if {$port} {
    lappend found outputs
  }
  lappend found rest

  set key [lindex $found 0]
  foreach match $found {
    incr matched($match)
  }
  incr count($key)
  if {$slack < 0} {
    incr failing($key)
  }
  if {![info exists least($key)] || $slack < $least($key)} {
    set least($key) $slack
    set least_pin($key) $pin
  }

  # parts of the port classes and of the rest
  set kind ""
  if {$key eq "inputs"} {
    set kind [expr {[string match ?_axis_* [get_full_name $start]] ? "from the streams" : "from reset and scan"}]
  } elseif {$key eq "outputs"} {
    set kind [expr {[string match ?_axis_* $name] ? "to the streams" : "to scan outputs"}]
  } elseif {$key eq "rest"} {
    if {[string match fakeram* $ref]} {
      set kind "SRAM write data"
    } elseif {[string match ICG* $ref]} {
      set kind "clock-gate enables the stall does not reach"
    } elseif {$lib_pin eq "SI"} {
      set kind "scan inputs"
    } elseif {$data} {
      set kind "flip-flop data inputs"
      if {$slack < 0} {
        dict incr failing_units [lindex [split $inst .] 0]
      }
    } else {
      set kind "other pins"
    }
  }
  if {$kind ne ""} {
    dict set parts $key $kind 1
    dict lappend part_slacks "$key $kind" $slack
  }
}

# no class may be empty by a query that matches nothing
dict for {key label} $classes {
  if {!$matched($key)} {
    error "class '$label' matches no endpoint"
  }
}
if {![dict size $lanes]} {
  error "no loop endpoint under u_rows.g_lane"
}
dict for {lane registers} $lanes {
  if {"q" ni $registers || "head" ni $registers} {
    error "lane $lane: loop endpoints lack q or head registers"
  }
}
foreach register $multiplier_names {
  if {![dict exists $multiplier_found $register]} {
    error "multiplier stage register $register matches no endpoint"
  }
}
set total 0
dict for {key label} $classes {
  incr total $count($key)
}
if {$total != [llength $timed]} {
  error "the classes hold $total endpoints, [llength $timed] were timed"
}

# port registers' clock offset from the mean
# The registers on port paths are found as the clock report finds them, and
# every register but the macros counts in the mean.
if {$propagated} {
  set offset_limit [expr {0.05 * $period}]
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      set middle($pin) [expr {([rising_clock_arrival $pin slow min] + [rising_clock_arrival $pin slow max]) / 2}]
      lappend times $middle($pin)
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n scan_in*}]
  set port_registers [concat \
    [get_fanout -from $stream_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
  set offset 0.0
  set offset_count 0
  foreach inst [lsort -unique $port_registers] {
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $pin] && [info exists middle($pin)]} {
      set offset [expr {max($offset, abs($middle($pin) - $mean))}]
      incr offset_count
    }
  }
  if {!$offset_count} {
    error "no register on a port path"
  }
  set offset_line [format "port registers' clock offset from the mean: %.1f ps against %.1f ps (5%% of the period), %d registers, mean arrival %.1f ps" \
    $offset $offset_limit $offset_count $mean]
} else {
  set offset_line "port registers' clock offset from the mean: N/A, the clock is ideal on a database without a clock tree"
}

# short form of the worst path into a pin
# The full report's summary lines are kept, and the skew is the launch clock
# network delay less the capture one.
proc path_excerpt {pin {from {}}} {
  set options [list -path_delay max -to $pin -format full -digits 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  sta::redirect_string_begin
  report_checks {*}$options
  set text [sta::redirect_string_end]
  set kept {}
  set network {}
  set seen {}
  foreach line [split [string map {\t " "} $text] \n] {
    set line [string trimright $line]
    foreach {key pattern} {
      start {^Startpoint: }
      end {^Endpoint: }
      network {clock network delay}
      external {(input|output) external delay$}
      arrival {data arrival time$}
      uncertainty {clock uncertainty$}
      credit {clock reconvergence pessimism$}
      check {setup time$}
      required {data required time$}
      slack {slack \((MET|VIOLATED)\)$}
    } {
      if {![regexp $pattern [string trim $line]]} {
        continue
      }
      if {$key eq "network"} {
        if {![string is double -strict [lindex $line 0]]} {
          error "report_checks to [get_full_name $pin]: unparsed line '$line'"
        }
        lappend network [lindex $line 0]
      } elseif {$key in $seen} {
        break
      }
      lappend seen $key
      if {$key eq "start"} {
        lappend kept "  [string trim $line]"
      } elseif {$key ne "end"} {
        lappend kept $line
      }
      break
    }
  }
  foreach key {start end arrival required slack} {
    if {$key ni $seen} {
      error "report_checks to [get_full_name $pin]: no '$key' line in\n$text"
    }
  }
  if {[llength $network] == 2} {
    lappend kept [format "  clock skew %.1f ps (launch less capture)" [expr {[lindex $network 0] - [lindex $network 1]}]]
  }
  return [join $kept \n]
}

# report
set handle [open $::env(SLACK_REPORT) w]
puts $handle "Written by [info script] from $run ($source, $::env(SDC_FUNC) with a [format %.0f $period] ps period, SS, clock [expr {$propagated ? {propagated} : {ideal}}])"
puts $handle ""
puts $handle "Setup slack by path class. Each endpoint counts in the first class that matches it, and a class's"
puts $handle "endpoints that an earlier class holds are counted earlier."
puts $handle [format "%-50s %9s %8s %11s %14s" class endpoints failing "worst (ps)" "counted earlier"]
set negative 0.0
foreach pin $timed {
  set negative [expr {$negative + min(0.0, $worst_slack([get_full_name $pin]))}]
}
dict for {key label} $classes {
  set worst "-"
  if {$count($key)} {
    set worst [format %+.1f $least($key)]
  }
  set earlier [expr {$key eq "rest" ? "-" : $matched($key) - $count($key)}]
  puts $handle [format "%-50s %9d %8d %11s %14s" $label $count($key) $failing($key) $worst $earlier]
  foreach {sub paths} [list stall_gates $stall_to_gates sram_controls $stall_to_srams] {
    if {$key ne $sub} {
      continue
    }
    if {![dict size $paths]} {
      puts $handle "  from the stall registers: no path"
      continue
    }
    set values [dict values $paths]
    set below [llength [lsearch -all -exact [lmap value $values {expr {$value < 0}}] 1]]
    puts $handle [format "%-50s %9d %8d %11s" "  from the stall registers" [llength $values] $below [format %+.1f [tcl::mathfunc::min {*}$values]]]
  }
  if {[dict exists $parts $key]} {
    foreach kind [dict keys [dict get $parts $key]] {
      set values [dict get $part_slacks "$key $kind"]
      set below [llength [lsearch -all -exact [lmap value $values {expr {$value < 0}}] 1]]
      puts $handle [format "%-50s %9d %8d %11s" "  $kind" [llength $values] $below [format %+.1f [tcl::mathfunc::min {*}$values]]]
    }
  }
}
set all_failing [tcl::mathop::+ {*}[lmap key [dict keys $classes] {set failing($key)}]]
set all_worst [tcl::mathfunc::min {*}[lmap key [array names least] {set least($key)}]]
puts $handle [format "%-50s %9d %8d %11s" total $total $all_failing [format %+.1f $all_worst]]
puts $handle [format "total negative slack %.1f ps" $negative]

# endpoints that the constants or a missing load leave without a check
set kinds {}
foreach pin $untimed {
  if {[$pin is_top_level_port]} {
    dict incr kinds "ports"
  } elseif {[get_property $pin lib_pin_name] eq "SE"} {
    dict incr kinds "scan enables"
  } elseif {[get_property $pin direction] eq "output"} {
    dict incr kinds "unloaded outputs"
  } else {
    dict incr kinds "other inputs"
  }
}
set kinds [lmap {kind number} $kinds {string cat $number " " $kind}]
puts $handle "[llength $untimed] endpoints without a setup check[expr {[llength $kinds] ? ": [join $kinds {, }]" : ""}]"
puts $handle $offset_line
if {[dict size $failing_units]} {
  set units [lmap {unit number} [lsort -stride 2 -index 1 -integer -decreasing $failing_units] {string cat $unit " " $number}]
  puts $handle "failing flip-flop data inputs among the other endpoints, by unit: [join $units {, }]"
}
puts $handle ""
puts $handle "worst endpoint of each class"
dict for {key label} $classes {
  if {!$count($key)} {
    continue
  }
  set pin $least_pin($key)
  set name [get_full_name $pin]
  puts $handle [format "%-48s %+8.1f ps  %s -> %s" $label $least($key) [get_full_name $worst_start($name)] $name]
}
dict for {key label} $classes {
  if {$failing($key)} {
    puts $handle ""
    puts $handle "$label, worst path into [get_full_name $least_pin($key)]"
    puts $handle [path_excerpt $least_pin($key)]
  }
}
foreach {key paths} [list stall_gates $stall_to_gates sram_controls $stall_to_srams] {
  set values [dict values $paths]
  if {[llength $values] && [tcl::mathfunc::min {*}$values] < 0} {
    set name [lindex [lsort -stride 2 -index 1 -real $paths] 0]
    puts $handle ""
    puts $handle "[dict get $classes $key], worst path from the stall registers into $name"
    puts $handle [path_excerpt [get_pins $name] $stall_clocks]
  }
}
close $handle
puts [format "slack table: %d endpoints in %d classes, %d failing, worst %+.1f ps" $total [dict size $classes] $all_failing $all_worst]
