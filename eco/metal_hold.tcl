source flow/common.tcl
source eco/metal_edit.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

metal_check_plan $block
set touched [metal_touched_nets $block]
metal_apply_edits $block

proc level_of {shape} {
  global tech
  if {[lindex $shape 0] eq "via"} {
    return [[[$tech findVia [lindex $shape 1]] getBottomLayer] getRoutingLevel]
  }
  return [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
}

# Above the ECO's layers: M5 and up, and the vias from M4 up.
proc above_route_layers {shape} {
  set level [level_of $shape]
  return [expr {[lindex $shape 0] eq "via" ? $level >= 4 : $level >= 5}]
}

# BRANCH TARGETS
# A net that only gains pins keeps its wire, and its new pins are routed as a branch net of their
# own to a short piece of that wire on M2 to M4. The piece becomes the branch net's block pin, and
# the rest of the wire is held with the other nets. A net without such a piece is routed again
# whole if its wire stays on M1 to M4.
set piece_length [expr {round(0.1 * $dbu)}]
set piece_end_clearance [expr {round(0.15 * $dbu)}]
set branches {}
set targets {}
set rerouted {}
dict for {name entry} $touched {
  lassign $entry kind new_pins
  set net [metal_net $block $name]
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    set shapes [metal_wire_shapes [$net getWire]]
  }
  set high [llength [lmap shape $shapes {expr {[above_route_layers $shape] ? 1 : [continue]}}]]
  if {$kind eq "rerouted"} {
    if {$high} {
      error "metal ECO: $name loses pins and its wire has $high shapes above M4"
    }
    lappend rerouted $name
    continue
  }

  set xs {}
  set ys {}
  foreach spec $new_pins {
    set box [[metal_pin $block $spec] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Metal of the net on each layer, via enclosures included, which the piece must keep clear of.
  set metal {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via_name vx vy
      foreach box [[$tech findVia $via_name] getBoxes] {
        dict lappend metal [[$box getTechLayer] getName] \
          [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
      }
    } else {
      dict lappend metal [lindex $shape 0] [lrange $shape 1 4]
    }
  }

  set best ""
  set best_distance 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via" || [level_of $shape] < 2 || [level_of $shape] > 4} continue
    lassign $shape layer x1 y1 x2 y2
    set vertical [expr {$y2 - $y1 > $x2 - $x1}]
    set low [expr {($vertical ? $y1 : $x1) + $piece_end_clearance + $piece_length / 2}]
    set high_end [expr {($vertical ? $y2 : $x2) - $piece_end_clearance - $piece_length / 2}]
    if {$low > $high_end} continue
    set center [expr {min(max($vertical ? $py : $px, $low), $high_end)}]
    if {$vertical} {
      set piece [list $x1 [expr {$center - $piece_length / 2}] $x2 [expr {$center + $piece_length / 2}]]
      set distance [expr {abs(($x1 + $x2) / 2 - $px) + abs($center - $py)}]
    } else {
      set piece [list [expr {$center - $piece_length / 2}] $y1 [expr {$center + $piece_length / 2}] $y2]
      set distance [expr {abs($center - $px) + abs(($y1 + $y2) / 2 - $py)}]
    }
    # No other metal of the net within a piece's length of it.
    lassign $piece c1 c2 c3 c4
    set clear 1
    foreach other [dict get $metal $layer] {
      if {$other eq [lrange $shape 1 4]} continue
      lassign $other o1 o2 o3 o4
      if {$o1 <= $c3 + $piece_length && $c1 - $piece_length <= $o3 && $o2 <= $c4 + $piece_length && $c2 - $piece_length <= $o4} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || $distance < $best_distance)} {
      set best [list $shape $piece]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {$high} {
      error "metal ECO: $name has no free piece of wire on M2 to M4 for a branch, and shapes above M4"
    }
    puts "metal ECO: $name has no free piece of wire on M2 to M4 and is routed again whole"
    dict set touched $name {rerouted {}}
    lappend rerouted $name
    continue
  }

  set branch_name eco_branch_[dict size $branches]
  set branch [odb::dbNet_create $block $branch_name]
  foreach spec $new_pins {
    set iterm [metal_pin $block $spec]
    $iterm disconnect
    $iterm connect $branch
  }
  lassign $best shape piece
  set port [odb::dbBTerm_create $branch $branch_name]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer [lindex $shape 0]] {*}$piece
  $pin setPlacementStatus FIRM
  dict set branches $branch_name $name
  dict set targets $name $best
  puts [format "metal ECO: %s reaches %s on %s at %.3f %.3f, %.1f um from its new pins" $branch_name $name \
    [lindex $shape 0] [expr {([lindex $piece 0] + [lindex $piece 2]) / 2.0 / $dbu}] \
    [expr {([lindex $piece 1] + [lindex $piece 3]) / 2.0 / $dbu}] [expr {$best_distance / double($dbu)}]]
}

foreach name $rerouted {
  set net [metal_net $block $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# HELD NETS
# Every other net becomes special, with its wire as special shapes, so that the router neither
# moves nor routes it. A grown net is held the same way, less its branch piece.
set routed [concat $rerouted [dict keys $branches]]
set counts {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {\\[ [ \\] ]} [$net getName]]
  if {$name in $routed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set cut ""
    if {[dict exists $targets $name]} {
      set cut [dict get $targets $name]
    }
    foreach shape [metal_wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict incr counts $via_name
        continue
      }
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      set pieces [list [list $x1 $y1 $x2 $y2]]
      if {$cut ne "" && $shape eq [lindex $cut 0]} {
        lassign [lindex $cut 1] c1 c2 c3 c4
        if {$y2 - $y1 > $x2 - $x1} {
          set pieces [list [list $x1 $y1 $x2 $c2] [list $x1 $c4 $x2 $y2]]
        } else {
          set pieces [list [list $x1 $y1 $c1 $y2] [list $c3 $y1 $x2 $y2]]
        }
        set cut ""
      }
      foreach box $pieces {
        lassign $box b1 b2 b3 b4
        # The router reads a special box as a path along its even side, so a box odd in both
        # directions is widened by 1 nm, which holds a little more room around it.
        if {(($b3 - $b1) & 1) && (($b4 - $b2) & 1)} {
          incr b3
        }
        odb::dbSBox_create $swire $layer $b1 $b2 $b3 $b4 STRIPE
        dict incr counts $layer_name
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
foreach net [$block getNets] {
  $net clearGuides
}
puts "metal ECO: $held nets held, [llength $rerouted] routed again, [dict size $branches] branches"

write_def $out_dir/metal_held.def
set fh [open $out_dir/metal_route_plan.tcl w]
puts $fh [list set metal_routed_nets $rerouted]
puts $fh [list set metal_branches $branches]
puts $fh [list set metal_held_shapes $counts]
close $fh
