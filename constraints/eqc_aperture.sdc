source /opt/signoff/sdc.tcl

# func, shift, or unset in the flow, where scan_en stays free so that shift paths are timed and repaired
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core clock, 1000 ps or the speed grade's period (908 ps in grade G11); the shift clock stays at 100 MHz
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? double($::env(CORE_PERIOD_PS)) : 1000.0}]
set period [expr {$mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# modes
if {$mode eq "func"} {
  # functional mode holds the scan enable low, which also leaves the root clock gate to its enable
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode holds the scan enable high, so every flip-flop takes its scan input and the root gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they carry 10% both ways at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

set outside [at_mean_arrival clk]

# samples from the top port buffer on the north edge
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -max 500 $samples
set_input_delay {*}$outside -min 0 $samples

# frame, error and configuration from the top's second broadcast station
set broadcast [get_ports {frame_* err_* cfg_*}]
set_input_delay {*}$outside -max 350 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# reset and scan enable from the top's distribution stations
set control [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 350 $control
set_input_delay {*}$outside -min 0 $control

# spectrum leg and status to the top's first leg station
set leg [get_ports {spec_valid spec_data[*] ap_active ap_sat}]
set_output_delay {*}$outside -max 500 $leg
set_output_delay {*}$outside -min 0 $leg

# scan chains, through the top's scan ports and their 350 ps budgets
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
