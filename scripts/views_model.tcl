source [file dirname [info script]]/views_libs.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
set handoff $views/dclf_func.sdc

define_corners $corner
read_corner_libs $corner func
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1

# The ports are driven by set_input_transition in the sweeps below, so the
# session reads the hand-off SDC without its driving cells.
file mkdir $build/views_lib
set swept $build/views_lib/func_swept.sdc
exec grep -v {^set_driving_cell } $handoff > $swept
read_sdc $swept

# clock and port budgets of the hand-off SDC
set handle [open $handoff]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^create_clock -name clk -period ([\d.]+) } $sdc_text -> period]} {
  error "no clk period in $handoff"
}
set uncertainty {}
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\[\\d.\]+) " $sdc_text -> value]} {
    error "no $side uncertainty in $handoff"
  }
  dict set uncertainty $side $value
}
set budgets {}
foreach line [split $sdc_text \n] {
  if {[regexp {^set_(input|output)_delay (\S+) .* -(min|max) .*-reference_pin .*\[get_ports \{([^\}]+)\}\]$} $line -> kind value side port]} {
    dict set budgets $side,$port $value
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    error "unparsed line: $line"
  }
}
set reference [get_pins [sdc_reference_pin $handoff]]

# ports
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch [get_property $port direction] {
    input {
      if {$name ne "clk"} {
        lappend data_inputs $name
      }
    }
    output {
      lappend outputs $name
    }
    default {
      if {$name ni {VDD VSS}} {
        error "port $name is neither input nor output"
      }
    }
  }
}

# sweep points, ps and fF
set clock_slews {10 20 40 80}
set data_slews {5 10 20 40 80 160 320}
set loads {1 2.5 5 10 20 40 80}

# Read as the integration notes say, the models came within 1.6 ps of flat
# timing on either side without a guard (run r07), so every arc is moved 2 ps
# toward pessimism.
set guard_ps 2.0

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# The first port slacks read in a session miss the case analysis on scan_en,
# so one round is read and dropped before the sweep.
set_input_transition [lindex $clock_slews 0] [get_ports clk]
set_input_transition [lindex $data_slews 0] [get_ports $data_inputs]
foreach port [concat $data_inputs $outputs] {
  get_property [get_ports $port] slack_max_rise
  get_property [get_ports $port] slack_min_rise
}

# Every figure is counted from the rising edge at the clk pin, which has no
# driver in this session. An input's arrival at its pin is its port delay
# from the reference register's arrival, so its required time follows from
# the pin's slack, and an output's arrival from its required time and slack.
set timed {}
set table {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  set reference_late [rising_clock_arrival $reference $corner max]
  set reference_early [rising_clock_arrival $reference $corner min]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $data_inputs]
    foreach port $data_inputs {
      foreach rf {rise fall} {
        set setup_slack [get_property [get_ports $port] slack_max_$rf]
        set hold_slack [get_property [get_ports $port] slack_min_$rf]
        if {![finite $setup_slack] || ![finite $hold_slack]} {
          continue
        }
        set required_late [expr {[dict get $budgets max,$port] + $reference_late + $setup_slack}]
        set required_early [expr {[dict get $budgets min,$port] + $reference_early - $hold_slack}]
        dict set table $port,setup_$rf,$clock_slew,$data_slew [expr {$period - [dict get $uncertainty setup] - $required_late}]
        dict set table $port,hold_$rf,$clock_slew,$data_slew [expr {$required_early - [dict get $uncertainty hold]}]
        dict set timed $port input
      }
    }
  }
}

# A changed port load drops the SPEF network of the port's net, so the
# parasitics are read again after each set_load.
foreach load $loads {
  set_load -pin_load $load [get_ports $outputs]
  read_spef $build/final.spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    set reference_late [rising_clock_arrival $reference $corner max]
    set reference_early [rising_clock_arrival $reference $corner min]
    foreach port $outputs {
      foreach rf {rise fall} {
        set setup_slack [get_property [get_ports $port] slack_max_$rf]
        set hold_slack [get_property [get_ports $port] slack_min_$rf]
        if {![finite $setup_slack] || ![finite $hold_slack]} {
          continue
        }
        set required_late [expr {$period + $reference_late - [dict get $uncertainty setup] - [dict get $budgets max,$port]}]
        set required_early [expr {$reference_early + [dict get $uncertainty hold] - [dict get $budgets min,$port]}]
        dict set table $port,max_$rf,$clock_slew,$load [expr {$required_late - $setup_slack}]
        dict set table $port,min_$rf,$clock_slew,$load [expr {$required_early + $hold_slack}]
        dict set table $port,max_slew_$rf,$clock_slew,$load [get_property [get_ports $port] slew_max_$rf]
        dict set table $port,min_slew_$rf,$clock_slew,$load [get_property [get_ports $port] slew_min_$rf]
        dict set timed $port output
      }
    }
  }
}

# An input that reaches a check must do so for both edges, and an output be
# reached by both, or the tables above have holes.
dict for {port kind} $timed {
  foreach rf {rise fall} {
    set key [expr {$kind eq "input" ? "setup_$rf" : "max_$rf"}]
    foreach clock_slew $clock_slews {
      set column [expr {$kind eq "input" ? $data_slews : $loads}]
      foreach point $column {
        if {![dict exists $table $port,$key,$clock_slew,$point]} {
          error "$port has no $key figure at clock slew $clock_slew and $point"
        }
      }
    }
  }
}

# Insertion delay from the clk pin to the reference register, with the
# hand-off SDC's driver on clk, from which a top counts the port budgets. The
# driver's delay is read at the clk net's loads, whose wire adds nothing.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set pin_late {}
set pin_early {}
foreach pin $clock_loads {
  lappend pin_late [rising_clock_arrival $pin $corner max]
  lappend pin_early [rising_clock_arrival $pin $corner min]
}
set insertion_late [expr {[rising_clock_arrival $reference $corner max] - [tcl::mathfunc::max {*}$pin_late]}]
set insertion_early [expr {[rising_clock_arrival $reference $corner min] - [tcl::mathfunc::min {*}$pin_early]}]
set clock_pin_slew [get_property [get_ports clk] slew_max_rise]

# pin capacitance, total of wire and pins, low and high
proc net_capacitance {name} {
  global corner
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    error "no net on port $name"
  }
  set scene [sta::find_scene $corner]
  return [list [sta::capacitance_sta_ui [$net capacitance $scene min]] [sta::capacitance_sta_ui [$net capacitance $scene max]]]
}

# Liberty writer
proc values {list} {
  set formatted {}
  foreach value $list {
    lappend formatted [format %.4f $value]
  }
  return "\"[join $formatted {, }]\""
}

proc table_rows {port key rows columns} {
  global table
  set lines {}
  foreach row $rows {
    set line {}
    foreach column $columns {
      lappend line [dict get $table $port,$key,$row,$column]
    }
    lappend lines [values $line]
  }
  return [join $lines ", \\\n            "]
}

proc write_model {file side} {
  global corner period guard_ps clock_slews data_slews loads timed table data_inputs outputs
  global insertion_late insertion_early
  set voltage [dict get {slow 0.63 fast 0.77} $corner]
  set temperature [dict get {slow 100 fast 0} $corner]
  set name dclf_${corner}_$side
  set out [open $file w]
  puts $out "library ($name) \{"
  puts $out "  comment : \"dclf $side model at $corner, sign-off derates applied, written by scripts/views_model.tcl\";"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  capacitive_load_unit (1, ff);"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  leakage_power_unit : \"1pW\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  nom_process : 1;"
  puts $out "  nom_temperature : $temperature;"
  puts $out "  nom_voltage : $voltage;"
  puts $out "  voltage_map (VDD, $voltage);"
  puts $out "  voltage_map (VSS, 0);"
  foreach item {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $out "  $item : 50;"
  }
  foreach item {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    puts $out "  $item : 10;"
  }
  foreach item {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    puts $out "  $item : 90;"
  }
  puts $out "  slew_derate_from_library : 1;"
  puts $out "  lu_table_template (constraint_template) \{"
  puts $out "    variable_1 : related_pin_transition;"
  puts $out "    variable_2 : constrained_pin_transition;"
  puts $out "    index_1 ([values $clock_slews]);"
  puts $out "    index_2 ([values $data_slews]);"
  puts $out "  \}"
  puts $out "  lu_table_template (delay_template) \{"
  puts $out "    variable_1 : input_net_transition;"
  puts $out "    variable_2 : total_output_net_capacitance;"
  puts $out "    index_1 ([values $clock_slews]);"
  puts $out "    index_2 ([values $loads]);"
  puts $out "  \}"
  foreach {bus width} {s_axis_tdata 128 m_axis_tdata 128 scan_in 8 scan_out 8} {
    puts $out "  type (${bus}_type) \{"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : $width;"
    puts $out "    bit_from : [expr {$width - 1}];"
    puts $out "    bit_to : 0;"
    puts $out "    downto : true;"
    puts $out "  \}"
  }
  puts $out "  cell (dclf) \{"
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
  puts $out "    area : [format %.3f $area];"
  puts $out "    is_macro_cell : true;"
  puts $out "    dont_touch : true;"
  puts $out "    dont_use : true;"
  puts $out "    pg_pin (VDD) \{"
  puts $out "      voltage_name : VDD;"
  puts $out "      pg_type : primary_power;"
  puts $out "    \}"
  puts $out "    pg_pin (VSS) \{"
  puts $out "      voltage_name : VSS;"
  puts $out "      pg_type : primary_ground;"
  puts $out "    \}"

  # clk, with the insertion delay to the reference register as its clock
  # tree path
  lassign [net_capacitance clk] low high
  puts $out "    pin (clk) \{"
  puts $out "      direction : input;"
  puts $out "      clock : true;"
  puts $out "      capacitance : [format %.4f [expr {$side eq "max" ? $high : $low}]];"
  puts $out "      related_power_pin : VDD;"
  puts $out "      related_ground_pin : VSS;"
  foreach {type value} [list min_clock_tree_path $insertion_early max_clock_tree_path $insertion_late] {
    puts $out "      timing () \{"
    puts $out "        timing_type : $type;"
    puts $out "        timing_sense : positive_unate;"
    puts $out "        cell_rise (scalar) \{"
    puts $out "          values (\"[format %.4f $value]\");"
    puts $out "        \}"
    puts $out "      \}"
  }
  puts $out "    \}"

  # The guard moves every arc toward pessimism, setup and hold values and
  # late delays up, early delays down.
  foreach {bus members} [list s_axis_tdata [lsearch -all -inline $data_inputs s_axis_tdata*] \
    m_axis_tdata [lsearch -all -inline $outputs m_axis_tdata*] \
    scan_in [lsearch -all -inline $data_inputs scan_in*] scan_out [lsearch -all -inline $outputs scan_out*] \
    {} [concat [lsearch -all -inline -not -regexp $data_inputs {^(s_axis_tdata|scan_in)\[}] \
      [lsearch -all -inline -not -regexp $outputs {^(m_axis_tdata|scan_out)\[}]]] {
    set indent "    "
    if {$bus ne ""} {
      puts $out "    bus ($bus) \{"
      puts $out "      bus_type : ${bus}_type;"
      puts $out "      direction : [expr {$bus in {s_axis_tdata scan_in} ? "input" : "output"}];"
      set indent "      "
    }
    foreach port [lsort -dictionary $members] {
      set direction [expr {$port in $data_inputs ? "input" : "output"}]
      puts $out "$indent  pin ($port) \{"
      puts $out "$indent    direction : $direction;"
      if {$direction eq "input"} {
        lassign [net_capacitance $port] low high
        puts $out "$indent    capacitance : [format %.4f [expr {$side eq "max" ? $high : $low}]];"
      } else {
        puts $out "$indent    capacitance : 0;"
      }
      puts $out "$indent    related_power_pin : VDD;"
      puts $out "$indent    related_ground_pin : VSS;"
      if {![dict exists $timed $port]} {
        puts $out "$indent  \}"
        continue
      }
      if {$direction eq "input"} {
        foreach check {setup hold} {
          puts $out "$indent    timing () \{"
          puts $out "$indent      related_pin : \"clk\";"
          puts $out "$indent      timing_type : ${check}_rising;"
          foreach rf {rise fall} {
            foreach clock_slew $clock_slews {
              foreach data_slew $data_slews {
                dict set table $port,g_${check}_$rf,$clock_slew,$data_slew [expr {[dict get $table $port,${check}_$rf,$clock_slew,$data_slew] + $guard_ps}]
              }
            }
            puts $out "$indent      ${rf}_constraint (constraint_template) \{"
            puts $out "$indent        values ( \\\n            [table_rows $port g_${check}_$rf $clock_slews $data_slews]);"
            puts $out "$indent      \}"
          }
          puts $out "$indent    \}"
        }
      } else {
        set sign [expr {$side eq "max" ? 1 : -1}]
        puts $out "$indent    timing () \{"
        puts $out "$indent      related_pin : \"clk\";"
        puts $out "$indent      timing_type : rising_edge;"
        puts $out "$indent      timing_sense : non_unate;"
        foreach rf {rise fall} {
          foreach clock_slew $clock_slews {
            foreach load $loads {
              dict set table $port,g_${side}_$rf,$clock_slew,$load [expr {[dict get $table $port,${side}_$rf,$clock_slew,$load] + $sign * $guard_ps}]
            }
          }
          puts $out "$indent      cell_$rf (delay_template) \{"
          puts $out "$indent        values ( \\\n            [table_rows $port g_${side}_$rf $clock_slews $loads]);"
          puts $out "$indent      \}"
          puts $out "$indent      ${rf}_transition (delay_template) \{"
          puts $out "$indent        values ( \\\n            [table_rows $port ${side}_slew_$rf $clock_slews $loads]);"
          puts $out "$indent      \}"
        }
        puts $out "$indent    \}"
      }
      puts $out "$indent  \}"
    }
    if {$bus ne ""} {
      puts $out "    \}"
    }
  }
  puts $out "  \}"
  puts $out "\}"
  close $out
}

foreach side {max min} {
  write_model $views/dclf_${corner}_$side.lib $side
}

# figures for the integration notes
set report [open $reports/views_model_$corner.txt w]
puts $report "corner $corner"
puts $report "reference_pin [get_full_name $reference]"
puts $report "insertion_late [format %.2f $insertion_late]"
puts $report "insertion_early [format %.2f $insertion_early]"
puts $report "clock_pin_slew [format %.2f $clock_pin_slew]"
puts $report "guard [format %.2f $guard_ps]"
puts $report "timed_inputs [llength [lsearch -all [dict values $timed] input]]"
puts $report "timed_outputs [llength [lsearch -all [dict values $timed] output]]"
set untimed {}
foreach port [concat $data_inputs $outputs] {
  if {![dict exists $timed $port]} {
    lappend untimed $port
  }
}
puts $report "untimed [lsort -dictionary $untimed]"
close $report
puts [exec cat $reports/views_model_$corner.txt]
