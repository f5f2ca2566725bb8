source flow/common.tcl
set ::clock_tree_built 1
read_stage 7_3_eco.odb both
read_constraints

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# The DEF is written before extraction, which drops the router's patches.
write_stage 8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v
write_sdc -no_timestamp $out_dir/8_final.sdc

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}
report_stage final
