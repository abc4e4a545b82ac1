# replaces every flop of the synthesis cell by its scan twin, under the same
# name, with SE on scan_en. SI takes the flop's own QN until the chains
# are stitched, which gives each output the one scan load that it will carry
# and keeps a constant net of thousands of pins out of global placement.
proc swap_scan_flops {block flop_cell scan_cell} {
  set db [ord::get_db]
  set scan_master [$db findMaster $scan_cell]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $flop_cell} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        error "flop [$inst getName] ($master) is not $flop_cell"
      }
      continue
    }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $output
    incr count
  }
  return $count
}
