# Every error below, a missing input among them, is reported as one FAIL
# line and a non-zero exit, so the script runs itself inside a catch.
if {![info exists ::hold_table_inside]} {
  set ::hold_table_inside 1
  if {[catch {source [info script]} message]} {
    puts $::errorInfo
    puts "FAIL hold_table: [lindex [split $message \n] 0]"
    exit 1
  }
  exit 0
}

set part $::env(HOLD_PART)
set build $::env(BUILD_DIR)
set stage_input $::env(STAGE_ODB)
set spef $::env(STAGE_SPEF)
set csv $::env(HOLD_CSV)
set inputs [list $build/$stage_input $spef]
if {$part eq "estimate"} {
  lappend inputs $csv
}
foreach input $inputs {
  if {![file readable $input]} {
    error "$input is missing"
  }
}

set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
set_thread_count [expr {min($thread_count, 4)}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc middle_arrival {pin} {
  return [expr {([clock_arrival $pin fast min] + [clock_arrival $pin fast max]) / 2}]
}

proc quantiles {values fractions} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set result {}
  foreach fraction $fractions {
    lappend result [lindex $sorted [expr {min($count - 1, int($fraction * $count))}]]
  }
  return $result
}

proc is_logic {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}}]
}

# Timing names carry no backslash before the brackets that database names
# escape.
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_pin_of {instance} {
  if {[string match fakeram* [get_property $instance ref_name]]} {
    return [get_pins [get_full_name $instance]/clk]
  }
  return [get_pins [get_full_name $instance]/CLK]
}

# The port delays count from one reference register, which the capture
# clock path of an output port's hold check names.
proc port_reference {} {
  set path_end [find_timing_paths -to [lindex [all_outputs] 0] -path_delay min -corner fast]
  if {![llength $path_end]} {
    error "no hold path to an output port"
  }
  return [get_full_name [[$path_end target_clk_path] pin]]
}

proc launch_pin {start reference} {
  set pin [get_pins -quiet $start]
  if {![llength $pin]} {
    if {![llength [get_ports -quiet $start]]} {
      error "startpoint $start is not in the design"
    }
    return [get_pins $reference]
  }
  return [clock_pin_of [$pin instance]]
}

set classes {chain reset macro port register}
set class_names {
  chain "scan chain link"
  reset "reset"
  macro "macro pin"
  port "port"
  register "register to register"
}

if {$part eq "buffers"} {
  read_spef $spef
  set unit [$block getDbUnitsPerMicron]

  # hold buffers and cell area
  # The resizer names the buffers of its hold repair hold<N>.
  set cell_area 0.0
  set buffers {}
  set area_of [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
      dict set area_of [$inst getName] $area
    }
  }
  if {![llength $buffers]} {
    error "no hold<N> instance in $stage_input"
  }

  # series chains
  # A buffer whose output drives only the next hold buffer carries exactly
  # the paths of that buffer, so a chain is timed once.
  set next [dict create]
  set fed [dict create]
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
      set load [[lindex $loads 0] getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set fed [$load getName] 1
      }
    }
  }
  set chains {}
  foreach inst $buffers {
    set name [$inst getName]
    if {[dict exists $fed $name]} {
      continue
    }
    set members [list $name]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend members $name
    }
    lappend chains $members
  }

  # reset synchroniser
  # registers reached from rst_n through buffers and inverters, D to QN, in
  # as many stages as there are
  set reset_registers [dict create]
  set nets [list [[$block findBTerm rst_n] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set reset_registers [string map {\\ {}} [$inst getName]] 1
        lappend nets [[$inst findITerm QN] getNet]
      }
    }
  }
  if {![dict size $reset_registers]} {
    error "no register behind rst_n"
  }

  # start, end, slack and path of a hold check, taken out as text because a
  # later timing command frees the path
  proc path_record {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set pins {}
    set only_buffers 1
    set passed_end 0
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {$name eq $start_name} {
        break
      }
      lappend pins $name
      if {$passed_end && ![$pin is_top_level_port]} {
        if {![regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} {
          set only_buffers 0
        }
      }
      set passed_end 1
    }
    set record [dict create start $start_name end [get_full_name $end] slack [ps [$path_end slack]] \
      pins $pins only_buffers $only_buffers capture [get_full_name [[$path_end target_clk_path] pin]]]
    foreach side {start end} pin [list $start $end] {
      if {[$pin is_top_level_port]} {
        dict set record ${side}_master port
        dict set record ${side}_pin ""
      } else {
        dict set record ${side}_master [get_property [$pin instance] ref_name]
        dict set record ${side}_pin [get_property $pin lib_pin_name]
        dict set record ${side}_instance [get_full_name [$pin instance]]
      }
    }
    return $record
  }

  proc classify {record reset_registers} {
    set start_master [dict get $record start_master]
    set end_master [dict get $record end_master]
    if {[dict get $record end_pin] eq "SI" && [dict get $record start_pin] eq "QN" && [dict get $record only_buffers]} {
      return chain
    }
    if {[dict get $record start] eq "rst_n" || ($start_master ne "port" && [dict exists $reset_registers [dict get $record start_instance]])} {
      return reset
    }
    if {[string match fakeram* $start_master] || [string match fakeram* $end_master]} {
      return macro
    }
    if {$start_master eq "port" || $end_master eq "port"} {
      return port
    }
    return register
  }

  # worst hold path through each chain at FF
  # Where a chain's last buffer drives one timing endpoint and the worst path
  # to that endpoint passes the chain, that path is the chain's. The other
  # chains are timed through their first buffer, which takes a filtered
  # search each.
  set endpoint_of [dict create]
  foreach chain $chains {
    set net [[[$block findInst [lindex $chain end]] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads [$port getName]
    }
    if {[llength $loads] == 1} {
      dict set endpoint_of [lindex $chain 0] [lindex $loads 0]
    }
  }
  set targets [concat [get_pins -quiet [dict values $endpoint_of]] [get_ports -quiet [dict values $endpoint_of]]]
  set worst_to [dict create]
  foreach path_end [find_timing_paths -to $targets -path_delay min -corner fast \
      -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1] {
    set record [path_record $path_end]
    dict set worst_to [dict get $record end] $record
  }
  set chain_path [dict create]
  set searched 0
  foreach chain $chains {
    set head [lindex $chain 0]
    if {[dict exists $endpoint_of $head]} {
      set end [dict get $endpoint_of $head]
      if {[dict exists $worst_to $end] && "$head/A" in [dict get $worst_to $end pins]} {
        dict set chain_path $head [dict get $worst_to $end]
        continue
      }
    }
    set path_end [find_timing_paths -through [get_pins $head/A] -path_delay min -corner fast]
    if {![llength $path_end]} {
      error "no hold path through $head"
    }
    dict set chain_path $head [path_record $path_end]
    incr searched
  }
  puts "[llength $buffers] hold buffers in [llength $chains] chains, [expr {[llength $chains] - $searched}] timed from their endpoint, $searched by a search through the chain"

  # skew of each path at FF
  set reference [port_reference]
  set arrival [dict create]
  foreach chain $chains {
    set record [dict get $chain_path [lindex $chain 0]]
    foreach side {launch capture} pin [list [launch_pin [dict get $record start] $reference] [get_pins [dict get $record capture]]] {
      set name [get_full_name $pin]
      if {![dict exists $arrival $name]} {
        dict set arrival $name [middle_arrival $pin]
      }
      dict set record $side [dict get $arrival $name]
    }
    dict set chain_path [lindex $chain 0] $record
  }

  # one row per buffer
  set handle [open $csv w]
  puts $handle "name,master,class,startpoint,endpoint,skew_ps,slack_ps"
  set by_class [dict create]
  foreach chain $chains {
    set record [dict get $chain_path [lindex $chain 0]]
    set class [classify $record $reset_registers]
    set skew [expr {[dict get $record capture] - [dict get $record launch]}]
    dict lappend by_class $class [list $chain $record $skew]
    foreach name $chain {
      puts $handle [format "%s,%s,%s,%s,%s,%.2f,%.2f" $name [[[$block findInst $name] getMaster] getName] $class \
        [dict get $record start] [dict get $record end] $skew [dict get $record slack]]
    }
  }
  close $handle

  # per class
  set handle [open $::env(HOLD_TEXT) w]
  set run [expr {[info exists ::env(HOLD_RUN)] && $::env(HOLD_RUN) ne "" ? "run $::env(HOLD_RUN)" : "an unnamed run"}]
  puts $handle "Hold buffers of $build/$stage_input ($run) with [file tail $spef], FF, func.sdc with scan_en free"
  puts $handle ""
  puts $handle "Classes in order of priority: a path that ends at SI and starts at a QN through buffers only is a scan"
  puts $handle "chain link, then one that starts at rst_n or at a register of the reset synchroniser ([join [lsort [dict keys $reset_registers]] {, }])"
  puts $handle "is reset, then one that starts or ends at an SRAM macro pin is a macro pin path, then one that starts at an input"
  puts $handle "or ends at an output port is a port path, and every other is register to register. Each buffer takes the"
  puts $handle "worst hold path through it at FF. Skew is the capture clock pin's arrival less the launch clock pin's, each"
  puts $handle "the mean of early and late at FF; a port path counts from the reference register of the port delays"
  puts $handle "($reference). Slack is on extraction and includes the 10 ps hold uncertainty."
  puts $handle ""
  puts $handle [format "%-21s %7s %8s %6s %7s %6s %9s %8s %8s %8s %8s" class buffers area_um2 share chains longest endpoints \
    skew_min skew_med skew_max slack]
  set total_count 0
  set total_area 0.0
  foreach class $classes {
    if {![dict exists $by_class $class]} {
      puts $handle [format "%-21s %7d" [dict get $class_names $class] 0]
      continue
    }
    set count 0
    set area 0.0
    set longest 0
    set ends [dict create]
    set skews {}
    set slacks {}
    foreach entry [dict get $by_class $class] {
      lassign $entry chain record skew
      foreach name $chain {
        incr count
        set area [expr {$area + [dict get $area_of $name]}]
      }
      set longest [expr {max($longest, [llength $chain])}]
      dict set ends [dict get $record end] 1
      lappend skews $skew
      lappend slacks [dict get $record slack]
    }
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    lassign [quantiles $skews {0.0 0.5 1.0}] low middle high
    puts $handle [format "%-21s %7d %8.1f %5.2f%% %7d %6d %9d %8.1f %8.1f %8.1f %8.1f" [dict get $class_names $class] $count $area \
      [expr {100.0 * $area / $cell_area}] [llength [dict get $by_class $class]] $longest [dict size $ends] $low $middle $high \
      [tcl::mathfunc::min {*}$slacks]]
  }
  puts $handle [format "%-21s %7d %8.1f %5.2f%% %7d   of %.1f um2 of cell area" all $total_count $total_area \
    [expr {100.0 * $total_area / $cell_area}] [llength $chains] $cell_area]

  # chains by length
  puts $handle ""
  puts $handle "Chains of hold buffers in series, by length (buffers on one path, each driving only the next)"
  puts $handle [format "%-21s %6s %6s %6s %6s %6s" class 1 2 3 4 5+]
  foreach class $classes {
    if {![dict exists $by_class $class]} {
      continue
    }
    set lengths [dict create 1 0 2 0 3 0 4 0 5+ 0]
    foreach entry [dict get $by_class $class] {
      set length [llength [lindex $entry 0]]
      dict incr lengths [expr {$length >= 5 ? "5+" : $length}]
    }
    puts $handle [format "%-21s %6d %6d %6d %6d %6d" [dict get $class_names $class] {*}[dict values $lengths]]
  }
  close $handle
  if {$total_count != [llength $buffers]} {
    error "$total_count of [llength $buffers] hold buffers classified"
  }
  puts "wrote $csv and $::env(HOLD_TEXT)"
}

if {$part eq "estimate"} {
  # hold buffers of the final database by class
  set handle [open $csv]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $lines 0] ne "name,master,class,startpoint,endpoint,skew_ps,slack_ps"} {
    error "$csv has no header line"
  }
  set class_ends [dict create]
  set start_of [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^hold[0-9]+,[^,]+,([a-z]+),([^,]+),([^,]+),-?[0-9.]+,-?[0-9.]+$} $line -> class start end] || $class ni $classes} {
      error "unparsed line in $csv: $line"
    }
    dict set class_ends $class $end 1
    dict set start_of $end $start
  }
  if {![dict size $class_ends]} {
    error "no hold buffer in $csv"
  }

  # The first ECO round renames the nets that carry the name of their driver
  # before it extracts, so the same is done here for the SPEF to reach the
  # SRAM clock nets.
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
    }
  }

  # clock nets and the half perimeter of their pins
  set unit [$block getDbUnitsPerMicron]
  set clock_nets {}
  set span_um [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
      set box [$net getTermBBox]
      dict set span_um [$net getName] [expr {double([$box dx] + [$box dy]) / $unit}]
    }
  }
  if {![llength $clock_nets]} {
    error "no clock net in $stage_input"
  }

  # the route stage's estimate, as make hold-estimate rebuilds it
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3-M7 0.25
  global_route -congestion_iterations 100

  set endpoints {}
  foreach class [dict keys $class_ends] {
    lappend endpoints {*}[dict keys [dict get $class_ends $class]]
  }
  set endpoints [lsort -unique $endpoints]
  set targets [concat [get_pins -quiet $endpoints] [get_ports -quiet $endpoints]]
  if {[llength $targets] != [llength $endpoints]} {
    error "[expr {[llength $endpoints] - [llength $targets]}] endpoints of $csv are not in $stage_input"
  }
  set reference [port_reference]
  set register_pins [sta::all_registers -clock_pins]

  # Clock arrival at every register and macro clock pin, the wire delay of
  # every clock net from its driver to each load, and the slack at each
  # endpoint of a hold buffer's path, all at FF.
  proc timing_state {targets clock_nets register_pins} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -to $targets -path_delay min -corner fast \
        -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1] {
      dict set slacks [get_full_name [get_property $path_end endpoint]] [ps [$path_end slack]]
    }
    set arrivals [dict create]
    set wires [dict create]
    foreach net $clock_nets {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_pins [pin_name $iterm]]
        } elseif {[$iterm isInputSignal]} {
          lappend loads [pin_name $iterm]
        }
      }
      foreach port [$net getBTerms] {
        set driver [sta::get_port_pin [get_ports [$port getName]]]
      }
      if {$driver eq "" || ![llength $loads]} {
        continue
      }
      set from [middle_arrival $driver]
      set latest 0.0
      foreach load $loads {
        set arrival [middle_arrival [get_pins $load]]
        dict set arrivals $load $arrival
        set latest [expr {max($latest, $arrival - $from)}]
      }
      dict set wires [$net getName] [list [get_full_name $driver] [llength $loads] $latest $from]
    }
    foreach pin $register_pins {
      set name [get_full_name $pin]
      if {![dict exists $arrivals $name]} {
        dict set arrivals $name [middle_arrival $pin]
      }
    }
    return [list $slacks $arrivals $wires]
  }

  estimate_parasitics -global_routing
  lassign [timing_state $targets $clock_nets $register_pins] estimated_slack estimated_arrival estimated_wire
  read_spef $spef
  lassign [timing_state $targets $clock_nets $register_pins] extracted_slack extracted_arrival extracted_wire

  set handle [open $::env(HOLD_TEXT) w]
  puts $handle ""
  puts $handle "Route stage estimate on $build/$stage_input (global route again with the route stage's layer adjustments)"
  puts $handle "against [file tail $spef], FF, at the endpoints of each class of the hold buffers above. Error is estimated"
  puts $handle "hold slack less extracted, so a positive error is an optimistic estimate. The clock part is the error of"
  puts $handle "the launch clock arrival less that of the capture clock arrival, with the launch register taken from the"
  puts $handle "final database's path; the rest is data path."
  puts $handle ""
  puts $handle [format "%-21s %8s %8s %8s %8s %8s %8s %8s %8s" class compared err_med err_p90 err_max clock_med clock_max \
    est_min extr_min]
  foreach class $classes {
    if {![dict exists $class_ends $class]} {
      puts $handle [format "%-21s %8d" [dict get $class_names $class] 0]
      continue
    }
    set errors {}
    set clock_errors {}
    set estimates {}
    set extractions {}
    foreach end [dict keys [dict get $class_ends $class]] {
      if {![dict exists $estimated_slack $end] || ![dict exists $extracted_slack $end]} {
        error "no hold path to $end in $stage_input"
      }
      set estimate [dict get $estimated_slack $end]
      set extraction [dict get $extracted_slack $end]
      lappend errors [expr {$estimate - $extraction}]
      lappend estimates $estimate
      lappend extractions $extraction
      set launch [get_full_name [launch_pin [dict get $start_of $end] $reference]]
      set capture [get_full_name [expr {[llength [get_ports -quiet $end]] ? [get_pins $reference] : [clock_pin_of [[get_pins $end] instance]]}]]
      set launch_error [expr {[dict get $estimated_arrival $launch] - [dict get $extracted_arrival $launch]}]
      set capture_error [expr {[dict get $estimated_arrival $capture] - [dict get $extracted_arrival $capture]}]
      lappend clock_errors [expr {$launch_error - $capture_error}]
    }
    lassign [quantiles $errors {0.5 0.9 1.0}] median p90 worst
    lassign [quantiles $clock_errors {0.5 1.0}] clock_median clock_worst
    puts $handle [format "%-21s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [dict get $class_names $class] [llength $errors] \
      $median $p90 $worst $clock_median $clock_worst [tcl::mathfunc::min {*}$estimates] [tcl::mathfunc::min {*}$extractions]]
  }

  # clock arrival at the register and macro clock pins
  set net_of [dict create]
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set net_of [pin_name $iterm] [$net getName]
      }
    }
  }

  # the clock gate above a clock net, or the clk port
  proc gate_above {net} {
    while {1} {
      if {[llength [$net getBTerms]]} {
        return ungated
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return undriven
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return [string map {\\ {}} [$driver getName]]
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq ""} {
        return undriven
      }
      set net $input
    }
  }

  set differences {}
  set estimated_sum 0.0
  set extracted_sum 0.0
  set by_net [dict create]
  foreach pin $register_pins {
    set name [get_full_name $pin]
    set estimate [dict get $estimated_arrival $name]
    set extraction [dict get $extracted_arrival $name]
    set difference [expr {$estimate - $extraction}]
    lappend differences $difference
    set estimated_sum [expr {$estimated_sum + $estimate}]
    set extracted_sum [expr {$extracted_sum + $extraction}]
    if {![dict exists $net_of $name]} {
      error "$name is on no clock net"
    }
    set net [dict get $net_of $name]
    if {![dict exists $by_net $net] || abs($difference) > abs([lindex [dict get $by_net $net] 0])} {
      set driver_difference [expr {[lindex [dict get $estimated_wire $net] 3] - [lindex [dict get $extracted_wire $net] 3]}]
      dict set by_net $net [list $difference [expr {$difference - $driver_difference}] $driver_difference $name]
    }
  }
  set count [llength $differences]
  lassign [quantiles $differences {0.0 0.5 1.0}] low middle high
  lassign [quantiles [lmap value $differences {expr {abs($value)}}] {0.5 0.9 1.0}] size_median size_p90 size_worst
  puts $handle ""
  puts $handle [format "Clock arrival at %d register and macro clock pins, FF: mean %.1f ps estimated, %.1f ps extracted." \
    $count [expr {$estimated_sum / $count}] [expr {$extracted_sum / $count}]]
  puts $handle [format "Estimated less extracted: median %+.1f ps, least %+.1f, most %+.1f; size median %.1f, 90%% %.1f, worst %.1f." \
    $middle $low $high $size_median $size_p90 $size_worst]
  puts $handle "The ten clock nets with the largest difference at one of their clock pins, split into the net's own wire"
  puts $handle "and the arrival at its driver (upstream), with the clock gate above the net:"
  set ranked {}
  dict for {net entry} $by_net {
    lappend ranked [list [expr {abs([lindex $entry 0])}] $net {*}$entry]
  }
  puts $handle [format "  %-52s %5s %7s %7s %8s  %s" "clock net" loads diff wire upstream "gate above"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $entry size net difference wire_difference driver_difference pin
    puts $handle [format "  %-52s %5d %+7.1f %+7.1f %+8.1f  %s" [string map {\\ {}} $net] [lindex [dict get $estimated_wire $net] 1] \
      $difference $wire_difference \
      $driver_difference [gate_above [$block findNet $net]]]
  }

  # clock nets by the kind of driver
  set kinds {gate "clock gate outputs" leaf "leaf nets (drive clock pins)" trunk "tree nets above the leaves"}
  set kind_differences [dict create]
  set net_ranked {}
  dict for {net entry} $estimated_wire {
    lassign $entry driver loads estimated_delay
    set extracted_delay [lindex [dict get $extracted_wire $net] 2]
    set difference [expr {$estimated_delay - $extracted_delay}]
    set kind trunk
    if {[llength [get_ports -quiet $driver]] == 0 && [string match ICG* [get_property [[get_pins $driver] instance] ref_name]]} {
      set kind gate
    } else {
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set kind leaf
          break
        }
      }
    }
    dict lappend kind_differences $kind $difference
    lappend net_ranked [list [expr {abs($difference)}] $difference $net $driver $loads $estimated_delay $extracted_delay \
      [dict get $span_um $net] $kind]
  }
  puts $handle ""
  puts $handle "Clock net wire delay, driver to its latest load, estimated less extracted:"
  puts $handle [format "  %-30s %6s %8s %8s %8s %8s" kind nets median least most size_p90]
  foreach {kind label} $kinds {
    if {![dict exists $kind_differences $kind]} {
      continue
    }
    set values [dict get $kind_differences $kind]
    lassign [quantiles $values {0.0 0.5 1.0}] low middle high
    lassign [quantiles [lmap value $values {expr {abs($value)}}] {0.9}] size_p90
    puts $handle [format "  %-30s %6d %+8.1f %+8.1f %+8.1f %8.1f" $label [llength $values] $middle $low $high $size_p90]
  }
  puts $handle "The ten largest:"
  puts $handle [format "  %-50s %7s %6s %6s %5s %8s  %s" net diff est extr loads span "kind, driver"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $net_ranked] 0 9] {
    lassign $entry size difference net driver loads estimated_delay extracted_delay span kind
    puts $handle [format "  %-50s %+7.1f %6.1f %6.1f %5d %6.1fum  %s, %s" [string map {\\ {}} $net] $difference \
      $estimated_delay $extracted_delay $loads $span $kind $driver]
  }
  close $handle
  puts "wrote $::env(HOLD_TEXT)"
}
