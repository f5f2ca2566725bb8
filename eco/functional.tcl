# FUNCTIONAL ECO
# Carries the cells of eco/cone.py's plan into a routed database: the new registers under their
# own names and their fan-in cones under new ones, placed with every existing cell locked, each
# new register on the nearest leaf of its clock tree and in the nearest scan chain of its domain,
# the changed nets routed again, then fill. ECO_START is the released final database, ECO_PLAN the
# plan and OUT_DIR the ECO's build folder. ECO_STOP=placed writes eco_placed.odb and stops before
# routing, to judge the placement.
source flow/common.tcl
package require json
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_corners
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan [json::json2dict [read [open $::env(ECO_PLAN)]]]
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]

# The database keeps a register's brackets escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $states
}

# FILL
# Fillers come out before the new cells go in and are placed again at the end. The filler
# placement names each filler by its row and site, so a filler that comes back where it stood
# keeps its name.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict set fillers [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [dict size $fillers] fillers taken out"
set before [cell_states]

if {$stop eq ""} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# NETS AT THE CONES' EDGE
set nets {}
dict for {name edge} [dict get $plan edges] {
  if {[dict exists $edge port]} {
    set port [$block findBTerm [dict get $edge port]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "ECO: port [dict get $edge port] has no net"
    }
    dict set nets $name [$port getNet]
  } else {
    set inst [$block findInst [db_name [dict get $edge inst]]]
    if {$inst eq "NULL"} {
      error "ECO: register [dict get $edge inst] is not in the layout"
    }
    set pin [$inst findITerm [dict get $edge pin]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "ECO: [dict get $edge inst]/[dict get $edge pin] has no net"
    }
    dict set nets $name [$pin getNet]
  }
}

# OUTPUT PORTS
# Each port that the change reaches is tied low in the layout, behind its port buffer. The tie
# cell stays where it is, with its output left open, and the cone drives the tied net.
set open_ties {}
foreach port_name [dict get $plan output_ports] {
  set net [[$block findBTerm $port_name] getNet]
  set master ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} break
    if {![string match BUF* $master]} {
      error "ECO: $port_name is driven by $master, not by a tie cell behind buffers"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      error "ECO: a buffer before $port_name has no input net"
    }
  }
  if {$driver ne ""} {
    if {![string match TIELO* $master]} {
      error "ECO: no tie cell found behind $port_name"
    }
    $driver disconnect
    lappend open_ties [[$driver getInst] getName]
  } else {
    puts "ECO: $port_name is undriven in the layout"
  }
  dict set nets $port_name $net
}
puts "ECO: tie cells left open: $open_ties"

# NEW CELLS
# New registers become scan flops of their flavor, as the scan stage makes them.
set new_insts {}
set new_registers [dict get $plan new_registers]
set index 0
foreach cell [dict get $plan cells] {
  set plan_name [dict get $cell name]
  set name [db_name $plan_name]
  set master_name [dict get $cell master]
  if {$plan_name in $new_registers} {
    if {![regsub {^DFFHQNx1_} $master_name SDFHx1_ master_name]} {
      error "ECO: register $name is a $master_name, which has no scan twin here"
    }
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  dict set plan_names $plan_name $name
  dict for {pin net_name} [dict get $cell pins] {
    if {$pin in {CLK}} continue
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block eco_tag_net_[incr index]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    $iterm connect [dict get $nets $net_name]
  }
}
puts "ECO: [dict size $new_insts] cells added, $index nets"

# PLACEMENT
# Each new cell starts at the mean of the existing pins it reaches, the cells between new ones at
# the mean of their neighbours, and is then legalized with every other cell locked.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points {}
dict for {name inst} $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_insts [$other_inst getName]]} continue
      lassign [pin_point $other] x y
      lappend xs $x
      lappend ys $y
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    dict set points $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 1]
  }
}
# A new register starts on the existing register of the same word whose bit lies nearest.
set registers_by_bit {}
foreach inst [$block getInsts] {
  if {[dict exists $new_insts [$inst getName]]} continue
  if {[regexp {^(.*)\\\[(\d+)\\\]\$} [$inst getName] -> base bit]} {
    dict set registers_by_bit $base $bit $inst
  }
}
foreach register $new_registers {
  set name [dict get $plan_names $register]
  if {![regexp {^(.*)\\\[(\d+)\\\]\$} $name -> base bit] || ![dict exists $registers_by_bit $base]} continue
  set nearest ""
  dict for {other_bit inst} [dict get $registers_by_bit $base] {
    if {$nearest eq "" || abs($other_bit - $bit) < abs($nearest_bit - $bit)} {
      set nearest $inst
      set nearest_bit $other_bit
    }
  }
  lassign [pin_point [$nearest findITerm CLK]] x y
  dict set points $name [list $x $y 1]
  puts "ECO: $name starts on [$nearest getName]"
}

for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $new_insts {
    if {[dict exists $points $name] && [lindex [dict get $points $name] 2]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $points $other_name]} {
          lappend xs [lindex [dict get $points $other_name] 0]
          lappend ys [lindex [dict get $points $other_name] 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set points $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
    }
  }
}
dict for {name inst} $new_insts {
  if {![dict exists $points $name]} {
    error "ECO: no start point for $name"
  }
  lassign [dict get $points $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getPlacementStatus]]} {
    puts "ECO: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved cells of the released layout moved or changed"
}
set far 0.0
dict for {name inst} $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $points $name] x0 y0
  set far [expr {max($far, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
}
puts [format "ECO: new cells legalized, the farthest %.1f um from its start point" $far]

# CLOCKS
# A new register joins the leaf net of the register sink nearest to it, among the sinks that
# its clock reaches through buffers alone, without a gate between.
proc clock_sinks {port_name} {
  set block [ord::get_db_block]
  set sinks {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set master_name [[[$pin getInst] getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB)} $master_name]} {
        lappend queue [[[$pin getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master_name] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend sinks [list $net [$pin getInst] {*}[pin_point $pin]]
      }
    }
  }
  return $sinks
}
set sinks {}
set joined {}
foreach register $new_registers {
  set port_name [dict get [dict get $plan clocks] $register port]
  set register [dict get $plan_names $register]
  if {![dict exists $sinks $port_name]} {
    dict set sinks $port_name [clock_sinks $port_name]
    if {![llength [dict get $sinks $port_name]]} {
      error "ECO: $port_name reaches no register through buffers"
    }
  }
  set inst [dict get $new_insts $register]
  lassign [pin_point [$inst findITerm CLK]] x y
  set best ""
  set best_distance 0
  foreach sink [dict get $sinks $port_name] {
    lassign $sink net sink_inst sx sy
    if {[dict exists $new_insts [$sink_inst getName]]} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  lassign $best net sink_inst
  [$inst findITerm CLK] connect $net
  dict set joined $register [list $net $sink_inst]
  puts [format "ECO: %s on clock leaf %s beside %s, %.1f um away" $register [$net getName] \
    [$sink_inst getName] [expr {$best_distance / double($dbu)}]]
}

# SCAN
# A new register goes into the chain of its domain right after the nearest scan flop whose scan
# output feeds another flop's scan input. Its SE joins that flop's scan-enable net.
proc chain_next {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
  }
  return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $new_insts [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  lappend scan_flops $inst
}
set chain_report [open $out_dir/reports/eco_scan.txt w]
puts $chain_report "register previous next"
foreach register $new_registers {
  set port_name [dict get [dict get $plan clocks] $register port]
  set register [dict get $plan_names $register]
  set inst [dict get $new_insts $register]
  set leaf_nets {}
  foreach sink [dict get $sinks $port_name] {
    dict set leaf_nets [[lindex $sink 0] getName] 1
  }
  lassign [pin_point [$inst findITerm CLK]] x y
  set best ""
  set best_distance 0
  foreach flop $scan_flops {
    if {![dict exists $leaf_nets [[[$flop findITerm CLK] getNet] getName]]} continue
    if {[chain_next $flop] eq ""} continue
    lassign [pin_point [$flop findITerm CLK]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop on $port_name's ungated leaves for $register"
  }
  set next [chain_next $best]
  set next_inst [$next getInst]
  $next disconnect
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend scan_flops $inst
  puts $chain_report "$register [$best getName] [$next_inst getName]"
}
close $chain_report
puts "ECO: [llength $new_registers] registers joined to their domains' chains, see $out_dir/reports/eco_scan.txt"

# LOADS
# The plan copies synthesized gates, not the buffer trees that the flow grew on them, so the
# cones add their loads straight onto existing nets and leave new nets unbuffered. In the first
# ECO run that put 131 pins over the slew limit at SS: scan-enable nets with 12 and 15 new
# loads, the readout's flow enable with 14 and a new FIFO input register with 17. The new
# loads of an existing net that gains 4 or more, and all loads of a new net with more than 8,
# therefore go behind buffers of 8 loads at most, taken in order along the rows. The new
# registers' paths had 245 ps of setup slack or more in that run, far above what a buffer costs.
set eco_load_cell BUFx2_ASAP7_75t_R
set load_groups {}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    lassign [pin_point $iterm] x y
    dict lappend load_groups [$net getName] [list $y $x $name/[[$iterm getMTerm] getName]]
  }
}
set load_buffers 0
dict for {net_name loads} $load_groups {
  set net [$block findNet $net_name]
  set new_net [string match eco_tag_net_* $net_name]
  set all_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr all_loads }
  }
  if {$new_net ? $all_loads <= 8 : [llength $loads] < 4} continue
  if {$new_net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_point $iterm] x y
      lappend loads [list $y $x [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lappend pins [get_pins [lindex $load 2]]
    }
    incr load_buffers
    insert_buffer -load_pins $pins -buffer_cell $eco_load_cell -buffer_name eco_tag_load_$load_buffers \
      -net_name eco_tag_load_net_$load_buffers
  }
  puts "ECO: [llength $loads] loads of $net_name ($all_loads in all) behind $groups buffers"
}

global_connect
check_supplies

# HOLD BEFORE ROUTING
# The new endpoints are judged on placement parasitics, and each within 15 ps of a hold miss at
# either corner gets a chain of buffers beside it, one for each 8 ps it lacks, as long as setup
# keeps 25 ps a buffer.
estimate_parasitics -placement
set eco_cell BUFx2_ASAP7_75t_R
set new_endpoints {}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend new_endpoints [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
set hold_buffers 0
foreach pin $new_endpoints {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 15.0} continue
  set setup [get_property $pin slack_max]
  set count [expr {max(1, int(ceil((15.0 - $slack) / 8.0)))}]
  if {$setup < $count * 25.0} {
    puts [format "ECO: %s left as it is, hold %.1f ps, setup %.1f ps" [get_full_name $pin] $slack $setup]
    continue
  }
  for {set link 0} {$link < $count} {incr link} {
    incr hold_buffers
    insert_buffer -load_pins $pin -buffer_cell $eco_cell -buffer_name eco_tag_hold_$hold_buffers \
      -net_name eco_tag_hold_net_$hold_buffers
  }
}
puts "ECO: $hold_buffers hold buffers on the new endpoints"
# insert_buffer appends a number to the names it is given, so the new cells are found again.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_insts [$inst getName] $inst
  }
}
if {$hold_buffers || $load_buffers} {
  foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  check_supplies
}

if {$stop eq "placed"} {
  write_db $out_dir/eco_placed.odb
  exit
}

# ROUTE
# Every net of a new cell loses its wires and is routed again: the new nets, the registers'
# outputs and ports that the cones read, the clock leaves and scan links that the new registers
# joined, and the tied nets before the two ports.
set touched {}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set cell_nets [dict size $touched]
set eco_boxes {}
dict for {name inst} $new_insts {
  set box [$inst getBBox]
  lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The two selections below repeat the ECO stage's (flow/eco.tcl), which stays as release 1.1
# has it.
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

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again, $cell_nets of new cells, $beside beside them, $cut_nets cut on a pin"
$block destroyParasitics [$block getNets]
global_route -end_incremental
set drc_report $out_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [regexp -all -line {^violation type:} [read [open $drc_report]]]
if {$markers} {
  error "the ECO route ended with $markers markers, see $drc_report"
}
write_db $out_dir/eco_routed.odb

# FILL
set fill_masters $fill_cells
foreach vt $vt_flavors {
  foreach master [list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt] {
    if {$master ni $fill_masters} {
      lappend fill_masters $master
    }
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

set added 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    if {[dict exists $fillers $name] && [dict get $fillers $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr kept
    }
  } elseif {![dict exists $before $name]} {
    incr added
  }
}
puts "ECO: $added cells added to the released layout, none of its cells moved"
puts "ECO: $kept of [dict size $fillers] fillers back under their own names and places"
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v
write_sdc -no_timestamp $out_dir/8_final.sdc

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}
read_port_budgets
report_stage final
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "ECO %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
