# scan clock
# in shift the root muxes pass clk_scan to the line and fabric trees, and the bypass muxes pass the
# undivided root to the queue and scheduler trees, so this one clock reaches every flop.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# the root muxes select clk_scan and the bypass muxes select the delayed root clock.
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# the functional line clock is stopped in shift.
set_case_analysis 0 [get_ports clk_line]
# the fabric clock is stopped in shift.
set_case_analysis 0 [get_ports clk_fabric]
# the scan protocol holds both resets inactive through shift, as the own scan-shift simulation drives them:
# a reset that is released in shift would clear the chains' contents, so no release edge is timed here
# (r15 timed one, and missed removal at the fast corner by 2.8 ps)
set_case_analysis 1 [get_ports {rst_line_n rst_fabric_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their cells take twice the derate of the kit's corners, and the
# timing of every path into or out of an SRAM is an estimate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl

# every port
set scan_edge [at_mean_arrival clk_scan]
set timed_inputs [get_ports -filter {direction == input} {ing_* egr_req_* ahb_* scan_in[*]}]
set_input_delay {*}$scan_edge -max 3000 $timed_inputs
set_input_delay {*}$scan_edge -min 0 $timed_inputs
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
