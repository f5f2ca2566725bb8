# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_mod -period 1017.25 [get_ports clk_mod]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_mod}]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds both test inputs low, so the scan muxes pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports s_axis_tready]
set_load 4 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_load 8 [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_load 4 [get_ports {scan_out[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# WEST, ENCODER INPUT
set core_edge [at_mean_arrival clk_core]
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 355 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# EAST, MODULATOR OUTPUT
set mod_edge [at_mean_arrival clk_mod]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$mod_edge -max 460 [get_ports m_axis_tready]
set_input_delay {*}$mod_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$mod_edge -max 510 $east_outputs
set_output_delay {*}$mod_edge -min 0 $east_outputs

# NORTH, AHB-LITE
# The fabric releases hresetn synchronously to hclk, so it is timed with the bus.
set host_edge [at_mean_arrival hclk]
set north_inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] hresetn}]
set north_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay {*}$host_edge -max 2000 $north_inputs
set_input_delay {*}$host_edge -min 0 $north_inputs
set_output_delay {*}$host_edge -max 2200 $north_outputs
set_output_delay {*}$host_edge -min 0 $north_outputs

# SCAN PORTS
# The chains carry no data in this mode. Each port gets a token budget of 100 ps against its chain's
# clock, so that no endpoint is left unconstrained (chains 0 to 5 on clk_core, 6 on clk_mod, 7 on hclk).
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max 100 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 100 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$mod_edge -max 100 [get_ports {scan_in[6]}]
set_input_delay {*}$mod_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$mod_edge -max 100 [get_ports {scan_out[6]}]
set_output_delay {*}$mod_edge -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$host_edge -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$host_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_edge -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$host_edge -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n and rst_mod_n are asserted asynchronously into the reset synchronizers, and rst_core_n also
# into a synchronizer on hclk. The input delay only gives their paths a start. The bound on the wire
# from the pin replaces the period, and removal and hold are not checked.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_mod [get_ports rst_mod_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_core_n rst_mod_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mod_n}]

# CLOCK DOMAIN CROSSINGS
# The three clocks are asynchronous. Every crossing is a two-flop synchronizer, a Gray pointer or data held
# stable under a synchronized handshake, so each direction is bounded to one period of the faster clock,
# which keeps the bits of a pointer or a held word within one capture edge, and hold is not checked.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mod]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_mod] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# hresetn enters the core only through its synchronizer. It arrives with the bus budget, so its bound is
# that budget plus one core period, which overrides the clock-to-clock bound above.
set_max_delay -ignore_clock_latency 2888 -from [get_ports hresetn] -to [get_clocks clk_core]
