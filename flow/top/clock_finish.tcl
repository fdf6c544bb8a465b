set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TIMING_CONSTRAINTS)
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
detailed_placement
check_placement -verbose
