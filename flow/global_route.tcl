source flow/common.tcl
set ::clock_tree_built 1
read_stage 6_cts.odb both
read_constraints

# CONSTANT NETS
# scan_en is held constant in both modes, so no repair ever saw its 22,784 loads on one port
# buffer. Global routing stalls on a net of that degree, and the driver is far over its load
# limit. The case analysis is lifted while the net is buffered into a tree. test_mode, held
# constant the same way, fed its 136 clock-gate test enables from one port buffer at 2.2 ns of
# slew (run route_w16), so it is buffered in the same repair.
# The tie cells come one to a net from synthesis; the tie-low net reached 266 pins across the die
# at up to 14 ns of slew. Each load gets a tie cell of its own beside it.
foreach {cell port} [list $tie_low L $tie_high H] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation $tie_separation \
    [get_name [get_property $lib_cell library]]/$cell/$port
}
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect
check_supplies

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
set reports $out_dir/reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage global_route_before_repair

# REPAIR
# Slew and capacitance are repaired again on the global routes, where long nets first show their
# wire, and setup and hold where they fail. The changed nets are routed again.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
global_route -start_incremental
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent \
  -max_utilization $repair_max_utilization

# A repair skips constant nets, so the scan-enable and test-mode trees are repaired once more
# with their case analysis lifted. Every other net already has the wider margin.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $constant_slew_margin_percent -cap_margin 0 \
  -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $route_setup_margin_ps -max_utilization $repair_max_utilization
}
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $repair_buffer_percent \
  -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
read_port_budgets
report_stage global_route
write_stage 7_1_global_route.odb
