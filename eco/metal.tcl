source flow/common.tcl
source eco/metal_edit.tcl
set ::clock_tree_built 1
read_db $::env(METAL_START)
read_corners
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

metal_check_plan $block
set touched [metal_touched_nets $block]
metal_apply_edits $block
source $out_dir/metal_route_plan.tcl

# ROUTED WIRES
# The route's database is read beside this one. Each routed net's wire is encoded again here, and a
# branch's wire is appended to the wire of the net it reaches, whose old wire stays as it was.
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $out_dir/metal_routed.odb
set route_block [[$route_db getChip] getBlock]

proc copy_wire {source target append} {
  global tech
  set block [$target getBlock]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  if {$append} {
    $encoder append [$target getWire]
  } else {
    $encoder begin [odb::dbWire_create $target]
  }
  set ids {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      1 {
        $encoder newPath [dict get $ids [$decoder getJunctionValue]] [$decoder getWireType]
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        # With three values the binding takes the extension form.
        lassign [$decoder getPoint_ext] x y extension
        dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "metal ECO: via [[$decoder getVia] getName] of the route is not in the database"
        }
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        dict set ids [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        set index [$decoder getJunctionId]
        $encoder addRect [$source getData $index] [$source getData [expr {$index + 1}]] \
          [$source getData [expr {$index + 2}]] [$source getData [expr {$index + 3}]]
      }
      9 - 10 {}
      12 {
        break
      }
      default {
        error "metal ECO: wire opcode $opcode of [[$source getNet] getName] is not copied"
      }
    }
  }
  $encoder end
}

proc copy_guides {source target} {
  global tech
  foreach guide [$source getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $target [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]
  }
}

set branch_of {}
dict for {branch name} $metal_branches {
  dict lappend branch_of $name $branch
}
dict for {name entry} $touched {
  set net [metal_net $block $name]
  set old {}
  if {[$net getWire] ne "NULL"} {
    set old [metal_wire_shapes [$net getWire]]
  }
  if {$name in $metal_routed_nets} {
    set source [metal_net $route_block $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    copy_wire [$source getWire] $net 0
    copy_guides $source $net
    set expected [metal_wire_shapes [$source getWire]]
  } elseif {[dict exists $branch_of $name]} {
    set expected $old
    foreach branch [dict get $branch_of $name] {
      set source [$route_block findNet $branch]
      copy_wire [$source getWire] $net 1
      copy_guides $source $net
      lappend expected {*}[metal_wire_shapes [$source getWire]]
    }
  } else {
    error "metal ECO: the route left $name out"
  }
  if {[lsort [metal_wire_shapes [$net getWire]]] ne [lsort $expected]} {
    error "metal ECO: the wire of $name differs from its route"
  }
}
odb::dbDatabase_destroy $route_db
metal_restore_dont_touch $block

# The spares now in use, for the spare check.
set used {}
foreach edit $metal_edits {
  set instance [lindex [split [lindex $edit 0] /] 0]
  if {[string match spare_* $instance] && $instance ni $used} {
    lappend used $instance
  }
}
set fh [open $out_dir/spares_used.txt w]
puts $fh [join $used "\n"]
close $fh
puts "metal ECO: spares used: $used"

# The DEF is written before extraction, which reorders the wires.
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v
write_sdc -no_timestamp $out_dir/8_final.sdc

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}
read_port_budgets
report_stage final
set metal_timing_report $out_dir/reports/metal_timing.txt
source eco/metal_timing.tcl
