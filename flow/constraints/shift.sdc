source /opt/signoff/sdc.tcl

# clk, 100 MHz shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The flow reads this file again after clock tree synthesis with clock_tree_built set to 1. The clock is then
# propagated, and the port delays below count from the registers' mean arrival instead of the ideal edge.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own arcs take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Shift mode holds scan_en at 1, so every flop takes its scan input, every clock gate passes the clock and
# every SRAM enable is low. Capture cycles run at the functional clock and are timed by the functional mode.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# tester budget, 4 ns on every port
set tester_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
