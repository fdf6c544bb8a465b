set block [ord::get_db_block]
set unit [[$block getDb] getDbuPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($unit)}]
set die_y0 [expr {[$die yMin] / double($unit)}]
set die_x1 [expr {[$die xMax] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set width [expr {$die_x1 - $die_x0}]

set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_spacing 8
set ::strap_offset [expr {$core_x0 + 0.3}]
set ::strap_pitch 5.4
set ::strap_span 0.312
set ::taken {}

# the bits of a bus from bit 0 up, or the port itself
proc bus {block name} {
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

proc free_track {x} {
  set track [expr {round(($x - $::pin_track_offset) / $::pin_track_pitch)}]
  while {1} {
    set center [expr {$::pin_track_offset + $track * $::pin_track_pitch}]
    set phase [expr {fmod($center - $::strap_offset + $::strap_pitch, $::strap_pitch)}]
    if {$phase > $::strap_span + 0.1 && $phase < $::strap_pitch - 0.1 && $track ni $::taken} {
      return $track
    }
    incr track
  }
}

# ports in order from west to east, centred on x
proc place_row {ports x y} {
  set span [expr {([llength $ports] - 1) * $::pin_spacing * $::pin_track_pitch}]
  set track [free_track [expr {$x - $span / 2}]]
  foreach port $ports {
    set track [free_track [expr {$::pin_track_offset + $track * $::pin_track_pitch}]]
    lappend ::taken $track
    place_pin -pin_name $port -layer M5 -location [list [expr {$::pin_track_offset + $track * $::pin_track_pitch}] $y] \
      -pin_size {0.024 0.384} -force_to_die_boundary
    incr track $::pin_spacing
  }
}

# Positions are for the native orientation; the south row is flipped about X and keeps them. Pins stand
# on M5 tracks clear of the M5 supply straps.

# north (outer) edge: samples, and each chain's pins over its stripe
place_row [concat [bus $block smp_valid] [bus $block smp_i] [bus $block smp_q]] [expr {$die_x0 + 0.5 * $width}] $die_y1
set chains [bus $block scan_in]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set x [expr {$die_x0 + ($chain + 0.5) * $width / [llength $chains]}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x $die_y1
}

# south (spine) edge: each half of the leg beside its weight macro, the clock in the middle
set leg [bus $block spec_data]
set half [expr {[llength $leg] / 2}]
place_row [lrange $leg 0 [expr {$half - 1}]] [expr {$die_x0 + 0.2 * $width}] $die_y0
place_row [concat [bus $block err_valid] [bus $block err_slot] [bus $block err_data]] [expr {$die_x0 + 0.38 * $width}] $die_y0
place_row [concat [bus $block frame_start] [bus $block frame_adapt] [bus $block frame_slot] [bus $block rst_n] \
  [bus $block clk] [bus $block scan_en] [bus $block cfg_enable] [bus $block cfg_adapt] [bus $block cfg_mu] \
  [bus $block cfg_winit] [bus $block spec_valid] [bus $block ap_active] [bus $block ap_sat]] \
  [expr {$die_x0 + 0.5 * $width}] $die_y0
place_row [lrange $leg $half end] [expr {$die_x0 + 0.82 * $width}] $die_y0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![lindex [$bterm getFirstPinLocation] 0]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pin placement: no place for [join $unplaced {, }]"
}
