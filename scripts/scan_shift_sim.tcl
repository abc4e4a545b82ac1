if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh scripts/scan_shift_sim.tcl NETLIST|DATABASE \[WORK_FOLDER\]"
  exit 2
}
lassign $argv netlist work
if {$work eq ""} {
  set work build/dclf/scan_shift_sim
}
set top dclf
set chains 8
set here [file dirname [file normalize [info script]]]
source $here/sim_models.tcl

proc fail {message} {
  puts "FAIL scan_shift_sim: $message"
  puts "0 passed, 1 failed"
  exit 1
}

if {![file readable $netlist]} {
  fail "$netlist is missing"
}
file mkdir $work

# a placed database is written out as a netlist first
if {[file extension $netlist] eq ".odb"} {
  set script $work/write_netlist.tcl
  set handle [open $script w]
  puts $handle [list read_db $netlist]
  puts $handle [list write_verilog $work/$top.v]
  close $handle
  if {[catch {exec openroad -exit -no_init $script > $work/write_netlist.log 2>@1} message]} {
    fail "openroad could not write the netlist of $netlist, see $work/write_netlist.log"
  }
  set netlist $work/$top.v
}
set handle [open $netlist]
set text [read $handle]
close $handle

# top ports and flops of the netlist
if {[catch {netlist_ports $text $top} found]} {
  fail $found
}
lassign $found ports body
set flops [llength [regexp -all -inline -line {^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s+\S+\s*\(} $body]]
if {!$flops} {
  fail "no flip-flops found in $netlist"
}

# wrapper from the bench's scan ports to the netlist's own port form
set signals [dict create clk clk scan_en 1'b1 rst_n 1'b1 m_axis_tready 1'b1 scan_in scan_in scan_out scan_out]
set handle [open $work/scan_dut.v w]
puts $handle "module scan_dut (input clk, input \[7:0\] scan_in, output \[7:0\] scan_out);"
puts $handle "  $top u_netlist ("
puts $handle [port_connections $ports $signals]
puts $handle "  );"
puts $handle "endmodule"
close $handle

if {[catch {prepare_models $work} sources]} {
  fail $sources
}

# simulation
set cycles [expr {2 * (($flops + $chains - 1) / $chains) + 128}]
set command [list iverilog -g2012 -o $work/scan_shift_sim.vvp -P scan_shift_sim.CYCLES=$cycles \
  -s scan_shift_sim $here/scan_shift_sim.sv $work/scan_dut.v $netlist {*}$sources]
if {[catch {exec {*}$command 2> $work/compile.log} message]} {
  fail "iverilog stopped, see $work/compile.log: [lindex [split $message \n] 0]"
}
if {[catch {exec vvp -n $work/scan_shift_sim.vvp > $work/shift.log 2>@1} message]} {
  fail "vvp stopped, see $work/shift.log: [lindex [split $message \n] 0]"
}

set handle [open $work/shift.log]
set inputs {}
set outputs {}
foreach line [split [read $handle] \n] {
  if {[regexp {^SHIFT (\d+) ([01xz]{8}) ([01]{8})$} $line -> cycle out in]} {
    lappend outputs [string reverse $out]
    lappend inputs [string reverse $in]
  }
}
close $handle
if {[llength $inputs] != $cycles} {
  fail "the simulation printed [llength $inputs] of $cycles cycles, see $work/shift.log"
}

# Every SDFHx1 stage has only QN, so a chain of L flops returns each bit L cycles later, inverted L times.
set passed 0
set failed 0
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set found 0
  for {set length 1} {$length <= $cycles - 64} {incr length} {
    set invert [expr {$length % 2}]
    set match 1
    for {set cycle $length} {$cycle < $cycles} {incr cycle} {
      set out [string index [lindex $outputs $cycle] $chain]
      set in [string index [lindex $inputs [expr {$cycle - $length}]] $chain]
      if {$out ne [expr {$in ^ $invert}]} {
        set match 0
        break
      }
    }
    if {$match} {
      set found $length
      break
    }
  }
  set flips 0
  for {set cycle 1} {$cycle < $cycles - $found} {incr cycle} {
    if {[string index [lindex $inputs $cycle] $chain] ne [string index [lindex $inputs [expr {$cycle - 1}]] $chain]} {
      incr flips
    }
  }
  if {$found && $flips < 16} {
    puts "FAIL chain $chain: only $flips input changes reached scan_out\[$chain\], too few to place the chain's length"
    incr failed
  } elseif {$found} {
    puts "PASS chain $chain: scan_out\[$chain\] returns scan_in\[$chain\] after $found shifts, [expr {$found % 2 ? {inverted} : {upright}}]"
    incr passed
    incr total $found
  } else {
    puts "FAIL chain $chain: scan_out\[$chain\] follows scan_in\[$chain\] at no depth up to [expr {$cycles - 64}] shifts"
    incr failed
  }
}
if {$total == $flops} {
  puts "PASS flops: the chains hold $total flops, all $flops of the netlist"
  incr passed
} else {
  puts "FAIL flops: the chains hold $total flops, the netlist has $flops"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
