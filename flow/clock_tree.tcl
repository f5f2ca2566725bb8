source flow/common.tcl
read_stage 5_3_place.odb both
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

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
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load
detailed_placement

write_stage 6_1_tree.odb
