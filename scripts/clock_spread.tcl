source flow/settings.tcl

# Register clock arrivals of one database at one corner, for each clock and, on clk_core, for the
# free-running registers and each kind of clock gate.
# ODB=<database> CORNER=SS|FF [PARASITICS=placement|global_route] [SPEF=<file>]
set corner_tag $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
read_db $::env(ODB)
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner_tag] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/rmm_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc report_group {label arrivals} {
  global corner_tag
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts [format "%-56s %s registers %5d mean %.1f min %.1f max %.1f spread %.1f ps" $label $corner_tag \
    $count [expr {$total / $count}] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# The clock gate above a register, or none, through the tree's buffers.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach clock {clk_core clk_mod} {
  set arrivals {}
  set kinds {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set arrival [expr {($late + $early) / 2.0}]
    lappend arrivals $arrival
    if {$clock eq "clk_core"} {
      set gate [gate_of $iterm]
      regsub -all {\\\[[0-9]+\\\]} $gate {[*]} kind
      dict lappend kinds [expr {$gate eq "" ? "free-running" : $kind}] $arrival
    }
  }
  if {![llength $arrivals]} {
    error "$clock reaches no register"
  }
  report_group $clock $arrivals
  dict for {kind values} $kinds {
    report_group "  $kind" $values
  }
}
