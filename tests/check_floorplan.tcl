# targets
set utilization_target 54.0
set utilization_tolerance 2.0
set least_halo 2.0
set top_layer M6
set pin_layer M5
set chain_count 4
set chain_spread 0.02
set slvt_share 32.0
set north_ports {smp_valid smp_i* smp_q* scan_in* scan_out*}

set failures 0
proc verdict {name passed detail} {
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# flow settings from CONFIG, the placed partition from DEF
set settings {}
set file [open $::env(CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^(?:override\s+)?export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$::env(CONFIG) does not set $name"
  }
  return [dict get $::settings $name]
}

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef/fakeregfile_32x46.lef
read_lef $lef/fakeregfile_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::unit}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2, target %.0f%% within %.0f" $utilization $core_area $utilization_target $utilization_tolerance]

# keep-outs: the flow's halo, and no row or cell within it
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $unit) + 1}]
  set y0 [expr {[$box yMin] - round($halo_y * $unit) + 1}]
  set x1 [expr {[$box xMax] + round($halo_x * $unit) - 1}]
  set y1 [expr {[$box yMax] + round($halo_y * $unit) - 1}]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend intruders "row [$row getName] near [$macro getName]"
    }
  }
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend intruders "[$cell getName] near [$macro getName]"
    }
  }
}
verdict keep-out [expr {$halo_x >= $least_halo && $halo_y >= $least_halo && ![llength $intruders]}] \
  "halo $halo_x x $halo_y um, at least $least_halo; [llength $intruders] intruders [lrange $intruders 0 2]"

# macros: the weight macros on the west and east edges with pins towards the core, the spectra macro on
# the south (spine) edge, each flush with the core
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}
set placements {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set side [pin_side $macro]
  if {$master eq "fakeregfile_128x64"} {
    set good [expr {[$box yMin] == [$core yMin] && $side eq "west" && $orient eq "R0"}]
    set role spectra
  } elseif {[regexp -nocase even $name]} {
    set good [expr {[$box xMin] == [$core xMin] && $side eq "east" && $orient eq "MY"}]
    set role even
  } elseif {[regexp -nocase odd $name]} {
    set good [expr {[$box xMax] == [$core xMax] && $side eq "west" && $orient eq "R0"}]
    set role odd
  } else {
    set good 0
    set role unknown
  }
  lappend placements "$role $orient pins $side"
  verdict macro $good "$name ($master) $role, $orient at [um [$box xMin]] [um [$box yMin]], pins face $side"
}
verdict macros [expr {[llength $macros] == 3}] "[llength $macros] macros: [join $placements {, }]"

# pins: samples and scan on the north edge, the rest on the south edge, all on the pin layer
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge south
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set edge north
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set at [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "side"}]
    if {$at ne $edge || $layer ne $pin_layer} {
      lappend misplaced "$name on $at $layer"
    }
  }
}
verdict pins [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports; [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# scan chains, traced through the netlist from each scan input, through buffers and inverters
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc next_scan_input {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $inst ni $seen} {
        lappend seen $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set scan_flops 0
set plain_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master]} {
    lappend plain_flops [$cell getName]
  }
}
set lengths {}
set visited 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set flop [next_scan_input $net]
    if {$flop eq "" || $flop in $seen} {
      break
    }
    lappend seen $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set lengths $chain $length
  incr visited $length
}
set counts [dict values $lengths]
set spread [expr {[llength $counts] ? ([tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]) / double([tcl::mathfunc::max {*}$counts]) : 1}]
set groups [setting SCAN_CHAIN_GROUPS]
verdict chains [expr {[dict size $lengths] == $chain_count && [llength [split [lindex [split $groups :] 1] ,]] == $chain_count \
    && $visited == $scan_flops && $spread <= $chain_spread && ![llength $plain_flops]}] \
  "[dict size $lengths] chains of [join $counts { }], $visited of $scan_flops scan flip-flops, [llength $plain_flops] unscanned"

# routing layers: signals and the supply pins no higher than M6
set layers [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]]
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
        lappend above [$layer getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict layers [expr {[lindex $layers 1] eq $top_layer && $supply_layers eq $top_layer && ![llength $above]}] \
  "signals [join $layers -], supply pins on [join $supply_layers { }], [llength $above] supply shapes above $top_layer"

# threshold mix
set slvt 0
set logic 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0}]
verdict slvt [expr {$share <= $slvt_share}] [format "%.1f%% of %d cells, at most %.0f%%" $share $logic $slvt_share]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
