source flow/settings.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/rmm"}]
set_thread_count $threads

proc read_libs {} {
  global macro_libs platform
  source $platform/liberty_suppressions.tcl
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libs
}

# The database carries the LEF views, so a later stage reads only the Liberty.
proc read_stage {name} {
  global out_dir
  read_db $out_dir/$name
  read_libs
}

proc read_constraints {} {
  global platform dont_use
  read_sdc constraints/rmm_func.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Every instance's supply pins must be on a supply net once global_connect has run.
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are unconnected"
  }
}

proc check_constrained {} {
  global out_dir
  set report $out_dir/reports/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks > $report
  if {[file size $report] > 0} {
    puts [read [open $report]]
    error "timing setup is incomplete, see $report"
  }
}

proc write_stage {name} {
  global out_dir
  write_db $out_dir/$name
}
