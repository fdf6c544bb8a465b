# the patched top with the patch's wiring spliced in, as the routed database of the flow's final stages
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_spliced.def
write_db $::env(RESULTS_DIR)/5_route.odb
