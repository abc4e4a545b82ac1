# Replaces every DFFHQNx1 by SDFHx1 of the same threshold voltage, under the
# same name, with SE on scan_en. SI takes the flop's own QN until the chains
# are stitched, which gives each output the one scan load that it will carry
# and keeps a constant net of thousands of pins out of global placement.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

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
