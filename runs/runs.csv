run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
r1,2026-12-25,eqc_aperture,global placement,28.1,0,-1.8,,,5470
r1,2026-12-25,eqc_aperture,detailed placement,28.3,0,-1.8,,,5470
r2,2026-12-25,eqc_aperture,global placement,13.2,0,0.9,,,5471
r2,2026-12-25,eqc_aperture,detailed placement,26.0,0,0.9,,,5471
r3,2026-12-25,eqc_aperture,global placement,17.2,0,1.2,,,5470
r3,2026-12-25,eqc_aperture,detailed placement,27.3,0,1.0,,,5470
r4,2026-12-25,eqc_aperture,global placement,44.1,0,1.2,,,5482
r4,2026-12-25,eqc_aperture,detailed placement,40.9,0,0.5,,,5482
r4,2026-12-25,eqc_top,synthesis,,,,,,6590
r5,2026-12-25,eqc_aperture,global placement (checks only),,,,,,
r6,2026-12-25,eqc_top,global placement,-3450.2,-66114.8,5.5,,,
r7,2026-12-25,eqc_top,global placement,-116.7,-946.2,2.5,,,
r7,2026-12-25,eqc_top,detailed placement (failed: taps under partial blockages),,,,,,
r8,2026-12-25,eqc_top,global placement,-755.9,-6948.1,2.2,,,
r8,2026-12-25,eqc_top,detailed placement,-182.2,-682.4,2.0,,,7617
r9,2026-12-25,eqc_top,global placement,-844.3,-32512.7,2.1,,,
r10,2026-12-25,eqc_top,global placement,-11.8,-34.7,4.5,,,7602
r10,2026-12-25,eqc_top,detailed placement,-40.6,-180.7,4.2,18,,7607
r11,2026-12-25,eqc_top,global placement,-1.4,-1.4,6.1,,,7599
r11,2026-12-25,eqc_top,detailed placement,30.0,0,5.9,1,,7601
r12,2026-12-25,eqc_aperture,clock tree,2.5,0,10.2,,,5585
r12,2026-12-25,eqc_aperture,global route,-1.9,-7.4,10.6,0,,5601
r12,2026-12-25,eqc_aperture,detailed route,,,,0,364,5601
r13,2026-12-25,eqc_aperture,detailed route,,,,0,0,5601
r13,2026-12-25,eqc_aperture,sign-off (failed: ir 1.74%),25.8,0,10.3,0,0,5601
r14,2026-12-25,eqc_aperture,sign-off (ir 0.70%),28.0,0,10.6,0,0,5605
r15,2026-12-25,eqc_aperture,clock tree,11.2,0,7.0,,,5598
r15,2026-12-25,eqc_aperture,global route,4.2,0,10.4,0,,5618
r15,2026-12-25,eqc_aperture,detailed route,,,,0,0,5618
t1,2026-12-25,eqc_top,detailed placement (routed partition views),-2.9,-4.3,,,,
t1,2026-12-25,eqc_top,global route (crosstalk buffering on),2.4,0,9.6,5,,
t2,2026-12-25,eqc_top,global route,-4.6,-115.5,10.0,1,,
t3,2026-12-25,eqc_top,detailed placement,-18.3,-35.4,,,,
t3,2026-12-25,eqc_top,clock tree,17.7,0,10.0,,,
t3,2026-12-25,eqc_top,global route,16.7,0,10.5,2,,
t4,2026-12-25,eqc_top,global route,16.2,0,10.5,0,,
t4,2026-12-25,eqc_top,GDS,17.9,0,10.3,0,0,7994
t5,2026-12-25,eqc_top,detailed placement,14.5,0,,,,
t5,2026-12-25,eqc_top,clock tree,18.0,0,10.2,,,
t5,2026-12-25,eqc_top,global route,25.8,0,10.5,0,,
t5,2026-12-25,eqc_top,GDS,30.6,0,10.7,0,0,8036
r15,2026-12-25,eqc_aperture,sign-off (pass; ir 0.37%),26.7,0,10.9,0,0,5618
t5,2026-12-25,eqc_top,sign-off (whole run; DRC is the deck's M4.W.3 markers inside the partitions),43.8,0,10.3,0,756,8036
t6,2026-12-25,eqc_top,sign-off (whole run with --record; ir 3.53% with partition power),43.8,0,10.3,0,756,8036
r16,2026-12-25,eqc_aperture,clock tree,33.0,0,10.1,,,5578
r16,2026-12-25,eqc_aperture,global route,10.2,0,10.8,0,,5595
r16,2026-12-25,eqc_aperture,detailed route,,,,0,0,5595
r16,2026-12-25,eqc_aperture,sign-off (pass; ir 0.42%),24.8,0,9.5,0,0,5595
t7,2026-12-25,eqc_top,sign-off (whole run with --record; levels fails on the partition's older run),28.6,0,7.8,0,0,8080
r17,2026-12-25,eqc_aperture,sign-off (pass on the r16 layout; bench with the bypass models),24.8,0,9.5,0,0,5595
t8,2026-12-25,eqc_top,sign-off (pass; whole run with --record),28.6,0,7.8,0,0,8080
c1,2026-12-25,both,make signoff from a fresh clone of fefe9d3 (both pass; layouts bit for bit as r16 and t7),28.6,0,7.8,0,0,8080
r18,2026-12-25,eqc_aperture,sign-off (fail: lvs and drc on the older GDS; SLVT clock tree),28.6,0,9.8,0,0,5559
r19,2026-12-25,eqc_aperture,sign-off (pass; SLVT clock tree; ir 0.71%),28.6,0,9.8,0,0,5559
t9,2026-12-25,eqc_top,sign-off (pass; whole run with --record; flat insertion 313 ps),59.2,0,8.7,0,0,7945
c2,2026-12-25,both,make signoff from a fresh clone of ee5a842 (both pass; layouts bit for bit as r19 and t9),59.2,0,8.7,0,0,7945
r20,2026-12-25,eqc_aperture,sign-off (pass; strap pairs at row dead ends; ir 0.51%),23.3,0,9.7,0,0,5553
t10,2026-12-25,eqc_top,sign-off (fail: reg_rst_n without a port buffer; on partition r20),23.0,0,9.7,0,0,7891
t11,2026-12-25,eqc_top,sign-off (pass; port buffer on reg_rst_n; on partition r20),44.2,0,9.7,0,0,7907
c3,2026-12-25,both,release 1.0: clean build of 2c1fa64; make signoff and --release pass at both levels; checks 8 of 8,44.2,0,9.7,0,0,7907
e1a,2026-12-25,eqc_top_e1,ECO routed (fail: setup -1.2 ps on the read multiplexer; one repair round),-1.2,-1.2,10.3,,,
e1b,2026-12-25,eqc_top_e1,ECO routed (fail: frozen placement; 52 released cells resized and moved),44.2,0,10.1,0,,
e1c,2026-12-25,eqc_top_e1,ECO routed (fail: frozen placement; 19 released cells shifted by the repairs),,,,0,,
e1d,2026-12-25,eqc_top_e1,ECO routed (timing and frozen pass; equiv fails on 6 read-data bits; legs -6.7 ps),44.2,0,10.1,0,,
e1e,2026-12-25,eqc_top_e1,ECO global route (new sinks spread on released leaves: released hold -2.0 ps),,,-2.0,,,
e1f,2026-12-25,eqc_top_e1,sign-off (all checks pass but record; own leaf buffers; reuse by the layout's functions),44.1,0,10.1,0,0,7951
e1g,2026-12-25,eqc_top_e1,ECO detailed route (fail: 97 violations with 4016 leg nets held),,,,,97,
e1h,2026-12-25,eqc_top_e1,ECO detailed route (fail: 70 violations with 3204 leg data nets held),,,,,70,
c4,2026-12-26,both and revision 2,release 1.1: clean build of 054ac21; --release passes for eqc_aperture eqc_top eqc_top_e1; make signoff failed eqc_top_e1 (no cases; fixed); checks 9 of 9 and 9 of 10,44.1,0,10.1,0,0,7951
g1,2026-12-26,eqc_aperture_g11,sign-off slack and electrical (pass at 908 ps; routed utilization 56.3%),16.5,0,10.2,0,,5708
g1,2026-12-26,eqc_top_g11,sign-off slack and electrical (pass at 908 ps; on partition g1),22.8,0,9.7,0,,
g1a,2026-12-26,eqc_aperture_g11,detailed route (synthesis for area: routed utilization 56.1%; not kept),,,,0,,5688
g2,2026-12-26,eqc_aperture_g11,sign-off without function checks (22 pass; synthesis at high effort; utilization 55.3%),22.8,0,9.6,0,0,5608
g2,2026-12-26,eqc_aperture_g11,sign-off (pass; whole run with --record),22.8,0,9.6,0,0,5608
g2,2026-12-26,eqc_top_g11,sign-off (fail: lvs; top built on release 1.0's partition views),,,,0,,
g2,2026-12-26,eqc_top_g11,sign-off (pass; whole run with --record; top rebuilt on the G11 partition; ir 1.43%),28.3,0,8.6,0,0,
g2,2026-12-26,both g11,project checks (fail: flat timing -9.13 ps in the partition; 9 of 10),-9.1,-145.3,8.7,,,
g3,2026-12-26,eqc_aperture_g11,sign-off without drc and mutants (pass; 25 ps setup margin; --record),43.8,0,9.6,0,,5610
g3,2026-12-26,both g11,project checks (pass; 10 of 10; flat +12.9 ps),12.9,0,9.0,,,
g3,2026-12-26,eqc_aperture_g11,sign-off (pass; whole run with --record),43.8,0,9.6,0,0,5610
g3,2026-12-26,eqc_top_g11,sign-off without drc mutants gatesim coverage rtl (24 pass; --record; ir 1.42%),21.5,0,9.0,0,,
c5,2026-12-26,all five configurations,release 1.2: clean build of b692bff; --release passes for eqc_aperture eqc_top eqc_top_e1 eqc_aperture_g11 eqc_top_g11; checks 9 of 9 10 of 10 and 9 of 10,21.5,0,9.0,0,0,
ci,2026-12-26,all,make ci in a fresh clone of 40107f3 with an empty HOME (18 of 18; 12.2 min),,,,,,
s1,2026-12-26,eqc_aperture_g11s,sign-off (pass; whole run with --record; 24 spare clusters),41.7,0,8.9,0,0,5125
s1,2026-12-26,eqc_top_g11s,sign-off (pass; whole run with --record; 40 spare clusters; ir 1.42%),33.9,0,9.8,0,0,8206
s1,2026-12-26,both g11s,project checks (pass; 11 of 11; flat +26.3 ps),26.3,0,9.5,,,
e2a,2026-12-26,eqc_top_g11s_e2,first ECO on the first base (setup -37.25 ps on access_addr to read_data[0]; spare 34 um off),-37.3,-37.3,,,0,
e2a,2026-12-26,eqc_top_g11s_e2,first whole run (fail: equiv read_data[9] and gatesim train_ended; reset copy with an address term),,,,,,
e2a,2026-12-26,eqc_top_g11s_e2,sign-off (pass; whole run with --record; 11 spares; 27 nets rerouted; 0 cells added removed moved resized),33.9,0,9.8,0,0,8206
c6,2026-12-26,all eight configurations,release 1.3: clean build of da93f4a; --release passes for all eight; checks 9 of 9 9 of 10 10 of 10 11 of 11 12 of 12,33.9,0,9.8,0,0,
ci,2026-12-26,all,make ci in a fresh clone of da93f4a with an empty HOME (22 of 22; 13.4 min),,,,,,
m1,2026-12-27,eqc_aperture_g11s,sign-off (pass; whole run; partition of G11's base built again; figures equal to s1),41.7,0,8.9,0,0,
m1,2026-12-27,eqc_top_r3,sign-off (pass; whole run with --record; revision 3's top with the register port's reset mend; checks 12 of 12),29.5,0,9.3,0,0,8193
m1,2026-12-27,eqc_top eqc_top_e1 eqc_top_g11 eqc_top_g11s,crossings only (open; rst_n into u_core_state unlisted; rows in signoff/pending),,,,,,
m1,2026-12-27,eqc_aperture_g11s eqc_top_r3,release runs (pass; --release; record 19 of 19 and 20 of 20),29.5,0,9.3,0,0,
ci,2026-12-27,all,make ci in a fresh clone of 511c034 with an empty HOME (25 of 25; 16.9 min); the clone rebuilt revision 3's top to the same DEF netlist and SPEF,,,,,,
ci,2026-12-27,all,make ci in a fresh clone of 53453f5 with an empty HOME (25 of 25; 16.4 min),,,,,,
