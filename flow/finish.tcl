set stage_input eco_hold.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/open_corners.tcl

# fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires above them. Each threshold voltage fills its own
# gaps, so every flavour in use needs its fillers.
set fillers {}
foreach vt $cell_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# supplies of every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are not connected"
}

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# GDS
# The KLayout technology names the LEFs relative to the DEF's folder, or the
# stream silently loses the routed vias. Cells stay instances of the kit's
# layouts, and the SRAMs, which have none, stay empty.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build
set cell_gds {}
foreach vt $cell_vts {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=dclf -rd in_def=$build/final.def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd out_file=$build/final_stream.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# pins as drawn metal
# The stream puts each DEF pin on its layer's pin datatype alone, and the
# kit's deck and mask data read only the drawn one, so the pin's part beyond
# the block's wire would be open to a top wire that ends on it. The check
# stops the stage unless every pin is drawn and joined to its net's wire.
set scripts [file dirname [info script]]/../scripts
exec $::env(PYTHON_EXE) $scripts/pin_metal.py $build/final_stream.gds $build/final.gds \
  --tech $platform/KLayout/asap7.lyt >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) $scripts/check_pin_metal.py $build/final.gds --tech $build/klayout.lyt \
  --def $build/final.def >@ stdout 2>@ stderr
file delete $build/final_stream.gds
exec klayout -zz -rd gds=$build/final.gds -rd layers=$platform/KLayout/asap7.lyp -rd png=$build/final.png \
  -r $scripts/layout_picture.py >@ stdout 2>@ stderr

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_path.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_path.txt
report_worst_slack -max -digits 1 > $reports/final_slack.txt
report_worst_slack -min -digits 1 >> $reports/final_slack.txt
report_tns -digits 1 >> $reports/final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_slack.txt
puts [exec cat $reports/final_slack.txt]
report_design_area
