source flow/common.tcl
read_stage 5_3_place.odb both
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAM clock pins leave the register tree before it is built, so that the builder balances
# the registers alone and puts no SRAM on a macro tree of its own. Taps feed them afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "[$inst getName]/clk is not on clk_core"
  }
  $pin disconnect
  lappend macros $inst
}
puts "SRAM clock pins taken off the tree: [llength $macros]"

# CLOCK GATES
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates upsized: $gates"

# REGISTER TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load

# FAR SINKS
# The builder hangs a few registers far from the rest of their domain (the reset synchronizers
# beside their ports) on the nearest leaf of that domain, up to 140 um away, and the wire gives
# their clock pins 110 ps of slew at TT (run route_w16). Each leaf's sinks that lie farther than
# clock_far_sink_um from its driver get one buffer of their own, halfway along the wire.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set far_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [inst_center [$driver getInst]] dx dy
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [string match BUF* [[[$pin getInst] getMaster] getName]]} continue
    lassign [inst_center [$pin getInst]] x y
    if {(abs($x - $dx) + abs($y - $dy)) > $clock_far_sink_um * $dbu} {
      lappend far $pin
    }
  }
  if {![llength $far]} continue
  set sx 0
  set sy 0
  set loads {}
  foreach pin $far {
    lassign [inst_center [$pin getInst]] x y
    incr sx $x
    incr sy $y
    lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  set sx [expr {$sx / [llength $far]}]
  set sy [expr {$sy / [llength $far]}]
  incr far_index
  set name clkbuf_far_$far_index
  insert_buffer -load_pins $loads -buffer_cell $clock_far_sink_buffer -buffer_name $name \
    -net_name clknet_far_$far_index
  # insert_buffer appends a number to the names it is given, so the buffer is found by its load.
  set buffer [[[[lindex $far 0] getNet] getFirstOutput] getInst]
  $buffer setLocation [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]
  $buffer setPlacementStatus PLACED
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "far sinks: %d on %s, %.0f um from its driver, get %s" [llength $far] [$net getName] \
    [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}] $name]
}
puts "far-sink buffers: $far_index"
detailed_placement

write_stage 6_1_tree.odb
