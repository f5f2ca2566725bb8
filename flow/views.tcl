source flow/common.tcl
set ::clock_tree_built 1

# One corner a session: with several corners loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_db $out_dir/8_final.odb
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_constraints
read_spef $out_dir/8_final.spef

# The clock ports' driving cell would be counted into every arc of the model.
set_input_transition 0 [get_ports {clk_core clk_mod hclk}]

file mkdir $out_dir/views
write_timing_model -library_name rmm_$corner $out_dir/views/rmm_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/rmm.lef
}
