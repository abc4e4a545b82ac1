if {[llength $argv] != 2} {
  puts stderr "usage: tclsh tests/faults/cut_scan_link.tcl NETLIST OUTPUT"
  exit 2
}
lassign $argv netlist output

set handle [open $netlist]
set text [read $handle]
close $handle

# deliberate test bug: the hundredth chain link from one flop to the next is tied low
set links [regexp -all -indices -inline {\.SI\((?!scan_in)[^()]+\)} $text]
if {[llength $links] < 100} {
  puts stderr "only [llength $links] chain links in $netlist"
  exit 1
}
lassign [lindex $links 99] first last
puts "cut [string range $text $first $last]"
set text [string replace $text $first $last ".SI(1'b0)"]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
