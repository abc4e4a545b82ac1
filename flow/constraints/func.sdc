source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_period.tcl]

# clk
create_clock -name clk -period $clock_period_ps [get_ports clk]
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

# scan_en must be low in functional mode, so it is held at 0 and the clock gates are timed by their own
# enables. The scan inputs keep the kit's unconditional checks, which lets the flow repair hold on the chains
# from this file alone.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# The neighbours run on the same clock, so the port budgets keep their share of the period: 44% outside on
# inputs and 48% on outputs and on the downstream ready, as 550 and 600 ps were at 1,250 ps.
set input_outside [expr {0.44 * $clock_period_ps}]
set output_outside [expr {0.48 * $clock_period_ps}]

# input stream, west
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max $input_outside $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $output_outside [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream, east
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max $output_outside $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max $output_outside [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# reset and scan, south
set south_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $input_outside $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max $output_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
