set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]

# Partitions stand on 0.432 um in x, where the 0.054 um site and the 0.048 um M5 track of their pins repeat,
# and on the 0.27 um row in y.
set column_grid 0.432
set row_grid 0.27
set band 4.05
set channel_limit 12.0
set halo $::env(MACRO_ROWS_HALO_Y)

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions by their master, indexed by the instance name
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne "eqc_aperture" || ![regexp {^u_ap([0-7])$} [$inst getName] -> index]} {
    error "floorplan: no place for [$inst getName] ([$master getName])"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  error "floorplan: expected eight partitions, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# Four partitions to a row fill the core from west to east, and the three channels share what is left.
set channel [expr {floor(($core_x1 - $core_x0 - 4 * $width) / 3 / $column_grid + 1e-6) * $column_grid}]
if {$channel < 2 * $halo || $channel > $channel_limit} {
  error "floorplan: channels of $channel um are outside 2 halos to $channel_limit um"
}
set pitch [expr {$width + $channel}]

# The north row is placed R0 with its outer edge one band below the die's north edge, and the south row is
# the same partition flipped about X, one band above the south edge. The spine lies between the rows.
set north_y [expr {$die_y1 - $band - $height}]
set south_y [expr {$die_y0 + $band}]
set spine_y0 [expr {$south_y + $height}]
set spine_y1 $north_y
foreach value [list $north_y $south_y] {
  if {abs($value / $row_grid - round($value / $row_grid)) > 1e-6} {
    error "floorplan: partition row at $value um is off the 0.27 um row grid"
  }
}

dict for {index inst} $partitions {
  set column [expr {$index % 4}]
  set x [expr {$core_x0 + $column * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# placement blockages over the partitions and their halos
dict for {index inst} $partitions {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  puts [format "partition %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The channels hold the clock trunk and what overflows from the spine. Beyond the reach set here, a soft
# blockage keeps the spine's logic from being strung out along them, while the clock tree and repair may
# still put buffers there.
set channel_reach 16.2
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$core_x0 + $column * $pitch + $width}]
  set x1 [expr {$x0 + $channel}]
  create_blockage -region [list $x0 $south_y $x1 [expr {$spine_y0 - $channel_reach}]] -soft
  create_blockage -region [list $x0 [expr {$spine_y1 + $channel_reach}] $x1 [expr {$north_y + $height}]] -soft
}

puts [format "floorplan: channels %.3f um, spine %.3f to %.3f um (%.3f um), bands %.3f um" \
  $channel $spine_y0 $spine_y1 [expr {$spine_y1 - $spine_y0}] $band]

source $::env(PROJECT_ROOT)/flow/top/stations.tcl
