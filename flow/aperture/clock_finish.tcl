set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]

# leaf nets of the gated tree, reached through its buffers from the net that the memories left
set leaves {}
set queue [list [$block findNet $::memory_clock_net]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {[[$inst getMaster] isSequential]} {
      incr registers
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "clock finish: no register below $::memory_clock_net"
}

# Each memory gets a buffer of its own, a sibling of the leaf buffer nearest to its clock pins, so that it is
# clocked with the flip-flops around it. The buffer stands beside that leaf buffer: at the pins it would land
# on the short rail segments at the edge of the memory's halo, whose drop it doubled.
set memories [lsort -unique [lmap pin $::memory_clock_pins {lindex $pin 0}]]
foreach name $memories {
  set inst [$block findInst $name]
  set pins [lmap pin $::memory_clock_pins {expr {[lindex $pin 0] eq $name ? [lindex $pin 1] : [continue]}}]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "clock finish: %s on %s beside %s, %.1f um away" $name [[$nearest getMaster] getName] \
    [$nearest getName] [expr {$best / double($unit)}]]
}
global_connect
detailed_placement

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
