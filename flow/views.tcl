source flow/common.tcl
set ::clock_tree_built 1
read_db $out_dir/8_final.odb

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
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

set library_name [expr {$::env(VIEW_MODE) eq "func" ? "rmm_$corner" : "rmm_$::env(VIEW_MODE)_$corner"}]
write_timing_model -library_name $library_name -cell_name rmm $::env(VIEW_LIB)
