source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints place the port budgets on the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the model carries the tree's own insertion delay, and none from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# one abstract, written with the slow view
if {$corner ne "slow"} {
  exit
}
set abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $abstract

# layers in use: the signal routing range, the rails and the supply grid
set block [ord::get_db_block]
set tech [[$block getDb] getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set used {}
set grid_top 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level >= $lowest && $level <= $highest} {
    dict set used [$layer getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      dict set used [$layer getName] 1
      set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
    }
  }
}

# The abstract must block every layer in use, and its supply pins must lie on the grid's top layer,
# where the next level connects to them.
set file [open $abstract]
set text [read $file]
close $file
set faults {}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  lappend faults "no obstructions"
  set obstructions ""
}
set blocked [regexp -all -inline {LAYER (\S+) ;} $obstructions]
foreach layer [dict keys $used] {
  if {"LAYER $layer ;" ni $blocked} {
    lappend faults "$layer is in use but not blocked"
  }
}
set grid_layer [[$tech findRoutingLayer $grid_top] getName]
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> pin]} {
    lappend faults "no $supply pin"
  } elseif {![string match "*USE $use ;*" $pin] || ![string match "*LAYER $grid_layer ;*" $pin]} {
    lappend faults "$supply is not a $use pin on $grid_layer"
  }
}
if {[llength $faults]} {
  puts "abstract check: [join $faults {; }]"
  exit 1
}
puts "abstract check: [llength [dict keys $used]] layers in use blocked, VDD and VSS pins on $grid_layer"
