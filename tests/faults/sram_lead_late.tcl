read_db $::env(ODB_IN)
set block [ord::get_db_block]

# deliberate test bug: six delay cells at the clock pin in front of the register tree
set port [$block findBTerm clk]
set clock_net [$port getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match sram_clock_root* [[$iterm getInst] getName]]} {
    lappend loads $iterm
  }
}
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$port getFirstPinLocation] found x y
set driver $clock_net
for {set step 0} {$step < 6} {incr step} {
  set inst [odb::dbInst_create $block $master fault_clock_delay$step]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block fault_clock_delayed$step]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver
  [$inst findITerm Y] connect $net
  set driver $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver
}
puts "[llength $loads] register tree loads moved behind six delay cells"
write_db $::env(ODB_OUT)
