# CLOCK GATES IN SHIFT
# Shift mode holds test_mode and scan_en at 1, and so the SE pin of every clock gate. The kit's ICG
# carries its rising CLK to GCLK edge only on the arc without a condition, and OpenSTA takes that
# arc out once the conditional arc's ENA+(!ENA*SE) is constant true (tests/shift_gate: "Disabled
# by constant"). The registers behind the 136 gates then lose their clock in a view or a check
# that OpenSTA writes, while sign-off times them.
# The port constants are moved to the input pins where they end, that is those of cells whose
# outputs they do not hold, except the gates' own ENA and SE pins, which stay free, so the gates
# pass the clock as they do in shift. The gates' enable checks are taken out, since a gate whose SE
# is at 1 ignores ENA.
proc release_shift_gates {ports} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {![llength $gates]} {
    error "shift gates: no clock gate in the design"
  }
  set gate_pins {}
  foreach gate $gates {
    foreach name {ENA SE} {
      dict set gate_pins [get_full_name $gate]/$name 1
    }
  }
  set carriers {}
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set name [get_full_name $pin]
      dict set carriers [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  set inputs [get_pins -hierarchical -filter "direction == input"]
  set held {}
  foreach pin $inputs {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set held [get_full_name $pin] $value
    }
  }
  unset_case_analysis $ports
  set kept {0 {} 1 {}}
  set freed 0
  set carried 0
  foreach pin $inputs {
    set name [get_full_name $pin]
    if {![dict exists $held $name] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[dict exists $gate_pins $name]} {
      incr freed
    } elseif {[dict exists $carriers [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      incr carried
    } else {
      dict lappend kept [dict get $held $name] $pin
    }
  }
  foreach value {0 1} {
    if {[llength [dict get $kept $value]]} {
      set_case_analysis $value [dict get $kept $value]
    }
  }
  set_disable_timing -from CLK -to ENA $gates
  set_disable_timing -from CLK -to SE $gates
  puts [format "shift gates: %d gates, %d of their pins left free, %d pins held at 0 and %d at 1, %d passed over on cells that carry the constant" \
    [llength $gates] $freed [llength [dict get $kept 0]] [llength [dict get $kept 1]] $carried]
  if {!$freed} {
    error "shift gates: no gate pin was held by [get_full_name $ports]"
  }

  # Every pin that the ports held, bar the gates' and those that only lead to them, holds again.
  set lost 0
  foreach pin $inputs {
    set name [get_full_name $pin]
    if {![dict exists $held $name] || [dict exists $gate_pins $name]} continue
    if {[sta::pin_sim_logic_value $pin] ne [dict get $held $name]} {
      if {[dict exists $carriers [string range $name 0 [expr {[string last / $name] - 1}]]]} continue
      puts "shift gates: $name no longer holds [dict get $held $name]"
      incr lost
    }
  }
  if {$lost} {
    error "shift gates: $lost pins lost their constant"
  }
}
