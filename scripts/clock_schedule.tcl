source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rmm/8_final.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/rmm/8_final.spef"}]
set corner_tag [dict get {slow SS fast FF} $corner]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set failures 0
set clock_rows {}
set sram_rows {}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# LAYOUT AT ONE CORNER
# One corner a session, so that no latency mixes the two.
read_db $odb_file
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner_tag] $macro_libs] {
  read_liberty $lib
}

# Without a SPEF, as on the tree stage's database, wires are estimated from the placement.
# PARASITICS=global_route estimates them from the global routes that the database keeps, and
# each figure is then judged with the shift that routing brought in run r3 added.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$parasitics eq "global_route"} {
  source $platform/setRC.tcl
  if {![grt::have_routes]} {
    error "$odb_file holds no global routes"
  }
  estimate_parasitics -global_routing
  set shift [dict get $clock_route_shift [string tolower $corner_tag]]
} elseif {$spef_file eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
if {$parasitics ne "global_route"} {
  set shift {insertion 0.0 skew 0.0 offset 0.0}
}
set ::clock_tree_built 1
read_sdc constraints/rmm_func.sdc

# The latency of a clock pin, midway between its early and late arrival.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
    return 0.0
  }
  return [expr {($late + $early) / 2.0}]
}

# INSERTION DELAY AND SKEW
# Registers are planned at their clock's mean arrival, each SRAM at the mean plus its group's
# offset at this corner. Skew outside the schedule is the spread of arrivals less their plans.
set block [ord::get_db_block]
set macro_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set group ""
  foreach {name plan} $schedule {
    if {$master in [dict get $plan masters]} {
      set group $name
    }
  }
  if {$group eq ""} {
    fail "[$inst getName] ($master) belongs to no group of the schedule"
    continue
  }
  dict set macro_groups [$inst getName] $group
}

puts [format "%-9s %-6s %9s %9s %9s %9s" clock corner mean_ps max_ps skew_ps limit]
foreach clock {clk_core clk_mod hclk} {
  set mean [mean_clock_arrival $clock]
  set deviations {}
  set longest 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $macro_groups [get_full_name [get_cells -of_objects $pin]]]} continue
    set arrival [latency $pin]
    set longest [expr {max($longest, $arrival)}]
    lappend deviations [expr {$arrival - $mean}]
  }
  if {$clock eq "clk_core"} {
    dict for {name group} $macro_groups {
      set offset [dict get $schedule $group [string tolower $corner_tag]]
      set arrival [latency [get_pins $name/clk]]
      set longest [expr {max($longest, $arrival)}]
      lappend deviations [expr {$arrival - $mean - $offset}]
    }
  }
  if {![llength $deviations]} {
    fail "$clock reaches no register"
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$deviations] - [tcl::mathfunc::min {*}$deviations]}]
  set estimate [list $longest $skew]
  if {$clock eq "clk_core"} {
    set longest [expr {$longest + [dict get $shift insertion]}]
    set skew [expr {$skew + [dict get $shift skew]}]
  }
  puts [format "%-9s %-6s %9.1f %9.1f %9.1f %9s" $clock $corner_tag $mean $longest $skew "350/80"]
  lappend clock_rows [list $clock $mean $longest $skew {*}$estimate]
  if {$clock in {clk_core clk_mod} && $longest > 350.0} {
    fail [format "%s insertion delay %.1f ps at %s exceeds 350 ps" $clock $longest $corner_tag]
  }
  if {$skew > 80.0} {
    fail [format "%s skew outside the schedule %.1f ps at %s exceeds 80 ps" $clock $skew $corner_tag]
  }
}

# SCHEDULED OFFSETS
set mean [mean_clock_arrival clk_core]
puts [format "%-24s %-8s %6s %11s %12s %9s" sram group corner planned_ps achieved_ps off_ps]
dict for {name group} $macro_groups {
  set planned [dict get $schedule $group [string tolower $corner_tag]]
  set estimate [expr {[latency [get_pins $name/clk]] - $mean}]
  set achieved [expr {$estimate + [dict get $shift offset]}]
  set off [expr {$achieved - $planned}]
  puts [format "%-24s %-8s %6s %11.1f %12.1f %9.1f" $name $group $corner_tag $planned $achieved $off]
  lappend sram_rows [list $name $group $planned $achieved $off $estimate]
  if {abs($off) > 15.0} {
    fail [format "%s is %.1f ps off its planned offset at %s, beyond 15 ps" $name $off $corner_tag]
  }
}

# REPORT
# Planned against achieved offsets by SRAM and by group (the mean of its SRAMs), then each
# clock's insertion delay and skew outside the schedule.
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel "Clock schedule at $corner_tag on $odb_file"
  if {$parasitics eq "global_route"} {
    puts $channel "Global-route parasitics. The achieved offsets and the clk_core figures include the shift"
    puts $channel [format "that routing brought in run r3: offsets %+.1f ps, insertion %+.1f ps, skew %+.1f ps." \
      [dict get $shift offset] [dict get $shift insertion] [dict get $shift skew]]
  }
  puts $channel ""
  set line [format "%-24s %-8s %11s %12s %9s %9s" sram group planned_ps achieved_ps diff_ps limit_ps]
  if {$parasitics eq "global_route"} {
    append line [format " %12s" route_est_ps]
  }
  puts $channel $line
  foreach row [lsort -index 0 $sram_rows] {
    lassign $row name group planned achieved off estimate
    set line [format "%-24s %-8s %11.1f %12.1f %9.1f %9s" $name $group $planned $achieved $off 15]
    if {$parasitics eq "global_route"} {
      append line [format " %12.1f" $estimate]
    }
    puts $channel $line
  }
  puts $channel ""
  puts $channel [format "%-8s %7s %11s %12s %9s %14s" group srams planned_ps achieved_ps diff_ps worst_diff_ps]
  foreach {group plan} $schedule {
    set members [lsearch -all -inline -index 1 $sram_rows $group]
    if {![llength $members]} continue
    set achieved 0.0
    set worst 0.0
    foreach row $members {
      set achieved [expr {$achieved + [lindex $row 3] / [llength $members]}]
      if {abs([lindex $row 4]) > abs($worst)} {
        set worst [lindex $row 4]
      }
    }
    set planned [dict get $plan [string tolower $corner_tag]]
    puts $channel [format "%-8s %7d %11.1f %12.1f %9.1f %14.1f" $group [llength $members] $planned $achieved \
      [expr {$achieved - $planned}] $worst]
  }
  puts $channel ""
  set line [format "%-9s %13s %15s %13s %13s %9s" clock mean_ps insertion_ps insertion_max skew_ps skew_max]
  if {$parasitics eq "global_route"} {
    append line [format " %20s %15s" route_est_insertion route_est_skew]
  }
  puts $channel $line
  foreach row $clock_rows {
    lassign $row clock mean longest skew estimate_longest estimate_skew
    set line [format "%-9s %13.1f %15.1f %13s %13.1f %9s" $clock $mean $longest \
      [expr {$clock in {clk_core clk_mod} ? 350 : "-"}] $skew 80]
    if {$parasitics eq "global_route"} {
      append line [format " %20.1f %15.1f" $estimate_longest $estimate_skew]
    }
    puts $channel $line
  }
  puts $channel ""
  puts $channel [expr {$failures ? "$failures failures" : "passed"}]
  close $channel
}

# The functional SDC sets no slew limit on clock paths, so clock-pin slew is left to sign-off.
if {$failures} {
  puts "clock schedule at $corner_tag: $failures failures"
  exit 1
}
puts "clock schedule at $corner_tag passed"
