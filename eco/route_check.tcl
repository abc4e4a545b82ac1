# Rule check of the spliced wiring in the routing region
# Run by eco/route.tcl in a session of its own on the patched database,
# where every net, held or rerouted, is a regular net again. The router's
# checker then sees every rule between rerouted and held wires, the corner
# spacing included, which it does not apply against special wiring.
set ::env(BUILD_DIR) $::env(ECO_BUILD)
source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}
set_thread_count [expr {min($thread_count, 8)}]

set start [clock milliseconds]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
# Cells wholly outside the region are taken out of the session, as in the
# scratch route, so that the checker reads only the region's cells. Every
# net keeps its wiring, so that a held wire that crosses the region is
# checked too.
lassign $::env(CHECK_BOX) rx1 ry1 rx2 ry2
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $rx1 || [$box xMin] > $rx2 || [$box yMax] < $ry1 || [$box yMin] > $ry2} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts [format "cells outside the region removed %d, %.1f s" $removed [expr {([clock milliseconds] - $start) / 1000.0}]]

# The route's guides are not read, and the checker works in gcells of
# 1.87 um (seven to a 13.1 um tile): with the route's 0.57 um gcells the
# same check took 142 s and 25 GB.
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(13.1 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
puts [format "guides removed, %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name eco_check
set category [$block findMarkerCategory eco_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts [format "check markers %d in %.1f s" $count [expr {([clock milliseconds] - $start) / 1000.0}]]
