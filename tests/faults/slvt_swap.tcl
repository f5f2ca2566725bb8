# Deliberate test fault for the layout figures: every third standard cell is swapped to its SLVT twin.
set odb_file build/rmm/5_3_place.odb
read_db $odb_file
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  # ODB refuses a new master on the dont_touch spares and revision ties.
  if {[$inst isDoNotTouch]} continue
  if {[incr count] % 3} continue
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} continue
  set slvt [$db findMaster $twin]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $odb_file
