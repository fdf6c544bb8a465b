set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]

# The stations are found by connectivity. Each partition's first leg station and its broadcast station hold
# the spine's edge under the partition's pins; the second leg stations and the broadcast root hold a box
# across the spine at the combiner in its centre. Other cells stay out of these boxes, so each is sized to
# hold its flip-flops at the fill set here.
set station_fill 0.5
set row_height 0.27
set column_grid 0.432

# single-input cells between a station and a partition pin
proc station_is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}

proc station_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"}]
}

proc station_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# flip-flops whose data input a net reaches through repeaters
proc station_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[station_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[station_is_repeater $inst]} {
      lappend found {*}[station_loads [[station_output $inst] getNet]]
    }
  }
  return $found
}

# the flip-flop that drives a net through repeaters
proc station_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[station_is_flop $inst]} {
      return $inst
    }
    if {[station_is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [station_driver [$input getNet]]
        }
      }
    }
  }
  return NULL
}

proc station_area {insts} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [lsort -unique $insts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  return $area
}

proc station_region {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
    [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $insts] {
    $group addInst $inst
  }
  puts [format "stations %s: %d flip-flops in %.3f %.3f to %.3f %.3f" $name [llength [lsort -unique $insts]] \
    $x0 $y0 $x1 $y1]
}

set centre_flops {}
dict for {index inst} $partitions {
  set near {}
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    if {[$iterm isOutputSignal]} {
      set loads [station_loads $net]
      foreach flop $loads {
        lappend near $flop
        foreach second [station_loads [[station_output $flop] getNet]] {
          lappend centre_flops $second
        }
      }
      if {[llength $loads]} {
        lappend pin_x $x
      }
    } else {
      set flop [station_driver $net]
      if {$flop ne "NULL"} {
        lappend near $flop
        lappend pin_x $x
        foreach input [$flop getITerms] {
          if {[[$input getMTerm] getName] eq "D"} {
            set root [station_driver [$input getNet]]
            if {$root ne "NULL"} {
              lappend centre_flops $root
            }
          }
        }
      }
    }
  }
  if {![llength $near]} {
    error "stations: no station found at [$inst getName]"
  }
  set x0 [expr {[tcl::mathfunc::min {*}$pin_x] - 1.08}]
  set x1 [expr {[tcl::mathfunc::max {*}$pin_x] + 1.08}]
  set rows [expr {max(2, int(ceil([station_area $near] / ($x1 - $x0) / $station_fill / $row_height)))}]
  set depth [expr {$rows * $row_height}]
  if {$index < 4} {
    set y1 [expr {$spine_y1 - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {$spine_y0 + $halo}]
    set y1 [expr {$y0 + $depth}]
  }
  station_region stations_ap$index $x0 $y0 $x1 $y1 $near
}

# the combiner's stations, less any that already holds the spine's edge
set taken {}
foreach group [$block getGroups] {
  lappend taken {*}[$group getInsts]
}
set centre {}
foreach inst [lsort -unique $centre_flops] {
  if {$inst ni $taken} {
    lappend centre $inst
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
set centre_height [expr {$spine_y1 - $spine_y0 - 2 * $halo}]
set centre_width [expr {ceil([station_area $centre] / $centre_height / $station_fill / $column_grid) * $column_grid}]
station_region stations_centre [expr {$centre_x - $centre_width / 2}] [expr {$spine_y0 + $halo}] \
  [expr {$centre_x + $centre_width / 2}] [expr {$spine_y1 - $halo}] $centre
