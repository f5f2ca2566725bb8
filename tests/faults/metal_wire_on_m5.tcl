# Deliberate test fault for the metal check: an untouched net of the ECO's result gets a short M5 wire.
set odb_file build/metal/8_final.odb
read_db $odb_file
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set found ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [string match eco_* [$net getName]]} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {$found eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $m5} {
        set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  if {$found ne ""} break
}
lassign $found x1 y1 x2 y2
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m5 ROUTED
set x [expr {($x1 + $x2) / 2}]
$encoder addPoint $x $y1
$encoder addPoint $x [expr {$y1 + 200}]
$encoder end
puts "M5 wire added to [$net getName] at $x $y1"
write_db $odb_file
