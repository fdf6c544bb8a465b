proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set out [required OUT]
set limit [required LIMIT_PCT]
file mkdir $out

if {[catch {
  foreach library [required LIBERTY] {
    read_liberty [readable $library]
  }
  read_verilog [readable [required TOP_NETLIST]]
  read_verilog [readable [required PARTITION_NETLIST]]
  if {![link_design [required TOP]]} {
    error "cannot link [required TOP]"
  }
  read_spef [readable [required TOP_SPEF]]
  foreach partition [get_cells -filter "ref_name == [required PARTITION]" *] {
    read_spef -path [get_full_name $partition] [readable [required PARTITION_SPEF]]
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc [readable [required SDC]]
  set_propagated_clock [all_clocks]
  # the constraints run in this scope, so these names must differ from theirs
  set clk_period [get_property [get_clocks clk] period]
  set grade_period [required CORE_PERIOD_PS]
  foreach run {workload idle} {
    set dumped($run) [required [string toupper $run]_CLOCK_PS]
  }
} message]} {
  puts "idle power: cannot run: $message"
  exit 1
}

# Clock power is taken at the constraints' period and the rest from the dumps, so both runs' clock must be
# the grade's. A dump at another period would scale the two parts differently.
puts [format "idle power: clk at %.1f ps in the constraints, the grade's %.1f ps" $clk_period $grade_period]
if {abs($clk_period - $grade_period) > 0.05} {
  puts "idle power: FAIL, the constraints do not follow the grade"
  exit 1
}
foreach run {workload idle} {
  set offset [expr {100.0 * abs($dumped($run) - $clk_period) / $clk_period}]
  puts [format "idle power: %s run with clk at %.1f ps, %.2f%% from the constraints, at most 1%%" \
    $run $dumped($run) $offset]
  if {$offset > 1.0} {
    puts "idle power: FAIL, the $run run's clock is not the constraints' clock"
    exit 1
  }
}

# power of each run over its window, standard cells alone
set summary [open $out/power.tsv w]
puts $summary "run\ttotal_w\tmacro_w\tpad_w\tstandard_cell_w\tannotated_pins"
foreach run {workload idle} {
  set vcd [string toupper $run]_VCD
  if {[catch {read_vcd -scope [required SCOPE] [readable [required $vcd]]} message]} {
    puts "idle power: cannot run: $message"
    exit 1
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  regexp {vcd\s+(\d+)} $annotation -> annotated
  sta::redirect_string_begin
  report_power -format json -digits 6
  set report [sta::redirect_string_end]
  report_power > $out/$run.rpt
  foreach group {Total Macro Pad} {
    if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $report -> value]} {
      puts "idle power: cannot run: no $group power in the report"
      exit 1
    }
    set power($run,$group) $value
  }
  set power($run) [expr {$power($run,Total) - $power($run,Macro) - $power($run,Pad)}]
  puts $summary "$run\t$power($run,Total)\t$power($run,Macro)\t$power($run,Pad)\t$power($run)\t$annotated"
  puts [format "idle power: %s %.2f mW of standard cells (%.2f mW in all), %d pins annotated" \
    $run [expr {$power($run) * 1e3}] [expr {$power($run,Total) * 1e3}] $annotated]
  if {$annotated == 0} {
    puts "idle power: cannot run: the $run dump names no pin of the netlist"
    exit 1
  }
}
close $summary

set share [expr {100.0 * $power(idle) / $power(workload)}]
puts [format "idle power: idle at %.1f%% of full load, at most %.0f%%" $share $limit]
if {$share > $limit} {
  puts "idle power: FAIL"
  exit 1
}
puts "idle power: pass"
