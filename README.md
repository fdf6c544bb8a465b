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

The routed top (run t9, drawn by `flow/scripts/picture.tcl`): eight partitions in two rows, the
south row flipped, and the spine with the combiner, inverse transform, slicer and error
transform between them. The soft output and register port are on the east edge.

## Status

**Signed off at both levels.** The partition `eqc_aperture` gives SIGNOFF PASS in a whole run of
the sign-off command (run r19), and the top `eqc_top` in its whole run on the layout with the
partition merged in (run t9), both in modes `func` and `shift` at every corner. The pending
list is empty. The project's own checks (`make signoff-scripts`) pass 8 of 8 on the same
layouts. Both layouts are built from commit 993e926, which gave the partition's clock tree SLVT
buffers; the top's flow files are unchanged since commit c504e6e. Runs r19 and t9 were made on
commit 7a7bb43, whose only change after 993e926 is the order of the two GDS streams in the
Makefile. Both passed again on the current bench, rebuilt from a fresh clone of commit ee5a842
(run c2).

**RTL freeze** is declared at commit fc25d13, the last change to `rtl/`, which built the reset
synchronizers' test-mode bypass from kit cells so that `test_mode` low blocks the raw reset (the
crossing check of run t6). Any later RTL change needs a reason from a report, a review or a
failing test, given in its commit. The outline that the targets lead to (partition core 100.656
by 100.71 um in a die of 104.976 by 105.03 um; top die 454.032 by 253.26 um) is derived in
`doc/specification.rst` under Outline.

The insertion delay is now about the plan's 300 ps at the slow corner (303 ps at the top's
flip-flops without derates, 313 ps mean over both levels with the 5% late derate). With the
partition's tree in RVT it was 409 ps (run t7). The partition's static drop rose with the SLVT
tree from 0.42% to 0.71%, against its limit of 0.75%. Mutants that survive at both levels are
listed with their reasons in `doc/verification.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, setup 30 ps, hold 8 ps | setup +28.6 ps (SS), hold +9.8 ps (FF) | sign-off r19 |
| core clock, top | as above | setup +59.2 ps (SS), hold +8.7 ps (FF) | sign-off t9 |
| flat timing, both levels | no negative slack | setup +16.8 ps (SS), hold +8.8 ps (FF) | `make signoff-flat-timing` |
| throughput | 2.0 cycles a symbol at most | 2.0 | testbench `workload` |
| adaptation loop | 240 cycles at most, target 170 | 166 | RTL schedule, asserted in every run |
| legs | equal, at most three stations | all eight legs and every error path three | `make signoff-leg-table` |
| skew across both levels | 100 ps | 38.1 ps (SS), 34.3 ps (FF) | `make signoff-clock-skew` |
| insertion delay | about 300 ps (plan) | 313.1 ps mean (SS, late derate), 303 ps at the top's flip-flops without derate | `make signoff-clock-skew`, t9 |
| partition utilization | 54% | 54.8% (final), 54.1% (placed) | `make signoff-partition-floorplan`, r4 |
| channels | 12 um at most | 9.936 um | `make signoff-partition-floorplan` |
| SLVT share | 32% of cells at most | 10.7% partition, 8.2% top | `make signoff-threshold-mix` |
| idle standard-cell power | 15% of full load at most | 2.5% | `make signoff-idle-power` |
| static IR drop | 0.75% partition, 2.25% top | 0.71%, 1.31% | sign-off r19, t9 |
| DRC | no class beyond a stock block's | both clean | sign-off r19, t9 |
| scan | four chains a partition, 7 + 1 at the top | all 40 chains shift (1,595 to 1,596 in a partition, 1,339 to 1,340 and 63 at the top) | `make signoff-scan-shift` |
| mutants | 85% of 30, 70% of 20 control | partition 27 and 17; top 26 and 15 | sign-off c2 (r19: 26 and 17) |
| coverage | 90% lines and branches | partition 98.2% / 97.3%, top 99.2% / 98.4% | sign-off r19, t9, c2 |
| cells | 27,000 a partition, 19,000 at the top (plan) | 28,576 and 45,362 synthesized | sign-off r19, t9 |

The project's checks were run on commit 993e926, on the layouts of runs r19 and t9. `make
signoff` in a fresh clone of commit ee5a842 rebuilt the same layouts bit for bit from the
sources, gave SIGNOFF PASS at both levels with the current bench (partition mutants 27 of 30 and
17 of 20) and passed the project's checks 8 of 8 (run c2). `make ci` passed (10 of 10) in a fresh
clone with an empty HOME on commit ee5a842. The memories have only a typical timing
view, so every slack that rests on them is an estimate (they carry a 10% derate).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model, channel, case generator and the step-size study |
| `tb/`, `tests/` | testbench, unit bench, four-state run; `tests/cases/` generated cases |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, macro, pin, power-grid and scan scripts and the flow settings of each level |
| `signoff/` | sign-off configuration, locked limits, the pending list and the project's own checks (`signoff/scripts/`) |
| `doc/` | specification, interface, implementation, verification, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The project needs the OpenROAD flow scripts (`$FLOW_HOME`) with the ASAP7 platform, the
sign-off command `signoff`, and the tools listed in `tools/README.rst`.

    make ci          # the test command: sign-off lock, design, bench, coverage and mutants of
                     # both levels, the partition flow, equivalence, early sign-off of both levels
                     # and the floorplan check
    make signoff     # every level to GDS, the whole sign-off run of each, and the project's checks
    make aperture-gds top-gds   # layouts alone
    python3 model/gen_cases.py   # regenerates tests/cases/

`.ci/run` calls `make ci`.
