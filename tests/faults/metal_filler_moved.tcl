# Deliberate test fault for the metal check: one filler of the ECO's result moves by 54 nm.
set odb_file build/metal/8_final.odb
read_db $odb_file
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
puts "[$inst getName] moved from $x $y by 54 nm"
write_db $odb_file
