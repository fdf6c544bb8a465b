Implementation
==============

Corvallis-EQC is laid out in ASAP7 as two levels. The partition ``eqc_aperture`` is hardened
once and placed eight times, in two rows of four along a horizontal spine. The north row is
placed R0 with its outer edge on the die's north edge, and the south row is the same partition
flipped about X (MX). The spine holds the top ``eqc_top``. Each partition routes on M1 to M6 and
offers its supplies as M6 straps. The top routes signals up to M7 and carries power on an M8 and
M9 mesh that reaches the partitions through M7 straps. The clock runs at 1.0 GHz, with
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
supply pins. Nothing of the grid lies above M6, so M7 is free for the top's straps and wires.

Rows that begin beside a memory, and the rows' east ends, would otherwise lie up to 3.35 um of
rail from the nearest strap and be fed from one side only, because the memory grid's halo
removes the core strap next to the memory. In run r19 a large clock buffer at such an end, east
of the spectra memory, set the partition's peak drop (4.95 mV). One more M5 strap pair stands
at each of these ends (east of the spectra memory, east of the west weight memory and at the
core's east edge), so that no row segment has more than 2 um of rail between its end and a
strap (run r20).

Each memory has a grid of its own. M5 straps of 0.216 um run every 1.08 um for each supply over
it, from 0.6 um inside its edges, and join every one of its M4 supply bars to the M6 straps
above. The core's M5 straps stop 1.08 um short of the memory. The memories draw about 7 to 8 mW
each, which the drop analysis feeds in at the middle of their thin M4 bars. With only the
5.4 um core straps crossing them the weight memories dropped 12 mV (run r14).

The static drop limit of 3% of the supply is split between the levels, since their drops add.
The partition takes 0.75% and the top 2.25%. Inside a partition the current flows only from the
M6 straps, which the top feeds along their whole length, down 5.4 um of M5 and half a row pitch
of rail, so a quarter of the budget is ample. The top carries the whole die's current from the
bumps through M9, M8 and the M7 straps, and needs the rest. At placement, with the
switching activity estimated and no clock tree yet, the partition's drop was 0.5% at the root
clock gate, which then drives the whole clock net alone, and under 0.16% at every other cell.
On the routed partition, with the workload's activity (46 mW, 21.5 mW of it in the memories),
the sign-off analysis gives the drop listed under the partition's sign-off below.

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

Partition clock tree
--------------------

The tree is built on the placed partition from the output of the root clock gate, for the
6,353 flip-flops behind it and the 28 on the ungated clock, with its wires estimated as M5. The
tree builder would balance the three memories as macros on a branch of their own, so
``flow/aperture/clock_prepare.tcl`` takes their clock pins off the gated clock first.
``flow/aperture/clock_finish.tcl`` hangs them on the register tree afterwards: each memory gets a
buffer of its own, driven from the same net as the leaf buffer nearest to its clock pins and
placed beside that leaf buffer. The hook then reads the constraints again with the tree built,
so that the port budgets count from the registers' mean clock arrival, and repairs setup and
hold at both corners with a hold margin of 10 ps. The flow's own repair after the tree is off
(``SKIP_CTS_REPAIR_TIMING``).

.. list-table:: Clock tree (run r20, extracted, mode func)
   :header-rows: 1

   * - item
     - slow corner
     - fast corner
   * - tree
     - 140 SLVT buffers behind the root gate in four levels, 10 on the ungated clock, 3 memory
       buffers
     -
   * - register clock arrival, mean (sign-off)
     - 169.8 ps
     - 103.2 ps
   * - register clock arrival, range (timer, sharp edge at the clock port, derates included)
     - 155.9 to 163.3 ps
     - 98.8 to 106.4 ps
   * - memory clock pins (as above)
     - 170.5 to 173.6 ps
     - 107.3 to 110.5 ps
   * - skew between registers (sign-off)
     - 8.8 ps
     -

The tree takes its buffers in SLVT (``CTS_BUF_LIST`` in ``flow/aperture/layout.mk``). With the
builder's default RVT buffers (run r17) the same four levels gave a mean register arrival of
234.4 ps at the slow corner, and across both levels the insertion delay came to 409 ps against
the plan's 300 ps, because the top's flip-flops must match the partitions' trees behind their
pins. The SLVT tree brings the flat figure to about 310 ps (see Top clock tree) for about 95
fewer buffers. It also raised the partition's static drop from 0.42% to 0.71% (run r19), since
one of its large buffers stood at a rail end fed from one side. With the strap pairs at the row
ends (Power grid) the drop is 0.51% (run r20).

The memories are clocked about 10 ps after the registers, because each memory clock pin loads
25 fF. Their read paths lose that time, and their inputs gain it against the 50 ps hold time of
the memories' typical views. Hold repair added 383 buffers (724 with the RVT tree), most of them
on scan paths between neighbouring flip-flops and at the memory inputs.

Partition routing
-----------------

Global routing uses M2 to M6 with the platform's 25% reduction on every layer and routes the
clock on M4 to M6. The repair at global route fixes slew and capacitance, then setup and hold
at both corners with the same margin, and the routing ends with no overflow. Detailed routing
ends with no violation.

The pins of the spectra memory are 0.024 um squares on M4 at its west edge, and its wide M4
supply bars start 0.024 um further in. For the 127 pins that lie within 0.048 um of a bar in y,
only a wire that arrives on M4 from the core side and ends on the pin keeps the wide-metal
spacing, and a via dropped onto the pin from M5 breaks it (run r12).
``flow/aperture/route_prepare.tcl`` therefore blocks M5 over the pin column of every memory,
0.096 um to either side, during detailed routing, and ``flow/aperture/route_finish.tcl`` removes
the blockages once the nets are routed. Filler and decap cells then fill every row.

.. figure:: images/aperture_routed.png
   :width: 60%

   The routed partition of run r20 in its native orientation, with the spine edge at the bottom,
   drawn by ``flow/scripts/picture.tcl`` (``make aperture-routed-picture``). The clock tree
   buffers and the nets between them are yellow, the memories cyan and the signal routing grey.
   The supply nets are left out.

Partition views
---------------

``make aperture-gds`` streams the partition to ``6_final.gds``. The memories have no layout in
the kit, so their cells are empty in it. ``make aperture-views`` writes the rest of the hand-off
beside it in ``build/aperture/results/asap7/eqc_aperture/base``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``, ``6_final.def``
   * - abstract
     - ``eqc_aperture.lef``, signal pins on M5, supply pins on M6, every layer in use blocked
   * - timing
     - ``eqc_aperture_slow.lib``, ``eqc_aperture_typical.lib``, ``eqc_aperture_fast.lib``
   * - netlist
     - ``6_final.v``
   * - parasitics
     - ``6_final.spef``
   * - constraints
     - ``6_final.sdc``; ``eqc_aperture_func.sdc`` and ``eqc_aperture_shift.sdc`` from
       ``make aperture-mode-sdc``, each mode as the timer holds it on the final layout

Each timing view is written in a session of its own with its corner alone, because with several
corners loaded every view gets the slow clock-to-output. The views are written from the
constraints without ``set_driving_cell``, which the model would otherwise count into every arc,
with ``scan_en`` free, so that they hold the functional and the shift arcs, and with the
extracted parasitics. The clock port carries the tree's own insertion delay as its clock tree
path (165 ps late and 137 ps early at the slow corner, 105 ps and 88 ps at the fast one, at a
sharp input edge; run r20). The views carry no on-chip variation derate: a reader applies its
own, as the top's constraints do with 5%, and the timer's arrivals through the views then match
the arcs times 1.05 late and 0.95 early.

Partition sign-off
------------------

``signoff run signoff/eqc_aperture.toml`` judges the partition on its own, from the synthesized
netlist, the final DEF and the GDS. The whole run of r20 gives SIGNOFF PASS with 28 checks
passed, the die-area goal among them, and none pending. Every figure that rests on the memories' timing or power rests on their
typical-only views and is an estimate.

.. list-table:: Partition at sign-off (run r20)
   :header-rows: 1

   * - target
     - limit
     - result
   * - setup slack, func, slow corner
     - 0 ps, with 30 ps of uncertainty and 5% derates
     - 23.3 ps
   * - hold slack, func and shift, fast corner
     - 0 ps, with 8 ps of uncertainty, and 4 to 6 ps kept for flat timing
     - 9.7 ps (26.3 ps at the slow corner)
   * - shift mode at 10 ns, setup, slow corner
     - 0 ps
     - 9,023 ps
   * - register clock arrival, slow corner
     - about 300 ps across both levels
     - 169.8 ps
   * - skew between registers
     - within the 100 ps of both levels
     - 8.8 ps, registers on port paths at most 5.0 ps from the mean
   * - clock pin slew, typical corner
     - 60 ps
     - 28.7 ps
   * - static drop, at 45.6 mW (21.5 mW in the memories)
     - 0.75%
     - 0.51% (3.60 mV) on VDD, 0.42% on VSS
   * - die area
     - at most 11,030 um²
     - 11,025.6 um²
   * - router and DRC markers
     - none
     - none beyond the 11 rules that stock blocks break
   * - SLVT cells
     - 32%
     - 9.8% of 30,289 cells
   * - utilization, cells, taps and memories over the core
     - 54% at placement
     - 54.1% placed, 54.8% routed

The utilization grows by the clock tree and 383 hold buffers after placement. The sign-off DRC
runs the deck on 36 of the die's 121 windows. Over the memories, where the grid was changed
in run r16, the GDS of that run was also checked in three clips by hand. That was not repeated
on later layouts. Their grid over the memories is the same, and the strap pairs of run r20
stand beside the memories, not over them.

Top floorplan
-------------

Size
~~~~

The top holds the eight partitions in two rows of four, with a horizontal spine between the rows
for its own logic and a thin band along the north and south die edges for its port buffers. The
core stands 2.16 um inside the die on the east and west and 0.54 um on the north and south. Its
449.712 um width takes four partitions (419.904 um), and the three channels share the rest:
9.936 um each, which is 23 steps of the 0.432 um grid on which the partitions stand and within
the 12 um limit. The die is therefore 454.032 um wide.

The spine is sized from the placed top, not from the plan's estimate. Synthesis gives 44,800
cells and 9,443 flip-flops in 6,645 um², and with scan multiplexers, port buffers and the
placer's repair the placed top holds 7,600 um² of cells. Rows stop 1.08 um from every partition
(``MACRO_ROWS_HALO_X`` and ``_Y``), so a spine of 35.1 um (130 rows) has 14,860 um² of rows, and
the placed top fills it to 51%. That leaves the clock tree and the hold buffers about the room
that the partition keeps at 54%. The plan's 30 um spine was 60% full before the clock tree, and
the placer spilt the inverse transform into the channels and bands, where it missed the clock
by up to 0.76 ns (runs r6 to r10).

.. list-table:: Top floorplan (run r11)
   :header-rows: 1

   * - item
     - figure
   * - die
     - 454.032 um by 253.26 um
   * - core
     - 2.16 to 451.872 um by 0.54 to 252.72 um
   * - partition
     - 104.976 um by 105.03 um, eight placed
   * - channels between partitions
     - 9.936 um
   * - bands, die edge to partition
     - 4.05 um, of which 2.43 um of rows
   * - spine
     - 109.08 to 144.18 um (35.1 um), 14,860 um² of rows
   * - utilization of the spine
     - 50.4% by the cells placed in it, 51.4% with every cell of the top counted against it
   * - cells of the top
     - 48,062 (7,601 um²) and 5,008 endcaps and 1,152 taps

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/floorplan.tcl`` finds the partitions by their master and instance names and derives
every position from the die, the core and the partition's size. The north row ``u_ap0`` to
``u_ap3`` is placed R0 with its outer edge one band below the die's north edge, and the south
row ``u_ap4`` to ``u_ap7`` is placed MX one band above the south edge, so that every
partition's samples face its outer edge and its leg and broadcast pins face the spine. The
partitions stand on the 0.432 um grid, where the placement site and the M5 track of their pins
repeat, and on the 0.27 um rows.

.. list-table::
   :header-rows: 1

   * - partitions
     - x (um)
     - y (um)
     - orientation
   * - ``u_ap0``, ``u_ap4``
     - 2.16
     - 144.18, 4.05
     - R0, MX
   * - ``u_ap1``, ``u_ap5``
     - 117.072
     - 144.18, 4.05
     - R0, MX
   * - ``u_ap2``, ``u_ap6``
     - 231.984
     - 144.18, 4.05
     - R0, MX
   * - ``u_ap3``, ``u_ap7``
     - 346.896
     - 144.18, 4.05
     - R0, MX

A placement blockage covers each partition and its halo. Beyond 16.2 um from the spine the
channels carry soft blockages: the placer keeps the spine's logic out of them, while the clock
tree and repair may still put buffers there. The clock trunk runs down the channel between
``u_ap1`` and ``u_ap2``.

Stations
~~~~~~~~

``flow/top/stations.tcl`` finds the stations by connectivity and gives each group a region of
its own. A partition's first leg station (the flip-flops that its ``spec_*`` and ``ap_*``
outputs feed) and its broadcast station (the flip-flops that drive its ``frame_*``, ``err_*``,
``cfg_*`` and ``rst_n`` inputs) hold a strip at the spine's edge under the partition's pins. The
second leg stations and the broadcast root hold a box across the spine at its centre, beside the
combiner. Other cells stay out of these regions, so each is sized to hold its flip-flops at a
fill of 50%.

.. list-table:: Station regions (run r11)
   :header-rows: 1

   * - region
     - flip-flops
     - box (um)
   * - ``stations_ap0`` to ``_ap3``
     - 100 each
     - from 14.724 to 93.06 um east of the partition's west edge, y 142.02 to 143.10
   * - ``stations_ap4`` to ``_ap7``
     - 100 each
     - as above, y 110.16 to 111.24
   * - ``stations_centre``
     - 513
     - x 221.184 to 232.848, y 110.16 to 143.10

Pins
~~~~

``flow/top/pins.tcl`` places the pins after the first placement. A port whose net joins one
partition pin alone (``smpA_*`` and ``scan_in``/``scan_out`` bits 31 to 0) stands on that
partition's outer edge straight beyond the pin, on the nearest M5 track clear of the top's M5
straps (within 0.29 um). Bits 4A+3 to 4A of the scan ports therefore stand beside ``smpA``.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer and place
   * - ``smp0_*`` to ``smp3_*``, ``scan_in``/``scan_out`` 15 to 0
     - north, over ``u_ap0`` to ``u_ap3``
     - M5, beyond the partition's pins
   * - ``smp4_*`` to ``smp7_*``, ``scan_in``/``scan_out`` 31 to 16
     - south, under ``u_ap4`` to ``u_ap7``
     - M5, beyond the partition's pins
   * - ``clk``
     - north
     - M5, in the middle of the channel between ``u_ap1`` and ``u_ap2`` (x 227.0 um)
   * - ``sym_*``, ``reg_*``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``/``scan_out`` 39
       to 32
     - east
     - M4, 113 pins 0.192 um apart within the spine's height, north to south in that order

Power grid
~~~~~~~~~~

The top's rows take the partition's rails and straps, which stop at the partitions because
these occupy M1 to M6. M7 straps cross the spine and the partitions alike, and join each
partition's M6 supply straps wherever they cross them. The M8 and M9 mesh above carries the
die's current and holds the supply pins. V6 cuts need 0.045 um of spacing and V8 cuts 0.057 um,
more than the vias that the grid generator picks by default. The M6 to M7 via arrays, in the
top's grid and at the partitions, are therefore spread to a cut pitch of 0.34 um by 0.08 um, and
the M8 to M9 arrays to 0.114 um.

.. list-table:: Top grid (``flow/top/pdn.tcl``)
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each net (um)
     - where
   * - M1, M2
     - 0.018
     - rails on every row
     - spine, channels and bands
   * - M5
     - 0.12
     - 5.4
     - the top's rows
   * - M6
     - 0.288
     - 5.4
     - the top's rows
   * - M7
     - 0.544
     - 5.4
     - the whole core, joined to the partitions' M6 pins
   * - M8
     - 2.0
     - 6.4
     - the whole core
   * - M9
     - 2.0
     - 10.8
     - the whole core, and the supply pins

Each partition draws about 65 mA through its M6 pins, and M7 is the thinnest layer of the path
from the M9 pins to them, so the M7 straps set most of the drop. With only the partitions' power
(45.8 mW each, from their own run) on the routed top of run t6, the worst drop was 24.6 mV with
M7 every 10.8 um and M8 and M9 1.6 um wide every 21.6 um, 17.5 mV with M7 every 5.4 um, and 9.1
mV with the grid above, whose M8 straps are the widest the layer allows. Denser M9 straps changed
nothing. The M7 straps take about a fifth of the layer's tracks, where the top's signals use 1%.

The platform gives M8 and M9 no resistance, which stops the flow's drop analysis. The final
report's hook (``flow/top/final_report.tcl``) sets them to the extraction rules' 8.4e-3 and
8.9e-3 ohm a square first.

Scan
~~~~

After the floorplan the top's flip-flops are swapped to scan flip-flops as in the partition.
The reset synchronizers' flip-flops (``u_core_reset``, ``u_port_reset``, ``u_core_state``) have
an asynchronous reset, for which no scan flip-flop exists, and stay off the chains. After the
first placement the flip-flops are stitched by location into seven core chains and one chain on
``reg_clk``. Their pins are on the east edge, so each chain takes a horizontal stripe of the
spine of equal count, runs west through one half of it and back east through the other. The
second stage of each synchronizer (``u_request_sync``, ``u_done_sync``) follows its first stage,
so no chain ends on a first stage and a first stage feeds nothing else.

.. list-table:: Top chains (run r11)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
   * - 32 to 37
     - ``clk``
     - 1,339 each
   * - 38
     - ``clk``
     - 1,340
   * - 39
     - ``reg_clk``
     - 63

Timing at placement
~~~~~~~~~~~~~~~~~~~

The top is placed against the routed partition's abstract and timing views, which the
partition's flow writes in a session a corner (``build/aperture/results/asap7/eqc_aperture/base``).
Runs up to r11 used views of the placed partition, whose clock was ideal and whose minimum pulse
width at the clock pin was wrong. Clocks are ideal at both stages below.

.. list-table:: Top timing at placement, the flow's reading of both corners
   :header-rows: 1

   * - run and stage
     - worst setup slack (ps)
     - total negative slack (ps)
     - worst hold slack (ps)
   * - r11, global placement (placed partition's views)
     - -1.4
     - -1.4
     - 6.1
   * - r11, detailed placement (placed partition's views)
     - 30.0
     - 0
     - 5.9
   * - t5, detailed placement
     - 14.5
     - 0
     - met

The worst paths at both stages start at the frame timer in ``u_broadcast``, at the spine's
centre, and end in the delay lines of the even inverse transform east of it (``u_stage2`` and
``u_stage3``). The timer's bits decode into the position and twiddle selection of every stage
of the inverse transform, so these nets cross 100 to 170 um of the spine. The paths at the
partitions keep far more margin after detailed placement: 118 ps from the second leg stations
into the combiner, 479 ps between the leg stations, 699 ps from a partition pin into its first
station, 402 ps from the broadcast stations into the partitions, 145 ps at the soft symbol
outputs and 190 ps from the sample inputs through the port buffers. A trial global route of the
placed top overflowed on one gcell edge, with 10% of the routing resources in use.

The flow reads the constraints with ``scan_en`` and ``test_mode`` free and times shift paths
at the core clock. In that reading alone, paths from ``scan_en`` get ten core cycles, as the
shift clock's period is 10 ns, and ``test_mode``, which holds still in every mode, is not timed.
In that reading ``scan_en`` also gets 10 ns to the register port's flip-flops, where the bound
of the crossing from ``clk`` would otherwise replace the ten cycles (run t2). In every mode
``reg_rst_n`` clears ``reg_ack`` through gates alone. That clear answers no request on
``reg_clk`` and is not held to the acknowledge's output budget (run t4).

Top clock tree
--------------

The tree builder takes ``clk`` from its pin on the north edge. Its first buffer stands at the
pin, and the second at the spine's centre at the foot of the channel between ``u_ap1`` and
``u_ap2``, about 77 ps after the pin at the slow corner, so the trunk is that channel. From the centre the tree branches east and west along the
spine to the eight partition clock pins, to the clusters of the top's flip-flops and to the top's
own clock gate (``u_datapath_gate``), whose branch is balanced with the rest. The partitions'
timing views give the delay of each partition's own tree behind its pin as a clock tree path
(137 to 165 ps at the slow corner, early to late at a sharp edge, and 88 to 105 ps at the fast
one), and the builder balances the top's flip-flops to it. Its buffers are SLVT (BUFx8 to
BUFx24), which shortens the insertion delay that the top's flip-flops must match, and its own
skew is bounded at 30 ps, so that it spends none on timing. ``reg_clk`` has a tree of six buffers
at the east end. After the tree, ``flow/top/clock_finish.tcl`` reads the constraints again, so
that the port budgets count from the registers' mean arrival, prints the trunk and the arrival at
every partition pin, and repairs setup and hold at both corners with a hold margin of 10 ps. The
inputs of the seven core chains (``scan_in[38:32]``) get 80 ps more hold there. Flat timing
across both levels counts them from the mean arrival over the port registers of both levels,
which at the fast corner is about 75 ps ahead of the top's own because the partitions' input
registers count too, and without the extra margin the chains' first flip-flops missed hold by
31.4 ps in that reading (run t6). With it the flat hold slack is +9.8 ps (run t11).

.. list-table:: Top clock tree, flat timing across both levels, without derates, ps (run t11)
   :header-rows: 1

   * - item
     - slow corner
     - fast corner
   * - top flip-flops (9,376 clock pins)
     - 292.7 to 302.8, mean 298.4
     - 189.2 to 202.6, mean 194.4
   * - partitions' flip-flops and memories, behind their pins (51,072 clock pins)
     - 279.1 to 307.8, mean 288.4
     - 182.3 to 203.4, mean 191.3
   * - skew across both levels
     - 28.6
     - 21.1
   * - ``reg_clk`` flip-flops
     - 101.7 to 105.8
     - 67.4 to 69.8

Each figure is the mean of the late arrival taken back by the 5% late derate and the early
arrival taken back by the 5% early derate, from the flat timing sessions. The insertion delay is
about 300 ps at the slow corner, as the plan asks: 298 ps at the top's flip-flops and 288 ps at
the partitions' without derates, and a mean of 313.2 ps over both levels with the 5% late derate
(``make signoff-clock-skew``). The partitions' pins cannot be reached in less than about 140 ps
along the trunk and the spine, and the partitions' SLVT trees add about 150 ps behind them. With
the RVT trees of run r17 the same top came to about 410 ps (run t7). The skew across both levels
is 28.6 ps without derates and 29.2 ps in the late arrivals with the derates (22.0 ps at the fast
corner). The latest clock pin is a weight memory's in ``u_ap7``, at 330.9 ps with the late
derate.

Top routing
-----------

Signals route on M2 to M7 (``MAX_ROUTING_LAYER``), and M8 and M9 carry only the supply mesh.
The flow's repair would buffer every net into or over a partition against crosstalk, which no
limit of the specification asks for. At global routing that took 10,906 buffers and left the
routes overflowing (run t1), so ``flow/top/repair_settings.tcl`` turns those cures off before the
clock tree. The legs run horizontally on M4 and M6 along the spine, M4 carrying the larger part
of every leg and error path (:doc:`leg_table`). M6 takes a global routing adjustment of 0.15
against 0.25 on the other layers (``flow/top/fastroute.tcl``), since the stock value held back
free tracks at the combiner (run t3). Detailed routing runs on
eight threads. The kit has no antenna rules, and the checks found no antenna violation.

.. list-table:: Top after routing (run t5)
   :header-rows: 1

   * - item
     - value
   * - global routing overflow after repair
     - 0
   * - routing resources in use at global routing
     - 10.8% (M4 and M6 most, about 27% and 25%)
   * - wire length at global routing
     - 411,671 um
   * - router violations after detailed routing
     - 0
   * - cells of the top, without fill and taps
     - 52,918 (8,036 um²), 6.9% SLVT
   * - clock buffers, repair buffers and inverters, of which hold buffers
     - 268, 7,953, about 4,670
   * - setup and hold, slow corner, mode func
     - +30.6 ps, +29.0 ps
   * - setup and hold, fast corner, mode func
     - +252.0 ps, +10.7 ps
   * - setup and hold, slow corner, mode shift
     - +127.7 ps, +29.0 ps
   * - setup and hold, fast corner, mode shift
     - +560.0 ps, +10.7 ps

The timing above is the flow's extraction, read one corner a session in sign-off's modes. The
worst setup paths at the slow corner run inside the odd inverse transform's multipliers. The
worst hold paths at the fast corner end on scan inputs of the slicer's flip-flops, held at the
10 ps margin. The top's GDS is the routed DEF streamed with the partition's GDS merged in. The
partition's register files are empty cells in both streams (``GDS_ALLOW_EMPTY``).

.. figure:: images/top_routed.png
   :width: 100%

   The routed top of run t11, drawn by ``flow/scripts/picture.tcl`` without the supply nets
   (``make top-routed-picture``). Each partition's memories (cyan) are placed into its abstract
   from the partition's final DEF.

The table above is from run t5. The top was then rebuilt with the reset bypass built from kit
cells, the denser grid over the partitions and the extra hold margin on the top chains' scan
inputs (run t7). On that layout the sign-off command's whole run passes slack (setup +28.6 ps at
the slow corner, hold +7.8 ps at the fast one), clocks, crossings, routing, LVS, DRC and the
static drop (1.29% on VDD and 1.31% on VSS against 2.25%). The 756 M4.W.3 markers of run t6 lay
inside the partitions over their register files, where the partition's earlier memory grid
landed V4 vias on M4 supply bars that the empty register-file cells do not stream; they are gone
with the partition GDS of run r16. The top was rebuilt once more on the views of the partition
with its SLVT tree (run t9), and again on the partition of run r20 with a kept buffer on every
input port that the repairs had left bare (runs t10 and t11). The whole sign-off run of t11
passes with setup +44.2 ps at the slow corner, hold +9.7 ps at the fast one and a static drop of
1.29% on VDD and 1.30% on VSS, and the routed picture above is from that run.

Top views
---------

``make top-handoff-views`` writes the top's abstract and timing views beside its final layout,
as ``make aperture-views`` does for the partition: ``eqc_top.lef`` with the signal pins on their
layers and edges, the supply pins on M9 and every layer in use blocked, and ``eqc_top_slow.lib``
and ``eqc_top_fast.lib``, each corner in a session of its own, in mode ``func``, from the
constraints without ``set_driving_cell`` and with the partitions' views of the same corner. The
script checks the abstract it has written (every layer in use blocked, supply pins on the grid's
top layer) and stops otherwise. ``make top-mode-sdc`` and ``make aperture-mode-sdc`` write each
level's constraints for one mode as the timer holds them on the final layout.

The figures below are read from the views of run t11, at a sharp input edge and a load of
4 fF, in ps. Like the partition's, the views carry no derate. The clock tree paths end partly at
the memories' clock pins inside the partitions, whose load comes from the memories' typical
view, so they are estimates. No port path of the top passes through a memory.

.. list-table:: Top views (run t11)
   :header-rows: 1

   * - item
     - slow corner
     - fast corner
   * - clock tree path of ``clk``, early to late
     - 263.9 to 317.5
     - 175.0 to 214.8
   * - clock tree path of ``reg_clk``, early to late
     - 90.3 to 104.1
     - 61.9 to 68.9
   * - ``sym_*`` clock to output, early to late
     - 484.6 to 582.8
     - 319.6 to 368.5

With the views' own constraints and the 5% derates applied by the reader, the worst hold slack at
the fast corner is 16.3 ps at ``smp*``, 8.5 ps at the register port's inputs, 10.5 ps at the
core chains' ``scan_in`` and 7.6 ps at ``scan_in[39]``. These readings have no driving cell at the
inputs and come within about 20 ps of sign-off's, which counts a BUFx4 driver. The chip's own
drivers take the place of that buffer.

Top flow
--------

.. list-table:: Top flow
   :header-rows: 1

   * - stage
     - target
     - hooks and settings
   * - partition views
     - ``top-views``
     - the routed partition's abstract and slow, typical and fast views, as its flow leaves them
   * - synthesis
     - ``top-synth``
     - the synthesis script with ``eqc_aperture`` as a black box (``flow/top/config.mk``)
   * - floorplan
     - ``top-floorplan``
     - ``flow/top/layout.mk``; scan swap; partitions, blockages and stations
       (``flow/top/floorplan.tcl``, ``flow/top/stations.tcl``); taps; grid (``flow/top/pdn.tcl``)
   * - global placement
     - ``top-global-place``
     - pins (``flow/top/pins.tcl``) and scan stitch after the first placement; the placement checks
   * - placement
     - ``top-place``
     - repair and legalization; DEF and netlist written for the checks
   * - clock tree
     - ``top-cts``
     - crosstalk cures off (``flow/top/repair_settings.tcl``); tree settings in
       ``flow/top/routing.mk``; constraints read again, trunk and pin arrivals printed, repair at
       both corners (``flow/top/clock_finish.tcl``)
   * - global route
     - ``top-global-route``
     - layer adjustments (``flow/top/fastroute.tcl``); repair of slew, capacitance, setup and hold
       at both corners, 10 ps hold margin
   * - detailed route
     - ``top-route``
     - eight threads (``TOP_ROUTE_CORES``); fillers
   * - finish
     - ``top-finish``, ``top-gds``
     - M8 and M9 resistance for the drop analysis (``flow/top/final_report.tcl``); final DEF,
       netlist, extraction and SPEF; GDS with the partition's merged in
   * - views
     - ``top-handoff-views``, ``top-mode-sdc``
     - abstract and slow and fast timing views, one corner a session; constraints of each mode
       (Top views)
   * - checks
     - ``top-picture``, ``top-routed-picture``, ``top-early-placed``
     - pictures of the placed and the routed top; the sign-off command's early run on the placed
       DEF

Revision 2 as an ECO
--------------------

Revision 2 (the automatic end of training, specified under Automatic end of training in
``doc/specification.rst``) is made as an ECO on the routed top of release 1.0. The partition,
its views, the top's ports, pins, outline, floorplan and clock tree stay as released, and
``rtl/`` and the flow scripts are not edited, so ``make`` still builds release 1.0 bit for bit.
The changes to the RTL, the model and the testbench are patches in ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco/src``. The ECO's results stand in flow
variant ``e1`` of the top (``build/top/results/asap7/eqc_top/e1``), beside the released ones.

.. list-table:: ECO stages (``eco/e1.mk``)
   :header-rows: 1

   * - stage
     - target
     - what it does
   * - sources
     - ``eco-sources``
     - copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` and applies ``eco/*.patch``
   * - synthesis
     - ``e1-synth``
     - the top's synthesis script on the patched copy, in variant ``e1``
   * - patch
     - ``e1-patch``
     - ``flow/eco/cones.py``: the changed registers and their new input cones
   * - ECO
     - ``e1-route``
     - ``flow/eco/e1.tcl`` on release 1.0's ``6_final.odb``: the patch, placement, clocks, scan,
       repairs and incremental routing, written as the variant's ``5_route.odb``
   * - finish
     - ``e1-finish``, ``e1-gds``
     - the flow's own fill, final report, extraction and stream, with the partitions merged in

Patch
~~~~~

Synthesis sizes, buffers and restructures unchanged logic differently from one run to the next,
so the released and the new netlists cannot be compared gate by gate. ``flow/eco/cones.py``
gives every register output, input port and macro pin the same 16,384 random bits in both
netlists, evaluates every register input, macro input and output port from them with the
cells' Liberty functions, and takes as changed every register whose input differs, or whose
cone in the new netlist reaches a new register. Any other endpoint that differs stops the stage.
The copied cones stop at released nets that carry the same function in the layout's own netlist
(the reset, address decoders), so shared logic is not built twice. In run e1d these functions
were taken from the released synthesis netlist, and the equivalence check found six read-data
bits wrong: the layout's repairs had rebuilt logic under some of those nets' names. Selection by random
values is not a proof; the sign-off command's equivalence check of the ECO's netlist against
the new synthesized netlist is.

.. list-table:: The patch (run e1f)
   :header-rows: 1

   * - item
     - count
   * - registers changed
     - 90: 57 new (``TRAIN_EXIT``, ``reg_wdata[31:15]``'s input flip-flops, the delay count, the
       slicer's eligibility flags), ``CTRL.TRAIN`` and the 32 read-data flip-flops
   * - gates copied
     - 299
   * - starting nets
     - 282: 68 released nets of the same function, 17 ports, the rest register outputs
   * - released gates left without a load and removed
     - 120

The first synthesis of the comparison ``ERROR_POWER < TRAIN_EXIT`` was a ripple of 20 gates,
which missed the cycle by 17 ps at placement. The patched RTL writes it from 4-bit groups, each
deciding when all groups above it are equal.

Layout
~~~~~~

Every released cell is locked where it stands and held at its size for the whole stage. Each
new cell starts at the mean of the cells and pins it connects to, repeated 30 times so that
strings of new cells settle between their ends, and only the new cells are then legalized. The
area round the register bank is full (85% of the core is taken), so 197 new cells were placed
up to 12.8 um from their start. Repairs legalize their own cells, and in run e1c they shifted
19 released neighbours that were locked only around the legalization; the lock now holds
throughout.

* **Clocks:** the new flip-flops get five leaf buffers of their own. Each new flip-flop finds the
  nearest released flip-flop whose clock cone is the same in the new netlist; those that share
  the net that drives that neighbour's leaf buffer get one new buffer, a copy of the leaf buffer,
  driven from that net (two on ``reg_clk`` with 10 and 7 flip-flops, three on ``clk`` with 17,
  22 and 1). Hung on released leaf nets instead, 20 new sinks on one leaf took 6.7 ps from the
  error legs that it also clocks (run e1d), and two sinks a leaf moved the hold of released paths
  that the ECO may not repair by 2 ps (run e1e).
* **Scan:** each new flip-flop is a scan flip-flop and goes into the chain of its own clock, just
  ahead of the nearest flip-flop there, whose scan input it takes over (E1-1). The 17
  ``reg_clk`` flip-flops join chain 39, the 40 ``clk`` flip-flops chains 34 to 38. The ECO writes
  the chains' clocks and lengths to ``scan_chains.txt`` of variant ``e1``.
* **Ports:** ``reg_wdata[31:15]`` had no load in release 1.0. Each now drives a buffer
  (``BUFx4_ASAP7_75t_R``) that later repairs leave alone, as every other input has since run t11
  (E1-2).
* **Repairs:** slew, capacitance, setup and hold are repaired only on the nets that the patch
  made or changed and on the new cells. A first round runs on placement estimates, a second on
  the global routes with 15 ps of setup in hand, since the placement estimates had been 27 ps
  better than the routed layout on the read multiplexer (run e1a). Hold is repaired at both
  corners with the flow's 10 ps margin, before the incremental route.
* **Routing:** every net on a new cell or a changed register, and every net that lost a pin,
  loses its wires and is routed again over the released routing, globally and then in detail
  (881 nets). The router also moves sound wires of released nets to make way, 230 in run e1f, and
  among them are wires of eight legs (listed in ``signoff/pending``).

.. list-table:: Scan chains of the top
   :header-rows: 1

   * - chain
     - clock
     - release 1.0
     - revision 2
   * - 32, 33
     - ``clk``
     - 1,339 each
     - 1,339 each
   * - 34, 35, 36, 37
     - ``clk``
     - 1,339 each
     - 1,340, 1,340, 1,341, 1,340
   * - 38
     - ``clk``
     - 1,340
     - 1,375
   * - 39
     - ``reg_clk``
     - 63
     - 80

Speed grade G11
---------------

Grade G11 builds both levels again from revision 2's sources at a core period of 908 ps
(``make GRADE=g11``), in release 1.0's floorplan, macro, pin and grid scripts, so that the outline,
pins, partition and macro places, channels and layers are release 1.0's. The grade has its own
build folders (``build/aperture_g11``, ``build/top_g11``) and flow variant ``g11``, and its sources
are a copy in ``build/g11/src``: revision 2's copy with the grade's testbench patch
``g11/tb.patch`` (``g11/g11.mk``). The flow passes ``CORE_PERIOD_PS`` to every stage, and the top's
flow reads the G11 partition's abstract, timing views and GDS (``PARTITION_VIEWS``). Release 1.0
and revision 2 keep their folders, and their constraints as read are unchanged: the mode
constraints written from release 1.0's layouts after the change equal those written before it,
byte for byte, and the rebuilt netlists and SPEF have release 1.0's sha256.

Two settings of the partition's variant differ from release 1.0's (``flow/aperture/config.mk``).
Synthesis maps at high effort (``SYNTH_EFFORT``), and the repairs keep 25 ps of setup margin
(``SETUP_SLACK_MARGIN``). The top keeps release 1.0's settings.

.. list-table:: G11 at each stage (runs g1 to g3, ``runs/g11.rst``)
   :header-rows: 1

   * - item
     - partition
     - top
   * - cells at synthesis, cell area
     - 29,003, 4,872.1 um² (30,176 and 4,965.6 um² at default effort)
     - 46,474, 6,811.3 um²
   * - worst setup at placement, ideal clocks
     - +40.0 ps, inside the odd and even rotators of the FFT
     - −45.1 ps, ``u_broadcast.timer`` to the inverse transform's delay lines
   * - routed utilization
     - 55.3% (target 54% within 2)
     - 
   * - SLVT cells
     - 10.8% of 30,910
     - 6.8% of 52,738
   * - hold buffers
     - 448
     - 2,748

The worst path of each class at placement, with ideal clocks, is written by
``make GRADE=g11 aperture-path-classes top-path-classes`` and listed in ``runs/g11.rst``. Every
class but the top's datapath was inside the period at placement, memory reads and clock-gate
enables by more than 500 ps. The top's worst placed path runs from the broadcast timer, whose
net reaches many delay-line enables, and the repairs after the tree closed it.

Synthesis at the default effort gave the partition 2.9% more cell area at 908 ps than at 1000 ps,
and 56.3% utilization routed, outside the target's two points. High effort gave 94 um² less at
synthesis and 55.3% routed. Mapping for area (``-goal area``) gave only 20 um² less. The R, L and
SL variants of a cell share a footprint, so the repairs' Vt swaps cost no area: the setup margin
of 25 ps raised the SLVT share from 10.5% to 10.8% and the cell area by 2 um².

The margin answers a difference of the router's own timer. Once a mode's case analysis is set
(``scan_en`` low in ``func``), it times some AO and OA cells by slower arcs than in the flow's
reading, where ``scan_en`` is free: on the partition's worst path in run g2, an AO332 went from
58.2 to 73.9 ps and an AO32 from 38.6 to 45.6 ps. The sign-off timer gives 58.2 ps in both
readings. The flow repaired the partition to +13 ps in its reading, and the flat timing, which
reads mode ``func``, gave −9.1 ps in all eight copies while sign-off gave the same path +26.7 ps.
With the margin the flat timing gives +12.9 ps.


Spare cells
-----------

G11's base with spare cells (``make GRADE=g11s``) builds both levels of grade G11 again with G11's
sources, settings and scripts, in its own build folders (``build/aperture_g11s``,
``build/top_g11s``) and flow variant ``g11s``. The top reads the ``g11s`` partition's views. The
clusters, their ties, names and clocks are specified in :doc:`specification` (Spare cells).

The clusters are made in the hook after global placement (``flow/scripts/spare_placement.tcl``),
which runs ``flow/scripts/spare_cells.tcl`` and then stitches the scan chains, spares included.
G11 stitches its chains after the first global placement, which runs before the pins are placed.
The base stitches them after the second, so that the clusters meant for a unit stand where the
unit's flip-flops ended up.

Counts and mix
~~~~~~~~~~~~~~

The spares are sized at about 1% of each level's cells.

.. list-table:: Count of clusters
   :header-rows: 1

   * - level
     - cells at synthesis (run s1)
     - clusters
     - spare cells (with ties)
     - share
   * - ``eqc_aperture``
     - 29,000
     - 24, a grid of 6 by 4
     - 264 (312)
     - 0.91%
   * - ``eqc_top``
     - 46,466
     - 40, a grid of 17 by 2 and 6 near units
     - 440 (520)
     - 0.95%

In the partition 1% would be 26 clusters, and the nearest full grid below is 6 columns by 4 rows.
At the top 1% would be 42. Its grid of 17 columns by 2 rows follows the spine's long, narrow shape,
and six more clusters are kept for the register bank, its port and the slicer, where changes to
the register map and the training logic fall.

A late fix is most often an enable or select term (inverters, two-input NAND and NOR), a decode of
a few address bits (three-input NAND and NOR), a set, clear or multiplexer term of a register
(AO21, OA21), a buffer on a long wire, or a register that delays a signal by a cycle (a scan
flip-flop). A fix that needs more of one kind than a cluster holds takes it from the next
cluster.

In the kit's LEF the lower row of a cluster takes 3.294 um and the upper row 2.862 um, on rows
0.27 um high. A cluster therefore stands on 3.294 um by 0.54 um, and its cells take 1.662 um²
(0.846 um² of gates, 0.729 um² of flip-flops and 0.087 um² of ties). The partition's 24 clusters
take 39.9 um², 0.39 points of its 10,137 um² core, and the top's 40 take 66.5 um², 0.45% of the
spine's 14,864 um² of rows.

Pitch and places
~~~~~~~~~~~~~~~~

A spare can be joined across about 20 um at most (:doc:`specification`, Revision 3), so the grids
keep every point of the placeable area within that reach. The partition's pitch of 16.776 um by
25.178 um leaves no point of the core farther than 15.1 um from a grid point, and the top's pitch
of 26.454 um by 17.55 um no point of the spine farther than 15.9 um. A cluster that macros or
their halos push off its point stands at the nearest free sites.

The clusters near a unit are placed around the mean place of the unit's flip-flops after global
placement, up to a third of ``SPARE_NEAR_UM`` off it.

.. list-table:: Clusters near units, final layout of run s1
   :header-rows: 1

   * - unit
     - mean place of its flip-flops (um)
     - clusters within 20 um
     - its own clusters
   * - ``u_regs``
     - 421.3, 129.8
     - 8
     - ``regs0`` 8.2 um, ``regs1`` 7.6 um
   * - ``u_reg_port``
     - 446.4, 126.6
     - 5
     - ``regport0`` 8.1 um, ``regport1`` 4.7 um
   * - ``u_slicer``
     - 416.7, 127.2
     - 6
     - ``slicer0`` 8.2 um, ``slicer1`` 6.9 um

Distances are taken to a cluster's centre. The rule reads the mean place of a unit's flip-flops,
not the cells that a later fix will touch, which may stand farther off.

Settings and check
~~~~~~~~~~~~~~~~~~

The settings are the ``SPARE_*`` variables of flow variant ``g11s`` in ``flow/aperture/config.mk``
and ``flow/top/layout.mk``. They give the regions, grids, units and flavours of the
specification, and the driver of the spares' clock.

``tests/check_spares.tcl`` reads a placed or final DEF with those settings. It checks that every
cluster holds the full mix, that enough clusters stand within ``SPARE_NEAR_UM`` of each unit of
``SPARE_NEAR``, that every spare is fixed, that every input of an unused spare gate is on a tie
cell of its own cluster, and that every spare flip-flop is on the level's clock and ``scan_en``
and on a chain beside flip-flops of the same clock.

* ``make GRADE=g11s check-spares top-check-spares`` runs it on the placed levels, and on the final
  layouts with ``CHECK_SPARES_STAGE=6_final``.
* ``signoff-spares`` runs it on both final layouts among the project checks.
* ``check-spares-fails`` shows it refusing a partition with a spare gate unfixed and untied, a
  spare flip-flop moved to a tie net and another cut out of its chain.

``flow/scripts/spare_inventory.py`` writes :doc:`spare_inventory`.

Results
~~~~~~~

Run s1 passed sign-off at both levels and the 11 project checks, with no allowance for the spares
in any check. Its figures against the targets are in the README. Those that the spares move are
listed below.

.. list-table:: G11 and its base with spare cells
   :header-rows: 1

   * - figure
     - G11 (run c5)
     - base (run s1)
   * - partition utilization, target 54% within 2
     - 55.3%
     - 55.8%
   * - cell area, partition / top
     - 5,076.2 / 8,091.1 um²
     - 5,124.9 / 8,206.1 um²
   * - idle power, at most 15% of full load
     - 2.6%
     - 2.8%
   * - clock sinks added, partition / top
     -
     - 48 behind the root gate / 80 on the ungated ``clk``
   * - longest chain, partition / top
     - 1,596 / 1,346
     - 1,608 / 1,357

The spares take 0.39 points of the partition's utilization, and the tree and repairs of another
placement the rest. The stitch orders each level's flip-flops by place and balances the
chains of a clock, so every chain grows by its share of the spares wherever they stand. The
partition's 48 spare flip-flops lie 13, 11, 8 and 16 on chains 0 to 3, and each chain grew by 12.
The top's 80 lie 38, 8 and 34 on chains 34, 35 and 37, and each core chain grew by 11 or 12. The
``reg_clk`` chain is unchanged. The lengths are listed in :doc:`integration` (Spare cells and
revision 3).

The first build made the clusters after the first global placement, before the pins were placed,
and the register port's flip-flops then moved towards its pins, far from its two clusters.
``runs/g11s.rst`` records that build and the change.

Revision 3 as a metal-only ECO
------------------------------

This section describes release 1.3's layout of revision 3, which carries the register port's
reset defect (:doc:`integration`, Register port and the core reset). Its stages run at commit
1105489 and are not part of the build from release 1.4, in which revision 3's top is a layout of
its own (Revision 3's top in release 1.4, below).

Revision 3 (:doc:`specification`, Revision 3) is made on the routed top of run s1, in flow variant
``e2`` of that top (``build/top_g11s/results/asap7/eqc_top/e2``). The partition, the base's
database and every script of the base stay as they are. The changes to the RTL, the model and the
testbench are patches in ``e2/``, applied to a copy in ``build/e2/src``. No cell is added,
removed, moved, resized or swapped in threshold, and no clock net changes.

.. list-table:: ECO stages (``e2/e2.mk``, ``e2/eco.mk``, each at ``GRADE=g11s``)
   :header-rows: 1

   * - stage
     - target
     - what it does
   * - sources
     - ``e2-sources``
     - G11's copy of the sources with ``e2/*.patch`` applied
   * - synthesis
     - ``e2-synth``
     - revision 3's RTL synthesized, the netlist against which the ECO is proved
   * - patch
     - ``e2-patch``
     - ``flow/eco/e2_patch.py``: the gate list of ``e2/patch.txt`` on the base's final netlist
   * - ECO
     - ``e2-route``
     - ``flow/eco/e2_connect.tcl``, ``e2_route.tcl``, ``splice_def.py`` and ``e2_load.tcl``: the
       spares joined, the patch's nets routed and spliced in, written as the variant's
       ``5_route.odb`` with the base's chain list
   * - finish
     - ``e2-finish``, ``e2-gds``
     - the flow's own fill, final report, extraction and stream, with the partitions merged in

Patch
~~~~~

No tool computes a patch, and synthesis of the changed cone uses kinds (AO32, AO332 and every
flavour) that no cluster holds. The patch is therefore written by hand as a gate list in a
cluster's kinds (``e2/patch.txt``), on signals that the base's netlist already carries, each named
by its function. A name ending in ``_n`` is the signal inverted. A spare flip-flop's output is its
``QN``, so it carries its register inverted.

.. list-table:: Gate list and the spares taken in run e2a
   :header-rows: 1

   * - output
     - kind
     - function
     - spare
   * - ``passed_next``
     - ``nor3``
     - the comparison passes: core running, exit window open and error power below
       ``TRAIN_EXIT``
     - ``spare_slicer1_nor3_0``
   * - ``train_passed_n``
     - ``dff``
     - the held comparison
     - ``spare_slicer1_dff_1``
   * - ``ctrl_clear``
     - ``nor2``
     - a write of ``CTRL`` with ``TRAIN`` = 1
     - ``spare_regs1_nor2_0``
   * - ``ended_kept``
     - ``oa21``
     - low when the flag is set (held comparison and ``CTRL.TRAIN`` at 0) or already set
     - ``spare_slicer1_oa21_0``
   * - ``ended_next``
     - ``nor3``
     - the flag's next state, cleared by reset and by ``ctrl_clear``
     - ``spare_regs1_nor3_0``
   * - ``train_ended_n``
     - ``dff``
     - the flag
     - ``spare_slicer1_dff_0``
   * - ``status_address_local``
     - ``inv``
     - no read of ``STATUS``
     - ``spare_regs1_inv_0``
   * - ``status_flag``
     - ``nor2``
     - the flag on a read of ``STATUS``
     - ``spare_slicer1_nor2_0``
   * - ``read9``
     - ``ao21``
     - the old D of ``u_reg_port.read_data[9]`` ORed with the access and ``status_flag``, into
       that D
     - ``spare_regport1_ao21_0``
   * - ``id_address``
     - ``inv``
     - a read of ``ID``
     - ``spare_regs1_inv_1``
   * - ``read0``
     - ``ao21``
     - the old D of ``u_reg_port.read_data[0]`` ORed with the access and ``id_address``, into
       that D
     - ``spare_regport0_ao21_0``

Before the gate list was written, the slack of the comparison was read on the base (``make
GRADE=g11s e2-net-report``). The power comparison's output had +139.8 ps and the exit-wait decode
+399.8 ps at the slow corner, so ``train_passed`` takes them through one NOR3, and the flag is set
from registers one edge later. After the ECO the comparison's output has +117.7 ps (run e2a).

Synthesis and the repairs name nets differently in every run, so ``flow/eco/e2_patch.py`` finds
each signal by its function. It gives every register output and input port of the base's final
netlist random values, evaluates the fan-in of the registers that the change touches with the
cells' Liberty functions, and takes as a signal every net that equals the signal's function of
the registers, or its inverse. A net counts only if it matches on two draws of 8,192 vectors and
reads no register or port beyond the signal's own. The script then evaluates the gate list on
those nets and compares the next states of the two new flip-flops and of read data bits 9 and 0
with revision 3's. In run e2a every signal was found and all four next states matched. This
selection is not a proof. The sign-off command's equivalence check of the ECO's netlist against
the resynthesized revision 3 RTL is. ``make GRADE=g11s e2-patch-fails`` shows the script refusing
a gate list with a NAND3 where the flag needs a NOR3.

Spares
~~~~~~

``flow/eco/e2_connect.tcl`` works on a copy of the base's final database. It takes the gates whose
inputs are all released first, then the rest, and puts each on the free spare of its kind nearest
the mean place of the cells that it joins. A gate that drives a register's D goes midway between
the register and the old driver of that D. Where several released nets carry a signal, it takes
the one driven nearest the spare, preferring nets whose wiring stays on M4 or below. It clears
dont_touch on the spares that it uses, moves their inputs from the tie nets to the patch's nets,
gives each gate's output a new net ``eco_OUTPUT`` and moves the D of the two read data flip-flops
to the new drivers. A spare flip-flop's ``QN`` keeps its scan net, which the patch now reads too,
so no chain changes. Every change is written to ``eco_changes.txt`` and the nets whose pins
changed to ``eco_nets.txt``.

In run e2a the 11 gates took spares of four clusters (``slicer1``, ``regs1``, ``regport0`` and
``regport1``), 0.3 to 6.7 um from the places of their connections. 27 nets changed: the 9 new
gate outputs, the 2 scan nets of the spare flip-flops, 11 released nets that gained or lost a pin
and 5 tie nets.

Routing and masks
~~~~~~~~~~~~~~~~~

The router moves sound wires of released nets to make way for new ones, and fixed wiring or
dont_touch does not stop it (Revision 2 as an ECO). The patch's nets are therefore routed in a
scratch session (``flow/eco/e2_route.tcl``) read from the patched DEF, in which every other net is
made special and holds its shapes as special wiring. Only the patch's nets are routed, on M2 to M4
(``ECO_MIN_LAYER``, ``ECO_MAX_LAYER``). ``flow/eco/splice_def.py`` puts their wiring in place of
the old in the patched DEF, and ``e2_load.tcl`` reads the result as the variant's routed
database.

In run e2a the session held 58,952 nets with 965,806 shapes and routed the 27 in about 3 s,
289 um of wire (36 um on M2, 94 um on M3 and 157 um on M4), with no violation. A released net that
gains a pin is routed again on M2 to M4. Three of the 11 had no copy below M5 (the inverted reset
``_020303_``, the ``ID`` address decode ``_032280_`` and the buffered ``CTRL.TRAIN``
``_021112_``), so their M5 wiring and the V4 cuts under it are gone.

The masks that revision 3 leaves alone are therefore the base layers, M6 to M9 and V5 to V8, which
``[frozen].layers`` of ``signoff/eqc_top_g11s_e2.toml`` keeps. M2 to M4 with V1 to V3 carry the
patch, and M5 and V4 change by the three nets. Keeping M5 too would need a route that adds
branches to held wiring, or decodes built from other released nets.

Results
~~~~~~~

``eqc_top_g11s_e2`` passed sign-off in run e2a, and the 12 project checks passed on its layout.

.. list-table:: Revision 3 (run e2a)
   :header-rows: 1

   * - figure
     - goal
     - run e2a
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 34
     - 27
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - kept
     - kept
   * - M6 to M9, V5 to V8
     - kept
     - kept
   * - leg table (``signoff-leg-changes``)
     - equal to the base's
     - equal, 16 legs
   * - setup / hold, sign-off
     -
     - +33.9 / +9.8 ps, as the base's
   * - setup / hold, flat timing
     -
     - +26.3 / +9.5 ps, as the base's

The bound on nets rerouted is the 27 nets of the net list and a quarter more, since a rebuild may
take other copies of a signal or other clusters with their ties.

Two earlier attempts failed, and ``runs/e2.rst`` records both. The first route, on the
first build of the base, took the AO21 of ``ID`` bit 0 34 um from ``read_data[0]`` and missed the
register port's crossing by 37 ps. That led to the clusters made after global placement and to
the place of a gate that drives a register's D. The first whole sign-off run failed equivalence
and the gate-level run of the flag, because the net taken for the inverted reset also read the
register address and had matched on a single draw. That led to the second draw and the rule on
the registers that a net reads.

Revision 3's top in release 1.4
-------------------------------

Revision 3 with the register port's mend is built as a top of its own, from synthesis to GDS, on
the routed partition of G11's base (``make GRADE=r3 top-gds``, flow variant ``r3`` in
``build/top_r3``). Its sources are revision 3's copy with ``r3/rtl.patch`` applied
(``build/r3/src``). The top's floorplan, pins, grid, stations, settings and spare clusters are
those of G11's base, and the partition, its views and its layout are the base's, made by a make
at ``GRADE=g11s``. No spare is used, and the top's 40 clusters are placed afresh.

The mend changes two modules. ``u_core_state`` is a two-stage synchronizer of ``rst_n`` as data,
reset by ``u_port_reset``, and gives the release. ``core_running`` is ``rst_n`` and that release.
The handshake lowers the request once the completion has reached ``reg_clk`` and decides the
acknowledge one edge later from ``core_running``, so the acknowledge flip-flop is the only
``reg_clk`` flip-flop that the assertion of ``rst_n`` reaches, and every other flip-flop of the
port follows its output. A refused acknowledge raises the request again once the completion
synchronizer has cleared. The two flip-flops of ``u_core_state`` are scan flip-flops on chain 39,
the second following the first (``SCAN_SYNC_FIRST`` in ``flow/top/layout.mk``), so the chain
holds 82.

.. list-table:: Revision 3's top (run m1) against G11's base (run s1)
   :header-rows: 1

   * - figure
     - base, s1
     - revision 3, m1
   * - cells synthesized
     - 46,474
     - 46,388
   * - setup / hold, sign-off
     - +33.9 / +9.8 ps
     - +29.5 / +9.3 ps
   * - setup / hold, flat timing
     - +26.3 / +9.5 ps
     - +25.7 / +9.3 ps
   * - skew across both levels (SS)
     - 35.5 ps
     - 39.2 ps
   * - chains on ``clk`` / ``reg_clk``
     - 1,356 to 1,357 / 80
     - 1,356 to 1,357 / 82

The legs keep three stations each (:doc:`leg_table_r3`), and the pins equal release 1.0's.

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
   * - clock tree
     - ``aperture-cts``
     - clock wires estimated on M5 (``flow/aperture/parasitics.tcl``); memories off the tree and
       hung on it after, constraints read again, repair at both corners
       (``flow/aperture/clock_prepare.tcl``, ``clock_finish.tcl``); settings in
       ``flow/aperture/layout.mk``
   * - global route
     - ``aperture-global-route``
     - repair of slew, capacitance, setup and hold at both corners, 10 ps hold margin
   * - detailed route
     - ``aperture-route``
     - M5 blocked over the memory pins (``flow/aperture/route_prepare.tcl``, ``route_finish.tcl``);
       fillers
   * - finish
     - ``aperture-finish``, ``aperture-gds``
     - final DEF, netlist, extraction and SPEF; GDS
   * - views
     - ``aperture-views``
     - LEF and a timing view a corner, each in its own session (``flow/scripts/block_views.tcl``)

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
