# line clock and its divided clocks
create_clock -name clk_line -period 941.176 [get_ports clk_line]

# the divided clocks stand on the bypass mux outputs, not on the divider flip-flops, so that their
# latency runs through the divider's clock pin and each tree below a mux has one clock.
create_generated_clock -name clk_queue -source [get_pins u_clock_reset/u_line_root_mux/u_cell/Y] \
  -master_clock clk_line -divide_by 2 [get_pins u_clock_reset/u_queue_bypass_mux/u_cell/Y]
# the scheduler clock stands on its own bypass mux output in the same way.
create_generated_clock -name clk_sched -source [get_pins u_clock_reset/u_line_root_mux/u_cell/Y] \
  -master_clock clk_line -divide_by 4 [get_pins u_clock_reset/u_sched_bypass_mux/u_cell/Y]

# fabric clock
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]

set_clock_uncertainty -setup 28.235 [get_clocks clk_line]
set_clock_uncertainty -setup 56.471 [get_clocks clk_queue]
set_clock_uncertainty -setup 112.941 [get_clocks clk_sched]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks {clk_line clk_queue clk_sched clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# the root and bypass muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# every scan flop takes its D input, and every clock gate follows its enable alone.
set_case_analysis 0 [get_ports scan_en]
# the scan clock is stopped outside shift.
set_case_analysis 0 [get_ports clk_scan]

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

# ingress and calendar request
set line_edge [at_mean_arrival clk_line]
set line_inputs [get_ports {ing_valid ing_trib[*] ing_data[*] egr_req_valid egr_req_trib[*]}]
set_input_delay {*}$line_edge -max 400 $line_inputs
set_input_delay {*}$line_edge -min 0 $line_inputs

# egress data
set line_outputs [get_ports {egr_valid egr_trib[*] egr_data[*]}]
set_output_delay {*}$line_edge -max 420 $line_outputs
set_output_delay {*}$line_edge -min 0 $line_outputs

# ahb
set fabric_edge [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_edge -max 900 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# resets
# both resets are asynchronous and reach only reset synchronizers. One line period keeps their
# assertion and release within one edge at every synchronizer flop.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_line_n rst_fabric_n}]
# an asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_line_n rst_fabric_n}]

# scan ports
# the scan inputs are held low outside shift, where they carry no data.
set_case_analysis 0 [get_ports {scan_in[*]}]
# the scan outputs carry functional flops here. Shift mode times them against clk_scan, and here they keep
# the shift budget of 3 ns as a plain bound, because the chains end on four different clocks.
set_max_delay -ignore_clock_latency 3000 -to [get_ports {scan_out[*]}]
# the scan outputs carry no data outside shift, so they have no hold requirement here.
set_false_path -hold -to [get_ports {scan_out[*]}]

# register bridge
# the bridge holds address, data and read data stable from the request or acknowledge edge until the
# next one, and both levels reach the other side through two-flop synchronizers, which take at least
# one receiving period. One line period bounds every bridge path in both directions, so the held words
# settle before the synchronized level that qualifies them can be seen.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_fabric] -to [get_clocks clk_line]
# the acknowledge and the held read data return to the fabric side under the same bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_line] -to [get_clocks clk_fabric]
# the two clocks have no phase relation, so hold between them is not defined.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_line]
# the return paths have no hold relation to the fabric clock either.
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_fabric]
