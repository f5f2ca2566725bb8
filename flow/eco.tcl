source flow/common.tcl
set ::clock_tree_built 1
read_stage 7_2_detail_route.odb both
read_constraints

# TIMING ON THE ROUTED WIRES
# The routed wires are extracted as in the final stage, and each corner reads the result.
set spef $out_dir/7_2_detail_route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# HOLD ECO
# Each endpoint within 2 ps of a hold miss at either corner on the extracted wires gets a delay
# buffer in front of it, placed beside it, in one round. Only the new buffers move, the changed
# nets lose their wires, and the incremental global and detailed routes route just those; the
# rest of the routing stays as it is. The final stage extracts and times the result again.
set block [ord::get_db_block]
set eco_cell BUFx2_ASAP7_75t_R
set eco_hold_margin_ps 2.0
set endpoints {}
if {$hold_slack < $eco_hold_margin_ps} {
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    dict set endpoints [get_full_name $pin] $pin
  }
}
puts "hold ECO: [dict size $endpoints] endpoints within $eco_hold_margin_ps ps of a miss"

if {[dict size $endpoints]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental

  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  set changed_nets {}
  set index 0
  dict for {name pin} $endpoints {
    lappend changed_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    incr index
    insert_buffer -load_pins $pin -buffer_cell $eco_cell \
      -buffer_name eco_hold_1_$index -net_name eco_hold_net_1_$index
    lappend changed_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }

  # Every other cell is locked while the new buffers are legalized.
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [dict get $status [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [dict get $status [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  check_supplies

  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
}

write_stage 7_3_eco.odb
