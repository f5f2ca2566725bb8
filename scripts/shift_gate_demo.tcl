# OpenSTA and the kit's clock gate in shift, on three cells: with SE held at 1 the register behind
# the gate has no clock, and with the constants moved off the gate's pins (flow/shift_gates.tcl) it
# is timed again. Exits 1 where either differs.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] shift_gate_demo_[pid].v]
set file [open $netlist w]
puts $file {
module demo(input clk, input en, input test_mode, input scan_en, input d, output q);
  wire se, gclk, qn;
  BUFx2_ASAP7_75t_R b (.A(test_mode), .Y(se));
  ICGx1_ASAP7_75t_R g (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R f (.CLK(gclk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R i (.A(qn), .Y(q));
endmodule
}
close $file
read_verilog $netlist
file delete $netlist
link_design demo
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d en}]
set_output_delay 0 -clock clk [get_ports q]
set_case_analysis 1 [get_ports {test_mode scan_en}]

proc register_clocked {} {
  return [expr {[llength [find_timing_paths -to [get_pins f/D]]] > 0}]
}

set status 0
puts "SE held at 1 by test_mode:"
report_edges -from [get_pins g/CLK] -to [get_pins g/GCLK]
if {[register_clocked]} {
  puts "shift gate demo: the register is timed with SE at 1; OpenSTA no longer drops the gate's rising edge"
  set status 1
} else {
  puts "shift gate demo: with SE at 1 the register behind the gate is not timed"
}
source flow/shift_gates.tcl
release_shift_gates [get_ports {test_mode scan_en}]
if {[register_clocked]} {
  puts "shift gate demo: with the gate's pins left free the register is timed"
} else {
  puts "shift gate demo: the register is still not timed with the gate's pins left free"
  set status 1
}
exit $status
