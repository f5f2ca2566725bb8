source flow/settings.tcl

# ODB=DATABASE CORNER=slow|fast OUT=PREFIX, with SPEF=FILE for extracted wires or none for placement
# estimates, and SRAM_PATHS or EXTRA_PINS for further paths to show
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS fast FF} $corner]
set odb_file $::env(ODB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set out $::env(OUT)

# SESSION AS THE CLOCK SCHEDULE CHECK OPENS IT
read_db $odb_file
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner_tag] $macro_libs] {
  read_liberty $lib
}
if {$spef_file eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc constraints/rmm_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_h [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set report [open $out.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}
say "tree probe at $corner_tag on $odb_file, parasitics: [expr {$spef_file eq {} ? {placement estimate, clock wires on M5} : $spef_file}]"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc region {x y} {
  set column [lindex {west centre east} [expr {min(2, int(3.0 * $x / $::die_w))}]]
  set row [lindex {south middle north} [expr {min(2, int(3.0 * $y / $::die_h))}]]
  return $row-$column
}

proc module_of {name} {
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return top
  }
  set label [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  regsub -all {\\?\[[0-9]+\\?\]} $label {[*]} label
  return $label
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e6} {
    error "[get_full_name $pin]: no $property"
  }
  return $value
}

proc late {pin_name} {
  return [pin_value [get_pins $pin_name] arrival_max_rise]
}

proc early {pin_name} {
  return [pin_value [get_pins $pin_name] arrival_min_rise]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc input_of {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return ""
}

# Stages from the clock port to a net, through every cell on the way.
set net_depth {}
proc depth_of {net} {
  global net_depth
  if {[dict exists $net_depth [$net getName]]} {
    return [dict get $net_depth [$net getName]]
  }
  if {[llength [$net getBTerms]]} {
    set depth 0
  } else {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set depth -1
    } else {
      set input [input_of [$driver getInst]]
      set depth [expr {$input eq "" || [$input getNet] eq "NULL" ? -1 : [depth_of [$input getNet]] + 1}]
    }
  }
  dict set net_depth [$net getName] $depth
  return $depth
}

proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [driver_of $net] ne ""} {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input [input_of $inst]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return routed
  }
  return "-"
}

proc hpwl_um {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [format %.1f [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc net_cap {net_name} {
  with_output_to_variable text [list report_net -digits 2 $net_name]
  if {![regexp {Total capacitance\s*[^0-9-]*([-0-9.]+)} $text -> total]} {
    error "$net_name: no total capacitance in report_net"
  }
  return $total
}

# REGISTER SINKS
set mean [mean_clock_arrival clk_core]
set rows {}
set macros {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set name [get_full_name $pin]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $iterm
    continue
  }
  set late_value [pin_value $pin arrival_max_rise]
  set early_value [pin_value $pin arrival_min_rise]
  lassign [center $inst] x y
  set gate [gate_of $iterm]
  regsub -all {\\?\[[0-9]+\\?\]} $gate {[*]} gate_kind
  set leaf [[driver_of [$iterm getNet]] getInst]
  lappend rows [list $name [expr {($late_value + $early_value) / 2.0}] $late_value $early_value $x $y \
    [depth_of [$iterm getNet]] [expr {$gate eq "" ? "free-running" : $gate_kind}] [$leaf getName] [module_of [$inst getName]] \
    [expr {$gate eq "" ? "free-running" : $gate}]]
}
set rows [lsort -real -index 1 $rows]
set csv [open $out.csv w]
puts $csv "pin,mid_ps,late_ps,early_ps,x_um,y_um,stages,branch,leaf_driver,module,gate"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

say [format "clk_core mean (mean_clock_arrival) %.1f ps, %d register clock pins" $mean [llength $rows]]
say "latest register clock pins (mid = midpoint of early and late, as the clock schedule check measures)"
say [format "%-62s %7s %7s %7s %7s %7s %6s %-14s %s" pin mid late early x_um y_um stages region branch]
foreach row [lreverse [lrange $rows end-14 end]] {
  lassign $row name mid late_value early_value x y depth branch leaf module
  say [format "%-62s %7.1f %7.1f %7.1f %7.1f %7.1f %6d %-14s %s" $name $mid $late_value $early_value $x $y $depth [region $x $y] $branch]
}
say "earliest register clock pins"
foreach row [lrange $rows 0 9] {
  lassign $row name mid late_value early_value x y depth branch leaf module
  say [format "%-62s %7.1f %7.1f %7.1f %7.1f %7.1f %6d %-14s %s" $name $mid $late_value $early_value $x $y $depth [region $x $y] $branch]
}

# BY MODULE, BRANCH, REGION AND DEPTH
proc summary {title index} {
  global rows
  set groups {}
  foreach row $rows {
    dict lappend groups [lindex $row $index] [lindex $row 1]
  }
  say $title
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    say [format "  %-52s %6d mean %6.1f min %6.1f max %6.1f" $key [llength $values] [expr {$total / [llength $values]}] [lindex $values 0] [lindex $values end]]
  }
}
summary "by branch (mid arrival, ps)" 7
summary "by module" 9
summary "by stages from the port (cells between port and clock pin)" 6
set region_rows {}
foreach row $rows {
  lappend region_rows [lreplace $row 8 8 [region [lindex $row 4] [lindex $row 5]]]
}
set saved $rows
set rows $region_rows
summary "by region of the die (thirds)" 8
set rows $saved

# PATH TO THE LATEST REGISTER
proc trace_path {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set stages {}
  set net [$iterm getNet]
  set sink $pin_name
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    set fanout [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
    if {$driver eq ""} {
      lappend stages [list port [$net getName] - - - - - [late $sink] $fanout [wire_um $net] [hpwl_um $net] [net_cap [$net getName]]]
      break
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    set out_name [$inst getName]/[[$driver getMTerm] getName]
    set in_name [expr {$input eq "" ? "" : "[$inst getName]/[[$input getMTerm] getName]"}]
    lassign [center $inst] x y
    set in_late [expr {$in_name eq "" ? "NaN" : [late $in_name]}]
    set out_late [late $out_name]
    lappend stages [list [$inst getName] [$net getName] [[$inst getMaster] getName] $x $y $in_late $out_late [late $sink] \
      $fanout [wire_um $net] [hpwl_um $net] [net_cap [$net getName]]]
    if {$input eq ""} break
    set sink $in_name
    set net [$input getNet]
  }
  return [lreverse $stages]
}

proc show_path {pin_name} {
  say "path to $pin_name (late arrivals, ps; wire = whether the net is routed (lengths by scripts/def_wires.py), hpwl = bounding box of the net's pins, cap in fF)"
  say [format "  %-44s %-22s %7s %7s %7s %7s %7s %5s %7s %7s %7s" cell master x_um y_um in out cell_ps fanout wire hpwl cap]
  set previous_out 0.0
  foreach stage [trace_path $pin_name] {
    lassign $stage name net master x y in_late out_late sink_late fanout wire hpwl cap
    if {$name eq "port"} {
      say [format "  %-44s %-22s %7s %7s %7s %7s %7s %5d %7s %7s %7s   net %s" "port clk_core" - - - - - - $fanout $wire $hpwl $cap $net]
      set previous_out 0.0
      continue
    }
    set cell_delay [expr {$out_late - $in_late}]
    set wire_delay [expr {$in_late - $previous_out}]
    say [format "  %-44s %-22s %7.1f %7.1f %7.1f %7.1f %7.1f %5d %7s %7s %7s   wire before it %.1f ps" $name $master $x $y $in_late $out_late \
      $cell_delay $fanout $wire $hpwl $cap $wire_delay]
    set previous_out $out_late
  }
  say [format "  sink pin late arrival %.1f ps (last wire %.1f ps), early %.1f ps" [late $pin_name] [expr {[late $pin_name] - $previous_out}] [early $pin_name]]
}

show_path [lindex [lindex $rows end] 0]
if {[info exists ::env(EXTRA_PINS)]} {
  foreach pin_name $::env(EXTRA_PINS) {
    show_path $pin_name
  }
}

# TREE CELLS
# Every cell in the fanout of the clk_core port down to the register and SRAM clock pins.
set counts {}
set visited {}
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|HB)} $master]} continue
    if {[dict exists $visited [$inst getName]]} continue
    dict set visited [$inst getName] 1
    regsub {^(clkbuf|delaybuf|clkbuf_channel|clkbuf_far|clkbuf_split)_.*} [$inst getName] {\1} role
    if {[string match *_clock_tap [$inst getName]]} {
      set role tap
    } elseif {[string match *_clock_delay [$inst getName]]} {
      set role tap_delay
    } elseif {[string match ICG* $master]} {
      set role gate
    } elseif {$role eq [$inst getName]} {
      set role other
    }
    dict incr counts "$role $master"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
say "cells in the clk_core tree (role by name, master)"
set total 0
foreach key [lsort [dict keys $counts]] {
  say [format "  %-48s %5d" $key [dict get $counts $key]]
  incr total [dict get $counts $key]
}
say "  total $total"

# SRAM CLOCK PINS
say [format "SRAM clock pins against the mean %.1f ps" $mean]
set plans [dict create]
foreach {group plan} $schedule {
  foreach master [dict get $plan masters] {
    dict set plans $master [dict get $plan [string tolower $corner_tag]]
  }
}
foreach iterm $macros {
  set inst [$iterm getInst]
  set name [$inst getName]/clk
  set mid [expr {([late $name] + [early $name]) / 2.0}]
  set plan [dict get $plans [[$inst getMaster] getName]]
  say [format "  %-26s late %6.1f early %6.1f mid %6.1f offset %6.1f plan %6.1f off %6.1f" [$inst getName] [late $name] [early $name] \
    $mid [expr {$mid - $mean}] $plan [expr {$mid - $mean - $plan}]]
}
if {[info exists ::env(SRAM_PATHS)]} {
  foreach name $::env(SRAM_PATHS) {
    show_path $name/clk
  }
}
close $report
