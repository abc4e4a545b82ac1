source [file dirname [info script]]/open.tcl

read_db $build/scan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M9 straps are the block's supply pins. The cut pitches keep the V6, V7
# and V8 arrays under wide straps at the spacing that the layout deck wants.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# the core's M5 straps run over every macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net, and each net whole
check_supplies $block
check_power_grid -floorplanning -net VDD -error_file $reports/pdn_vdd.rpt
check_power_grid -floorplanning -net VSS -error_file $reports/pdn_vss.rpt

write_db $build/pdn.odb
