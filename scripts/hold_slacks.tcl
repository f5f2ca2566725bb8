source flow/common.tcl
set ::clock_tree_built 1

# Hold slack of every endpoint within 30 ps of a miss at FF, on the global routes or on a SPEF.
# ODB=<database> OUT=<file> [SPEF=<file>]; without a SPEF the database is routed globally again,
# with the flat layer adjustment of run full_w16.
read_db $::env(ODB)
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs FF] $macro_libs] {
  read_liberty $lib
}
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route
  estimate_parasitics -global_routing
}
# Read once the parasitics are in, so that the port budgets count from the mean clock arrival on them.
read_sdc constraints/rmm_func.sdc

set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay min -slack_max 30 -group_path_count 200000 -endpoint_path_count 1] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out
