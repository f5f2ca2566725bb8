source eco/metal_plan.tcl

# The database keeps the brackets of a bit of an internal bus escaped, and those of a port's net bare.
proc metal_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc metal_pin {block spec} {
  set slash [string last / $spec]
  set inst [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
}

proc metal_net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [string map {\\[ [ \\] ]} [$net getName]]}]
}

# Every mismatch between the plan and the database is listed before the stage stops.
proc metal_check_plan {block} {
  global metal_cells metal_net_pins metal_sync_flops metal_sync_clock metal_sync_reach
  global metal_edits metal_new_nets
  set misses {}
  foreach entry $metal_cells {
    lassign $entry name pattern pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misses "cell $name is missing"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
      lappend misses "cell $name is a $master, not $pattern"
    }
    foreach {pin expected} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend misses "cell $name has no pin $pin"
      } elseif {[metal_net_name $iterm] ne $expected} {
        lappend misses "$name/$pin is on [metal_net_name $iterm], not $expected"
      }
    }
  }
  foreach {name expected} $metal_net_pins {
    set net [metal_net $block $name]
    if {$net eq "NULL"} {
      lappend misses "net $name is missing"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[llength [$net getBTerms]] || [lsort $pins] ne [lsort $expected]} {
      lappend misses "net $name connects [lsort $pins], not $expected"
    }
  }

  # The synchronizer's flops share one leaf of the hclk tree.
  set centers {}
  set leaves {}
  foreach name $metal_sync_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL" || [clock_source $clock] ne $metal_sync_clock} {
      lappend misses "$name is not clocked from $metal_sync_clock"
      continue
    }
    lappend leaves [[$clock getNet] getName]
    set box [$inst getBBox]
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[llength [lsort -unique $leaves]] > 1} {
    lappend misses "the synchronizer flops sit on different clock nets: $leaves"
  }
  if {[llength $centers] == 2} {
    lassign $centers first second
    set distance [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1]) \
      / [$block getDbUnitsPerMicron]}]
    if {$distance > $metal_sync_reach} {
      lappend misses [format "the synchronizer flops stand %.1f um apart" $distance]
    }
  }

  foreach edit $metal_edits {
    lassign $edit spec from to
    set iterm [metal_pin $block $spec]
    if {$iterm eq "NULL"} {
      lappend misses "pin $spec is missing"
    } elseif {[metal_net_name $iterm] ne $from} {
      lappend misses "$spec is on [metal_net_name $iterm], the plan expects $from"
    }
    if {$to ne "-" && $to ni $metal_new_nets && [metal_net $block $to] eq "NULL"} {
      lappend misses "net $to is missing"
    }
  }
  foreach name $metal_new_nets {
    if {[metal_net $block $name] ne "NULL"} {
      lappend misses "new net $name already exists"
    }
  }
  foreach miss $misses {
    puts "PLAN MISMATCH $miss"
  }
  if {[llength $misses]} {
    error "metal ECO: [llength $misses] differences between the plan and the database"
  }
}

# Nets whose pins change, each as "grown" (keeps every pin and gains some) or "rerouted".
proc metal_touched_nets {block} {
  global metal_edits metal_new_nets
  set lose {}
  set gain {}
  foreach edit $metal_edits {
    lassign $edit spec from to
    if {$from ne "-"} { dict lappend lose $from $spec }
    if {$to ne "-"} { dict lappend gain $to $spec }
  }
  set touched {}
  foreach name [lsort -unique [concat [dict keys $lose] [dict keys $gain]]] {
    if {$name in $metal_new_nets || [dict exists $lose $name]} {
      dict set touched $name {rerouted {}}
    } else {
      dict set touched $name [list grown [dict get $gain $name]]
    }
  }
  return $touched
}

proc metal_apply_edits {block} {
  global metal_edits metal_new_nets metal_released metal_freed_for_edit
  set freed {}
  foreach name [concat $metal_released $metal_freed_for_edit] {
    set object [$block findInst $name]
    if {$object eq "NULL"} {
      set object [metal_net $block $name]
    }
    if {$object eq "NULL"} {
      error "metal ECO: $name, which the plan frees from dont_touch, is missing"
    }
    $object setDoNotTouch 0
    lappend freed $name
  }
  foreach name $metal_new_nets {
    odb::dbNet_create $block $name
  }
  foreach edit $metal_edits {
    lassign $edit spec from to
    set iterm [metal_pin $block $spec]
    foreach object [list [$iterm getInst] [$iterm getNet] [metal_net $block $to]] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        error "metal ECO: [$object getName] is dont_touch and the plan does not free it"
      }
    }
    if {$from ne "-"} {
      $iterm disconnect
    }
    if {$to ne "-"} {
      $iterm connect [metal_net $block $to]
    }
  }
}

proc metal_restore_dont_touch {block} {
  global metal_freed_for_edit
  foreach name $metal_freed_for_edit {
    set object [$block findInst $name]
    if {$object eq "NULL"} {
      set object [metal_net $block $name]
    }
    $object setDoNotTouch 1
  }
}

# SHAPES
# A wire as a list of shapes: {layer x1 y1 x2 y2} for a segment or a patch, {via name x y} for a via.
# The path iterator gives no patch, so patches are decoded apart: each is stored as four offsets
# from the path's last point, on the path's layer at that point.
proc metal_wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [metal_wire_patches $wire] {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    lappend shapes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $shapes
}

# Each patch as {layer x y dx1 dy1 dx2 dy2}.
proc metal_wire_patches {wire} {
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 {
        lassign [$decoder getPoint] x y
      }
      5 {
        lassign [$decoder getPoint_ext] x y
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      }
      8 {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [$wire getData [expr {$index + $i}]]
        }
        lappend patches [list $layer $x $y {*}$offsets]
      }
      12 {
        break
      }
    }
  }
  return $patches
}
