# cluster contents and the level's clusters, from CONFIG
array set mix {inv 2 nand2 1 nor2 1 nand3 1 nor3 1 ao21 1 oa21 1 buf 1 dff 2 tielo 2}

set settings {}
set file [open $::env(CONFIG)]
set variants {}
foreach line [split [read $file] \n] {
  if {[regexp {^ifeq \(\$\(FLOW_VARIANT\),(\w+)\)} $line -> variant]} {
    set variants [list $variant]
    continue
  }
  if {[regexp {^ifneq \(\$\(filter ([\w ]+),\$\(FLOW_VARIANT\)\),\)} $line -> listed]} {
    set variants $listed
    continue
  }
  if {[regexp {^endif} $line]} {
    set variants {}
  }
  if {"g11s" in $variants && [regexp {^export\s+(SPARE_\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {SPARE_GRID SPARE_CLOCK_DRIVER} {
  if {![dict exists $settings $name]} {
    puts "spares: cannot run: $::env(CONFIG) sets no $name for the base with spare cells"
    exit 1
  }
}
lassign [dict get $settings SPARE_GRID] columns rows
set expected [expr {$columns * $rows}]
set near [expr {[dict exists $settings SPARE_NEAR] ? [dict get $settings SPARE_NEAR] : ""}]
foreach {prefix count} $near {
  incr expected $count
}

set failures 0
proc verdict {name passed detail} {
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach extra [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $extra
}
read_def $::env(DEF)
set block [ord::get_db_block]

# spares by cluster and kind
set clusters {}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^(spare_[a-z0-9]+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index] || ![info exists mix($kind)]} {
    verdict names 0 "[$inst getName] is not named cluster_kind_index"
    continue
  }
  dict lappend clusters $cluster [list $kind $inst]
  lappend spares $kind $inst
}
set incomplete {}
array set totals {}
dict for {cluster members} $clusters {
  array unset found
  array set found {}
  foreach member $members {
    incr found([lindex $member 0])
    incr totals([lindex $member 0])
  }
  foreach kind [array names mix] {
    if {![info exists found($kind)] || $found($kind) != $mix($kind)} {
      lappend incomplete $cluster
      break
    }
  }
}
set listing {}
foreach kind {inv nand2 nor2 nand3 nor3 ao21 oa21 buf dff tielo} {
  lappend listing "$kind [expr {[info exists totals($kind)] ? $totals($kind) : 0}]"
}
verdict clusters [expr {[dict size $clusters] == $expected && ![llength $incomplete]}] \
  "[dict size $clusters] of $expected, [llength $incomplete] without the full mix [lrange $incomplete 0 3]; [join $listing {, }]"

# clusters near the units that SPARE_NEAR names, within SPARE_NEAR_UM of the mean place of each unit's
# flip-flops, counted by the middle of their two rows
set unit [$block getDbUnitsPerMicron]
set far {}
set counted {}
foreach {prefix count} $near {
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr flops
    }
  }
  set close 0
  if {$flops} {
    set centre_x [expr {$sum_x / $flops}]
    set centre_y [expr {$sum_y / $flops}]
    dict for {cluster members} $clusters {
      set x0 Inf
      set x1 -Inf
      set y0 Inf
      set y1 -Inf
      foreach member $members {
        set box [[lindex $member 1] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      if {hypot(($x0 + $x1) / 2.0 - $centre_x, ($y0 + $y1) / 2.0 - $centre_y) <= [dict get $settings SPARE_NEAR_UM] * $unit} {
        incr close
      }
    }
  }
  lappend counted "$prefix $close (at least $count)"
  if {$close < $count} {
    lappend far $prefix
  }
}
if {[llength $near]} {
  verdict near [expr {![llength $far]}] \
    "clusters within [dict get $settings SPARE_NEAR_UM] um of [join $counted {, }]; [llength $far] units short [join $far {, }]"
}

# fixed in place
set loose {}
foreach {kind inst} $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
}
verdict fixed [expr {![llength $loose]}] "[expr {[llength $spares] / 2}] spares, [llength $loose] not fixed [lrange $loose 0 4]"

# A spare gate whose output is open must have every input on a tie cell of its own cluster; a gate whose
# output is loaded is in use.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set untied {}
set used {}
foreach {kind inst} $spares {
  if {$kind in {dff tielo}} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    lappend used [$inst getName]
    continue
  }
  regexp {^(spare_[a-z0-9]+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![string match ${cluster}_tielo* [$driver getName]]} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict ties [expr {![llength $untied]}] "[llength $untied] spare gate inputs not tied [lrange $untied 0 4]; [llength $used] gates in use"

# the root of a clock or enable pin, through buffers, inverters and clock gates
proc trace_root {iterm} {
  set gates {}
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gates $inversions]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $gates $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match INV* $master]} {
      incr inversions
      set iterm [$driver findITerm A]
    } else {
      return [list "" $gates $inversions]
    }
  }
  return [list "" $gates $inversions]
}

# Spare flip-flops: the level's clock (the root gate's output in the partition, the ungated core clock at the
# top), scan_en on SE, and a place on a chain of that clock.
set clock_gate [dict get $settings SPARE_CLOCK_DRIVER]
set expected_gates [expr {[$block findBTerm $clock_gate] ne "NULL" ? {} : [list $clock_gate]}]
set off_clock {}
set off_enable {}
set spare_flops {}
foreach {kind inst} $spares {
  if {$kind ne "dff"} {
    continue
  }
  lappend spare_flops $inst
  lassign [trace_root [$inst findITerm CLK]] root gates inversions
  if {$root ne "clk" || $gates ne $expected_gates || $inversions % 2} {
    lappend off_clock [$inst getName]
  }
  lassign [trace_root [$inst findITerm SE]] root gates inversions
  if {$root ne "scan_en" || $inversions % 2} {
    lappend off_enable [$inst getName]
  }
}
verdict spare_clock [expr {![llength $off_clock] && ![llength $off_enable]}] \
  "[llength $spare_flops] spare flip-flops, [llength $off_clock] off clk[expr {[llength $expected_gates] ? " behind $expected_gates" : " ungated"}] [lrange $off_clock 0 3], [llength $off_enable] off scan_en"

# chains from each scan input, through buffers and inverters
proc next_scan_input {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $inst ni $seen} {
        lappend seen $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}
array set chain_of {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL" && $length < 100000} {
    set flop [next_scan_input $net]
    if {$flop eq "" || [info exists chain_of($flop)]} {
      break
    }
    set chain_of($flop) $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
}
set off_chain {}
set mixed {}
foreach inst $spare_flops {
  if {![info exists chain_of($inst)]} {
    lappend off_chain [$inst getName]
  }
}
# a chain that holds a spare holds it beside flip-flops of the spare's clock: its neighbours share the root
foreach inst $spare_flops {
  if {![info exists chain_of($inst)]} {
    continue
  }
  set next [next_scan_input [[$inst findITerm QN] getNet]]
  if {$next ne ""} {
    lassign [trace_root [$next findITerm CLK]] root
    if {$root ne "clk"} {
      lappend mixed "[$inst getName] -> [$next getName] ($root)"
    }
  }
}
verdict spare_chain [expr {![llength $off_chain] && ![llength $mixed]}] \
  "[expr {[llength $spare_flops] - [llength $off_chain]}] of [llength $spare_flops] spare flip-flops on chains, [llength $off_chain] off [lrange $off_chain 0 3], [llength $mixed] beside another clock [lrange $mixed 0 1]"

if {$failures} {
  puts "spares: $failures failed"
  exit 1
}
puts "spares: all passed"
