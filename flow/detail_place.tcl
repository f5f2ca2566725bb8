source flow/common.tcl
read_stage 5_2_stitch.odb
read_constraints
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent \
  -max_utilization $repair_max_utilization
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set reports $out_dir/reports
tee -file $reports/place_summary.txt {report_tns}
tee -append -file $reports/place_summary.txt {report_wns}
tee -append -file $reports/place_summary.txt {report_worst_slack -max}
tee -append -file $reports/place_summary.txt {report_design_area}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_cell_usage -verbose -file $reports/place_cells.txt

write_stage 5_3_place.odb
