# a picture of a placed or routed DEF: DEF and IMAGE, with the kit's LEFs under FLOW_HOME, any hardened
# blocks' in BLOCK_LEFS, the supply nets left out where SUPPLIES is 0, and RESOLUTION in um a pixel (0.1)
# BLOCK_DEFS (master=def ...) draws the macros of each hardened block's own DEF into every instance of it,
# and CLOCK_TREE=1 marks the clock tree over grey routing, which needs the viewer started with its GUI;
# NEW_AGAINST=def marks the cells that this DEF has and that one lacks, over grey routing, MARK, MARK_ALSO
# and MARK_NETS mark cells and nets (below), and AREA ("x1 y1 x2 y2" in um) draws that window alone
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef/fakeregfile_32x46.lef
read_lef $lef/fakeregfile_128x64.lef
foreach block [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $block
}
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# macros inside hardened blocks
set copies {}
set flips {N {0 0} FN {1 0} FS {0 1} S {1 1} R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
set orients {{0 0} R0 {1 0} MY {0 1} MX {1 1} R180}
foreach entry [expr {[info exists ::env(BLOCK_DEFS)] ? $::env(BLOCK_DEFS) : ""}] {
  lassign [split $entry =] name path
  set parent [$db findMaster $name]
  if {$parent eq "NULL"} {
    error "BLOCK_DEFS names $name, which no LEF defines"
  }
  set macros {}
  set units 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {![regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> instance master x y orient]} continue
    set macro [$db findMaster $master]
    if {$macro ne "NULL" && [$macro getType] eq "BLOCK"} {
      lappend macros $instance $macro $x $y $orient
    }
  }
  close $file
  if {$units == 0 || [llength $macros] == 0} {
    error "$path has no UNITS line or no placed macro"
  }
  set scale [expr {double($dbu) / $units}]

  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    set orient [$inst getOrient]
    if {![dict exists $flips $orient]} {
      error "[$inst getName] is placed $orient, which the picture does not turn"
    }
    lassign [dict get $flips $orient] parent_x parent_y
    set box [$inst getBBox]
    foreach {instance macro x y macro_orient} $macros {
      if {![dict exists $flips $macro_orient]} {
        error "$instance in $path is placed $macro_orient, which the picture does not turn"
      }
      lassign [dict get $flips $macro_orient] flip_x flip_y
      set width [$macro getWidth]
      set height [$macro getHeight]
      set x [expr {round($x * $scale)}]
      set y [expr {round($y * $scale)}]
      if {$parent_x} { set x [expr {[$parent getWidth] - $x - $width}] }
      if {$parent_y} { set y [expr {[$parent getHeight] - $y - $height}] }
      set copy [odb::dbInst_create $block $macro "[$inst getName]/$instance"]
      $copy setOrient [dict get $orients [list [expr {$parent_x ^ $flip_x}] [expr {$parent_y ^ $flip_y}]]]
      $copy setLocation [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]
      $copy setPlacementStatus FIRM
      lappend copies [$copy getName]
      incr count
    }
  }
  if {$count == 0} {
    error "no instance of $name to draw its macros into"
  }
  puts "drew $count macros into the instances of $name"
}

set options {}
if {[llength $copies] > 0} {
  lappend options -display_option {Misc/Instances/Blockages false}
  if {[gui::enabled]} {
    foreach name $copies {
      gui::highlight_inst $name 2
    }
  }
}
if {[info exists ::env(SUPPLIES)] && !$::env(SUPPLIES)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# clock tree: every driver of a clock net, and the nets between them, over routing in shades of grey
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  if {![gui::enabled]} {
    error "CLOCK_TREE needs the viewer started with its GUI"
  }
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  if {[dict size $drivers] == 0} {
    error "$::env(DEF) has no net of USE CLOCK"
  }
  foreach name [dict keys $drivers] {
    gui::highlight_inst $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $drivers [[$iterm getInst] getName]]} {
        gui::highlight_net [$net getName] 1
        break
      }
    }
  }
  puts "marked [dict size $drivers] clock tree cells"
  set shade 0x30
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      gui::set_display_controls Layers/[$layer getName] color [format "#%02x%02x%02x" $shade $shade $shade]
      incr shade 10
    } elseif {[$layer getType] eq "CUT"} {
      gui::set_display_controls Layers/[$layer getName] visible false
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      gui::highlight_inst [$inst getName] 2
    }
  }
  lappend options -display_option {Misc/Instances/Names false}
}

# cells added since another layout: an ECO's
if {[info exists ::env(NEW_AGAINST)]} {
  if {![gui::enabled]} {
    error "NEW_AGAINST needs the viewer started with its GUI"
  }
  set released {}
  set file [open $::env(NEW_AGAINST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM)} $line -> instance master]} {
      dict set released $instance 1
    }
  }
  close $file
  if {[dict size $released] == 0} {
    error "$::env(NEW_AGAINST) holds no placed cell"
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [$inst getSourceType] ne "DIST"} {
      gui::highlight_inst [$inst getName] 0
      incr added
    }
  }
  puts "marked $added cells that $::env(NEW_AGAINST) lacks"
  set shade 0x30
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      gui::set_display_controls Layers/[$layer getName] color [format "#%02x%02x%02x" $shade $shade $shade]
      incr shade 10
    } elseif {[$layer getType] eq "CUT"} {
      gui::set_display_controls Layers/[$layer getName] visible false
    }
  }
  lappend options -display_option {Misc/Instances/Names false}
}

# cells by name pattern (MARK, spares say) and a second set (MARK_ALSO) in another colour, with the nets
# that MARK_NETS lists one a line, over grey routing where GREY_ROUTING is 1
if {[info exists ::env(MARK)] || [info exists ::env(MARK_ALSO)] || [info exists ::env(MARK_NETS)]} {
  if {![gui::enabled]} {
    error "MARK, MARK_ALSO and MARK_NETS need the viewer started with its GUI"
  }
  foreach {variable group} {MARK 0 MARK_ALSO 4} {
    if {![info exists ::env($variable)]} {
      continue
    }
    set marked 0
    foreach inst [$block getInsts] {
      foreach pattern $::env($variable) {
        if {[string match $pattern [$inst getName]]} {
          gui::highlight_inst [$inst getName] $group
          incr marked
          break
        }
      }
    }
    if {!$marked} {
      error "$variable matches no cell"
    }
    puts "marked $marked cells of $variable"
  }
  if {[info exists ::env(MARK_NETS)]} {
    set file [open $::env(MARK_NETS)]
    foreach name [split [string trim [read $file]] \n] {
      if {[$block findNet $name] eq "NULL"} {
        error "MARK_NETS names $name, which the DEF lacks"
      }
      gui::highlight_net $name 1
    }
    close $file
  }
  lappend options -display_option {Misc/Instances/Names false}
}
if {[info exists ::env(GREY_ROUTING)] && $::env(GREY_ROUTING)} {
  set shade 0x30
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      gui::set_display_controls Layers/[$layer getName] color [format "#%02x%02x%02x" $shade $shade $shade]
      incr shade 10
    } elseif {[$layer getType] eq "CUT"} {
      gui::set_display_controls Layers/[$layer getName] visible false
    }
  }
}

set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -area $area -resolution $resolution {*}$options $::env(IMAGE)
