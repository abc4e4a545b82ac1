read_db $::env(ODB_IN)
set block [ord::get_db_block]

# deliberate test bug: the load of one hold buffer moves to the buffer's input net
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  puts "[$inst getName] left without a load"
  break
}
write_db $::env(ODB_OUT)
