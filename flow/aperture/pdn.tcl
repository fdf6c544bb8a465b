# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins, which the top
# joins from its M7 straps, so nothing of the grid lies above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Rows that start beside a memory, and the rows' east ends, lie up to 3.35 um of rail from the first strap and
# are fed from that side alone. On the rows east of the spectra memory a large clock buffer stood at such an
# end and set the partition's peak drop (4.95 mV, run r19). One strap pair at each such end feeds it from
# the grid: east of the spectra memory, east of the west weight memory, and at the core's east edge.
foreach offset {72.84 8.37 100.248} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories. Each draws several milliwatts, which the drop analysis feeds in at its centre, and its M4 supply
# bars are thin: with only the 5.4 um straps crossing them, the weight memories dropped 12 mV. M5 straps every
# 0.54 um join every bar to the M6 straps above and stay clear of the pin edge on either side. They keep the
# core straps' width, because wider ones land on the bars with M4 pads 0.096 um high, which the layout rules
# forbid once the memory's own empty cell no longer covers them.
define_pdn_grid -name weights -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid weights -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.6 -number_of_straps 10
add_pdn_connect -grid weights -layers {M4 M5}
add_pdn_connect -grid weights -layers {M5 M6}

define_pdn_grid -name spectra -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid spectra -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.6 -number_of_straps 14
add_pdn_connect -grid spectra -layers {M4 M5}
add_pdn_connect -grid spectra -layers {M5 M6}
