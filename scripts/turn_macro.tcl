# Deliberate fault for the floorplan check: one mirrored SRAM is turned back, so its pins face away from its pair.
set odb_file build/rmm/5_2_stitch.odb
read_db $odb_file
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName]"
    break
  }
}
write_db $odb_file
