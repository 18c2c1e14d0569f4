# Damage for the signal-layer check's self-test: one core signal net gets a path on TopMetal1,
# and one port gets a second pin on TopMetal2 away from its bond pad. The check must fail on both.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set units [$block getDbUnitsPerMicron]

# A PATH ON TOPMETAL1
# The first routed net that is neither a supply nor a port's, in the database's order.
set victim NULL
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
    continue
  }
  set victim $net
  break
}
set box [[$victim getWire] getBBox]
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $units}]
$encoder end
odb::delete_dbWireEncoder $encoder
puts "damage: [$victim getName] has a TopMetal1 path at ([expr {double($x) / $units}], [expr {double($y) / $units}]) um"

# A PORT PIN OFF ITS BOND PAD
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]
set bterm [$block findBTerm jtag_tdi]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer TopMetal2] $cx $cy [expr {$cx + 10 * $units}] [expr {$cy + 10 * $units}]
$bpin setPlacementStatus PLACED
puts "damage: port jtag_tdi has a TopMetal2 pin at the die's centre"
write_db $::env(DAMAGED_ODB)
