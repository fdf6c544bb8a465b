source $::env(PROJECT_ROOT)/flow/aperture/pins.tcl
if {![info exists ::env(SPARE_GRID)]} {
  source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
}
