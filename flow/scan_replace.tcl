source flow/common.tcl
read_stage 3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SCAN FLOPS
# Each DFFHQNx1 becomes an SDFHx1 of its flavor under the same name, D, CLK and QN kept and SE on
# scan_en. SI stays open until the chains are stitched after global placement. Flops with an
# asynchronous reset have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match {SDFH*} [$master getName]] && ![string match {ICG*} [$master getName]] && ![$master isBlock]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
puts "registers without scan: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

global_connect
check_supplies
write_stage 4_scan.odb
