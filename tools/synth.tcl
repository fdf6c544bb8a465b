proc flow_var {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# libraries, slow corner first, macros last
set_thread_count [flow_var NUM_CORES 4]
read_liberty -dont_use [flow_var DONT_USE_CELLS] {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [flow_var ADDITIONAL_LEFS] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells for constants and port buffers
set_tie_cells -per_port -high [flow_var TIEHI_CELL_AND_PORT] -low [flow_var TIELO_CELL_AND_PORT]
set_port_buffer [lindex [flow_var MIN_BUF_CELL_AND_PORTS] 0]

# registers stay as written, so that the register-level check against the rtl can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# sources
set sources {}
foreach file [flow_var VERILOG_FILES] {
  lappend sources {*}[lsort [glob $file]]
}
set blackboxes {}
foreach module [flow_var SYNTH_BLACKBOXES] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$blackboxes {*}$sources

# constraints, which source the sign-off command's procedures
read_sdc -read_dir [flow_var SIGNOFF_SDC_DIR /opt/signoff] $::env(SDC_FILE)

# Synthesis keeps no margin of its own, so its late derate stands 5% above the layout's: the placed
# partition must keep room for the clock tree's skew and the hold buffers.
set_timing_derate -late 1.10

# SYNTH_EFFORT, where a flow variant sets it, raises the mapping effort
set effort {}
if {[flow_var SYNTH_EFFORT] ne ""} {
  set effort [list -effort [flow_var SYNTH_EFFORT]]
}
set stages [flow_var SYNTH_STAGES_DIR]
if {$stages ne ""} {
  file delete -force $stages
  synthesize {*}$effort -stages $stages
} else {
  synthesize {*}$effort
}

report_results
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_memories > $reports/synth_memories.txt
write_netlist $results/1_2_yosys.v
