set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TIMING_CONSTRAINTS)

# Flat timing across both levels counts the scan inputs from the mean arrival over both levels' port
# registers. At the fast corner that is about 75 ps ahead of the top's own mean, and the first flip-flops
# of the top's core chains missed hold by 31 ps there, so their inputs are repaired with that much more.
set top_chain_inputs [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38]}]
set_input_delay {*}$core -min -80 $top_chain_inputs

estimate_parasitics -placement

# The tree is balanced to the partitions' own insertion delay, which their timing views give as the clock
# tree path behind the clock pin. The trunk and the arrival at each partition pin are printed for the
# record.
report_clock_skew -digits 1
report_clock_skew -digits 1 -include_internal_latency
report_clock_latency -digits 1 -include_internal_latency

set pin [get_pins u_ap0/clk]
set trunk {}
while {1} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    break
  }
  set inst [get_cells -of_objects $driver]
  lassign [[$block findInst [get_full_name $inst]] getLocation] x y
  lappend trunk [format "%s (%s) at %.1f %.1f, %.1f ps" [get_full_name $inst] [get_property $inst ref_name] \
    [expr {$x / double($unit)}] [expr {$y / double($unit)}] [get_property $driver arrival_max_rise]]
  set pin [get_pins -of_objects $inst -filter "direction == input"]
}
puts "clock finish: path from clk to u_ap0/clk"
foreach line [lreverse $trunk] {
  puts "  $line"
}
for {set index 0} {$index < 8} {incr index} {
  puts [format "clock finish: u_ap%d/clk at %.1f ps" $index [get_property [get_pins u_ap$index/clk] arrival_max_rise]]
}

repair_timing_helper

# Every input needs a buffer or an inverter at its port. The timing-driven placement rebuffers some port nets, and the
# repair after the tree then removes those buffers as it would any other, which left reg_rst_n driving the
# reset synchronizer unbuffered (run t10). Such ports get a buffer here that later repairs leave alone.
foreach port [get_ports -filter "direction == input"] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set bare [lsearch -all -inline -not -regexp [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}] {^(BUF|HB|INV)}]
  if {[llength $bare]} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "clock finish: buffer [get_full_name $buffer] on input [get_full_name $port]"
  }
}

detailed_placement
check_placement -verbose
