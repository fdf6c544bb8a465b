source $::env(PROJECT_ROOT)/flow/top/pins.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
