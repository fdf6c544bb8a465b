source /opt/signoff/sdc.tcl

# func, shift, or unset in the flow, where scan_en and test_mode stay free so that shift paths are timed and repaired
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core clock, 1000 ps or the speed grade's period (908 ps in grade G11); the shift clock stays at 100 MHz
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? double($::env(CORE_PERIOD_PS)) : 1000.0}]
set period [expr {$mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# modes
if {$mode eq "func"} {
  # functional mode holds scan enable and test mode low: reset synchronizers are in use and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # test mode low selects the synchronized resets
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift mode holds scan enable high, so every scan flip-flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # test mode high bypasses the reset synchronizers, so the resets are plain inputs during shift
  set_case_analysis 1 [get_ports test_mode]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# samples from the adc interface blocks
set samples [get_ports {smp*}]
set_input_delay {*}$core -max 450 $samples
set_input_delay {*}$core -min 0 $samples

# soft symbols to the decoder
set symbols [get_ports {sym_*}]
set_output_delay {*}$core -max 550 $symbols
set_output_delay {*}$core -min 0 $symbols

# register port, registered at the east edge on reg_clk
set request [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -max 4000 $request
set_input_delay {*}$port -min 0 $request
set response [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -max 4000 $response
set_output_delay {*}$port -min 0 $response

# scan and test controls
set test [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 350 $test
set_input_delay {*}$core -min 0 $test
if {$mode eq "flow"} {
  # The flow times shift paths at the core clock. scan_en changes at most once in a shift clock period of
  # 10 ns, which holds ten whole core periods at 1000 ps and eleven at 908 ps, so its paths get that many
  # core cycles. test_mode, which holds still in every mode, is not timed.
  set shift_cycles [expr {int(10000.0 / $core_period)}]
  set_multicycle_path $shift_cycles -setup -from [get_ports scan_en]
  set_multicycle_path [expr {$shift_cycles - 1}] -hold -from [get_ports scan_en]
  set_false_path -from [get_ports test_mode]
  # scan_en also reaches the register port's flip-flops, where the crossing's bound below would replace the
  # shift clock's 10 ns with one core period counted from the core clock's arrival behind the tree
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# scan chains: bit 39 is the reg_clk chain, the others are core chains of the top and the partitions
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 350 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 350 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$port -max 350 [get_ports {scan_in[39]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$port -max 350 [get_ports {scan_out[39]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[39]}]

# resets
# rst_n and reg_rst_n are asynchronous. Each reaches its domain's reset synchronizer (or, in test mode, the
# flip-flops directly), and rst_n also reaches the register port as data on reg_clk, through the synchronizer
# u_core_state and into the acknowledge flip-flop alone (before release 1.4, through the asynchronous clear of
# u_core_state). Their delay is bounded by one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold check on an asynchronous reset, whose release the synchronizers retime
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# reg_rst_n clears reg_ack at once in every mode, through the synchronizer's asynchronous clear or, with the
# synchronizers bypassed, through gates alone. The clear answers no request on reg_clk, so the
# acknowledge's output budget does not apply to it.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]

# register port crossing
# the registered request is synchronized into clk, and the fields it qualifies are taken at least two core
# cycles later: one core period bounds both
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check across the asynchronous crossing, which the synchronizers and the handshake order
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the completion is synchronized into reg_clk, and the read data is held in the core until the acknowledge
# has crossed: one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check across the asynchronous crossing, which the synchronizers and the handshake order
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
