source flow/common.tcl
source eco/metal_edit.tcl

# The start database is read as the main one and the result beside it.
read_db $::env(METAL_START)
set start [ord::get_db_block]
set tech [[ord::get_db] getTech]
set result_db [odb::dbDatabase_create]
odb::read_db $result_db $::env(METAL_RESULT)
set result [[$result_db getChip] getBlock]
set failures {}

proc fail {text} {
  global failures
  puts "METAL CHECK FAIL $text"
  lappend failures $text
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# CELLS
# Every cell, fill included, keeps its master, place, orientation and placement status.
set compared 0
set fillers 0
foreach inst [$start getInsts] {
  set other [$result findInst [$inst getName]]
  if {$other eq "NULL"} {
    fail "cell [$inst getName] is removed"
    continue
  }
  foreach property {getLocation getOrient getPlacementStatus} {
    if {[$inst $property] ne [$other $property]} {
      fail "cell [$inst getName]: $property [$inst $property] became [$other $property]"
    }
  }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
    fail "cell [$inst getName] is a [[$other getMaster] getName], was a [[$inst getMaster] getName]"
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
  incr compared
}
if {[llength [$result getInsts]] != $compared} {
  fail "[expr {[llength [$result getInsts]] - $compared}] cells are added"
}
puts "metal check: $compared cells compared, $fillers of them fillers"

# OUTLINE AND PORTS
foreach property {getDieArea getCoreArea} {
  if {[list [[$start $property] xMin] [[$start $property] yMin] [[$start $property] xMax] [[$start $property] yMax]] ne \
      [list [[$result $property] xMin] [[$result $property] yMin] [[$result $property] xMax] [[$result $property] yMax]]} {
    fail "$property changed"
  }
}
proc port_shapes {block} {
  set shapes {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$port getName] [plain [$net getName]] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]]
      }
    }
  }
  return [lsort $shapes]
}
if {[port_shapes $start] ne [port_shapes $result]} {
  fail "ports, their nets or their pin shapes differ"
}

# CONNECTIONS
# The pins whose nets differ must be exactly the plan's edits.
set planned {}
foreach edit $metal_edits {
  lassign $edit spec from to
  dict set planned $spec [list $from $to]
}
set found {}
foreach inst [$result getInsts] {
  set before [$start findInst [$inst getName]]
  if {$before eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set from [metal_net_name [$before findITerm $pin]]
    set to [metal_net_name $iterm]
    if {$from ne $to} {
      dict set found [$inst getName]/$pin [list $from $to]
    }
  }
}
dict for {spec change} $found {
  if {![dict exists $planned $spec]} {
    fail "$spec moved from [lindex $change 0] to [lindex $change 1], which the plan does not name"
  } elseif {[dict get $planned $spec] ne $change} {
    fail "$spec moved from [lindex $change 0] to [lindex $change 1], the plan says [dict get $planned $spec]"
  }
}
dict for {spec change} $planned {
  if {![dict exists $found $spec]} {
    fail "$spec is not connected as planned ([lindex $change 0] to [lindex $change 1])"
  }
}
set start_nets [lmap net [$start getNets] {plain [$net getName]}]
set result_nets [lmap net [$result getNets] {plain [$net getName]}]
foreach name $start_nets {
  if {[metal_net $result $name] eq "NULL"} {
    fail "net $name is removed"
  }
}
set added [lmap name $result_nets {expr {[metal_net $start $name] eq "NULL" ? $name : [continue]}}]
if {[lsort $added] ne [lsort $metal_new_nets]} {
  fail "nets added: [lsort $added], planned: [lsort $metal_new_nets]"
}
puts "metal check: [dict size $found] pins moved as planned, nets added: $added"

# DONT_TOUCH
# Only the released spares lose it.
set lost {}
foreach inst [$start getInsts] {
  set other [$result findInst [$inst getName]]
  if {$other ne "NULL" && [$inst isDoNotTouch] != [$other isDoNotTouch]} {
    if {[$inst getName] in $metal_released && ![$other isDoNotTouch]} {
      lappend lost [$inst getName]
    } else {
      fail "dont_touch of cell [$inst getName] changed to [$other isDoNotTouch]"
    }
  }
}
foreach net [$start getNets] {
  set other [metal_net $result [plain [$net getName]]]
  if {$other ne "NULL" && [$net isDoNotTouch] != [$other isDoNotTouch]} {
    fail "dont_touch of net [$net getName] changed to [$other isDoNotTouch]"
  }
}
if {[lsort $lost] ne [lsort $metal_released]} {
  fail "dont_touch came off [lsort $lost], the plan releases [lsort $metal_released]"
}

# WIRES
# Every net's shapes, special nets' too, are compared as sets. The nets whose wires differ must be
# exactly the touched nets, and no shape may differ above M4 or on the vias from M4 up.
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes [list via [$via getName] $x $y]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc net_shapes {net} {
  set shapes [special_shapes $net]
  if {[$net getWire] ne "NULL"} {
    lappend shapes {*}[metal_wire_shapes [$net getWire]]
  }
  return [lsort $shapes]
}

proc shape_layer {shape} {
  global tech result
  if {[lindex $shape 0] ne "via"} {
    return [lindex $shape 0]
  }
  set via [$tech findVia [lindex $shape 1]]
  if {$via eq "NULL"} {
    set via [$result findVia [lindex $shape 1]]
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  return [lindex $shape 1]
}

proc above_route_layers {shape} {
  global tech
  set layer [$tech findLayer [shape_layer $shape]]
  if {[$layer getType] eq "CUT"} {
    set level [[$layer getLowerLayer] getRoutingLevel]
    return [expr {$level >= 4}]
  }
  return [expr {[$layer getRoutingLevel] >= 5}]
}

set touched [dict keys [metal_touched_nets $start]]
set changed {}
set layers {}
set counts {}
set high 0
foreach net [$result getNets] {
  set name [plain [$net getName]]
  set before [metal_net $start $name]
  set after_shapes [net_shapes $net]
  set before_shapes {}
  if {$before ne "NULL"} {
    set before_shapes [net_shapes $before]
  }
  if {$after_shapes eq $before_shapes} continue
  lappend changed $name
  set removed 0
  set added 0
  foreach {side list other} [list removed $before_shapes $after_shapes added $after_shapes $before_shapes] {
    foreach shape $list {
      if {[lsearch -sorted -exact $other $shape] >= 0} continue
      incr $side
      set layer [shape_layer $shape]
      dict incr layers $layer
      if {[above_route_layers $shape]} {
        fail "net $name: shape $shape $side on $layer, above the ECO's layers"
        incr high
      }
    }
  }
  dict set counts $name [list $removed $added]
}
foreach name $changed {
  if {$name ni $touched} {
    fail "net $name changed its wires and is not touched"
  }
}
foreach name $touched {
  if {$name ni $changed} {
    fail "touched net $name kept its wires"
  }
}
set fh [open $out_dir/reports/metal_check.txt w]
puts $fh "net shapes_removed shapes_added"
dict for {name pair} $counts {
  puts $fh "$name $pair"
}
puts $fh "layers changed: [lsort [dict keys $layers]]"
dict for {layer count} $layers {
  puts $fh "  $layer $count shapes"
}
close $fh
puts "metal check: [llength $changed] nets with new wires, layers changed: [lsort [dict keys $layers]]"

# CONNECTED PINS
# Each touched net's shapes and pins form one piece: shapes join where they touch on a layer, a
# via joins its two metal layers, and a pin joins where its shapes touch the net's metal.
proc touch {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

proc root {i} {
  upvar parent parent
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

foreach name $touched {
  set net [metal_net $result $name]
  set nodes {}
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via_name x y
      set boxes {}
      foreach box [[$tech findVia $via_name] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} continue
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend nodes [list $shape $boxes]
    } else {
      lappend nodes [list $shape [list $shape]]
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend nodes [list pin [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $boxes]
    lappend pins [expr {[llength $nodes] - 1}]
  }
  set count [llength $nodes]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [lindex $nodes $i end] {
        foreach b [lindex $nodes $j end] {
          if {[lindex $a 0] eq [lindex $b 0] && [touch [lrange $a 1 4] [lrange $b 1 4]]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        lset parent [root $i] [root $j]
      }
    }
  }
  set groups [lsort -unique [lmap i $pins {root $i}]]
  if {[llength $groups] != 1} {
    fail "net $name is open: its pins lie in [llength $groups] separate pieces"
  }
}
puts "metal check: [llength $touched] touched nets connected"

if {[llength $failures]} {
  error "metal check: [llength $failures] failures"
}
puts "metal check: passed"
