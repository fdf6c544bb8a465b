source $::env(SCRIPTS_DIR)/load.tcl

# the routed top of the base with spare cells, and the patch with the base's net names
read_db $::env(ECO_START)/6_final.odb

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a spare gate is free while its output drives nothing, a spare flip-flop while its D is on a tie cell
proc spare_free {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    set driver [driver_of [$data getNet]]
    return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "tielo"} {
    dict lappend spares $kind $inst
  }
}

# The patch's gates are taken in turn, each on the free spare of its kind nearest the mean place of the
# cells it joins: the drivers of its released inputs, the register it drives, and the spares already taken
# for the patch nets it reads or feeds.
set file [open $::env(ECO_PATCH)]
set gates {}
foreach line [split [string trim [read $file]] \n] {
  lappend gates $line
}
close $file

set taken {}
set patch_net {}
set log [open $results/eco_changes.txt w]

# highest routing level of a net's wiring
proc top_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# Of the released nets of a signal's function, the one driven nearest the spare, among those whose wiring
# keeps below ECO_MAX_LAYER when there are such: the scratch session routes a net that gains a pin again,
# on the patch's layers, so a net that reaches higher would change those masks too.
set ::top_allowed [[[[ord::get_db] getTech] findLayer $::env(ECO_MAX_LAYER)] getRoutingLevel]
proc released_net {alternatives near} {
  set best ""
  foreach name [split $alternatives |] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: no released net $name"
    }
    set driver [driver_of $net]
    set place [expr {$driver eq "" ? $near : [centre [$driver getInst]]}]
    set length [distance $place $near]
    if {[top_level $net] > $::top_allowed} {
      set length [expr {$length + 1e9}]
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $net]
    }
  }
  return [lindex $best 1]
}

proc anchor_of {gate} {
  global block taken
  set points {}

  # a gate that takes a register's D sits between that register and the old driver of its D
  foreach field [lrange $gate 2 end] {
    lassign [split $field =] key value
    if {$key eq "drives"} {
      lassign [split $value /] register pin
      set inst [$block findInst $register]
      set driver [driver_of [[$inst findITerm $pin] getNet]]
      set near [centre $inst]
      if {$driver ne ""} {
        set near [list [expr {([lindex $near 0] + [lindex [centre [$driver getInst]] 0]) / 2}] \
          [expr {([lindex $near 1] + [lindex [centre [$driver getInst]] 1]) / 2}]]
      }
      return $near
    }
  }
  foreach field [lrange $gate 2 end] {
    lassign [split $field =] key value
    if {$key eq "drives"} {
      set register [lindex [split $value /] 0]
      lappend points [centre [$block findInst $register]]
    } elseif {[string match new:* $value]} {
      set source [string range $value 4 end]
      if {[dict exists $taken $source]} {
        lappend points [centre [dict get $taken $source]]
      }
    } elseif {$key ni {register}} {
      set net [$block findNet [lindex [split $value |] 0]]
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend points [centre [$driver getInst]]
      }
    }
  }
  if {![llength $points]} {
    foreach inst [$block getInsts] {
      if {[string match u_regs.* [$inst getName]]} {
        lappend points [centre $inst]
      }
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# gates whose inputs are all released go first, so that the rest can follow the spares already taken
set order {}
foreach gate $gates {
  if {![string match *new:* $gate]} {
    lappend order $gate
  }
}
foreach gate $gates {
  if {[string match *new:* $gate]} {
    lappend order $gate
  }
}

foreach gate $order {
  set kind [lindex $gate 0]
  set output [lindex $gate 1]
  set near [anchor_of $gate]
  set best ""
  foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
    if {![spare_free $inst] || [lsearch -exact [dict values $taken] $inst] >= 0} {
      continue
    }
    set length [distance [centre $inst] $near]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $output"
  }
  set inst [lindex $best 1]
  dict set taken $output $inst
  $inst setDoNotTouch 0
  puts $log [format "spare %s %s %s at %.3f %.3f, %.1f um from the place of its connections" $output $kind \
    [$inst getName] {*}[lmap value [centre $inst] {um $value}] [um [lindex $best 0]]]
}

# Connections. A flip-flop's QN already drives its chain; a gate's output takes a new net. Every input
# leaves its tie net for a released net or a patch net.
foreach gate $order {
  set output [lindex $gate 1]
  set inst [dict get $taken $output]
  if {[lindex $gate 0] eq "dff"} {
    dict set patch_net $output [[$inst findITerm QN] getNet]
  } else {
    set net [odb::dbNet_create $block eco_$output]
    [$inst findITerm Y] connect $net
    dict set patch_net $output $net
  }
}
set touched {}
set lost {}
foreach gate $order {
  set output [lindex $gate 1]
  set inst [dict get $taken $output]
  foreach field [lrange $gate 2 end] {
    lassign [split $field =] pin value
    if {$pin in {drives register}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      dict set lost [$old getName] 1
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    if {[string match new:* $value]} {
      set net [dict get $patch_net [string range $value 4 end]]
    } else {
      set net [released_net $value [centre $inst]]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    puts $log "pin [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]\
      (wiring up to level [top_level $net])"
  }
  foreach field [lrange $gate 2 end] {
    lassign [split $field =] key value
    if {$key ne "drives"} {
      continue
    }
    lassign [split $value /] register pin
    set iterm [[$block findInst $register] findITerm $pin]
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    dict set lost [$old getName] 1
    $iterm disconnect
    $iterm connect [dict get $patch_net $output]
    puts $log "pin $register/$pin [$old getName] -> [[dict get $patch_net $output] getName]"
  }
}
foreach output [dict keys $patch_net] {
  dict set touched [[dict get $patch_net $output] getName] 1
}
close $log

# Nets whose pins changed, routed in the scratch session. A released net that only gains pins keeps its
# wiring there, though the router may still rewire it (run e2a).
set file [open $results/eco_nets.txt w]
set kept_file [open $results/eco_kept.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
  set net [$block findNet $name]
  if {![dict exists $lost $name] && ![string match eco_* $name] && [$net getWire] ne "NULL"} {
    puts $kept_file $name
  }
}
close $file
close $kept_file
puts "eco: [dict size $taken] spares used, [dict size $touched] nets to route"

write_def $results/5_eco_patched.def
write_verilog $results/5_eco_patched.v
