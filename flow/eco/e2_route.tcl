# Scratch session: the patched top from its DEF, every net but the patch's held as special wiring with its
# shapes, and the patch's nets routed on the lowest metals that reach their pins.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_patched.def

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
set patched [split [string trim [read $file]] \n]
close $file

set file [open $::env(RESULTS_DIR)/eco_kept.txt]
set kept [split [string trim [read $file]] \n]
close $file

set held 0
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[lsearch -exact $patched [$net getName]] >= 0} {
    if {$wire ne "NULL" && [lsearch -exact $kept [$net getName]] < 0} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {$via ne "NULL"} {
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [llength $patched] nets to route"

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(RESULTS_DIR)/5_eco_routed.def
