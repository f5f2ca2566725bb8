# Deliberate test fault for the scan shift check: one flop in the middle of chain 3 has its scan enable tied low.
set odb_file build/rmm/5_3_place.odb
read_db $odb_file
set block [ord::get_db_block]

proc next_scan_pin {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $pin
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "the chain ends early"
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set position 0} {$position < 100} {incr position} {
  set flop [[next_scan_pin $net] getInst]
  set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "tied SE of [$flop getName] low"
write_db $odb_file
