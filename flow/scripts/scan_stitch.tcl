set block [ord::get_db_block]
set db [$block getDb]
set unit [$db getDbuPerMicron]
set band [expr {round(2.16 * $unit)}]

proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# location {x y} as {along across} an edge: along it, and away from it towards the die's inside
proc scan_axes {edge x y} {
  switch $edge {
    north { return [list $x $y] }
    south { return [list $x [expr {-$y}]] }
    east { return [list $y $x] }
    west { return [list $y [expr {-$x}]] }
  }
}

# the flop a synchronizer first stage feeds, directly or through one gate, such as an inverter or the
# second stage's reset
proc scan_second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![[$inst getMaster] isSequential] && [$inst findITerm Y] ne "NULL"} {
      foreach next [[[$inst findITerm Y] getNet] getITerms] {
        set second [$next getInst]
        if {[string match SDFH* [[$second getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          return $second
        }
      }
    }
  }
  error "scan stitch: synchronizer stage [$flop getName] feeds no flip-flop"
}

# flip-flops by clock
array set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  lappend by_clock($root) $inst
}

# A synchronizer's first stage (SCAN_SYNC_FIRST, by pattern) must drive nothing but its second stage, so the
# second stage follows it in the chain.
set first_stages {}
foreach pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend first_stages $inst
    }
  }
}

set buffer_master [$db findMaster $::env(SCAN_OUTPUT_BUFFER)]
set report {}
set stitched 0

# SCAN_CHAIN_GROUPS gives each clock its chains, as clk:0,1,2,3 reg_clk:4
foreach group $::env(SCAN_CHAIN_GROUPS) {
  lassign [split $group :] clock indexes
  set chains [split $indexes ,]
  if {![info exists by_clock($clock)]} {
    error "scan stitch: no scan flip-flop is clocked from $clock"
  }
  set flops $by_clock($clock)
  unset by_clock($clock)
  set count [llength $chains]

  # the edge that holds the group's scan pins, north where these are not placed yet
  set edge north
  set location [[scan_port $block scan_in\[[lindex $chains 0]\]] getFirstPinLocation]
  if {[lindex $location 0]} {
    lassign $location placed pin_x pin_y
    set die [$block getDieArea]
    set distances [list north [expr {[$die yMax] - $pin_y}] south [expr {$pin_y - [$die yMin]}] \
      east [expr {[$die xMax] - $pin_x}] west [expr {$pin_x - [$die xMin]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }

  # chains ordered along that edge by their scan input pins
  set ranked {}
  foreach chain $chains {
    set location [[scan_port $block scan_in\[$chain\]] getFirstPinLocation]
    lappend ranked [list $chain [expr {[lindex $location 0] ? [lindex [scan_axes $edge {*}[lrange $location 1 2]] 0] : $chain}]]
  }
  set chains [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]

  # second stages of synchronizers travel with their first stage
  set followers {}
  foreach first $first_stages {
    if {[lsearch -exact $flops $first] >= 0} {
      set second [scan_second_stage $first]
      dict set followers $first $second
      set flops [lsearch -all -inline -not -exact $flops $second]
    }
  }

  # One stripe of equal count a chain, across the edge. With the pins on the north edge, a chain runs south
  # through the west half of its stripe and back north through the east half, in bands taken alternately
  # west and east, so that it starts and ends at its pins; other edges are turned to match.
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_axes $edge {*}[$inst getLocation]]}]]
  set total [llength $placed]
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lrange $placed [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
    set west {}
    set east {}
    foreach entry $stripe {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      if {$x < $middle} {
        lappend west [list $inst [expr {-$row}] [expr {$row % 2 ? -$x : $x}]]
      } else {
        lappend east [list $inst $row [expr {$row % 2 ? $x : -$x}]]
      }
    }
    set order {}
    foreach half [list $west $east] {
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
        set inst [lindex $entry 0]
        lappend order $inst
        if {[dict exists $followers $inst]} {
          lappend order [dict get $followers $inst]
        }
      }
    }

    set chain [lindex $chains $index]
    set previous [[scan_port $block scan_in\[$chain\]] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_in]
      [scan_port $block scan_in\[$chain\]] connect $previous
    }
    set position 0
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_net_of $block [$inst findITerm QN] scan_chain${chain}_$position]
      incr position
    }

    # the output port loses its tie cell and is driven from the last flip-flop through a buffer
    set out_port [scan_port $block scan_out\[$chain\]]
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block scan_chain${chain}_out]
      $out_port connect $out_net
    }
    foreach driver [$out_net getITerms] {
      if {[$driver isOutputSignal]} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    lappend report [list $chain $clock $order]
    incr stitched [llength $order]
  }
}

foreach clock [array names by_clock] {
  error "scan stitch: [llength $by_clock($clock)] scan flip-flops on clock '$clock' belong to no chain"
}

# chain list for the shift simulation and the floorplan check
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry chain clock order
  puts $file "chain $chain $clock [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file
foreach entry [lsort -integer -index 0 $report] {
  puts "scan stitch: chain [lindex $entry 0] on [lindex $entry 1], [llength [lindex $entry 2]] flip-flops"
}
puts "scan stitch: $stitched flip-flops in [llength $report] chains"
