source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# worst setup path of each class at the slow corner, with ideal clocks
set block [ord::get_db_block]
set memories {}
set partitions {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    lappend memories [$inst getName]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  } elseif {[string match ICG* $master]} {
    lappend gates [$inst getName]/ENA
  }
}

set registers [all_registers -edge_triggered]
set classes [list datapath [list -from $registers -to [all_registers -edge_triggered -data_pins]]]
if {[llength $memories]} {
  lappend classes "memory read" [list -from [get_cells $memories]]
  lappend classes "memory write" [list -to [get_cells $memories]]
}
if {[llength $partitions]} {
  lappend classes "partition outputs" [list -from [get_cells $partitions]]
  lappend classes "partition inputs" [list -to [get_cells $partitions]]
}
lappend classes "input ports" [list -from [all_inputs]]
lappend classes "output ports" [list -to [all_outputs]]
lappend classes "clock-gate enables" [list -to [get_pins $gates]]
if {[llength [all_clocks]] > 1} {
  lappend classes "crossings reg_clk to clk" [list -from [get_clocks reg_clk] -to [get_clocks clk]]
  lappend classes "crossings clk to reg_clk" [list -from [get_clocks clk] -to [get_clocks reg_clk]]
}

set report [open $::env(PATH_CLASSES) w]
set period [get_property [get_clocks clk] period]
puts $report [format "%-26s %10s  %s" class "slack ps" "worst path (clk period [format %.1f $period] ps)"]
foreach {name arguments} $classes {
  set path {}
  foreach candidate [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments] {
    if {$path eq {} || [$candidate slack] < [$path slack]} {
      set path $candidate
    }
  }
  if {$path eq {}} {
    puts $report [format "%-26s %10s  %s" $name - "no path"]
    continue
  }
  set from [get_full_name [$path startpoint]]
  set to [get_full_name [$path endpoint]]
  puts $report [format "%-26s %10.1f  %s to %s" $name [expr {[$path slack] * 1e12}] $from $to]
}
close $report
