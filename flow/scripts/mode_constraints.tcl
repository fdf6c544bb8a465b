source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The mode comes from SIGNOFF_MODE, and the port budgets are placed on the built tree at the flow's corners.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
