set odb_file $::env(ODB)
set csv_file $::env(PIN_CSV)
set rst_file $::env(PIN_RST)

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# EDGE AND POSITION
# West and east pins are counted from the south end of their edge, north and south pins from
# the west end. The supply pins are straps across the whole block and are left out.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "$name has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {$y - [$die yMin]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {$y - [$die yMin]}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {$x - [$die xMin]}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {$x - [$die xMin]}]
  } else {
    error "$name lies on no edge of the die"
  }
  set direction [string tolower [$bterm getIoType]]
  lappend pins [list $edge $position $name $direction [[$box getTechLayer] getName]]
}

# ORDER ALONG EACH EDGE
set rows {}
foreach edge {west north east south} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name direction layer
    lappend rows [list $name $direction $edge $layer [format %.3f [expr {double($position) / $dbu}]] [incr order]]
  }
}

set channel [open $csv_file w]
puts $channel "# Pin order of rmm, written by scripts/pin_order.tcl from the final database. Positions in um from the south end of the west and east edges and from the west end of the north and south edges."
puts $channel "port,direction,edge,layer,position_um,order"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel

# TABLES BY INTERFACE
# A bus is one line where its bits stand in a run of consecutive orders on one edge and layer,
# in either direction. Any other bit gets a line of its own.
set interfaces {
  "West, coded input (clk_core)" {s_axis_*}
  "East, I/Q output (clk_mod)" {m_axis_*}
  "North, AHB-Lite (hclk)" {ahb_*}
  "North, clocks, resets and test" {*}
}
set placed {}
set channel [open $rst_file w]
puts $channel ".. Written by scripts/pin_order.tcl from the final database, with doc/pin_order.csv."
foreach {title pattern} $interfaces {
  set members {}
  foreach row $rows {
    set name [lindex $row 0]
    if {[string match $pattern $name] && ![dict exists $placed $name]} {
      lappend members $row
      dict set placed $name 1
    }
  }
  set lines {}
  set index 0
  while {$index < [llength $members]} {
    lassign [lindex $members $index] name direction edge layer position order
    set base [regsub {\[\d+\]$} $name ""]
    set last $index
    if {$base ne $name} {
      regexp {\[(\d+)\]$} $name -> first_bit
      set step 0
      while {$last + 1 < [llength $members]} {
        lassign [lindex $members [expr {$last + 1}]] next_name - next_edge next_layer - next_order
        if {![regexp {^(.*)\[(\d+)\]$} $next_name -> next_base next_bit] || $next_base ne $base
            || $next_edge ne $edge || $next_layer ne $layer
            || $next_order != $order + ($last + 1 - $index)} break
        set bit_step [expr {$next_bit - [regsub {.*\[(\d+)\]$} [lindex $members $last 0] {\1}]}]
        if {abs($bit_step) != 1 || ($step != 0 && $bit_step != $step)} break
        set step $bit_step
        incr last
      }
    }
    if {$last > $index} {
      set last_bit [regsub {.*\[(\d+)\]$} [lindex $members $last 0] {\1}]
      set label "``${base}\[${first_bit}:${last_bit}\]``"
      set positions "$position to [lindex $members $last 4]"
      set orders "$order to [lindex $members $last 5]"
    } else {
      set label "``$name``"
      set positions $position
      set orders $order
    }
    lappend lines [list $label $direction $edge $layer $positions $orders]
    set index [expr {$last + 1}]
  }
  puts $channel ""
  puts $channel ".. list-table:: $title"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: 30 10 10 10 22 18"
  puts $channel ""
  foreach heading {Port Direction Edge Layer "Position (um)" Order} {
    puts $channel [expr {$heading eq "Port" ? "   * - $heading" : "     - $heading"}]
  }
  foreach line $lines {
    set first 1
    foreach cell $line {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
}
close $channel
puts "pin order: [llength $rows] pins written to $csv_file and $rst_file"
