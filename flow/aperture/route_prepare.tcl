set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Three in five of the spectra memory's pins sit 0.024 um from its wide supply bars. Only a wire that comes in
# on the pin's own layer from the core side and ends on the pin is legal there, and a via dropped onto the pin
# from above breaks the wide-metal spacing. The layer above each memory's pin column is therefore blocked for
# the detailed router, and the blockages go again once the nets are routed.
set ::memory_pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {![llength $column]} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set margin [expr {2 * [$above getPitch]}]
  lassign $column x0 y0 x1 y1
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set blockage [odb::dbObstruction_create $block $above [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1]
  } else {
    set blockage [odb::dbObstruction_create $block $above $x0 [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]]
  }
  lappend ::memory_pin_blockages $blockage
  puts "route preparation: [$above getName] blocked over the pins of [$inst getName]"
}
