# pcd_top scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks with one 200 MHz waveform in shift and pulses one of them in each capture cycle.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode high to bypass the reset synchronizers, so that the tester owns every reset.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10% because their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Core interface
set core [at_mean_arrival core_clk]

# core_rst_n enters only the reset synchronizers' first stages, which test_mode bypasses, and the tester
# holds it inactive through shift, so its hold into those stages is cut as in the functional mode.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync/stage1*/D u_core_reset_hclk_sync/stage1*/D}]
set core_inputs [get_ports {core_rst_n pix_tdata[*] pix_tvalid pix_tlast pix_tuser det_tready}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {pix_tready det_tdata[*] det_tvalid det_tlast}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwrite ahb_hready ahb_hwdata[*] hresetn}]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Scan ports
# Chains 0 to 14 hold core_clk registers and chain 15 the hclk registers, so each scan port takes its chain's clock.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$bus -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# Clock-domain crossings
# No chain crosses between the clocks, and the test procedure pulses one clock only in each capture cycle
# (Pyramid cascade detector: integration guide, section Scan). In a shift cycle every flop takes its scan
# input, and in a capture cycle the registers of the clock that does not pulse keep what the last shift
# loaded, so a path between the clocks launches at a shift edge and is captured at least one period later,
# never on the edge that launches it. Each direction is therefore bounded to the shift period and its hold is
# cut. The mode times capture only in that form: the core_clk tree arrives well after the hclk tree (integration
# guide, section Results of the last pass), so with both clocks pulsed together the paths between them that
# have no logic would miss hold.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
