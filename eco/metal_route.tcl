source flow/common.tcl
source eco/metal_plan.tcl
source $out_dir/metal_route_plan.tcl

# The router reads the held layout from the DEF. Read from the database, whose pins keep the access
# points of the first route, it crashed in dbITerm::setAccessPoint as it wrote its own back.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out_dir/metal_held.def
set block [ord::get_db_block]

# Every held shape read back, and no regular net but those to route.
set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr counts [$via getName]
      } else {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
}
if {[lsort [dict keys $counts]] ne [lsort [dict keys $metal_held_shapes]]} {
  error "metal route: held shapes on [lsort [dict keys $counts]] read back, on [lsort [dict keys $metal_held_shapes]] written"
}
dict for {name count} $metal_held_shapes {
  set read [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$read != $count} {
    error "metal route: $count held shapes on $name written, $read read back"
  }
}
set routed [concat $metal_routed_nets [dict keys $metal_branches]]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {\\[ [ \\] ]} [$net getName]]
  if {$name ni $routed && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal route: $name would be routed but is not in the plan"
  }
}

# ROUTE
set_routing_layers -signal $metal_route_layers -clock $metal_route_layers
global_route
set drc_report $out_dir/reports/metal_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [regexp -all -line {^violation type:} [read [open $drc_report]]]
if {$markers} {
  error "metal route: the route ended with $markers markers, see $drc_report"
}
puts "metal route: [llength $routed] nets routed, no marker"
write_db $out_dir/metal_routed.odb
