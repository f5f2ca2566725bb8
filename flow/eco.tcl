source flow/common.tcl
set ::clock_tree_built 1
read_stage 7_2_detail_route.odb both
read_constraints

# ECO=off, make's default, passes the routed database on unchanged. In run full_w16 the ECO's
# incremental detailed route grew to 1.49 million markers and 46 GB a third of the way through
# its first pass, and was stopped; the stage is off until that is understood (make ECO=on).
if {[info exists ::env(ECO)] && $::env(ECO) eq "off"} {
  puts "ECO off: the routed database passes on unchanged"
  write_stage 7_3_eco.odb
  exit
}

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

# ECO
# One round on the extracted wires. Setup misses are repaired first (repair_timing sizes and
# buffers); then each endpoint within 2 ps of a hold miss at either corner gets a delay buffer in
# front of it, placed beside it. Every cell that was there before is locked while the new and
# resized cells are legalized, every net with a new, resized or moved cell on it loses its wires,
# and the incremental global and detailed routes route just those; the rest of the routing stays
# as it is. The final stage extracts and times the result again.
set block [ord::get_db_block]
set eco_cell BUFx2_ASAP7_75t_R
set eco_hold_margin_ps 2.0

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $states
}

set before [cell_states]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin_ps} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental
}

if {$setup_slack < 0} {
  # Only sizing and new buffers: swapped pins, clones and removed buffers change nets that the
  # wire bookkeeping below would not see.
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_utilization $repair_max_utilization
}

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
set index 0
dict for {name pin} $endpoints {
  incr index
  insert_buffer -load_pins $pin -buffer_cell $eco_cell \
    -buffer_name eco_hold_1_$index -net_name eco_hold_net_1_$index
}

# Cells whose master changed or that are new.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"

if {[llength $changed]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  check_supplies

  # Every signal net of a new, resized or moved cell, and every net that a removed cell left.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getPlacementStatus]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins < 2} { dict set touched [$net getName] $net }
    }
  }
  puts "ECO: [dict size $touched] nets lose their wires"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
}

write_stage 7_3_eco.odb
