# Timing of the paths that the metal ECO touches. Sourced by eco/metal.tcl on its result, or run on
# its own with METAL_TIMING_ODB, METAL_TIMING_SPEF and METAL_TIMING_REPORT, for the start database.
if {![info exists metal_timing_report]} {
  source flow/common.tcl
  set ::clock_tree_built 1
  read_db $::env(METAL_TIMING_ODB)
  read_corners
  read_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_TIMING_SPEF)
  }
  read_port_budgets
  set metal_timing_report $::env(METAL_TIMING_REPORT)
}
source eco/metal_plan.tcl
set timing_block [ord::get_db_block]
file delete $metal_timing_report

proc timing_section {title} {
  global metal_timing_report
  set fh [open $metal_timing_report a]
  puts $fh "\n# $title"
  close $fh
}

# NEW PATHS
# The crossing is held to the bound between clk_core and hclk (set_max_delay -ignore_clock_latency).
set framing_flop {u_carrier_table.framing_seen$_SDFF_PN0_}
set status_port {ahb_rdata[4]}
set paths [list \
  "crossing into the synchronizer" [list -from $framing_flop/CLK -to spare_00_flop_0/D] {max slow max fast} \
  "between the synchronizer flops" [list -from spare_00_flop_0/CLK -to spare_00_flop_1/D] {max slow min slow min fast} \
  "synchronizer to $status_port" [list -through spare_00_or2_0/A -to $status_port] {max slow min fast} \
  "core running state to $status_port" [list -through spare_00_or2_0/B -to $status_port] {max slow min fast} \
  "$status_port, worst" [list -to $status_port] {max slow max fast min slow min fast}]
foreach {title selection checks} $paths {
  foreach {delay corner} $checks {
    timing_section "$title, $delay, $corner"
    tee -append -file $metal_timing_report [list report_checks {*}$selection -path_delay $delay \
      -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  }
}

# TOUCHED NETS
# Worst setup slack at SS and hold slack at FF of every path through each touched net's driver, with
# slews and loads. A net without timing (a tie) reads "none".
set rows {}
foreach edit $metal_edits {
  foreach name [lrange $edit 1 2] {
    if {$name ne "-" && $name ni $rows} {
      lappend rows $name
    }
  }
}
set table [list [format "%-26s %-42s %12s %12s" net driver "setup SS ps" "hold FF ps"]]
set details {}
foreach name $rows {
  set net [$timing_block findNet $name]
  if {$net eq "NULL"} {
    set net [$timing_block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set slack none
    if {$driver ne ""} {
      set found [find_timing_paths -through [get_pins $driver] -path_delay $delay -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      # One path for each path group, so the worst of them is taken.
      foreach path $found {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack [format %.1f $value]
        }
      }
    }
    lappend slacks $slack
  }
  lappend table [format "%-26s %-42s %12s %12s" $name [expr {$driver eq "" ? "-" : $driver}] {*}$slacks]
  if {$driver ne ""} {
    lappend details $net
  }
}
set fh [open $metal_timing_report a]
puts $fh "\n# touched nets"
puts $fh [join $table "\n"]
close $fh
foreach net $details {
  timing_section "net [$net getName]"
  catch {tee -append -file $metal_timing_report [list report_net -digits 2 [$net getName]]}
  foreach iterm [$net getITerms] {
    tee -append -file $metal_timing_report [list report_slews [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
}

# LIMITS
timing_section "slew, capacitance and fanout violators"
tee -append -file $metal_timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "metal timing: report in $metal_timing_report"
