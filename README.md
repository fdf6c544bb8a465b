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

The routed top (run t5, drawn by `flow/scripts/picture.tcl`): eight partitions in two rows, the
south row flipped, and the spine with the combiner, inverse transform, slicer and error
transform between them. The soft output and register port are on the east edge.

## Status

**Not signed off.** The partition `eqc_aperture` gives SIGNOFF PASS in a whole run of the
sign-off command (run r16, on the memory grid that clears rule M4.W.3 over the register files). The top `eqc_top` is routed to GDS, and its whole run (run t6) gives
SIGNOFF FAIL. Setup, hold, clocks, routing, LVS, gatesim, equivalence and the levels check pass.
Open in `signoff/pending`, with their figures: the static drop of the top with the partitions'
power (3.53% against 2.25%), 756 DRC markers of rule M4.W.3 inside the partitions over the
register files, the reset crossing through the register port's synchronizer bypass, and the
mutant bar (25 of 30 for 26). Flat timing across both levels misses hold by 31.4 ps at the fast
corner on the top's scan inputs. RTL freeze is not declared yet, because the reset crossing
needs an RTL change. The top's figures come from the layouts built from commit 3d89b40, with the partition GDS of run r15; the top has not yet been run again against the partition of run r16, whose grid change should remove the DRC markers.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, setup 30 ps, hold 8 ps | setup +24.8 ps (SS), hold +9.5 ps (FF) | sign-off r16 |
| core clock, top | as above | setup +43.8 ps (SS), hold +10.3 ps (FF) | sign-off t6 |
| flat timing, both levels | no negative slack | setup +9.5 ps (SS); hold −31.4 ps (FF) on `scan_in[38:32]` | `make signoff-flat-timing` |
| throughput | 2.0 cycles a symbol at most | 2.0 | testbench `workload` |
| adaptation loop | 240 cycles at most, target 170 | 166 | RTL schedule, asserted in every run |
| legs | equal, at most three stations | all eight legs and every error path three | `make signoff-leg-table` |
| skew across both levels | 100 ps | 70.6 ps (SS), 78.5 ps (FF) | `make signoff-clock-skew` |
| insertion delay | about 300 ps (plan) | 389 ps mean (SS) | `make signoff-clock-skew` |
| partition utilization | 54% | 55.4% (final), 54.1% (placed) | `make signoff-partition-floorplan`, r4 |
| channels | 12 um at most | 9.936 um | `make signoff-partition-floorplan` |
| SLVT share | 32% of cells at most | 9.5% partition, 6.9% top | `make signoff-threshold-mix` |
| idle standard-cell power | 15% of full load at most | 2.2% | `make signoff-idle-power` |
| static IR drop | 0.75% partition, 2.25% top | 0.42%, 3.53% | sign-off r16, t6 |
| DRC | no class beyond a stock block's | partition clean; top 756 M4.W.3 | sign-off r15, t6 |
| scan | four chains a partition, 7 + 1 at the top | all 40 chains shift (1,595 to 1,596 in a partition, 1,339 to 1,340 and 63 at the top) | `make signoff-scan-shift` |
| mutants | 85% of 30, 70% of 20 control | partition 26 and 16; top 25 and 15 | sign-off r15, t6 |
| coverage | 90% lines and branches | partition 98.2% / 97.3%, top 99.2% / 98.1% | sign-off r15, t6 |
| cells | 27,000 a partition, 19,000 at the top (plan) | 28,576 and 44,792 synthesized | sign-off r15, t6 |

The memories have only a typical timing view, so every slack that rests on them is an estimate
(they carry a 10% derate).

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
