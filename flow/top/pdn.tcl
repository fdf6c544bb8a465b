# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows take M1 and M2 rails and M5 and M6 straps as in a partition; these stop at the partitions,
# which occupy M1 to M6. M7 straps cross the partitions and the spine alike, and the M8 and M9 mesh above
# them carries the die's current and holds the supply pins. Each partition draws 65 mA through its M6 pins:
# the thin M7 straps set most of the drop, so they stand every 5.4 um (a fifth of M7's tracks, where the
# top's routing takes 1%), and M8, which carries no signals, takes its widest straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts need 0.045 um of spacing and V8 cuts 0.057 um, more than the vias that pdngen picks by default.
# The M6 to M7 arrays are spaced in both directions, since the default arrays put V6 cuts 0.034 um apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply straps join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eqc_aperture \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
