# m7 bands for the top's buses: one third of every period is a routing blockage for the block

set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_start $m7_band_start
set m7_bands {}
for {set x $band_start} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $m7_period}]} {
  set x1 [expr {round($x * $dbu)}]
  set x2 [expr {min(round(($x + $m7_band) * $dbu), [$die xMax])}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
  lappend m7_bands [list $x1 $x2]
}
puts "m7 reservation: [llength $m7_bands] bands of $m7_band um every $m7_period um"
