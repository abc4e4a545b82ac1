read_db $::env(ODB_IN)
set block [ord::get_db_block]

# deliberate test bug: one SRAM clock pin moves onto the leaf net of a register that writes it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set address [$inst findITerm addr_in[0]]
  set driver [[$address getNet] getFirstOutput]
  while {![[[$driver getInst] getMaster] isSequential]} {
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    set driver [[$input getNet] getFirstOutput]
  }
  set leaf [[[$driver getInst] findITerm CLK] getNet]
  $pin disconnect
  $pin connect $leaf
  puts "[$inst getName]/clk moved to [$leaf getName]"
  break
}
write_db $::env(ODB_OUT)
