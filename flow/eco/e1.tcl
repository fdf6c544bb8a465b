source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# release 1.0's routed top, its constraints and the functional patch
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$db getDbuPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)


proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

remove_fillers

# Every released cell is locked where it stands for the whole ECO, through the repairs too, which
# otherwise shift neighbours to make room (run e1c moved 19).
set released_insts {}
set locked {}
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# nets whose pins change, rerouted at the end
set touched {}

# starting nets of the patch: released registers, released nets of the same function, and the
# newly read ports, each behind a port buffer that later repairs leave alone (as every input has)
set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch

set resolved {}
set port_buffers {}
foreach line $lines {
  if {[lindex $line 0] ne "leaf"} {
    continue
  }
  lassign $line - local kind name pin
  switch $kind {
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL" || [driver_of $net] eq ""} {
        error "eco: net $name is not in the layout, or has no driver"
      }
    }
    port {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set loads [signal_loads $net]
      if {[llength $loads] == 0} {
        set suffix [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] port_buffer_$suffix]
        [$buffer findITerm A] connect $net
        set net [eco_net port_net_$suffix]
        [$buffer findITerm Y] connect $net
        $buffer setDoNotTouch 1
        lappend port_buffers $buffer
      } elseif {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
      } else {
        error "eco: port $name has loads but no port buffer"
      }
    }
    default {
      error "eco: a cone that starts at a $kind is not handled"
    }
  }
  dict set resolved $local $net
  lappend touched $net
}
puts "eco: [dict size $resolved] starting nets, [llength $port_buffers] new port buffers"

proc patch_net {local} {
  upvar resolved resolved touched touched
  if {![dict exists $resolved $local]} {
    set net [eco_net $local]
    dict set resolved $local $net
    lappend touched $net
  }
  return [dict get $resolved $local]
}

# new registers are scan flip-flops from the start, as the scan swap makes every other one
set new_registers {}
set clock_siblings {}
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
foreach line $lines {
  switch [lindex $line 0] {
    register {
      lassign $line - name master d_net q_net
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        error "eco: register $name maps to $master, which has no scan twin"
      }
      regsub -all {([][])} $name {\\\1} name
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
      [$flop findITerm D] connect [patch_net $d_net]
      [$flop findITerm QN] connect [patch_net $q_net]
      lappend new_registers $flop
    }
    clock {
      regsub -all {([][])} [lindex $line 1] {\\\1} name
      dict set clock_siblings $name [lrange $line 2 end]
    }
    gate {
      set gate [odb::dbInst_create $block [$db findMaster [lindex $line 2]] [lindex $line 1]]
      foreach {pin local} [lrange $line 3 end] {
        [$gate findITerm $pin] connect [patch_net $local]
      }
    }
  }
}

# changed registers take their new input; the old cone is swept below
set swept_from {}
set changed_registers {}
foreach line $lines {
  if {[lindex $line 0] ne "input"} {
    continue
  }
  lassign $line - name local
  set flop [$block findInst $name]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [patch_net $local]
  lappend swept_from $old
  lappend touched $old
  lappend changed_registers $flop
}
puts "eco: [llength $new_registers] new and [llength $changed_registers] changed registers"

# dead gates: cells whose outputs no longer reach a load, from the old inputs backwards
set removed {}
set candidates {}
foreach net $swept_from {
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend candidates [$driver getInst]
  }
}
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[catch {$inst getName} name] || [dict exists $removed $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict set removed $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend touched $net
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend candidates [$driver getInst]
    }
  }
}
puts "eco: [dict size $removed] dead cells removed"
set record [open $results/eco_changes.txt w]
dict for {name master} $removed {
  puts $record "removed $name $master"
}
foreach flop $new_registers {
  puts $record "added [$flop getName] [[$flop getMaster] getName]"
}
close $record

# Placement. Each new cell starts at the mean of the cells and pins it connects to, repeated so that
# chains of new cells settle between their ends; only the new cells are then legalized.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]]} {
    lappend new_cells $inst
  }
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  detailed_placement
}

legalize_new

# Clocks. The new registers get leaf buffers of their own, one for each net that drives the leaf
# buffers of their nearest released registers on the same clock, and a copy of such a leaf buffer,
# so that they arrive with their neighbours. Hung on released leaves instead, 20 new sinks made one leaf late enough to
# take 6.7 ps from the error legs it also clocks (run e1d), and spread two to a leaf they moved the
# hold of released paths that the ECO may not repair (run e1e).
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set by_parent {}
foreach flop $new_registers {
  set best ""
  foreach name [dict get $clock_siblings [$flop getName]] {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} {
      continue
    }
    set far [distance $flop $sibling]
    if {$best eq "" || $far < $best_far} {
      set best $sibling
      set best_far $far
    }
  }
  set leaf_driver [[driver_of [[$best findITerm CLK] getNet]] getInst]
  dict lappend by_parent [[[$leaf_driver findITerm A] getNet] getName] [list $flop $leaf_driver]
}

set clock_buffers {}
dict for {parent_name members} $by_parent {
  set parent [$block findNet $parent_name]
  set leaf_driver [lindex $members 0 1]
  set leaf [[[$leaf_driver findITerm Y] getNet] getName]
  set flops [lmap member $members {lindex $member 0}]
  set index [llength $clock_buffers]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_eco_$index]
  set net [eco_net clknet_eco_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend clock_buffers $buffer
  lappend touched $parent $net
  puts "eco: [$buffer getName] ([[$buffer getMaster] getName]) beside $leaf, [llength $flops] flip-flops"
}
set record [open $results/eco_changes.txt a]
foreach buffer $clock_buffers {
  puts $record "added [$buffer getName] [[$buffer getMaster] getName]"
}
close $record
legalize_new

# Scan. Each new register goes into the chain of its own clock, just ahead of the nearest flip-flop
# there: it takes that flip-flop's scan input, and drives it.
set chains {}
set chain_clock {}
set chain_file [open $::env(ECO_START)/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string map {\\ {}} [string trim $line]]
  }
}
close $chain_file

proc clock_of {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

foreach flop $new_registers {
  set clock [clock_of $flop]
  set best ""
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    set index 0
    foreach name $members {
      set member [$block findInst $name]
      set far [distance $flop $member]
      if {$best eq "" || $far < $best_far} {
        set best $member
        set best_far $far
        set best_chain $chain
        set best_index $index
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain on clock '$clock' for [$flop getName]"
  }
  set scan_in [$best findITerm SI]
  set net [$scan_in getNet]
  [$flop findITerm SI] connect $net
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  lappend touched $net [[$best findITerm SE] getNet]
  dict set chains $best_chain [linsert [dict get $chains $best_chain] $best_index [$flop getName]]
  puts "eco: [$flop getName] on chain $best_chain ($clock) ahead of [$best getName]"
}

set chain_file [open $results/scan_chains.txt w]
dict for {chain members} $chains {
  puts $chain_file "chain $chain [dict get $chain_clock $chain] [llength $members]"
  foreach name $members {
    puts $chain_file "  $name"
  }
}
close $chain_file

# Repairs act only on the nets that the patch made or changed, and on the new cells. Released cells
# keep their size, since a larger one may not fit where it stands (run e1b moved 52 of them).
set touched_names {}
foreach net $touched {
  if {![catch {$net getName} name]} {
    dict set touched_names $name 1
  }
}
puts "eco: [dict size $touched_names] nets open to repair"

proc repair_patch {setup_margin} {
  upvar touched_names touched_names released_insts released_insts
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_insts $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -verbose -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 1000.0}] -verbose
  legalize_new
  check_placement -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

estimate_parasitics -placement
repair_patch 0.01
orfs_write_db $results/5_eco_place.odb

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  exit
}

# Global routing. Every net on a new or changed cell, and every net that lost a pin, loses its wires
# and is routed again; the rest of the released routing stays.
proc mark_patch_nets {} {
  upvar touched_names touched_names released_insts released_insts changed_registers changed_registers
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $released_insts [$inst getName]] && [lsearch -exact $changed_registers $inst] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_names [$net getName] 1
      }
    }
  }
  set rerouted 0
  dict for {name -} $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
}

mark_patch_nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The estimates at placement came out 27 ps better than the routed layout for the read multiplexer
# (run e1a), so the patch is repaired again on the global routes, with some setup in hand.
estimate_parasitics -global_routing
global_route -start_incremental
repair_patch 0.015
mark_patch_nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco_repaired.rpt
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# The router moves sound wires of released nets to make way for the patch's (184 in run e1d, legs'
# station outputs among them); neither dont_touch nor -first_nets held them, and held as special
# wiring the legs left the patch 70 violations (runs e1g, e1h).
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $reports/5_eco_route_drc.rpt -output_maze $results/eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$route_arguments

filler_placement $::env(FILL_CELLS)
check_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
orfs_write_db $results/5_route.odb
file copy -force $::env(ECO_START)/6_final.sdc $results/5_route.sdc
