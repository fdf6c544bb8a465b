# With spare cells, the clusters are made once global placement is done, so that those near a unit stand
# where its flip-flops ended up, and the chains are stitched after them, spares included.
source $::env(PROJECT_ROOT)/flow/scripts/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
global_connect
source $::env(PROJECT_ROOT)/flow/scripts/placement_checks.tcl
