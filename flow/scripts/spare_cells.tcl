set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set unit [$::spare_block getDbUnitsPerMicron]

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# cluster contents, one list a row: kind and master, each kind numbered from 0 within its cluster
set gate_flavour $::env(SPARE_GATE_FLAVOUR)
set flop_flavour $::env(SPARE_FLOP_FLAVOUR)
set ::spare_cluster_rows [list \
  [list inv INVx1_ASAP7_75t_$gate_flavour inv INVx1_ASAP7_75t_$gate_flavour \
    nand2 NAND2x1_ASAP7_75t_$gate_flavour nor2 NOR2x1_ASAP7_75t_$gate_flavour \
    nand3 NAND3x1_ASAP7_75t_$gate_flavour nor3 NOR3x1_ASAP7_75t_$gate_flavour \
    ao21 AO21x1_ASAP7_75t_$gate_flavour oa21 OA21x2_ASAP7_75t_$gate_flavour \
    buf BUFx2_ASAP7_75t_$gate_flavour tielo TIELOx1_ASAP7_75t_$gate_flavour] \
  [list dff SDFHx1_ASAP7_75t_$flop_flavour dff SDFHx1_ASAP7_75t_$flop_flavour \
    tielo TIELOx1_ASAP7_75t_$gate_flavour]]

set ::spare_cluster_width 0
foreach row $::spare_cluster_rows {
  set width 0
  foreach {kind name} $row {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cells: $name is not loaded"
    }
    incr width [$master getWidth]
  }
  set ::spare_cluster_width [expr {max($::spare_cluster_width, $width)}]
}

# nets the flip-flops take
set ::spare_scan_enable [[$::spare_block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$::spare_scan_enable eq "NULL"} {
  error "spare cells: no net on $::env(SCAN_ENABLE_PORT)"
}
set clock_inst [$::spare_block findInst $::env(SPARE_CLOCK_DRIVER)]
if {$clock_inst ne "NULL"} {
  set ::spare_clock [[$clock_inst findITerm $::env(SPARE_CLOCK_PIN)] getNet]
} else {
  set port [$::spare_block findBTerm $::env(SPARE_CLOCK_DRIVER)]
  if {$port eq "NULL"} {
    error "spare cells: no instance or port $::env(SPARE_CLOCK_DRIVER) drives the spares' clock"
  }
  set ::spare_clock [$port getNet]
}
if {$::spare_clock eq "NULL"} {
  error "spare cells: $::env(SPARE_CLOCK_DRIVER) drives no clock net"
}

# rows by their lower edge, several segments to a height where macros cut them
set ::spare_row_height 0
set ::spare_row_base ""
set ::spare_rows_at [dict create]
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
  set ::spare_row_base [expr {$::spare_row_base eq "" ? [$box yMin] : min($::spare_row_base, [$box yMin])}]
  dict lappend ::spare_rows_at [$box yMin] $row
}

proc spare_row_index {y} {
  return [expr {($y - $::spare_row_base) / $::spare_row_height}]
}

# Space taken in each row: fixed cells, macros with their halos, and every placement blockage, soft ones too,
# so that no spare stands in a channel kept for the tree or under a partition.
set ::spare_taken_at [dict create]

proc spare_take {x0 y0 x1 y1} {
  set first [expr {max(0, ($y0 - $::spare_row_base) / $::spare_row_height)}]
  set last [expr {($y1 - 1 - $::spare_row_base) / $::spare_row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::spare_taken_at $index [list $x0 $x1]
  }
}

foreach inst [$::spare_block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    spare_take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# free spans of the rows at height y
proc spare_free_spans {y} {
  set spans {}
  foreach row [dict get $::spare_rows_at $y] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set index [spare_row_index $y]
  if {![dict exists $::spare_taken_at $index]} {
    return $spans
  }
  foreach cut [dict get $::spare_taken_at $index] {
    lassign $cut x0 x1
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend kept $span
        continue
      }
      if {$x0 > $a} {
        lappend kept [list $a $x0]
      }
      if {$x1 < $b} {
        lappend kept [list $x1 $b]
      }
    }
    set spans $kept
  }
  return $spans
}

# Nearest place to {x y} where the cluster fits in two rows, one above the other, on the rows' common sites.
proc spare_place {x y} {
  set best {}
  dict for {lower_y segments} $::spare_rows_at {
    if {abs($lower_y - $y) > 40 * $::spare_row_height || ![dict exists $::spare_rows_at [expr {$lower_y + $::spare_row_height}]]} {
      continue
    }
    set row [lindex $segments 0]
    set upper [lindex [dict get $::spare_rows_at [expr {$lower_y + $::spare_row_height}]] 0]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    if {[lindex [$upper getOrigin] 0] % $site != $origin % $site} {
      continue
    }
    set upper_spans [spare_free_spans [expr {$lower_y + $::spare_row_height}]]
    foreach span [spare_free_spans $lower_y] {
      lassign $span a b
      foreach other $upper_spans {
        lassign $other c d
        set lo [expr {max($a, $c)}]
        set hi [expr {min($b, $d)}]
        set first [expr {$origin + int(ceil(($lo - $origin) / double($site))) * $site}]
        set last [expr {$origin + int(floor(($hi - $::spare_cluster_width - $origin) / double($site))) * $site}]
        if {$last < $first} {
          continue
        }
        set want [expr {$origin + round(($x - $::spare_cluster_width / 2 - $origin) / double($site)) * $site}]
        set at [expr {min(max($want, $first), $last)}]
        set distance [expr {hypot($at + $::spare_cluster_width / 2 - $x, $lower_y + $::spare_row_height - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $at $row $upper]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare cells: no room for a cluster near [spare_um $x] [spare_um $y]"
  }
  return [lrange $best 1 end]
}

proc spare_cluster {name x y} {
  lassign [spare_place $x $y] at lower upper
  set row_index 0
  set numbers {}
  foreach row [list $lower $upper] contents $::spare_cluster_rows {
    set row_y [lindex [$row getOrigin] 1]
    set cell_x $at
    set cells {}
    foreach {kind master_name} $contents {
      set index [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$index + 1}]
      set master [$::spare_db findMaster $master_name]
      set inst [odb::dbInst_create $::spare_block $master ${name}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend cells $kind $inst
    }

    # every input but the flip-flops' clock, scan enable and scan input on the row's tie cell
    set tie [lindex $cells end]
    set tie_net [odb::dbNet_create $::spare_block ${name}_tie$row_index]
    [$tie findITerm L] connect $tie_net
    foreach {kind inst} [lrange $cells 0 end-2] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "dff"} {
          switch $pin {
            D { $iterm connect $tie_net }
            CLK { $iterm connect $::spare_clock }
            SE { $iterm connect $::spare_scan_enable }
          }
        } else {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "dff"} {
        $inst setDoNotTouch 1
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr row_index
  }
  spare_take $at [lindex [$lower getOrigin] 1] [expr {$at + $::spare_cluster_width}] \
    [expr {[lindex [$upper getOrigin] 1] + $::spare_row_height}]
  return [list [spare_um [expr {$at + $::spare_cluster_width / 2}]] [spare_um [lindex [$upper getOrigin] 1]]]
}

# a grid of clusters over SPARE_REGION, columns by rows
lassign $::env(SPARE_REGION) region_x0 region_y0 region_x1 region_y1
lassign $::env(SPARE_GRID) columns grid_rows
set clusters {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$region_x0 + ($column + 0.5) * ($region_x1 - $region_x0) / $columns}]
    set y [expr {$region_y0 + ($row + 0.5) * ($region_y1 - $region_y0) / $grid_rows}]
    set name spare_r${row}c$column
    lappend clusters $name {*}[spare_cluster $name [spare_dbu $x] [spare_dbu $y]]
  }
}

# Clusters near units named by SPARE_NEAR (an instance prefix and a count each), around the mean place of
# the unit's flip-flops, so that a late fix there finds spares within SPARE_NEAR_UM.
set offsets {{-1 -1} {1 -1} {0 1} {-1 1} {1 1} {0 -1}}
foreach {prefix count} [expr {[info exists ::env(SPARE_NEAR)] ? $::env(SPARE_NEAR) : ""}] {
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  foreach inst [$::spare_block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr flops
    }
  }
  if {!$flops} {
    error "spare cells: no flip-flop of $prefix"
  }
  set centre_x [expr {$sum_x / $flops}]
  set centre_y [expr {$sum_y / $flops}]
  set unit_name [string map {u_ "" . "" _ ""} $prefix]
  set step [spare_dbu [expr {$::env(SPARE_NEAR_UM) / 3.0}]]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $offsets $index] dx dy
    set name spare_${unit_name}$index
    lassign [spare_cluster $name [expr {round($centre_x + $dx * $step)}] [expr {round($centre_y + $dy * $step / 2)}]] x y
    set distance [expr {hypot($x - [spare_um $centre_x], $y - [spare_um $centre_y])}]
    if {$distance > $::env(SPARE_NEAR_UM)} {
      error [format "spare cells: %s stands %.1f um from %s, beyond %s um" $name $distance $prefix $::env(SPARE_NEAR_UM)]
    }
    lappend clusters $name $x $y
    puts [format "spare cells: %s at %.1f um from the mean place of %s" $name $distance $prefix]
  }
}

global_connect

set file [open $::env(RESULTS_DIR)/spare_clusters.txt w]
foreach {name x y} $clusters {
  puts $file [format "%s %.3f %.3f" $name $x $y]
}
close $file
puts "spare cells: [expr {[llength $clusters] / 3}] clusters of [expr {[llength [lindex $::spare_cluster_rows 0]] / 2 + [llength [lindex $::spare_cluster_rows 1]] / 2}] cells, flip-flops on [$::spare_clock getName]"
