source $::env(PROJECT_ROOT)/flow/aperture/pins.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
