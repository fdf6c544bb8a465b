source $::env(PROJECT_ROOT)/flow/top/pins.tcl
if {![info exists ::env(SPARE_GRID)]} {
  source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
}
