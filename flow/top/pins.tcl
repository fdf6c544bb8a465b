set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($unit)}]
set die_y0 [expr {[$die yMin] / double($unit)}]
set die_x1 [expr {[$die xMax] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]

# North and south pins stand on M5 tracks clear of the top's M5 straps (0.12 um at 0.3 um past the core's
# edge and 0.192 um further, every 5.4 um); east pins stand on M4, which carries no strap.
set ::top_pins [dict create \
  M5 [dict create offset 0.012 pitch 0.048 strap_offset [expr {$core_x0 + 0.3}] strap_pitch 5.4 strap_span 0.312] \
  M4 [dict create offset 0.012 pitch 0.048 strap_offset 0 strap_pitch 0 strap_span 0]]
set ::top_pins_taken {}

proc top_pin_track {layer position} {
  dict with ::top_pins $layer {}
  set track [expr {round(($position - $offset) / $pitch)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set centre [expr {$offset + $candidate * $pitch}]
      if {[list $layer $candidate] in $::top_pins_taken} {
        continue
      }
      if {$strap_pitch > 0} {
        set phase [expr {fmod($centre - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
        if {$phase < $strap_span + 0.1 || $phase > $strap_pitch - 0.1} {
          continue
        }
      }
      lappend ::top_pins_taken [list $layer $candidate]
      return $centre
    }
  }
  error "pin placement: no free $layer track near $position"
}

proc top_place_pin {name layer x y} {
  if {$layer eq "M5"} {
    set x [top_pin_track M5 $x]
    set size {0.024 0.384}
  } else {
    set y [top_pin_track M4 $y]
    set size {0.384 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# the bits of a bus from bit 0 up, or the port itself
proc top_bus {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {[llength $bits]} {
    return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin placement: no port $name"
  }
  return [list $name]
}

# Samples and the partitions' scan chains, the ports whose net joins one partition pin alone: each stands on
# the partition's outer edge, straight beyond that pin.
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {[$inst getOrient] eq "MX" ? $die_y0 : $die_y1}]
  top_place_pin [$bterm getName] M5 $x $y
  lappend placed [$bterm getName]
}

# Clock, on the north edge in the middle of the channel between u_ap1 and u_ap2, where the trunk runs down
# to the spine's centre.
set west [[$block findInst u_ap1] getBBox]
set east [[$block findInst u_ap2] getBBox]
top_place_pin clk M5 [expr {([$west xMax] + [$east xMin]) / 2.0 / $unit}] $die_y1
lappend placed clk

# East edge, in the spine's height, from north to south: soft symbols, register port, resets and test
# controls, and the top's own scan chains.
set spine_y0 [expr {[[[$block findInst u_ap4] getBBox] yMax] / double($unit)}]
set spine_y1 [expr {[[[$block findInst u_ap0] getBBox] yMin] / double($unit)}]
set east_ports {}
foreach name {sym_valid sym_i sym_q reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata \
    rst_n test_mode scan_en} {
  lappend east_ports {*}[top_bus $block $name]
}
for {set bit 39} {$bit >= 32} {incr bit -1} {
  lappend east_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set spacing 0.192
set y [expr {($spine_y0 + $spine_y1) / 2 + ([llength $east_ports] - 1) * $spacing / 2}]
if {$y > $spine_y1 || $y - [llength $east_ports] * $spacing < $spine_y0} {
  error "pin placement: [llength $east_ports] east pins do not fit in the spine"
}
foreach name $east_ports {
  top_place_pin $name M4 $die_x1 $y
  lappend placed $name
  set y [expr {$y - $spacing}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pin placement: no place for [join $unplaced {, }]"
}
puts "pin placement: [llength $placed] pins, [llength $east_ports] of them on the east edge"
