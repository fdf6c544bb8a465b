set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]
set faults {}

# constraints that match nothing: the written constraints are read once more with every query watched
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched_QUERY -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY [lindex $args end]"
    }
    return $found
  }]
}
read_sdc $::env(TIMING_CONSTRAINTS)
foreach query $queries {
  rename ::$query {}
  rename ::watched_$query ::$query
}
foreach query $::unmatched {
  lappend faults "constraint matches nothing: $query"
}

# unconstrained endpoints
sta::with_output_to_variable text {check_setup -unconstrained_endpoints}
foreach line [split $text \n] {
  if {[regexp -nocase {unconstrained} $line]} {
    lappend faults "timing: [string trim $line]"
  }
}

# macros: placed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[$block getDb] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro [$inst getName] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin of every instance on a supply net, and each grid in one piece with pins of its
# own; cells sit on rows only after legalization, so the grid is checked as at the floorplan
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![llength [$net getBTerms]]} {
      lappend faults "supply net [$net getName] has no pins"
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply net [$net getName]: $message"
    }
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "placement check: $fault"
  }
  error "placement check: [llength $faults] faults after global placement"
}
puts "placement check: constraints, endpoints, macros and supplies are clean"

# global placement for the checks
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
