Implementation
==============

Corvallis-EQC is laid out in ASAP7 as two levels. The partition ``eqc_aperture`` is hardened
once and placed eight times, in two rows of four along a horizontal spine. The north row is
placed R0 with its outer edge on the die's north edge, and the south row is the same partition
flipped about X (MX). The spine holds the top ``eqc_top``. Each partition routes on M1 to M6 and
offers its supplies as M6 straps. The top routes signals up to M7 and carries power on an M8 and
M9 mesh that reaches the partitions through sparse M7 straps. The clock runs at 1.0 GHz, with
setup uncertainty 30 ps and hold uncertainty 8 ps, at the slow corner (SS, 0.63 V, 100 C) for
setup and at both corners for hold.

The figures below come from the runs listed in ``runs/runs.csv``. The weight and spectra
memories have a typical-only timing view, so every figure that rests on their timing is an
estimate, and the memories carry a 10% derate in the constraints.

Partition floorplan
-------------------

Size
~~~~

The partition is sized from the placed, scan-inserted netlist, so that the scan multiplexers,
the taps, the port buffers and the scan enable tree are all counted at the target utilization
of 54%. Utilization is the area of the cells, taps and macros over the core.

.. list-table:: Partition area (run r4)
   :header-rows: 1

   * - item
     - area (um²)
   * - synthesized netlist, 28,579 cells, 6,381 flip-flops, three macros
     - 4,826
   * - scan flip-flops in place of plain ones (6,381 × 0.0729)
     - 465
   * - taps, port buffers and the scan enable tree after placement
     - 191
   * - placed partition, 31,570 cells and three macros
     - 5,482
   * - core for 54%
     - 10,152

The core is 100.656 um wide and 100.71 um high (10,137 um²), which puts the placed partition
at 54.1%. The size was set from run r2 (5,470 um²) and is held to the target by the floorplan
check, which allows 2 points either way as the RTL moves. The width is a multiple of 0.432 um, so that both the 0.054 um site and the 0.048 um
M5 track repeat on the core's edges, and the height is a whole number of 0.27 um rows. A margin
of 2.16 um separates core and die on every side. It holds the pins clear of the supply straps,
and it is a multiple of the row height, the M4 track and the site. The die is therefore
104.976 um by 105.03 um. The plan's estimate of 96 um by 96 um assumed about 4,000 flip-flops;
the RTL has 6,381, and their scan multiplexers alone add 465 um².

Macros
~~~~~~

Data flows from north to south: the input and the delay line along the north edge, the split
and the two transforms in the middle, and the update logic near the spine. The macros are placed
by query of their masters and instance names, flush with the core.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - edge
     - orientation
     - pins face
   * - ``u_weight_even.u_macro``
     - ``fakeregfile_32x46``
     - west, centred at 45% of the core height
     - MY
     - east
   * - ``u_weight_odd.u_macro``
     - ``fakeregfile_32x46``
     - east, at the same height
     - R0
     - west
   * - ``u_spectra.u_macro``
     - ``fakeregfile_128x64``
     - south, from 62% of the core width
     - R0
     - west

All pins of these macros lie on M4 along one edge. The weight macros face the core from the
side edges, each beside its own multiplier of the leg. The spectra macro stands on the spine
edge east of the centre, with its pins towards the update logic and the error pins. Rows stop
2.16 um from every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), which leaves the pin edge free for
the vias and hold buffers that the memories' inputs need.

Pins
~~~~

Every signal pin is on M5 at the die edge, 0.024 um wide and 0.384 um long, on an M5 track.
Pins within a group stand eight tracks (0.384 um) apart, and a track within 0.1 um of an M5
supply strap is skipped. Positions are given as fractions of the die width in the native
orientation. The south row is flipped about X, so its pins keep their x positions and face the
spine too.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - edge
     - centre
   * - ``smp_valid``, ``smp_i[0..7]``, ``smp_q[0..7]``
     - north
     - 0.50
   * - ``scan_in[k]``, ``scan_out[k]``
     - north
     - (k + 0.5) / 4
   * - ``spec_data[0..27]`` (even bins)
     - south
     - 0.20
   * - ``err_valid``, ``err_slot``, ``err_data``
     - south
     - 0.38
   * - ``frame_*``, ``rst_n``, ``clk``, ``scan_en``, ``cfg_*``, ``spec_valid``, ``ap_active``, ``ap_sat``
     - south
     - 0.50
   * - ``spec_data[28..55]`` (odd bins)
     - south
     - 0.82

Power grid
~~~~~~~~~~

The rails are M1 and M2 followpins of 0.018 um on every row. M5 straps of 0.12 um and M6
straps of 0.288 um run every 5.4 um for each supply, and the M6 straps are the partition's
supply pins. The memories' M4 supply bars join the M5 straps that cross them. Nothing of the
grid lies above M6, so M7 is free for the top's straps and wires.

The static drop limit of 3% of the supply is split between the levels, since their drops add.
The partition takes 0.75% and the top 2.25%. Inside a partition the current flows only from the
M6 straps, which the top feeds along their whole length, down 5.4 um of M5 and half a row pitch
of rail, so a quarter of the budget is ample. The top carries the whole die's current from the
bumps through M9, M8 and the sparse M7 straps, and needs the rest. At placement, with the
switching activity estimated and no clock tree yet, the partition's drop was 0.5% at the root
clock gate, which then drives the whole clock net alone, and under 0.16% at every other cell.
The budget is judged again on the routed partition with the workload's activity.

Clocks and port budgets
-----------------------

``clk`` enters the top on the north edge between ``u_ap1`` and ``u_ap2``, runs down that channel
to the spine's centre, and is distributed from there to the eight partition clock pins in the
middle of each spine edge. Inside a partition the pin drives the root clock gate
(``eqc_clock_gate``) and then the partition's tree. The insertion delay is kept to about 300 ps
at the slow corner, and the top's tree is balanced to the insertion delay that the partition's
timing views give, so that the skew across both levels stays within 100 ps. ``reg_clk`` has a
small tree of its own at the east end.

Port budgets are counted from the mean clock arrival at the registers (``at_mean_arrival``), so
the insertion delay is charged to neither side. A partition's budgets follow from the top's
stations next to it: a budget given to the partition is what the top spends before or after the
partition's pin.

.. list-table:: Partition port budgets, ps, in every mode
   :header-rows: 1

   * - ports
     - budget
     - derivation
   * - ``smp_*`` in
     - 500
     - the top's 450 ps at its port, then its port buffer in the 4 um band and the wire to the
       north pin (about 50 ps)
   * - ``frame_*``, ``err_*``, ``cfg_*``, ``rst_n``, ``scan_en`` in
     - 350
     - launched by the top's second broadcast station beside the partition: clock to output
       and at most about 30 um of wire, with room for the skew between the levels
   * - ``spec_*``, ``ap_*`` out
     - 500
     - taken by the top's first leg station where the leg enters the spine, 10 to 20 um away;
       the partition keeps 470 ps from its output flip-flop to the pin
   * - ``scan_in[*]`` in
     - 450
     - the top's 350 ps scan input budget and its wire
   * - ``scan_out[*]`` out
     - 700
     - the top's 350 ps scan output budget and its wire; the chain ends on a buffer at the pin

Every input has a BUFx4 driver and every output a 4 fF load. Mode ``func`` holds ``scan_en`` at
0 and mode ``shift`` holds it at 1 with ``clk`` at 10 ns. The flow itself reads the constraints
with ``scan_en`` free, so that the shift paths are timed and repaired along with the functional
ones.

Scan
----

After the floorplan every flip-flop of the partition (DFFHQN, the only kind the synthesis may
use) is replaced by the scan flip-flop of the same size and threshold (SDFH), with its scan
enable on ``scan_en``. After the first global placement the flip-flops are stitched into four
chains by location. The flip-flops are split by x into four stripes of equal count, one a chain,
from west to east in the order of the ``scan_in`` pins. Each chain runs south through the west
half of its stripe and back north through the east half, in bands of 2.16 um taken alternately
west and east, so that it starts and ends at its own pins on the north edge. The last flip-flop
drives ``scan_out`` through a buffer, in place of the tie cell that the RTL's constant leaves
there. SDFH has only an inverting output, so the data inverts at every flip-flop of a chain; the
list of each chain is written beside the placement as ``scan_chains.txt``. The partition has no
synchronizer, and the clock gate takes ``scan_en`` on its test enable, so every chain is on the
gated ``clk`` alone. The placer's repair builds a buffer tree for ``scan_en`` (307 leaf nets of
at most 38 loads in run r4).

.. list-table:: Chains (run r4)
   :header-rows: 1

   * - chain
     - flip-flops
   * - 0
     - 1,595
   * - 1
     - 1,595
   * - 2
     - 1,595
   * - 3
     - 1,596

The chains are 60% longer than the plan's 1,000, because the RTL has 6,381 flip-flops and the
partition has four scan ports. A shift of 1,596 cycles at 100 MHz takes 16 us.

Top floorplan
-------------

The top's own flow follows the partition's. With the partition at 104.976 um by 105.03 um, four
partitions and three 10 um channels make 449.9 um, and two rows with a 30 um spine and a 4 um
band for port buffers along the north and south die edges make 248.1 um. The first estimate of
the die is therefore about 454 um by 248 um with a 2 um margin east and west. The top's
synthesized logic (44,475 cells and 9,443 flip-flops, 6,590 um² before scan) and its 690 um² of
scan multiplexers fill the 30 um spine to about 54%. Channels stay within the 12 um limit.

Flow
----

The flow is OpenROAD-flow-scripts with the project's own hooks, driven by the Makefile. The
tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - hooks and settings
   * - synthesis
     - ``aperture-synth``
     - the synthesis script under ``flow/aperture/config.mk``; slow corner, LVT, RVT and SLVT
       cells, registers kept under their names, a late derate 5% above the layout's
   * - floorplan
     - ``aperture-floorplan``
     - ``DIE_AREA`` and ``CORE_AREA``; scan swap (``flow/scripts/scan_swap.tcl``); macro placement
       (``flow/aperture/macros.tcl``); taps with the macro halo; grid (``flow/aperture/pdn.tcl``)
   * - global placement
     - ``aperture-global-place``
     - pins (``flow/aperture/pins.tcl``) and scan stitch (``flow/scripts/scan_stitch.tcl``) after
       the first placement; checks of constraints, endpoints, macros and supplies
       (``flow/scripts/placement_checks.tcl``)
   * - placement
     - ``aperture-place``
     - repair and legalization; DEF and netlist written for the checks

Each stage is redone when the content of its inputs changes, not their dates. A stamp file holds
the digest of the stage's inputs (sources, constraints, settings, scripts and the previous
stage's stamp or netlist) and is rewritten only when the digest changes. The flow's databases
are kept after every stage under ``build/``. Every run uses four threads.

``make ci`` runs the sign-off command's lock, design and bench checks on both levels, the
partition through placement (which stops on a constraint that matches nothing, an unconstrained
endpoint, a misplaced macro or an open supply), the equivalence of the placed netlist with the
RTL, the sign-off command's early run on the partition's placed DEF and on the top's
synthesized netlist, and ``tests/check_floorplan.tcl``. The floorplan check holds the placed
partition and ``flow/aperture/config.mk`` to the targets: utilization 54% within 2 points,
halos of at least 2 um with no row or cell inside them, the pin edges and layer, the macros'
edges, orientation and pin sides, four balanced chains that hold every flip-flop, routing and
supply layers up to M6, and at most 32% SLVT cells. ``make check-floorplan-fails`` shows it
refusing a layout whose west weight macro is unmirrored.
