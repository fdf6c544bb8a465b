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

# physical-only cells have no timing view and stay empty boxes
set physical_only {TAPCELL* FILLER* DECAP*}

# scenes: the slow corner is timed for setup and hold, the fast one for hold
set corner [required CORNER]
set mode [required MODE]
set out [required OUT]
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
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

  # every leaf cell must have a timing view
  set unknown {}
  foreach inst [get_cells -hierarchical *] {
    if {[$inst liberty_cell] eq "NULL" && ![get_property $inst is_hierarchical]} {
      set master [get_property $inst ref_name]
      set physical 0
      foreach pattern $physical_only {
        if {[string match $pattern $master]} {
          set physical 1
        }
      }
      if {!$physical} {
        lappend unknown [get_full_name $inst]
      }
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells without a timing view, first [lrange $unknown 0 4]"
  }

  # parasitics, each partition copy by its own instance
  set partitions [get_cells -filter "ref_name == [required PARTITION]" *]
  if {![llength $partitions]} {
    error "no instance of [required PARTITION] in [required TOP]"
  }
  read_spef [readable [required TOP_SPEF]]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [readable [required PARTITION_SPEF]]
  }

  # A net that drives loads must be annotated. Tie cells and outputs that drive nothing need no
  # parasitics, so only drivers with loads count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name] || [llength $name] != 1} {
      continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      set pin [lindex [get_ports -quiet $name] 0]
    }
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    set inst [lindex [get_cells -quiet -of_objects $pin] 0]
    if {$inst ne "" && [string match TIE* [get_property $inst ref_name]]} {
      continue
    }
    if {[llength $loads]} {
      lappend bare $name
    }
  }
  set file [open $out/unannotated.txt w]
  puts $file [join $bare \n]
  close $file
  if {[llength $bare]} {
    error "[llength $bare] loaded nets without parasitics, first [lrange $bare 0 4] (list in $out/unannotated.txt)"
  }

  # Constraints of the mode, with the clock trees as routed. Port delays count from the mean clock
  # arrival at the registers only once the constraints are told that the tree is built.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [readable [required SDC]]
  set_propagated_clock [all_clocks]

  # The core clock of mode func must be the grade's, since every slack below is taken against it. The
  # constraints run in this scope, so the names here must differ from theirs.
  set clk [get_clocks -quiet clk]
  if {![llength $clk]} {
    error "the constraints define no clock clk"
  }
  set clk_period [get_property $clk period]
  set grade_period [required CORE_PERIOD_PS]
  if {$mode eq "func" && abs($clk_period - $grade_period) > 0.05} {
    error [format "the constraints give clk %.1f ps in mode func, the grade's period is %.1f ps" \
      $clk_period $grade_period]
  }
  set file [open $out/clocks.tsv w]
  puts $file "clock\tperiod_ps"
  foreach clock [all_clocks] {
    puts $file "[get_name $clock]\t[get_property $clock period]"
  }
  close $file

  # The memories have a typical view only. The partition's constraints give them 10% both ways at
  # every corner, and the flat run keeps that.
  set memories [get_lib_cells -quiet */fakeregfile_*]
  if {[llength $memories]} {
    set_timing_derate -cell_delay -early 0.90 $memories
    set_timing_derate -cell_delay -late 1.10 $memories
  }
} message]} {
  puts "flat timing $mode $corner: cannot run: $message"
  exit 1
}

# worst paths and slack of each check
set failed 0
set summary [open $out/slack.tsv w]
puts $summary "check\tworst_ps\ttotal_negative_ps"
foreach check $checks {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $check -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 2 > $out/$name.rpt
  set worst [worst_slack -$check]
  set total [total_negative_slack -$check]
  puts $summary "$name\t$worst\t$total"
  puts [format "flat timing %s %s %s: worst slack %.2f ps, total negative %.2f ps, clk at %.1f ps" \
    $mode $corner $name $worst $total $clk_period]
  if {$worst < 0} {
    incr failed
  }
}
close $summary
report_clock_skew -digits 2 > $out/skew.rpt
report_clock_latency -digits 2 > $out/latency.rpt

# Registers of both levels: clock arrival (rise) and the worst slack into and out of each.
# Times are in the library's unit (ps); a slack over 1e20 means that no path is timed.
proc worst {pins property} {
  set least 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < $least} {
      set least $value
    }
  }
  return $least
}
set file [open $out/registers.tsv w]
puts $file "register\tcell\tclock\tarrival_early_ps\tarrival_late_ps\tin_setup_ps\tin_hold_ps\tout_setup_ps\tout_hold_ps"
foreach clock_pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  set inst [get_cells -of_objects $clock_pin]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      if {[get_property [get_property $pin liberty_port] name] in {D}} {
        lappend inputs $pin
      }
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  puts $file [join [list [get_full_name $inst] [get_property $inst ref_name] [join $clocks ,] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
    [worst $inputs slack_max] [worst $inputs slack_min] [worst $outputs slack_max] [worst $outputs slack_min]] \t]
}
close $file

if {$failed} {
  puts "flat timing $mode $corner: FAIL, negative slack"
  exit 1
}
puts "flat timing $mode $corner: pass"
