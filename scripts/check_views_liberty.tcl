# usage: tclsh scripts/check_views_liberty.tcl FOLDER VIEWS [-model=CORNER=SIDE=LIB] [-corners=slow,fast]
set here [file dirname [info script]]
set folder [lindex $argv 0]
set views [lindex $argv 1]
set corners {slow fast}
set models {}
foreach corner $corners {
  foreach side {max min} {
    dict set models $corner,$side $views/dclf_${corner}_$side.lib
  }
}
foreach argument [lrange $argv 2 end] {
  if {[regexp {^-corners=(.*)$} $argument -> list]} {
    set corners [split $list ,]
  } elseif {[regexp {^-model=(slow|fast)=(max|min)=(.+)$} $argument -> corner side lib]} {
    dict set models $corner,$side $lib
  } else {
    error "unknown argument $argument"
  }
}
file mkdir $folder

# The models hold sign-off's derates, so the wrapper derates the top as a
# chip would and takes the dclf instance out of it, as the integration notes
# tell a top to read them. A model may be pessimistic by this much at most.
set pessimism_ps 20.0

set passed 0
set failed 0

proc result {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc read_pairs {file} {
  set found {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      dict set found {*}$line
    }
  }
  close $handle
  return $found
}

proc figures {name corner source sdc args} {
  global folder here
  set file $folder/$name.txt
  file delete $file
  array set ::env [list VIEW_MODE func VIEW_CORNER $corner VIEW_SOURCE $source VIEW_SDC $sdc VIEW_FIGURES $file {*}$args]
  set start [clock seconds]
  if {[catch {exec openroad -no_init -exit $here/views_timing.tcl >& $folder/$name.log} message]} {
    error "session $name stopped, see $folder/$name.log"
  }
  puts "$name: [expr {[clock seconds] - $start}] s"
  return [read_pairs $file]
}

# wrapper with one dclf, from the ports of the hand-off netlist
proc write_wrapper {netlist file} {
  set handle [open $netlist]
  set declarations {}
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    }
  }
  close $handle
  if {![llength $names]} {
    error "no ports found in $netlist"
  }
  set out [open $file w]
  puts $out "module dclf_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  set connections {}
  foreach name $names {
    lappend connections "    .$name\($name\)"
  }
  puts $out " dclf u_dclf (\n[join $connections ,\n]);"
  puts $out "endmodule"
  close $out
  return [llength $names]
}

# The wrapper's port delays count from the edge at the dclf clk pin, moved by
# the insertion delay to the reference register that the models' clock tree
# path arcs give, late for -max and early for -min. Only the design-wide
# derates stay, as a top would set them, and the dclf instance is taken out.
proc write_wrapper_sdc {sdc file early late} {
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set out [open $file w]
  set moved {}
  foreach line $lines {
    if {[string match set_timing_derate* $line] && ![regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> kind value middle side rest ports]} {
      set shift [expr {$side eq "max" ? $late : $early}]
      set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
      set line [format "set_%s_delay %.3f %s -%s %s-reference_pin \[get_pins {u_dclf/clk}\] %s" $kind $value $middle $side $rest $ports]
      regexp {\{([^\}]+)\}\]$} $ports -> port
      dict set moved $kind,$side,$port $value
    } elseif {[string match *-reference_pin* $line]} {
      error "unparsed line: $line"
    }
    puts $out $line
  }
  foreach type {cell_delay cell_check} {
    foreach side {early late} {
      puts $out "set_timing_derate -$type -$side 1.0 \[get_cells u_dclf\]"
    }
  }
  close $out
  if {![dict size $moved]} {
    error "no port delay in $sdc"
  }
  return $moved
}

# insertion delay of a model, from its clock tree path arcs
proc model_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;[^"]*values \("([-\d.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path arc in $lib"
    }
    lappend found $value
  }
  return $found
}

# supplies of a model as pg_pin groups with their voltages
proc model_supplies {lib corner} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set voltage [dict get {slow 0.63 fast 0.77} $corner]
  set faults {}
  foreach {pin type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    set voltage_pattern [string map [list PIN $pin] {voltage_map \(PIN, ([\d.]+)\);}]
    set group_pattern [string map [list PIN $pin TYPE $type] {pg_pin \(PIN\) .\s*voltage_name : PIN;\s*pg_type : TYPE;}]
    set signal_pattern [string map [list PIN $pin] {\n\s*pin \(PIN\)}]
    if {![regexp $voltage_pattern $text -> value] || $value != $level} {
      lappend faults "voltage_map of $pin is not $level V"
    }
    if {![regexp $group_pattern $text]} {
      lappend faults "$pin is not a $type pg_pin"
    }
    if {[regexp $signal_pattern $text]} {
      lappend faults "$pin is also a signal pin"
    }
  }
  return $faults
}

# one table of every port, flat against model; a model slack above the flat
# one, or more than the allowed pessimism below it, is a miss
proc compare {flat model delays file} {
  global pessimism_ps
  set table [open $file w]
  puts $table [format "%-20s %-6s %-5s %9s %9s %8s" port kind check flat model model-flat]
  set misses {}
  set compared 0
  set differences {}
  dict for {key flat_slack} $flat {
    if {![regexp {^(setup|hold):(.+)$} $key -> check port]} {
      continue
    }
    if {![dict exists $model $key]} {
      lappend misses "$port $check: no figure from the model"
      continue
    }
    set model_slack [dict get $model $key]
    set kind [expr {[dict exists $delays input,max,$port] ? "input" : "output"}]
    if {$flat_slack eq "none" || $model_slack eq "none"} {
      if {$flat_slack ne $model_slack} {
        lappend misses "$port $check: model $model_slack, flat $flat_slack"
      }
      puts $table [format "%-20s %-6s %-5s %9s %9s" $port $kind $check $flat_slack $model_slack]
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    incr compared
    dict lappend differences "$kind $check" $difference
    puts $table [format "%-20s %-6s %-5s %9.3f %9.3f %8.3f" $port $kind $check $flat_slack $model_slack $difference]
    if {$difference > 0} {
      lappend misses [format "%s %s: model %.3f, flat %.3f ps, optimistic by %.3f ps" $port $check $model_slack $flat_slack $difference]
    } elseif {$difference < -$pessimism_ps} {
      lappend misses [format "%s %s: model %.3f, flat %.3f ps, pessimistic by %.3f ps" $port $check $model_slack $flat_slack [expr {-$difference}]]
    }
  }
  close $table
  set ranges {}
  set largest 0
  dict for {group values} $differences {
    set values [lsort -real $values]
    lappend ranges [format "%s %+.1f to %+.1f ps" $group [lindex $values 0] [lindex $values end]]
    set largest [expr {min($largest, [lindex $values 0])}]
  }
  return [list $compared $misses "[join $ranges {, }], largest pessimism [format %.1f [expr {-$largest}]] ps"]
}

set sdc $views/dclf_func.sdc
set lef $views/dclf.lef
foreach corner $corners {
  if {[catch {
    set model_max [dict get $models $corner,max]
    set model_min [dict get $models $corner,min]
    foreach file [list $sdc $lef $model_max $model_min $::env(BUILD_DIR)/final.v] {
      if {![file readable $file]} {
        error "$file is missing"
      }
    }
    foreach side {max min} {
      set faults [model_supplies [dict get $models $corner,$side] $corner]
      if {[llength $faults]} {
        result supplies_${corner}_$side 0 [join $faults {; }]
      } else {
        result supplies_${corner}_$side 1 "VDD and VSS are pg_pin groups at [dict get {slow 0.63 fast 0.77} $corner] V and 0 V in [file tail [dict get $models $corner,$side]]"
      }
    }
    set ports [write_wrapper $::env(BUILD_DIR)/final.v $folder/wrapper.v]
    lassign [model_insertion $model_max] early late
    set flat [figures flat_$corner $corner handoff $sdc]
    set wrapper_sdc $folder/wrapper_$corner.sdc
    set delays [write_wrapper_sdc $sdc $wrapper_sdc $early $late]
    set model [figures model_$corner $corner wrapper $wrapper_sdc \
      VIEW_MODEL_MAX $model_max VIEW_MODEL_MIN $model_min VIEW_LEF $lef VIEW_WRAPPER $folder/wrapper.v]
    result link_$corner 1 "the $ports port declarations of [file tail $::env(BUILD_DIR)/final.v] link to [file tail $model_max], [file tail $model_min] and [file tail $lef] by name"
    lassign [compare $flat $model $delays $folder/liberty_$corner.txt] compared misses ranges
    if {[llength $misses]} {
      result liberty_$corner 0 "[llength $misses] of $compared port slacks outside 0 to $pessimism_ps ps below flat timing with sign-off's derates: [join [lrange $misses 0 9] {; }]"
    } else {
      result liberty_$corner 1 "$compared port slacks between 0 and $pessimism_ps ps below flat timing with sign-off's derates, insertion $late late and $early early, model less flat: $ranges"
    }
  } message]} {
    result liberty_$corner 0 "could not run: $message"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed || !$passed ? 1 : 0}]
