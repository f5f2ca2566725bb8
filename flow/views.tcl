source flow/common.tcl
set ::clock_tree_built 1
read_db $out_dir/8_final.odb

# ABSTRACT
# The bloated abstract obstructs every layer over the whole outline. The keep-out holds no cell
# and no wire below M5, so that the top can place the sensor there, and the implant layers and M1
# to M4 are opened over it, one site inside its edge as the layout's own routing blockage.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set inset [[[lindex [$block getRows] 0] getSite] getWidth]
  set hole_x0 [expr {([$keepout xMin] + $inset) / double($dbu)}]
  set hole_y0 [expr {([$keepout yMin] + $inset) / double($dbu)}]
  set hole_x1 [expr {([$keepout xMax] - $inset) / double($dbu)}]
  set hole_y1 [expr {([$keepout yMax] - $inset) / double($dbu)}]

  set file [open $::env(VIEW_LEF)]
  set lef [read $file]
  close $file
  set obs [string first "\n  OBS\n" $lef]
  if {$obs < 0 || [string first "\n  OBS\n" $lef [expr {$obs + 1}]] >= 0} {
    error "the abstract has no single OBS section"
  }
  set text [string range $lef $obs end]
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4} {
    set pattern [string map [list LAYER_NAME $layer] {(\n +LAYER LAYER_NAME ;\n)( +)RECT +(\S+) (\S+) (\S+) (\S+) ;\n}]
    if {[regexp -all $pattern $text] != 1} {
      error "the abstract has no single outline obstruction on $layer"
    }
    regexp $pattern $text -> head indent x0 y0 x1 y1
    if {$hole_x0 <= $x0 || $hole_x1 >= $x1 || $hole_y0 <= $y0 || $hole_y1 >= $y1} {
      error "the keep-out does not lie inside the $layer obstruction"
    }
    set rects ""
    foreach {ax0 ay0 ax1 ay1} [list $x0 $y0 $x1 $hole_y0 $x0 $hole_y1 $x1 $y1 \
        $x0 $hole_y0 $hole_x0 $hole_y1 $hole_x1 $hole_y0 $x1 $hole_y1] {
      append rects [format "%sRECT  %.3f %.3f %.3f %.3f ;\n" $indent $ax0 $ay0 $ax1 $ay1]
    }
    regsub $pattern $text "\\1$rects" text
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [string range $lef 0 [expr {$obs - 1}]]$text
  close $file
  puts [format "keep-out opened on the implant layers and M1 to M4: %.3f %.3f %.3f %.3f" \
    $hole_x0 $hole_y0 $hole_x1 $hole_y1]
  exit
}

# TIMING MODEL
# One corner and one mode a session: with several corners loaded, the fast model takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view_sdc $::env(VIEW_SDC)
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The SDC measures the mean clock arrival for its port budgets, so the wires come first.
read_spef $out_dir/8_final.spef
read_sdc $view_sdc

# A driving cell or an input transition on a clock port would be counted into every arc of the
# model, so the view SDC must leave the clock ports undriven.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach edge {rise fall} {
      if {[get_property $source slew_max_$edge] != 0.0} {
        error "clock port [get_full_name $source] has a slew in $view_sdc"
      }
    }
  }
}

if {$::env(VIEW_MODE) eq "shift"} {
  source flow/shift_gates.tcl
  release_shift_gates [get_ports {test_mode scan_en}]
}

set library_name [expr {$::env(VIEW_MODE) eq "func" ? "rmm_$corner" : "rmm_$::env(VIEW_MODE)_$corner"}]
write_timing_model -library_name $library_name -cell_name rmm $::env(VIEW_LIB)

# HOLD MODEL
# write_timing_model keeps only the latest arrival at an output, which a top would also use for
# hold. The hold model is the same model with each clock-to-output table moved down by the gap
# between the earliest and the latest arrival at its port, edge by edge; the top reads it with
# read_liberty -min. The arrivals are taken as the model takes them, without derates.
unset_timing_derate
sta::find_timing_cmd 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock launch]} {
          error "$name: path tag not read: [$path tag]"
        }
        if {![dict exists $clock_ports $clock]} continue
        set launch_edge [expr {$launch eq "^" ? "rise" : "fall"}]
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $launch_edge]) * 1e12}]
        set key [list $name [dict get $clock_ports $clock] [expr {$launch eq "^" ? "rising_edge" : "falling_edge"}] $edge]
        if {![dict exists $arrivals $key $side]
            || ($side eq "max" ? $delay > [dict get $arrivals $key $side] : $delay < [dict get $arrivals $key $side])} {
          dict set arrivals $key $side $delay
        }
      }
      $paths finish
    }
  }
}

set file [open $::env(VIEW_LIB)]
set lines [split [read $file] \n]
close $file
set hold_lines {}
set pin ""
set related ""
set type ""
set table ""
set moved 0
foreach line $lines {
  if {[regexp {^library\s*\((\S+)\)} $line -> name]} {
    if {$name ne $library_name} {
      error "$::env(VIEW_LIB): library $name, expected $library_name"
    }
    set line [string map [list $name ${library_name}_min] $line]
  } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)\s*\{} $line -> pin]} {
  } elseif {[regexp {^\s*timing\s*\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\s*\(\S*\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*values\s*\(")([^"]*)("\);.*)$} $line -> head values tail]
      && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
    set key [list $pin $related $type [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
    if {![dict exists $arrivals $key max] || ![dict exists $arrivals $key min]} {
      error "$pin: no early and late arrival for its $type $table arc to $related"
    }
    set gap [expr {[dict get $arrivals $key max] - [dict get $arrivals $key min]}]
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr {[string trim $value] - $gap}]]
    }
    set line $head[join $shifted ,]$tail
    incr moved
  }
  lappend hold_lines $line
}
if {!$moved} {
  error "$::env(VIEW_LIB): no clock-to-output table to move"
}
set file [open $::env(VIEW_MIN_LIB) w]
puts -nonewline $file [join $hold_lines \n]
close $file
puts "hold model: $moved clock-to-output tables moved to the earliest arrival"
