source flow/common.tcl
set ::clock_tree_built 1
read_stage 7_2_detail_route.odb both
read_constraints

# ECO=off, make's default, passes the routed database on unchanged.
if {[info exists ::env(ECO)] && $::env(ECO) eq "off"} {
  puts "ECO off: the routed database passes on unchanged"
  write_stage 7_3_eco.odb
  exit
}

proc report_corner_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# ROUTED WIRES
# Extraction rewrites every signal wire in connection order, which drops the router's patches and
# leaves shorts, min-area and non-rectangular shapes at vias in the router's view. The router keeps
# the wires of nets it does not have to route through its first three passes and cannot mend
# them there (1.49 million markers in run full_w16). Each wire is therefore copied here and put
# back before routing.
set block [ord::get_db_block]
set routed_wires {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set routed_wires [$net getName] $copy
}

# TIMING ON THE ROUTED WIRES
set spef $out_dir/7_2_detail_route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_port_budgets
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_corner_slack routed

# ECO
# One round on the extracted wires. Slew and capacitance are repaired first, then setup misses
# (repair_timing sizes and buffers); then each endpoint within 8 ps of a hold miss at either
# corner gets a chain of buffers in front of it, placed beside it, one for each 8 ps it lacks.
# The margin covers what the stage's own route takes from endpoints that get no buffer: on run
# r3's database they lost up to 3.1 ps, and a BUFx2 gave 9.6 ps at least (record "ECO on run
# r3's routed database", section Calibration). With a margin of 5 ps, hold at FF ended at +4.8 ps in
# run r5, so the margin is 8 ps.
# Every cell that was there before is locked while the new and resized cells are legalized. Only
# the nets of new, resized or moved cells and the nets whose wires lie against such a cell are
# routed again.
set eco_cell BUFx2_ASAP7_75t_R
set eco_hold_margin_ps 8.0
set eco_buffer_hold_ps 8.0
set eco_buffer_setup_ps 25.0
set eco_slew_margin_percent 5

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $states
}

set before [cell_states]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CLOCK LEAF SLEW
# Sign-off limits register clock slew to 60 ps at TT, which the flow does not time. One gated leaf
# of the carrier table ran 91 um of mostly M2 and M3 wire from a driver at its east end, and its
# west sinks read 74 ps at TT (release run r8). Such slew is set by the wire, and the slow corner
# here reads it within 3% of sign-off's TT. A leaf with a register clock pin over 57 ps at the
# slow corner therefore gets a copy of its driver on the same input net, placed among the sinks
# over that figure, which it then drives.
set eco_clock_slew_ps 57.0
set split_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    puts "clock leaf: [get_full_name $pin] reads [format %.1f [get_property $pin slew_max]] ps behind no tree buffer"
    continue
  }
  dict lappend split_leaves [$net getName] $iterm
}
set split_index 0
set split_nets {}
dict for {name sinks} $split_leaves {
  set net [$block findNet $name]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  set loads [llength [lmap candidate [$net getITerms] {expr {[$candidate isInputSignal] ? 1 : [continue]}}]]
  if {[llength $sinks] >= $loads} {
    puts "clock leaf: every sink of $name is over $eco_clock_slew_ps ps, and it is left as it is"
    continue
  }
  incr split_index
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_index]
  set copy_net [odb::dbNet_create $block clknet_split_$split_index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  lappend split_nets $net $copy_net
  puts "clock leaf: $name gave [llength $sinks] of its $loads sinks to clkbuf_split_$split_index"
}
puts "clock leaf: $split_index leaves split"

# The scan-enable and test-mode trees are constant in both modes, and a repair skips constant
# nets, so their case analysis is lifted here.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin_percent -cap_margin 0 \
  -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup comes after slew, since repair_design stopped on the nets of cells that the setup repair
# had resized (RSZ-0074, no global route to their pins, trial run t2).
if {$setup_slack < 0} {
  # Only sizing and new buffers: swapped pins, clones and removed buffers change nets that the
  # wire bookkeeping below would not see.
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_utilization $repair_max_utilization
}

# Each hold endpoint's worst slack over both corners, and its setup slack, which the chain must
# leave at least 25 ps a buffer.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
    dict set endpoints $name [list $pin $slack]
  }
}
puts "hold ECO: [dict size $endpoints] endpoints within $eco_hold_margin_ps ps of a miss"
set index 0
set skipped 0
dict for {name entry} $endpoints {
  lassign $entry pin slack
  set count [expr {max(1, int(ceil(($eco_hold_margin_ps - $slack) / $eco_buffer_hold_ps)))}]
  set setup [get_property $pin slack_max]
  if {$setup < $count * $eco_buffer_setup_ps} {
    puts [format "hold ECO: %s left as it is, hold %.1f ps, setup %.1f ps" $name $slack $setup]
    incr skipped
    continue
  }
  for {set link 0} {$link < $count} {incr link} {
    incr index
    insert_buffer -load_pins $pin -buffer_cell $eco_cell \
      -buffer_name eco_hold_1_$index -net_name eco_hold_net_1_$index
  }
}
puts "hold ECO: $index buffers, $skipped endpoints left for their setup slack"

# Cells whose master changed or that are new.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"

set touched {}
set eco_boxes {}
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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getPlacementStatus]]} continue
    set box [$inst getBBox]
    lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
}
# A split leaf's own net loses the sinks that its copy took.
foreach net $split_nets {
  dict set touched [$net getName] $net
}
set cell_nets [dict size $touched]

# Every net gets its routed wire back, in place of the one that extraction rewrote.
dict for {name copy} $routed_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $copy
  } else {
    $copy attach $net
    $net setWireOrdered 0
  }
}

# Wires of untouched nets on M1 and M2, and vias down to them, that come within two M2 track
# pitches of a new, resized or moved cell. They would crowd its pins, and the router leaves them
# in place through its first passes. Such nets are routed again as well.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.072 * $dbu)}]
set bin_size [expr {5 * $dbu}]
set bins {}
foreach box $eco_boxes {
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
    [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  for {set i [expr {[lindex $box 0] / $bin_size}]} {$i <= [lindex $box 2] / $bin_size} {incr i} {
    for {set j [expr {[lindex $box 1] / $bin_size}]} {$j <= [lindex $box 3] / $bin_size} {incr j} {
      dict lappend bins $i,$j $box
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {![dict size $bins]} break
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set hit 0
  $path_iterator begin $wire
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {!$hit && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 2} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set i [expr {$x1 / $bin_size}]} {!$hit && $i <= $x2 / $bin_size} {incr i} {
        for {set j [expr {$y1 / $bin_size}]} {!$hit && $j <= $y2 / $bin_size} {incr j} {
          if {![dict exists $bins $i,$j]} continue
          foreach box [dict get $bins $i,$j] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} { dict set touched [$net getName] $net }
}
set beside [expr {[dict size $touched] - $cell_nets}]

# Wires cut on a pin of their own net. The router cuts wires at its tile edges and does not join
# them again where the cut lies on a pin of the net, so the net meets that pin there and not at an
# access point. A first pass whose tile holds such a cut but none of the pin's access points stops
# with DRT-1231 (net21534 on a scan-enable strap, in the fourth ECO route of run eco_confined), so
# these nets are routed again too.
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] { dict set grid_x $x 1 }
set grid_y {}
foreach y [$grid getGridY] { dict set grid_y $y 1 }
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set cuts {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {$x2 - $x1 >= $y2 - $y1} {
        foreach x [list $x1 $x2] {
          if {[dict exists $grid_x $x]} { lappend cuts [list $layer $x [expr {($y1 + $y2) / 2}]] }
        }
      } else {
        foreach y [list $y1 $y2] {
          if {[dict exists $grid_y $y]} { lappend cuts [list $layer [expr {($x1 + $x2) / 2}] $y] }
        }
      }
    }
  }
  if {![llength $cuts]} continue
  set hit 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lassign [$inst getLocation] left bottom
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set mx1 [$box xMin]
        set my1 [$box yMin]
        set mx2 [$box xMax]
        set my2 [$box yMax]
        switch $orient {
          R0    { set bx1 [expr {$left + $mx1}]; set bx2 [expr {$left + $mx2}]
                  set by1 [expr {$bottom + $my1}]; set by2 [expr {$bottom + $my2}] }
          MX    { set bx1 [expr {$left + $mx1}]; set bx2 [expr {$left + $mx2}]
                  set by1 [expr {$bottom + $height - $my2}]; set by2 [expr {$bottom + $height - $my1}] }
          MY    { set bx1 [expr {$left + $width - $mx2}]; set bx2 [expr {$left + $width - $mx1}]
                  set by1 [expr {$bottom + $my1}]; set by2 [expr {$bottom + $my2}] }
          R180  { set bx1 [expr {$left + $width - $mx2}]; set bx2 [expr {$left + $width - $mx1}]
                  set by1 [expr {$bottom + $height - $my2}]; set by2 [expr {$bottom + $height - $my1}] }
          default { lassign [list [[$pin getBBox] xMin] [[$pin getBBox] yMin] \
                      [[$pin getBBox] xMax] [[$pin getBBox] yMax]] bx1 by1 bx2 by2 }
        }
        foreach cut $cuts {
          lassign $cut layer x y
          if {$layer eq [$box getTechLayer] && $bx1 <= $x && $x <= $bx2 && $by1 <= $y && $y <= $by2} {
            set hit 1
          }
        }
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr cut_nets
  }
}
puts "ECO: [dict size $touched] nets lose their wires, $beside of them beside a new, resized or moved cell, $cut_nets cut on a pin"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The extracted parasitics refer to the rewritten wires, so none is kept in the database.
$block destroyParasitics [$block getNets]

# The clock trees' non-default rule comes off before the route. With it, the ECO route of run r3's
# database stopped at 885 markers, nearly all between the supply rails and clock nets that carry
# the rule on M1 and M2, where the detailed route had left none (run eco_r3). A route that ends
# with markers fails the stage.
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -end_incremental

  # The route's guides for the nets that lost their wires, so that two runs of the stage can be
  # compared ahead of the detailed route, which has not repeated marker for marker (doc/flow.rst).
  set guide_file [open $out_dir/reports/eco_guides.txt w]
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [format "%s %d %d %d %d" [[$guide getLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box [lsort $boxes] {
      puts $guide_file "$name $box"
    }
  }
  close $guide_file

  set drc_report $out_dir/reports/eco_route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set markers [regexp -all -line {^violation type:} [read [open $drc_report]]]
  if {$markers} {
    error "the ECO route ended with $markers markers, see $drc_report"
  }
}

# Written before the extraction below, which would rewrite the wires again.
write_stage 7_3_eco.odb

# TIMING AFTER THE ECO
set spef $out_dir/7_3_eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_slack eco
