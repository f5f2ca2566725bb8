source flow/common.tcl
read_stage 7_1_global_route.odb

set reports $out_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

write_stage 7_2_detail_route.odb
