# CLOCKS
# The tester drives each clock on its own port at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mod -period 10000 [get_ports clk_mod]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds test_mode high, which forces the synchronized resets off and the clock gates on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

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

# PORTS BY CLOCK
# Every port keeps its functional clock. Chains 0 to 5 shift on clk_core, 6 on clk_mod and 7 on hclk.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set mod_edge [at_mean_arrival clk_mod]
set mod_inputs [get_ports {m_axis_tready scan_in[6]}]
set mod_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid scan_out[6]}]
set_input_delay {*}$mod_edge -max 2000 $mod_inputs
set_input_delay {*}$mod_edge -min 0 $mod_inputs
set_output_delay {*}$mod_edge -max 2000 $mod_outputs
set_output_delay {*}$mod_edge -min 0 $mod_outputs

set host_edge [at_mean_arrival hclk]
set host_inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] hresetn scan_in[7]}]
set host_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp scan_out[7]}]
set_input_delay {*}$host_edge -max 2000 $host_inputs
set_input_delay {*}$host_edge -min 0 $host_inputs
set_output_delay {*}$host_edge -max 2000 $host_outputs
set_output_delay {*}$host_edge -min 0 $host_outputs

# RESETS
# rst_core_n and rst_mod_n are asserted asynchronously into the reset synchronizers, and rst_core_n also
# into a synchronizer on hclk. The input delay only gives their paths a start. The bound on the wire
# from the pin replaces the period, and removal and hold are not checked.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_mod [get_ports rst_mod_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_core_n rst_mod_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mod_n}]

# CLOCK DOMAIN CROSSINGS
# The tester clocks are asynchronous too. Functional crossings keep the bound of the functional mode,
# one core period, and hold is not checked across them. No chain crosses a domain.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mod]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_mod] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# hresetn enters the core only through its synchronizer. Its bound is the port budget plus one core period.
set_max_delay -ignore_clock_latency 2888 -from [get_ports hresetn] -to [get_clocks clk_core]
