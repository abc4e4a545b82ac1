set source build/dclf/place.odb
if {[info exists ::env(ODB_IN)]} {
  set source $::env(ODB_IN)
}
set target $source
if {[info exists ::env(ODB_OUT)]} {
  set target $::env(ODB_OUT)
}
read_db $source
set block [ord::get_db_block]

# deliberate test bug: one ring bank is moved 10.8 um south, off the north core edge and onto placed cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 10 * [$block getDbUnitsPerMicron] - 800}]
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName]"
    break
  }
}
write_db $target
