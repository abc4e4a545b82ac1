source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../scripts/scan_swap.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]

set swapped [swap_scan_flops $block $flop_cell $scan_cell]

set plain 0
set scan 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    DFF* {incr plain}
    SDFH* {incr scan}
  }
}
if {$plain > 0 || $scan != $swapped} {
  error "scan swap left $plain plain flops, $scan scan flops for $swapped swapped"
}
set report [open $reports/scan_swap.txt w]
puts $report "scan flops $scan"
close $report
puts "scan flops $scan"

report_design_area
write_db $build/scan.odb
