source flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set odb_file $::env(ODB)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
set lib_file $::env(LIB)
set report_file $::env(REPORT)
set tolerance_ps 1.0
set failures 0
set report {}

proc fail {message} {
  lappend ::report "FAIL $message"
  incr ::failures
}

proc note {line} {
  lappend ::report $line
}

# ABSTRACT
# A reader for the subset of Liberty that write_timing_model emits. Any other line stops the
# check, so that nothing in the model goes unread.
proc read_model {lib_file} {
  set lines [split [read [open $lib_file]] \n]
  set stack {}
  set pins {}
  set arcs {}
  set units {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
      lappend stack [list $group $name {}]
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$} $line -> key value]} {
      set top [lindex $stack end]
      lset stack end 2 [dict replace [lindex $top 2] $key [string trim $value]]
      if {[lindex $top 0] eq "library" && $key eq "time_unit"} {
        dict set units time $value
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
      set top [lindex $stack end]
      lset stack end 2 [dict replace [lindex $top 2] $key [string map {\" "" " " ""} $value]]
      if {$key eq "capacitive_load_unit"} {
        dict set units capacitance [string map {" " ""} $value]
      }
      continue
    }
    if {![regexp {^\s*\}\s*$} $line]} {
      error "$lib_file:$number: line not read: $line"
    }
    if {![llength $stack]} {
      error "$lib_file:$number: unbalanced brace"
    }
    lassign [lindex $stack end] group name attributes
    set stack [lrange $stack 0 end-1]
    set parent [lindex $stack end]
    switch -- $group {
      pin {
        dict set pins $name [dict get $attributes direction]
      }
      timing {
        set pin_name [lindex [lsearch -inline -index 0 -all $stack pin] end 1]
        set related [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : $pin_name}]
        set key [list $pin_name $related [dict get $attributes timing_type]]
        if {[dict exists $arcs $key]} {
          error "$lib_file:$number: a second $key arc"
        }
        dict set arcs $key [dict remove $attributes related_pin timing_type timing_sense]
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
        set table [list [expr {[dict exists $attributes index_1] ? [split [dict get $attributes index_1] ,] : {}}] \
          [split [dict get $attributes values] ,]]
        lset stack end 2 [dict replace [lindex $parent 2] $group $table]
      }
    }
  }
  if {[llength $stack]} {
    error "$lib_file: [llength $stack] groups left open"
  }
  if {[dict get $units time] ne "1ps" || [dict get $units capacitance] ne "1,fF"} {
    error "$lib_file: units are [dict get $units time] and [dict get $units capacitance], expected 1ps and 1,fF"
  }
  return [list $pins $arcs]
}
lassign [read_model $lib_file] pins arcs
set min_lib_file [expr {[info exists ::env(MIN_LIB)] ? $::env(MIN_LIB) : ""}]
if {$min_lib_file ne ""} {
  lassign [read_model $min_lib_file] min_pins min_arcs
}

# A table value at a load, interpolated along its one index and extrapolated past its ends.
proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# BLOCK AT ONE CORNER AND MODE
read_db $odb_file
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_spef $spef_file
set ::clock_tree_built 1

# write_timing_model sets the derates, port delays and port loads aside while it builds the
# model, so the SDC's port delays are skipped as it is read and its derates taken off after.
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_sdc $sdc_file
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
unset_timing_derate
if {$mode eq "shift"} {
  source flow/shift_gates.tcl
  release_shift_gates [get_ports {test_mode scan_en}]
}
foreach port [all_outputs] {
  if {[sta::port_ext_pin_cap $port max] != 0.0 || [sta::port_ext_wire_cap $port max] != 0.0} {
    error "[get_full_name $port] has a load in $sdc_file, which the model's base delay would keep"
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

# Every input starts at 0 from a virtual clock that no exception names, as the model's paths do.
# OpenSTA finds no common period with clk_mod and says so for every path. The margins below
# leave the edge times out, so the warning is suppressed.
suppress_message STA 1010
create_clock -name abstract_launch -period 10000
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock abstract_launch $data_inputs
sta::find_timing_cmd 0
set scene [sta::cmd_scene]

# PORTS
# Every port must be a pin of the model.
set block_arcs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $pins $name]} {
    fail "$name is not a pin of the abstract"
  }
}

# CLOCK INSERTION
# The model's clock-tree arcs are the earliest and latest arrival at any register of the clock.
dict for {clock port} $clock_ports {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach edge {rise fall} {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {$min eq "" || $max eq "" || abs($min) > 1e6 || abs($max) > 1e6} continue
      set edge_time [expr {[[sta::find_clock $clock] time $edge] * 1e12}]
      dict lappend early $edge [expr {$min - $edge_time}]
      dict lappend late $edge [expr {$max - $edge_time}]
    }
  }
  if {![dict size $late]} {
    fail "$clock reaches no register"
    continue
  }
  foreach {type side} {min_clock_tree_path early max_clock_tree_path late} {
    foreach {edge table} {rise cell_rise fall cell_fall} {
      set values [dict get [set $side] $edge]
      set value [expr {$side eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
      dict set block_arcs [list $port $port $type] $table $value
    }
  }
}

# INPUTS
# A setup requirement is the data delay less the capture clock's latency plus the check's own
# margin, and a hold requirement the reverse. The model keeps the largest of each at every
# capture clock edge, for a rising and a falling input apart.
set port_registers {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port \
      -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end target_clk] eq "NULL"} continue
      set clock [get_name [$end target_clk]]
      set capture [[$end target_clk_edge] transition]
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set type ${check}_[expr {$capture eq "^" ? "rising" : "falling"}]
      set data [[$end path] arrival]
      set latency [$end target_clk_delay]
      set margin [expr {$check eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
      set key [list $name [dict get $clock_ports $clock] $type]
      set table ${edge}_constraint
      set value [expr {$margin * 1e12}]
      if {![dict exists $block_arcs $key $table] || $value > [dict get $block_arcs $key $table]} {
        dict set block_arcs $key $table $value
      }
      if {[regexp {^(s_axis|m_axis|ahb)_} $name]} {
        dict lappend port_registers $clock [expr {$latency * 1e12}]
      }
    }
  }
}

# OUTPUTS
# The model's clock-to-output is the latest arrival at the port for each launching clock edge,
# tabled against the load on the port's net. The block's own net is the table's base point.
set early_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $name]
  set vertex [lindex [$pin vertices] 0]
  set net [sta::find_net $name]
  # A port that a cell drives straight, as the tie cells and the ECO's cone did, keeps the
  # cell's net name, so its net is found through the port.
  set term [[ord::get_db_block] findBTerm $name]
  if {$net eq "NULL" && $term ne "NULL" && [$term getNet] ne "NULL"} {
    set net [sta::find_net [[$term getNet] getName]]
  }
  set load [expr {$net eq "NULL" ? "" : [$net capacitance $scene max] * 1e15}]
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock launch]} {
          error "$name: path tag not read: [$path tag]"
        }
        if {$clock eq "abstract_launch"} {
          fail "$name has a path from an input, which this check does not compare"
          continue
        }
        set launch_edge [expr {$launch eq "^" ? "rise" : "fall"}]
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $launch_edge]) * 1e12}]
        set key [list $name [dict get $clock_ports $clock] [expr {$launch eq "^" ? "rising_edge" : "falling_edge"}]]
        if {$side eq "max"} {
          if {![dict exists $block_arcs $key cell_$edge] || $delay > [dict get $block_arcs $key cell_$edge]} {
            if {$load eq ""} {
              error "$name has timing but no net of its name to give the load"
            }
            dict set block_arcs $key cell_$edge $delay
            dict set block_arcs $key load $load
          }
        } elseif {![dict exists $early_outputs $key cell_$edge] || $delay < [dict get $early_outputs $key cell_$edge]} {
          dict set early_outputs $key cell_$edge $delay
          dict set early_outputs $key load $load
        }
        if {[regexp {^(s_axis|m_axis|ahb)_} $name] && [regexp { crpr_pin (\S+)} [$path tag] -> register_clock]
            && $register_clock ne "null" && $side eq "max"} {
          set register_pin [sta::find_pin $register_clock]
          dict lappend port_registers $clock [get_property $register_pin arrival_min_rise] \
            [get_property $register_pin arrival_max_rise]
        }
      }
      $paths finish
    }
  }
}

# COMPARISON
note [format "%-22s %-9s %-20s %-16s %12s %12s %9s" port related arc table abstract_ps block_ps diff_ps]
set compared 0
set worst 0.0
dict for {key tables} $block_arcs {
  lassign $key name related type
  if {![dict exists $arcs $key]} {
    fail "the abstract leaves out $type of $name to $related"
    continue
  }
  set model [dict get $arcs $key]
  dict for {table value} $tables {
    if {$table eq "load"} continue
    if {![dict exists $model $table]} {
      fail "the abstract leaves out $table of $type of $name to $related"
      continue
    }
    set load [expr {[dict exists $tables load] ? [dict get $tables load] : 0.0}]
    set expected [table_value [dict get $model $table] $load]
    set diff [expr {$expected - $value}]
    set worst [expr {max($worst, abs($diff))}]
    incr compared
    note [format "%-22s %-9s %-20s %-16s %12.3f %12.3f %9.3f" $name $related $type $table $expected $value $diff]
    if {abs($diff) > $tolerance_ps} {
      fail [format "%s %s %s to %s: abstract %.3f ps, block %.3f ps" $name $type $table $related $expected $value]
    }
  }
}
dict for {key model} $arcs {
  foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
    if {[dict exists $model $table] && ![dict exists $block_arcs $key $table]} {
      fail "the abstract has [lindex $key 2] $table of [lindex $key 0] to [lindex $key 1], which the block lacks"
    }
  }
}

# PORTS WITHOUT TIMING
set timed {}
foreach key [concat [dict keys $block_arcs] [dict keys $arcs]] {
  dict set timed [lindex $key 0] 1
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $timed $name]} {
    note "$name: no timing in the block or the abstract"
  }
}

# HOLD MODEL
# The hold model's clock-to-output is the earliest arrival at the port for each launching clock
# edge, at the block's own load. Its other arcs are the model's, value for value.
set spread 0.0
if {$min_lib_file ne ""} {
  note ""
  note "hold model [file tail $min_lib_file]"
  note [format "%-22s %-9s %-20s %-16s %12s %12s %9s %9s" port related arc table hold_ps block_ps diff_ps late_ps]
  if {[lsort [dict keys $pins]] ne [lsort [dict keys $min_pins]]} {
    fail "the hold model's pins differ from the model's"
  }
  dict for {key model} $arcs {
    if {![dict exists $min_arcs $key]} {
      fail "the hold model leaves out [lindex $key 2] of [lindex $key 0] to [lindex $key 1]"
    }
  }
  dict for {key hold} $min_arcs {
    lassign $key name related type
    if {![dict exists $arcs $key]} {
      fail "the hold model has $type of $name to $related, which the model lacks"
      continue
    }
    set model [dict get $arcs $key]
    if {$type ni {rising_edge falling_edge}} {
      if {$hold ne $model} {
        fail "the hold model's $type of $name to $related differs from the model's"
      }
      continue
    }
    foreach table {cell_rise cell_fall} {
      if {![dict exists $hold $table]} continue
      if {![dict exists $early_outputs $key $table]} {
        fail "the hold model has $type $table of $name to $related, which the block's early paths lack"
        continue
      }
      set load [dict get $early_outputs $key load]
      set value [dict get $early_outputs $key $table]
      set expected [table_value [dict get $hold $table] $load]
      set late [table_value [dict get $model $table] $load]
      set diff [expr {$expected - $value}]
      set worst [expr {max($worst, abs($diff))}]
      set spread [expr {max($spread, $late - $expected)}]
      incr compared
      note [format "%-22s %-9s %-20s %-16s %12.3f %12.3f %9.3f %9.3f" $name $related $type $table $expected $value $diff $late]
      if {abs($diff) > $tolerance_ps} {
        fail [format "%s %s %s to %s in the hold model: %.3f ps, block's earliest %.3f ps" $name $type $table $related $expected $value]
      }
    }
  }
  dict for {key tables} $early_outputs {
    foreach table {cell_rise cell_fall} {
      if {[dict exists $tables $table] && ![dict exists $min_arcs $key $table]} {
        fail "the hold model leaves out [lindex $key 2] $table of [lindex $key 0] to [lindex $key 1]"
      }
    }
  }
}

# CLOCK TABLE
note ""
note [format "%-9s %15s %15s %16s %16s" clock tree_min_ps tree_max_ps port_reg_min_ps port_reg_max_ps]
dict for {clock port} $clock_ports {
  set figures {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set key [list $port $port $type]
    lappend figures [expr {[dict exists $arcs $key cell_rise] ? [format %.1f [table_value [dict get $arcs $key cell_rise] 0.0]] : "-"}]
  }
  if {[dict exists $port_registers $clock]} {
    set registers [dict get $port_registers $clock]
    lappend figures [format %.1f [tcl::mathfunc::min {*}$registers]] [format %.1f [tcl::mathfunc::max {*}$registers]]
  } else {
    lappend figures - -
  }
  note [format "%-9s %15s %15s %16s %16s" $clock {*}$figures]
}

set summary [format "abstract %s %s: %d values compared, worst difference %.3f ps, hold model's clock-to-output up to %.1f ps below the model's" \
  $mode $corner $compared $worst $spread]
if {$min_lib_file eq ""} {
  fail "no hold model given"
}
note ""
note $summary
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
foreach line $report {
  if {[string match "FAIL *" $line]} {
    puts $line
  }
}
puts $summary
if {$failures || !$compared} {
  puts "abstract check $mode $corner: $failures failures, see $report_file"
  exit 1
}
puts "abstract check $mode $corner passed"
