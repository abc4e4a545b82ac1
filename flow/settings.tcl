set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# libraries
# Liberty copies are unpacked into the build folder by the make rules.
# Synthesis maps to RVT and LVT, and the repairs from placement onwards may
# also use SLVT, so the layout can hold all three flavours.
set lib_folder $build/lib
set synth_vts {R L}
set cell_vts {R L SL}
set slow_libs {}
foreach vt $synth_vts {
  lappend slow_libs {*}[lsort [glob $lib_folder/asap7sc7p5t_*_${vt}VT_SS_*.lib]]
}
set stage_libs {}
foreach vt $cell_vts {
  lappend stage_libs {*}[lsort [glob $lib_folder/asap7sc7p5t_*_${vt}VT_SS_*.lib]]
}
set macro_masters {fakeram_256x64 fakeram7_256x256}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $platform/lib/NLDM/$master.lib
  lappend macro_lefs $platform/lef/$master.lef
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $cell_vts {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cell selection
# plain flops without a scan twin stay out, so that every flop maps to
# DFFHQNx1 and the scan swap only exchanges it for SDFHx1.
set flop_vt R
set flop_cell DFFHQNx1_ASAP7_75t_$flop_vt
set scan_cell SDFHx1_ASAP7_75t_$flop_vt
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHL* DLL* SDFL* ICG*}
# No SLVT flop, buffer or clock inverter is usable, because the clock-net
# repair takes its buffers from every usable one and SLVT leaks about 100
# times RVT. The tree and the flops stay RVT or LVT, and data paths are
# buffered in LVT.
lappend dont_use_cells DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}

# synthesis
source [file dirname [info script]]/constraints/clock_period.tcl
# ABC maps for the period less 250 ps, left for wires and the placed repair
set abc_delay_ps [expr {$clock_period_ps - 250}]
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
# The outline was frozen with the RTL, at 56% starting utilization.
set core_width 179.712
set core_height 233.280
set site asap7sc7p5t
set site_width 0.054
set m4_pitch 0.048
set macro_grid 2.160
set core_margin_x 1.080
set core_margin_y 2.160
set macro_halo 2.0
set row_channel 12.0
set south_pin_gap 10.0
set ring_pattern {u_ring.*}
set quant_pattern {u_rows.*}
set dequant_pattern {u_smoothing.*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 8
set scan_band 5.0

# power grid
# the M5 and M6 pitches are set by the dense multiplier rows, where the rails
# and their stacked vias to M5 carry most of the static drop
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 2.700
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.400
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 10.800
set m8_width 1.600
set m8_spacing 0.400
set m8_pitch 10.800
set m9_width 1.600
set m9_spacing 0.400
set m9_pitch 10.800

# placement
set place_density 0.60
set place_timing_driven 1
set place_setup_margin_ps 30
set thread_count 8
