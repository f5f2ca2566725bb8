source flow/settings.tcl

# Register clock arrivals of one database at one corner, with placement parasitics.
# ODB=<database> CORNER=SS|FF
set corner_tag $::env(CORNER)
read_db $::env(ODB)
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner_tag] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/rmm_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

foreach clock {clk_core clk_mod} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend arrivals [expr {($late + $early) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "$clock reaches no register"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts [format "%s %s registers %d mean %.1f min %.1f max %.1f spread %.1f ps" $clock $corner_tag \
    $count [expr {$total / $count}] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
