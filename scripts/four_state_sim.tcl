package require json

set usage "usage: tclsh scripts/four_state_sim.tcl \[-netlist NETLIST | -sources FOLDER\] \[WORK_FOLDER\]"
set netlist ""
set sources_folder ""
set work build/dclf/four_state_sim
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -netlist { set argv [lassign $argv netlist] }
    -sources { set argv [lassign $argv sources_folder] }
    default {
      if {[string match -* $option] || [llength $argv]} {
        puts stderr $usage
        exit 2
      }
      set work $option
    }
  }
}
set top dclf
set here [file dirname [file normalize [info script]]]
source $here/sim_models.tcl

proc fail {message} {
  puts "FAIL four_state_sim: $message"
  puts "0 passed, 1 failed"
  exit 1
}

file mkdir $work
if {[catch {prepare_models $work} models]} {
  fail $models
}
set bench_ports {clk rst_n s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tready}
set signals [dict create scan_en 1'b0 scan_in '0 scan_out ""]
foreach name $bench_ports {
  dict set signals $name $name
}

# design under test: the RTL of design.json, where a file under -sources replaces its original, or a netlist
if {$netlist eq ""} {
  if {[catch {
    set handle [open design.json]
    set design [json::json2dict [read $handle]]
    close $handle
  } message]} {
    fail "design.json could not be read: $message"
  }
  set design_files {}
  foreach path [dict get $design files] {
    if {$sources_folder ne "" && [file exists $sources_folder/$path]} {
      set path $sources_folder/$path
    }
    if {![file readable $path]} {
      fail "$path is missing"
    }
    lappend design_files $path
  }
  set include_options {}
  foreach folder [dict get $design inc] {
    lappend include_options -I$folder
  }
  set ports {}
  foreach name [dict keys $signals] {
    lappend ports [list input {} $name]
  }
} else {
  if {![file readable $netlist]} {
    fail "$netlist is missing"
  }
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {[catch {netlist_ports $text $top} found]} {
    fail $found
  }
  set ports [lindex $found 0]
  set design_files [list $netlist]
  set include_options {}
}

set handle [open $work/four_state_dut.v w]
puts $handle "module four_state_dut ("
puts $handle "  input clk, input rst_n, input \[127:0\] s_axis_tdata, input s_axis_tvalid, input s_axis_tlast, output s_axis_tready,"
puts $handle "  output \[127:0\] m_axis_tdata, output m_axis_tvalid, output m_axis_tlast, input m_axis_tready"
puts $handle ");"
puts $handle "  $top u_dut ("
puts $handle [port_connections $ports $signals]
puts $handle "  );"
puts $handle "endmodule"
close $handle

# simulation
set command [list iverilog -g2012 -o $work/four_state_sim.vvp {*}$include_options -s four_state_sim \
  $here/four_state_sim.sv $work/four_state_dut.v {*}$design_files {*}$models]
if {[catch {exec {*}$command 2> $work/compile.log} message]} {
  fail "iverilog stopped, see $work/compile.log: [lindex [split $message \n] 0]"
}
if {[catch {exec vvp -n $work/four_state_sim.vvp > $work/run.log 2>@1} message]} {
  fail "vvp stopped, see $work/run.log: [lindex [split $message \n] 0]"
}

set handle [open $work/run.log]
set lines [split [read $handle] \n]
close $handle
set summary ""
foreach line $lines {
  if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
    puts $line
  }
  if {[regexp {^(\d+) passed, (\d+) failed$} $line -> passed failed]} {
    set summary $line
  }
}
if {$summary eq ""} {
  fail "the bench printed no result, see $work/run.log"
}
puts $summary
exit [expr {$failed || !$passed ? 1 : 0}]
