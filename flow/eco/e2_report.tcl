# Length, layers and worst setup and hold slack of each net that NETS lists, on the final layout of the run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file

set out [open $::env(REPORT) w]
puts $out [format "%-24s %9s  %-22s %10s %10s" net "length um" layers "setup ps" "hold ps"]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "report: no net $name"
  }
  set layers {}
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($unit)}]
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  set setup ""
  set hold ""
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    foreach {kind property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && ([set $kind] eq "" || $value < [set $kind])} {
        set $kind $value
      }
    }
  }
  set setup [expr {$setup eq "" ? "-" : [format %.1f $setup]}]
  set hold [expr {$hold eq "" ? "-" : [format %.1f $hold]}]
  puts $out [format "%-24s %9.1f  %-22s %10s %10s" $name $length [join [lsort $layers] ,] $setup $hold]
}
close $out
