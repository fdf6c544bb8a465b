# Corvallis-EQC

Corvallis-EQC is the eight-aperture frequency-domain equalizer combiner of a coherent
free-space optical ground terminal. Each of eight telescope apertures feeds a partition
(`eqc_aperture`) that equalizes its channel with a 64-bin overlap-save block LMS filter. The
top (`eqc_top`) sums the eight spectra, transforms the sum back to time, slices QPSK at two
samples per symbol and returns the transformed error to every partition. It sends one 8-bit
I/Q soft symbol every two cycles (500 MBd) at 1.0 GHz, and is set up through a
request/acknowledge register port on its own clock. It is built in ASAP7 as eight copies of the
hardened partition, with 24 register-file macros, along a spine that holds the top.

![routed top](doc/images/top_routed.png)

The routed top (run t11, drawn by `flow/scripts/picture.tcl`): eight partitions in two rows, the
south row flipped, each with its three register files, and the spine with the combiner, inverse
transform, slicer and error transform between them. The soft output and register port are on
the east edge.

Three revisions and two speed grades stand side by side. Release 1.0 is revision 1. Release 1.1 is
revision 2, which ends training on its own (change E1) and is made as an ECO on the routed top of
release 1.0. Release 1.2 adds speed grade G11: revision 2 at 1.1 GHz, both levels built again in
release 1.0's outline, pins and port budgets. Release 1.3 adds G11's base with spare cells at both
levels, and revision 3 (change E2, an end-of-training flag) made on its routed top in the metal
layers alone. Release 1.4 is revision 3 with a mend of the register port's handling of the core
reset, a top of its own on the base's partition. Releases 1.0 to 1.3 carry that defect.

## Release 1.4

**Release 1.4 is revision 3 with the register port's reset mend, built from the sources of commit
1075dfe.** Releases 1.0 to 1.3 carry a defect of the register port. Its view of the core reset was
cleared by `rst_n` without a `reg_clk` edge and fed several of its flip-flops, so a fall of `rst_n`
inside the setup window of the edge that raises `reg_ack` could leave them disagreeing. The port
could then acknowledge with its request still high, so that after the reset the core carried out
the access that the master had put on the port next and no further request was answered, or wait
for ever with its request low (`doc/integration.rst`, Register port and the core reset). In
release 1.4 `rst_n` reaches the port as data: its release through the two-stage synchronizer
`u_core_state`, and its assertion into the acknowledge flip-flop alone, whose output every other
flip-flop of the port follows one edge later (`r3/rtl.patch`; `doc/specification.rst`, Resets).
`reg_ack` rises at the same edges as before and at no `reg_clk` edge of the reset, and the locked
testbench passes unchanged.

Revision 3's top is now a layout of its own, from synthesis to GDS (`make GRADE=r3 top-gds`,
configuration `eqc_top_r3`), on the partition of G11's base and with that base's floorplan, pins,
settings and spare clusters. Release 1.3's metal-only ECO has left the build and CI: its make rules,
gate list and scripts stay in the tree (`e2/eco.mk`, `e2/patch.txt`, `flow/eco/e2_*`) and run at
commit 1105489, with the sign-off configuration `eqc_top_g11s_e2` of that commit. Releases 1.0 to
1.3 keep their sources and build as before.

![routed revision 3 top](doc/images/top_routed_r3.png)

Revision 3's routed top of release 1.4 (run m1, `make GRADE=r3 top-routed-picture`), on the
partitions of G11's base.

`tests/reg_port_reset_tb.sv` runs two copies of the top with `rst_n` falling 5 ps after and 5 ps
before each `reg_clk` edge of an access, puts every mix of the flip-flops that differ into the
first, and requires one acknowledge with the right data, no unrequested access and the next
request served (`doc/verification.rst`, Register port and the core reset). It fails 16 of 48
scenarios without the mend (`make port-reset-bench-fails`) and passes 38 of 38 with it (`make
port-reset-bench`). The crossing check now sees the assertion: every top configuration's reset
scheme covers `u_core_reset` and `u_port_reset` alone, and `eqc_top_r3` lists `rst_n` into
`u_core_state` as a synchroniser and into the acknowledge flip-flop as an entry of its own. On G11's
base that configuration fails (`make r3-crossings-unmended-fails`), and on the layouts of releases
1.0 to 1.3 each configuration's crossing check fails on `rst_n` into `u_core_state`, a row of
`signoff/pending` for each.

Run m1 (`runs/m1.rst`) built the partition of G11's base and revision 3's top from commit 1075dfe,
and `eqc_aperture_g11s` and `eqc_top_r3` gave SIGNOFF PASS in whole runs, the top with `--record`,
and again in their release runs (`--release`). The project's checks passed 12 of 12 on revision
3's layout. A fresh clone of commit 511c034 built both again to the same DEFs, netlists, SPEF and
timing views (the GDS equal in size), `make ci` passed 25 of 25 there with an empty HOME in 16.9
minutes, and `make handoff` wrote all 68 views, `eqc_top_r3.*` among them. `make ci` passed 25 of
25 again in a fresh clone of commit 53453f5, which holds every change to a build input, in
16.4 minutes.

- **Closed:** every target of the specification on revision 3's top at 908 ps and every locked
  limit of `eqc_top_g11`, which `eqc_top_r3` includes unchanged; the crossing check with the
  assertion in view; the port bench and its failing case; the project's checks (12 of 12).
- **Open:** the crossing rows of releases 1.0 to 1.3 (`eqc_top`, `eqc_top_e1`, `eqc_top_g11`,
  `eqc_top_g11s` in `signoff/pending`), whose layouts are frozen with the defect, so their whole
  runs can give no better than SIGNOFF OPEN and their release runs fail (only their crossing
  checks were run here); and `e1-leg-changes`, unchanged since release 1.1. Release 1.3's ECO
  layout was not run again.
- **Checked in part:** the crossing check lists the acknowledge flip-flop's capture of `rst_n` and
  would list any other flip-flop that the assertion reaches, but it verifies no single-stage
  capture (its synchroniser scheme needs two stages), so that entry stands on its reason and on
  the port bench. The bench models a fall in a setup window as either value on each flip-flop,
  not as a value unknown into the next edge, at one `reg_clk` ratio and phase. One new mutant
  survives at the top, in the port's read-data hold path, where the interface specifies nothing
  (`doc/verification.rst`). DRC is sampled and one seed was run.

| target | specification | base with spares | run | revision 3, release 1.4 | run |
|---|---|---|---|---|---|
| core clock | G11 at most 909 ps | 908 ps | s1, c6 | 908 ps | m1 |
| sign-off, whole run | SIGNOFF PASS | both levels | s1, c6 | both levels | m1 |
| partition, setup (SS) / hold (FF) | 30 ps and 8 ps uncertainty, 5% OCV | +41.7 / +8.9 ps | s1, c6 | +41.7 / +8.9 ps (the base's) | m1 |
| top, setup (SS) / hold (FF) | as above | +33.9 / +9.8 ps | s1, c6 | +29.5 / +9.3 ps | m1 |
| flat timing, setup (SS) / hold (FF) | no negative slack | +26.3 / +9.5 ps | s1, c6 | +25.7 / +9.3 ps | m1 |
| skew across both levels (SS) | 100 ps at most | 35.5 ps | s1, c6 | 39.2 ps | m1 |
| partition utilization | 54% within 2 | 55.8% | s1, c6 | 55.8% | m1 |
| die area, partition / top | 11,030 / 115,000 um² | 11,025.6 / 114,988 um² | s1, c6 | 11,025.6 / 114,988 um² | m1 |
| SLVT share, partition / top | 32% at most | 12.7% / 8.8% | s1, c6 | 12.7% / 7.5% | m1 |
| idle standard-cell power | 15% of full load at most | 2.8% | s1, c6 | 2.7% | m1 |
| static IR drop, top | 2.25% | 1.42% | s1, c6 | 1.42% | m1 |
| legs | equal, at most three stations | three on every leg | s1, c6 | three on every leg | m1 |
| pin table | release 1.0's | equal at both levels | s1, c6 | equal at both levels | m1 |
| scan | every chain shifts on its clock | 40 chains | s1, c6 | 40 chains, 82 on `reg_clk` | m1 |
| spares | clusters fixed, tied, clocked, on chains | 24 a partition, 40 at the top | s1, c6 | the same, none used | m1 |
| mutants, top (all / control) | 85% of 30, 70% of 20 | 26 / 15 | s1, c6 | 26 / 15 | m1 |
| coverage, top (lines / branches) | 90% | 99.3% / 98.5% | s1, c6 | 99.3% / 98.5% | m1 |
| power on the workload, top | | 438.9 mW | s1, c6 | 439.2 mW | m1 |

## Release 1.3

**Release 1.3 adds G11's base with spare cells and revision 3, built from the sources of commit
da93f4a.** Both carry the register port's reset defect (Release 1.4), and revision 3's ECO runs at
commit 1105489. The base (`make GRADE=g11s`) is grade G11 again at 908 ps, with release 1.0's floorplan,
pins and grid and G11's settings, and with clusters of spare cells at both levels: 24 in each
partition and 40 at the top, each of two inverters, NAND2, NOR2, NAND3, NOR3, AO21, OA21, a
buffer, two scan flip-flops and two tie cells (`doc/specification.rst`, Spare cells). The gates
are tied and dont_touch, the flip-flops are clocked and on the scan chains from the base build, and
every spare is listed by name and place in `doc/spare_inventory.rst`. Revision 3 (change E2) adds
the sticky flag `TRAIN_ENDED` in `STATUS` bit 9, set at C + 9 from registers, and raises `ID` to
0x45514303 (`doc/interface.rst`). It is made on the base's routed top as a metal-only ECO
(`make GRADE=g11s e2-gds`): a hand-written gate list in the spares' kinds (`e2/patch.txt`), its
released inputs found by function in the base's netlist, eleven spares joined, and the patch's 27
nets routed on M2 to M4 in a scratch session in which every other net is held as special wiring
(`doc/implementation.rst`, Revision 3 as a metal-only ECO). Release 1.0, revision 2 and release
1.2's G11 build as before.

![spares of the g11s top](doc/images/top_spares_g11s.png)

The routed top of the base (run s1, `make GRADE=g11s top-spares-picture`), its spare clusters in
green along the spine and denser at the east end, near the register bank, its port and the slicer.

![revision 3's region](doc/images/e2_eco.png)

Revision 3's region of the top (run e2a, `make GRADE=g11s e2-picture`): spares in green, the
eleven that the ECO uses in orange, and its nets in yellow over grey routing.

Run c6 emptied the build folder and ran, from commit da93f4a, `make signoff SIGNOFF_FLAGS=--release`
(every layout of releases 1.0 to 1.3 to GDS, the sign-off command's release run of each of the
eight configurations, and the project's checks on the five top layouts) and `make handoff`
(`runs/c6.rst`). Every release run gave SIGNOFF PASS: `eqc_aperture`, `eqc_top`, `eqc_top_e1`,
`eqc_aperture_g11`, `eqc_top_g11`, `eqc_aperture_g11s`, `eqc_top_g11s` and `eqc_top_g11s_e2`.
The project's checks passed 9 of 9 on release 1.0, 9 of 10 on revision 2 (the pending leg
comparison), 10 of 10 on G11, 11 of 11 on the base and 12 of 12 on revision 3, and the release
runs' figures of the base and of revision 3 equal those of runs s1 and e2a. Releases 1.0 to 1.2
rebuilt to the sha256 of release 1.2's manifest (the GDS aside, equal in size). `make ci` passed 22 of 22 in a fresh clone of commit da93f4a with an empty HOME, in
13.4 minutes.

- **Closed:** every target of the specification at both levels of the base and on revision 3's
  top at 908 ps, every locked limit of `eqc_aperture_g11` and `eqc_top_g11` included unchanged by
  `eqc_aperture_g11s`, `eqc_top_g11s` and `eqc_top_g11s_e2`, the ECO's goals (below), the
  project's checks on the base (11 of 11) and on revision 3 (12 of 12, its legs equal to the
  base's), review findings E2-1 to E2-6 (`doc/design_review.rst`), and every G11 run now holding
  `rst_n` for the grade's minimum of 53 cycles.
- **Open:** the leg comparison of revision 2 (`e1-leg-changes` in `signoff/pending`, unchanged
  since release 1.1). Nothing of the base or of revision 3 is open.
- **Checked in part:** the ECO changes M5 and V4 as well as M1 to M4, because three released nets
  that gain a pin had wiring on M5 and are routed again below it; `[frozen]` keeps M6 to M9 and V5
  to V8. A `STATUS` read at C + 9 may return either value, so no run tells a flag set at C + 8 from
  one set at C + 9; the edge rests on the equivalence proof. The revision 3 cases read `STATUS`
  only while the flag is clear, so the flag is checked by the testbench and not against the
  model. The near-unit clusters are measured from the mean place of a unit's flip-flops. As
  before, DRC is sampled and one seed was run (`runs/g11s.rst`, `runs/e2.rst`,
  `doc/verification.rst`).

| target | specification | G11 (release 1.2) | run | base with spares | run | revision 3 | run |
|---|---|---|---|---|---|---|---|
| core clock | G11 at most 909 ps | 908 ps | c5 | 908 ps | s1, c6 | 908 ps | e2a, c6 |
| sign-off, whole run | SIGNOFF PASS | both levels | c5 | both levels | s1, c6 | top | e2a, c6 |
| partition, setup (SS) / hold (FF) | 30 ps and 8 ps uncertainty, 5% OCV | +43.8 / +9.6 ps | c5 | +41.7 / +8.9 ps | s1, c6 | the base's | e2a, c6 |
| top, setup (SS) / hold (FF) | as above | +21.5 / +9.0 ps | c5 | +33.9 / +9.8 ps | s1, c6 | +33.9 / +9.8 ps | e2a, c6 |
| flat timing, setup (SS) / hold (FF) | no negative slack | +12.9 / +9.0 ps | c5 | +26.3 / +9.5 ps | s1, c6 | +26.3 / +9.5 ps | e2a, c6 |
| skew across both levels (SS) | 100 ps at most | 32.4 ps | c5 | 35.5 ps | s1, c6 | 35.5 ps | e2a, c6 |
| partition utilization | 54% within 2 | 55.3% | c5 | 55.8% | s1, c6 | the base's | e2a, c6 |
| channels | 12 um at most | 9.936 um | c5 | 9.936 um | s1, c6 | 9.936 um | e2a, c6 |
| die area, partition / top | 11,030 / 115,000 um² | 11,025.6 / 114,988 um² | c5 | 11,025.6 / 114,988 um² | s1, c6 | 114,988 um² | e2a, c6 |
| SLVT share, partition / top | 32% at most | 10.8% / 6.8% | c5 | 12.7% / 8.8% | s1, c6 | 12.7% / 8.8% | e2a, c6 |
| idle standard-cell power | 15% of full load at most | 2.6% | c5 | 2.8% | s1, c6 | 2.8% | e2a, c6 |
| static IR drop, partition / top | 0.75% / 2.25% | 0.59% / 1.42% | c5 | 0.47% / 1.42% | s1, c6 | 1.42% (top) | e2a, c6 |
| legs | equal, at most three stations | three on every leg | c5 | three on every leg | s1, c6 | equal to the base's | e2a, c6 |
| pin table | release 1.0's | equal at both levels | c5 | equal at both levels | s1, c6 | equal | e2a, c6 |
| scan | every chain shifts on its clock | 40 chains | c5 | 40 chains, spares on them | s1, c6 | 40 chains | e2a, c6 |
| spares | clusters fixed, tied, clocked, on chains | none | | 24 a partition, 40 at the top | s1, c6 | 11 used | e2a, c6 |
| mutants, partition (all / control) | 85% of 30, 70% of 20 | 27 / 17 | c5 | 27 / 17 | s1, c6 | | |
| mutants, top (all / control) | as above | 26 / 15 | c5 | 26 / 15 | s1, c6 | 26 / 15 | e2a, c6 |
| coverage, top (lines / branches) | 90% | 99.3% / 98.5% | c5 | 99.3% / 98.5% | s1, c6 | 99.3% / 98.5% | e2a, c6 |
| power on the workload, partition / top | | 49.8 / 438.7 mW | c5 | 49.8 / 438.9 mW | s1, c6 | 438.9 mW | e2a, c6 |

| ECO figure (revision 3) | goal | runs e2a, c6 |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most 34 (27 of the net list and a quarter more) | 27 |
| ports, pins, pin order, outline, placement, base layers, clock tree | kept, nothing excepted | kept |
| metal and via layers left alone | named in `[frozen].layers` | M6 to M9 and V5 to V8 kept |
| equivalence with revision 3's RTL, synthesized | proved | passed |
| spares used | from the clusters | 11 of 520 at the top (2 flip-flops, 9 gates) |
| patch wiring | lowest metals that reach the pins | 289 um on M2 to M4 |

## Release 1.2

**Release 1.2 adds grade G11, built from the sources of commit b692bff.** G11 runs the core clock
at 908 ps (1.101 GHz, against a bound of 909 ps), so that the soft output carries 550 MBd, and
drops into the chip's floorplan in place of the 1.0 GHz grade: the partition and top outlines,
every pin's name, edge, layer, position and order, the partition and memory places, the channels,
the grid and the port budgets are release 1.0's (`doc/specification.rst`, Speed grade G11). It is
a new implementation of both levels from synthesis to GDS, not an ECO, from revision 2's sources
with one testbench patch of its own (`g11/tb.patch`). `make GRADE=g11` builds it in build folders
and a flow variant of its own, and the core period is one variable, `CORE_PERIOD_PS` (1000 ps by
default, 908 ps in G11), read by every reading of both constraint files, by the project's checks,
the hand-off's views and the testbench. Release 1.0 and revision 2 build as before, and their
constraints as read are unchanged (`runs/g11.rst`).

![routed G11 top](doc/images/top_routed_g11.png)

The routed G11 top (run c5, `make GRADE=g11 top-routed-picture`), in release 1.0's floorplan.

The partition's G11 variant maps at high synthesis effort and keeps 25 ps of setup margin in its
repairs; the top keeps release 1.0's settings (`doc/implementation.rst`, Speed grade G11). The
first build met 908 ps at both levels. Two further runs brought the partition's utilization back
inside the target's two points and closed the flat timing, which the router's timer reads more
pessimistically than the sign-off timer under a mode's case analysis (`runs/g11.rst`).

Run c5 emptied the build folder of the project's own checkout and ran, from commit b692bff,
`make signoff SIGNOFF_FLAGS=--release` (release 1.0 at both levels, the ECO of revision 2 and
both G11 levels to GDS, the sign-off command's release run of each of the five configurations,
and the project's checks on the three top layouts) and `make handoff` (`runs/c5.rst`). Every
release run gave SIGNOFF PASS: `eqc_aperture`, `eqc_top`, `eqc_top_e1`, `eqc_aperture_g11` and
`eqc_top_g11`. The project's checks passed 9 of 9 on release 1.0, 9 of 10 on revision 2 (the
pending leg comparison) and 10 of 10 on G11. Release 1.0's and revision 2's netlists, SPEF,
abstracts, Liberty and mode constraints have the sha256 of release 1.1's manifest (the GDS differ
in bytes, with equal sizes, and were not compared further), and G11's figures equal those of run
g3. `make ci` passed 18 of 18 in a fresh clone of commit 887435b with an empty HOME, in 13.9
minutes, and again in a fresh clone of commit 40107f3, the last change to a build input, in 12.2
minutes.

- **Closed:** every target of the specification at both G11 levels at 908 ps, every locked limit
  of `eqc_aperture_g11` and `eqc_top_g11` (the `func` period at most 0.909 ns, every maximum delay
  at most 0.909 ns, the port budgets in `func` and `shift`), the project's checks on the G11 layouts
  (10 of 10), G11's pin table equal to release 1.0's at both levels, and review findings G11-1 to
  G11-5 (`doc/design_review.rst`).
- **Open:** the leg comparison of revision 2 (`e1-leg-changes` in `signoff/pending`, unchanged
  since release 1.1). Nothing of G11 is open.
- **Checked in part:** as for release 1.0. G11's testbench patch relaxes two checks of revision 2's
  testbench (the exact writes of a case on one `reg_clk` phase, and a case's last handshake may
  end up to two `reg_clk` periods after the case), and the generated cases hold `rst_n` for 48
  cycles, 5 below G11's minimum of 53 (`doc/verification.rst`). In run c5 the four-state reset run of
  G11 still ran at 1 ns, as the locked bench fixes its clocks; the grade's testbench patch now
  gives it the grade's period, and it passes at 908 ps after the release (`runs/g11.rst`). The
  flow-only `scan_en` multicycle is read by no sign-off mode.

| target | specification | release 1.0 | run | G11 | run |
|---|---|---|---|---|---|
| core clock | 1.0 GHz; G11 at most 909 ps | 1000 ps | | 908 ps | |
| sign-off, whole run | SIGNOFF PASS | both levels | c3, c5 | both levels | c5 |
| partition, setup (SS) / hold (FF) | 30 ps and 8 ps uncertainty, 5% OCV | +23.3 / +9.7 ps | r20 | +43.8 / +9.6 ps | g3, c5 |
| top, setup (SS) / hold (FF) | as above | +44.2 / +9.7 ps | t11 | +21.5 / +9.0 ps | g3, c5 |
| flat timing, setup (SS) / hold (FF) | no negative slack | +15.0 / +9.8 ps | r20, t11 | +12.9 / +9.0 ps | g3, c5 |
| skew across both levels (SS / FF) | 100 ps at most | 29.2 / 22.0 ps | t11 | 32.4 / 27.6 ps | g3, c5 |
| partition utilization | 54% | 54.8% | r20 | 55.3% | g3, c5 |
| channels | 12 um at most | 9.936 um | t11 | 9.936 um | g3, c5 |
| die area, partition / top | 11,030 / 115,000 um² | 11,025.6 / 114,988 um² | r20, t11 | 11,025.6 / 114,988 um² | g3, c5 |
| SLVT share, partition / top | 32% at most | 9.8% / 7.4% | r20, t11 | 10.8% / 6.8% | g3, c5 |
| idle standard-cell power | 15% of full load at most | 2.5% | t11 | 2.6% | g3, c5 |
| static IR drop, partition / top | 0.75% / 2.25% | 0.51% / 1.30% | r20, t11 | 0.59% / 1.42% | g3, c5 |
| legs | equal, at most three stations | three on every leg | t11 | three on every leg | g3, c5 |
| pin table | release 1.0's | | | equal at both levels | g3, c5 |
| scan | every chain shifts on its clock | 40 chains | t11 | 40 chains | g3, c5 |
| mutants, partition (all / control) | 85% of 30, 70% of 20 | 27 / 17 | r20 | 27 / 17 | g3, c5 |
| coverage, partition (lines / branches) | 90% | 98.2% / 97.3% | r20 | 98.2% / 97.3% | g3, c5 |
| mutants, top (all / control) | as above | 26 / 15 | t11 | 26 / 15 | c5 |
| coverage, top (lines / branches) | 90% | 99.2% / 98.4% | t11 | 99.3% / 98.5% | c5 |
| cells synthesized, partition / top | | 28,576 / 45,362 | r20, t11 | 29,000 / 46,466 | g3, c5 |
| power on the workload, partition / top | | 45.6 / 401.1 mW | r20, t11 | 49.8 / 438.7 mW | g3, c5 |

## Release 1.1

**Release 1.1 is revision 2, built from the sources of commit 054ac21.** It adds the automatic
end of training: when a whole statistics window sliced against the training sequence closes
with an error power below the new register `TRAIN_EXIT` (0x0d), the top clears `CTRL.TRAIN` 8
cycles later, and decisions start with block b + 6 (`doc/specification.rst`, Automatic end of
training). `ID` reads 0x45514302. The change is a patch of the top's register bank, slicer and
wiring in `eco/`, applied to a copy of the sources; `rtl/` and the flow scripts are release
1.0's, so `make` still builds release 1.0 (run c4 reproduced its netlists, SPEF and views). The ECO (`flow/eco/`) copies the changed
registers' new input cones into release 1.0's routed top, places and repairs only the new cells
with every released cell locked, and routes incrementally (`doc/implementation.rst`, Revision 2
as an ECO). The partition, its views, the top's ports, pins, outline, floorplan and released
clock tree are unchanged.

![ECO region](doc/images/e1_eco.png)

The register bank's end of the spine in revision 2 (run c4, `make e1-routed-picture`): the 427
cells that release 1.0's layout lacks are marked over grey routing, with the port buffers of
`reg_wdata[31:15]` at the east edge.

Run c4 emptied the build folder of the project's own checkout and ran, from commit 054ac21,
`make signoff` (release 1.0 at both levels, then the ECO, the whole sign-off run of
`eqc_aperture`, `eqc_top` and `eqc_top_e1`, and the project's checks on both top layouts),
`make handoff` and the release runs of the three configurations (`runs/c4.rst`). In `make
signoff`, `eqc_aperture` and `eqc_top` gave SIGNOFF PASS and `eqc_top_e1` SIGNOFF FAIL, because
that target did not yet write revision 2's test cases before the runs (fixed in commit 86c1a3b);
the cases were written, and the release runs then gave SIGNOFF PASS for all three
configurations.

- **Closed:** every locked limit of `eqc_top` on the ECO's layout (`signoff/eqc_top_e1.toml`
  includes them unchanged), the frozen table against release 1.0's layout (ports, pins, pin
  order, outline, placement and clock tree, each exception listed with its reason), the goals on
  the ECO's size, equivalence of the ECO's netlist with the resynthesized patched RTL, and review
  findings E1-1 to E1-5 (`doc/design_review.rst`).
- **Open:** the leg table of revision 2 differs from release 1.0's on 8 of 16 legs, by 1 to
  5 um of wire a layer and up to 3.5 ps of slack, because the router moves released wires to make
  way for the ECO's (`signoff/pending`). The project's checks therefore pass 9 of 10 on the ECO's
  layout.
- **Checked in part:** as for release 1.0, and the revision 2 bench's exact-edge cases rest on
  one reading of a read made in the cycle that the figures change (`doc/verification.rst`).

| item | release 1.0 (t11) | revision 2 (e1f, c4) |
|---|---|---|
| setup (SS) / hold (FF), sign-off | +44.2 / +9.7 ps | +44.1 / +10.1 ps |
| static IR drop | 1.30% | 1.30% |
| cells added / removed / resized / moved | | 427 / 120 / 0 / 0 (goals at most 470, any, 0, 0) |
| nets rerouted | | 1,089 (goal at most 1,100) |
| scan chains | 7 of 1,339 to 1,340 on `clk`, 63 on `reg_clk` | 1,339 to 1,375 on `clk`, 80 on `reg_clk`, none mixed |
| mutants, all / control | 26 of 30 / 15 of 20 | 26 of 30 / 15 of 20 |
| lines / branches covered | 99.2% / 98.4% | 99.3% / 98.5% |
| project checks on the layout | 9 of 9 | 9 of 10 (leg changes) |

## Release 1.0

**Release 1.0 is built from the sources of commit 2c1fa64.** Run c3 emptied the build folder of
the project's own checkout and ran, from that commit, `make signoff` (both levels to GDS, the
whole sign-off run of each and the project's checks), `make handoff` and the sign-off command's
release runs of both levels. `make signoff` gave SIGNOFF PASS at both levels and the project's
checks passed 8 of 8. The release runs gave SIGNOFF PASS at both levels. The figures below are those of
runs r20 and t11, which c3 reproduced: the same DEF and netlists, and every recorded figure
equal. Later commits change documents and the generated pages' run names only, and one Makefile
recipe that runs the same commands (`runs/c3.rst`).

- **Closed:** every target of the specification and every locked limit at both levels,
  including the outline goals on die area, flat timing across both levels, the leg table and the
  hand-off views.
- **Open:** nothing. The pending list is empty.
- **Checked in part or estimated:** the sign-off command runs the DRC deck on 36 of the
  partition's 121 windows and 240 of the top's 1,196; LVS traces the GDS's metal to the cells'
  pins, since the kit has no LVS deck; the memories have typical timing views only, so every
  slack through them is an estimate, and their power in the drop analysis is what their Liberty
  gives. `doc/integration.rst` lists each such note of the sign-off reports.
- **Views:** `make handoff` writes into `build/handoff/` the GDS of the top (eight partitions
  merged in) and of the partition, the LEF abstracts of both, Liberty of the top at the slow and
  fast corners and of the partition at slow, typical and fast, the final netlists and SPEF of
  both, the constraints of both levels in modes `func` and `shift`, and a manifest of sizes and
  sha256 (listed in `runs/c3.rst`).

## Status

**Releases 1.0 to 1.3 carry the register port's reset defect.** With the reset crossing declared
as release 1.4 has it, the crossing check fails on the top layouts of releases 1.0 to 1.3, and
`signoff/pending` lists each (`eqc_top`, `eqc_top_e1`, `eqc_top_g11`, `eqc_top_g11s`), so their
whole runs can give no better than SIGNOFF OPEN and their release runs fail. Only their crossing
checks were run with the new declaration (run m1). The passes below were given under the earlier
declaration. The layouts are frozen, and release 1.4's `eqc_top_r3` carries the mend.

**Release 1.4: revision 3's top signed off.** `eqc_aperture_g11s` and `eqc_top_r3` give SIGNOFF
PASS in their whole runs and their release runs (run m1), and the project's checks pass 12 of 12
on revision 3's layout. The layout is built from commit 1075dfe.

**Release 1.0: signed off at both levels.** The partition `eqc_aperture` gives SIGNOFF PASS in a
whole run of the sign-off command (run r20), and the top `eqc_top` in its whole run on the layout
with the partition merged in (run t11), both in modes `func` and `shift` at every corner, with
the outline goals on die area judged at both levels. The project's own checks pass 9 of 9 on the
same layouts (8 of 8 at release 1.0, before the chain-clock listing was added). The layouts are
built from commit 4152ebd. Run c4 built them again from commit 054ac21: netlists, SPEF, abstracts,
Liberty and constraints have the sha256 of release 1.0's manifest (the GDS differ in bytes, not
compared further).

**Revision 2: signed off, one project check open.** `eqc_top_e1` gives SIGNOFF PASS in its whole
run on the ECO's layout (run e1f, again in run c4), with the locked top limits, the frozen table
and the ECO's goals. The project's checks pass 9 of 10 on that layout; the leg comparison
fails, and it is the only row of `signoff/pending`. `make ci` passed 12 of 12 in a fresh clone
of commit 054ac21 with an empty HOME, in 11.2 minutes.

**Grade G11: signed off at both levels.** `eqc_aperture_g11` and `eqc_top_g11` give SIGNOFF PASS
in their release runs (run c5) at 908 ps, and the project's checks pass 10 of 10 on the G11
layouts. The layouts are built from commit b692bff.

**G11's base with spare cells and revision 3 of release 1.3: signed off.** `eqc_aperture_g11s` and
`eqc_top_g11s` give SIGNOFF PASS in their whole runs with `--record` (run s1), and `eqc_top_g11s_e2`
on the ECO's layout (run e2a), with its frozen table and goals. The project's checks pass 11 of 11
on the base and 12 of 12 on revision 3. Run c6 gave every release run SIGNOFF PASS from commit
da93f4a. The ECO and its configuration run at commit 1105489.

**RTL freeze** is declared at commit fc25d13, the last change to `rtl/`, which is now under the
lock. Revision 2's RTL changes are patches in `eco/`. The outline
(partition die 104.976 by 105.03 um, top die 454.032 by 253.26 um) is derived in
`doc/specification.rst` under Outline and held by the locked goals.

Run r20 added one M5 strap pair at each row end that lay more than 2 um of rail from a strap,
which took the partition's static drop from 0.71% to 0.51%. Run t10 failed on one input
(`reg_rst_n`) that the repairs had left without a port buffer; the top's flow now keeps a buffer
on every such input (run t11). The memories have only a typical timing view, so every slack that
rests on them is an estimate (they carry a 10% derate).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, setup 30 ps, hold 8 ps | setup +23.3 ps (SS), hold +9.7 ps (FF) | sign-off r20 |
| core clock, top | as above | setup +44.2 ps (SS), hold +9.7 ps (FF) | sign-off t11 |
| flat timing, both levels | no negative slack | setup +15.0 ps (SS), hold +9.8 ps (FF) | `make signoff-flat-timing`, r20 and t11 |
| throughput | 2.0 cycles a symbol at most | 2.0 | testbench `workload` |
| adaptation loop | 240 cycles at most, target 170 | 166 | RTL schedule, asserted in every run |
| legs | equal, at most three stations | all eight legs and every error path three, mostly on M4 | `make signoff-leg-table` |
| skew across both levels | 100 ps | 29.2 ps (SS), 22.0 ps (FF) | `make signoff-clock-skew` |
| insertion delay | about 300 ps (plan) | 313.2 ps mean (SS, late derate), 298 ps at the top's flip-flops without derate | `make signoff-clock-skew`, t11 |
| partition utilization | 54% | 54.8% (final), 54.1% (placed) | `make signoff-partition-floorplan`, `make check-floorplan` |
| channels | 12 um at most | 9.936 um | `make signoff-partition-floorplan` |
| die area (outline) | 11,030 um² partition, 115,000 um² top | 11,025.6 and 114,988 um² | sign-off r20, t11 |
| SLVT share | 32% of cells at most | 9.8% partition, 7.4% top | `make signoff-threshold-mix` |
| idle standard-cell power | 15% of full load at most | 2.5% | `make signoff-idle-power` |
| static IR drop | 0.75% partition, 2.25% top | 0.51%, 1.30% | sign-off r20, t11 |
| DRC | no class beyond a stock block's | both clean on the windows sampled | sign-off r20, t11 |
| scan | four chains a partition, 7 + 1 at the top | all 40 chains shift (1,595 to 1,596 in a partition, 1,339 to 1,340 and 63 at the top) | `make signoff-scan-shift` |
| mutants | 85% of 30, 70% of 20 control | partition 27 and 17; top 26 and 15 | sign-off r20, t11 |
| coverage | 90% lines and branches | partition 98.2% / 97.3%, top 99.2% / 98.4% | sign-off r20, t11 |
| cells | 27,000 a partition, 19,000 at the top (plan) | 28,576 and 45,362 synthesized | sign-off r20, t11 |

## Hand-off

`make handoff` builds every view of both levels into `build/handoff/` from the databases that
sign-off reads: the GDS of the top with the eight partitions merged in and of the partition, LEF
abstracts, Liberty at the slow and fast corners (and typical for the partition), the final
netlists, SPEF, the constraints of each mode, and a manifest with each file's size and sha256,
the source commit and the run that made the layout. Revision 2's views of the top stand beside
them as `eqc_top_r2.*` (GDS, LEF, Liberty at both corners, netlist, SPEF and the constraints of
each mode); both revisions name the cell `eqc_top`, so a chip takes one or the other. Grade G11's
views of both levels are `eqc_aperture_g11.*` and `eqc_top_g11.*`, with their own pin-order page
and budgets (`doc/pin_order_g11.rst`, `doc/port_budgets_g11.toml`). The views of G11's base with
spare cells are `eqc_aperture_g11s.*` and `eqc_top_g11s.*`, revision 3's top of release 1.4 is
`eqc_top_r3.*`, and `eqc_spares.rst` is the spare inventory of the delivered layouts
(`doc/integration.rst`, Spare cells and revision 3).
Nothing of it is committed. The pins and
port budgets of both levels are in `doc/pin_order.rst` (`make pin-order`), the legs in
`doc/leg_table.rst` and the rest of what the chip team needs in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model, channel, case generator and the step-size study |
| `tb/`, `tests/` | testbench, unit bench, four-state run, the register port's reset bench; `tests/cases/` generated cases |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, macro, pin, power-grid, scan and spare-cell scripts and the flow settings of each level; `flow/eco/` the ECOs of revisions 2 and 3 |
| `eco/` | revision 2: patches of the RTL, model and testbench, and its make rules |
| `g11/` | grade G11: its testbench patch and make rules |
| `e2/` | revision 3: patches of the RTL, model and testbench and their make rules; release 1.3's ECO (gate list and `eco.mk`, outside the build, run at commit 1105489) |
| `r3/` | release 1.4: the register port's reset mend as a patch on revision 3's sources, the port bench's and spare inventory's make rules |
| `designs/` | design descriptions of the partition, of revision 2, of both G11 levels and of revision 3 for the sign-off command |
| `signoff/` | sign-off configurations (`eqc_aperture`, `eqc_top`, `eqc_top_e1`, `eqc_aperture_g11`, `eqc_top_g11`, `eqc_aperture_g11s`, `eqc_top_g11s`, `eqc_top_r3`), locked limits, the pending list and the project's own checks (`signoff/scripts/`) |
| `doc/` | specification, interface, implementation, integration notes, pin order and port budgets, leg table, verification, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The project needs the OpenROAD flow scripts (`$FLOW_HOME`) with the ASAP7 platform, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

    make ci          # the test command: sign-off lock, design, bench, coverage and mutants of
                     # both levels, lock, design and bench of revision 2, of G11's top and of
                     # revision 3, the port reset bench and its failing case, the partition flow,
                     # equivalence, early sign-off of both levels and the floorplan check; the g11s
                     # partition to placement with its spares, the spare check and its failing
                     # case, its early run and its period check
    make signoff     # release 1.0 at both levels to GDS, the ECO of revision 2, both G11 levels,
                     # both levels of the base with spares and revision 3's top, the whole sign-off
                     # run of every configuration, and the project's checks on every top layout;
                     # SIGNOFF_FLAGS=--release for the release runs
    make handoff     # every hand-off view into build/handoff
    make GRADE=r3 top-gds          # revision 3's top of release 1.4, on the base's partition
    make GRADE=r3 signoff-scripts  # the project's checks on revision 3's layout
    make port-reset-bench          # the register port's reset bench; port-reset-bench-fails runs
                                   # it without the mend, r3-crossings-unmended-fails the crossing
                                   # check of eqc_top_r3 on the base's layout
    make spare-inventory SPARE_INVENTORY_RUN=m1   # doc/spare_inventory.rst from the final DEFs
    make GRADE=g11s top-gds        # the base with spare cells
    make e2-bench    # revision 3's testbench at 908 ps without the mend; e2-bench-cross-fails
                     # shows each bench failing on the other revision's RTL
    make GRADE=g11 top-gds         # grade G11's layouts alone
    make GRADE=g11 signoff-scripts # the project's checks on the G11 layouts
    make g11-bench   # G11's testbench at 908 ps and 1 ns; g11-bench-unpatched-fails shows the need
    make pin-order   # doc/pin_order.rst from the final DEFs
    make aperture-gds top-gds   # release 1.0's layouts alone
    make e1-gds      # revision 2: patched sources, synthesis, patch, ECO, final stages and GDS
    make signoff-scripts CHECK_VARIANT=e1   # the project's checks on the ECO's layout
    python3 model/gen_cases.py   # regenerates tests/cases/

`.ci/run` calls `make ci`.
