source flow/common.tcl
set ::clock_tree_built 1
read_stage 7_3_eco.odb both
read_constraints

# NET NAMES
# A net that bears an instance's name reads back from the SPEF as that instance's pins
# (STA-1652). The SRAM tap stage named the net between a tap and its delay buffer after the tap,
# so such a net is renamed as the tap stage now names it.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [regsub {_clock_tap$} $name _clock_pre new_name]} {
    puts "net $name renamed $new_name"
    $net rename $new_name
  }
}

# FILL
# Each flavor's rows take only that flavor's filler (DPL-0050), so every flavor's fillers are
# offered, not only the primary ones that fill_cells names.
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

# The DEF is written before extraction, which drops the router's patches.
write_stage 8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v
write_sdc -no_timestamp $out_dir/8_final.sdc

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}
read_port_budgets
report_stage final
