set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [[$block getDb] getDbuPerMicron]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_y0 [expr {[$core yMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]

# rows are 0.27 um, M4 tracks 0.048 um and sites 0.054 um; M5 tracks 0.048 um
set row_grid 2.16
set column_grid 0.432

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set weights {}
set spectra {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    fakeregfile_32x46 { lappend weights $inst }
    fakeregfile_128x64 { lappend spectra $inst }
    default { error "macro placement: no place for [$inst getName] ([$master getName])" }
  }
}
if {[llength $weights] != 2 || [llength $spectra] != 1} {
  error "macro placement: expected two weight macros and one spectra macro, found [llength $weights] and [llength $spectra]"
}

# the even bins' macro is told from the odd one by its instance path
set even [lsearch -all -inline -regexp [lmap inst $weights {$inst getName}] {(?i)even}]
set odd [lsearch -all -inline -regexp [lmap inst $weights {$inst getName}] {(?i)odd}]
if {[llength $even] != 1 || [llength $odd] != 1} {
  error "macro placement: the weight macros must be named even and odd: [lmap inst $weights {$inst getName}]"
}

set weight_master [[lindex $weights 0] getMaster]
set weight_width [expr {[$weight_master getWidth] / double($unit)}]
set weight_height [expr {[$weight_master getHeight] / double($unit)}]
set weight_y [snap [expr {$core_y0 + 0.45 * ($core_y1 - $core_y0) - $weight_height / 2}] $row_grid]

# Data flows north to south. The weight macros sit on the west and east edges at the height of the
# multipliers, pins facing the core, and the spectra macro on the spine edge beside the update logic.

# west edge, mirrored so that its pins face east
place_macro -macro_name [lindex $even 0] -location [list $core_x0 $weight_y] -orientation MY

# east edge, pins facing west
place_macro -macro_name [lindex $odd 0] -location [list [expr {$core_x1 - $weight_width}] $weight_y] -orientation R0

# south edge, east of the centre, pins facing the update logic to its west
set spectra_x [snap [expr {$core_x0 + 0.62 * ($core_x1 - $core_x0)}] $column_grid]
place_macro -macro_name [[lindex $spectra 0] getName] -location [list $spectra_x $core_y0] -orientation R0

foreach inst [concat $weights $spectra] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
