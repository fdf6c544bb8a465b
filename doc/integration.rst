Integration notes
=================

``eqc_top`` is a hard block of 454.032 um by 253.26 um in ASAP7. It contains eight copies of the
partition ``eqc_aperture`` in two rows and the spine logic between them. It comes in two speed
grades with one outline and one pin-out, the 1.0 GHz grade and speed grade G11 at 1.1 GHz. Its
function, ports and registers are specified in :doc:`specification` and :doc:`interface`, and
both levels' layout is described in :doc:`implementation`. Figures measured on a particular
layout (slack, skew, static drop, utilization) are kept in the README's table of targets and in
:doc:`implementation`, and are not repeated here.

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff/``. The views are made by
the flow from the layouts that sign-off reads, and none of them is committed. ``HANDOFF_RUN`` names
the run that made the layouts, and the manifest records it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eqc_top.gds``
     - layout of the top with the eight partitions' layouts merged in
   * - ``eqc_aperture.gds``
     - layout of the partition
   * - ``eqc_top.lef``, ``eqc_aperture.lef``
     - abstracts
   * - ``eqc_top_slow.lib``, ``eqc_top_fast.lib``
     - timing views of the top at the slow and fast corners, mode ``func``
   * - ``eqc_aperture_slow.lib``, ``eqc_aperture_typical.lib``, ``eqc_aperture_fast.lib``
     - timing views of the partition, which the top was built against
   * - ``eqc_top.v``, ``eqc_aperture.v``
     - final netlists, the top's with the partitions as instances of ``eqc_aperture``
   * - ``eqc_top.spef``, ``eqc_aperture.spef``
     - extracted parasitics of each level
   * - ``eqc_top_func.sdc``, ``eqc_top_shift.sdc``, ``eqc_aperture_func.sdc``, ``eqc_aperture_shift.sdc``
     - constraints of each mode as the timer holds them on the final layout, with propagated clocks
   * - ``MANIFEST``
     - size and SHA-256 of every file, the source commit (marked when the checkout had uncommitted
       changes) and the run that made the layout

The constraints of each mode are written by the timer and carry no comments. The written reason
for every timing exception is in the committed constraints (``constraints/eqc_top.sdc`` and
``constraints/eqc_aperture.sdc``), which choose their mode from ``SIGNOFF_MODE``.

The timing views carry no on-chip variation derate, so the chip's constraints must apply their
own. This project's constraints apply 5% late and early, and 10% on the memories' arcs. The
partition's views hold the functional and the shift arcs, since they are written with
``scan_en`` free. The top's views are written in mode ``func``. Each view is written in a
session with its corner alone, and without a driving cell at the inputs. The numbers that the
views carry, such as the clock tree path behind each clock pin, are listed in
:doc:`implementation` under Partition views and Top views.

The register-file macros (``fakeregfile_32x46`` and ``fakeregfile_128x64``) are empty cells in
both streams, since the kit has no layout for them. Their layouts must be merged in at the chip.

Pins, budgets and legs
----------------------

The pins of both levels, with layer, edge and position, and the port budgets with their derivation
are listed in :doc:`pin_order`, which ``make pin-order`` generates from the final DEFs. The stations,
layer and flat slack of every spectrum leg and error broadcast path are listed in :doc:`leg_table`.

The top routes signals on M2 to M7 and carries its supplies on an M8 and M9 mesh. Each partition
routes on M1 to M6. The north row (``u_ap0`` to ``u_ap3``) is placed R0 and the south row
(``u_ap4`` to ``u_ap7``) MX, so that each partition's sample pins face the nearer die edge.

Clocks
------

Every flip-flop of both levels is clocked on the rising edge. The two clocks are asynchronous, and
the only crossings between them are in the register port, where the request and its completion
are synchronized and the fields and read data are qualified by them.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, mode ``func``
     - period, mode ``shift``
     - uncertainty, setup and hold
   * - ``clk``
     - ``clk``, north edge, in the channel between ``u_ap1`` and ``u_ap2``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``reg_clk``
     - ``reg_clk``, east edge
     - 10 ns
     - 10 ns
     - 30 ps, 8 ps

The top's clock tree runs from the ``clk`` pin to the clock pin on each partition's spine edge,
where the partition's root clock gate drives its own tree. Port budgets are counted from the mean
clock arrival at the level's registers, not from the clock pin.

Resets
------

Both resets are active low and asynchronous at their pins on the east edge. Each is released
through its own domain's synchronizer, and ``test_mode`` high bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - the core domain, including the partitions and the core side of the register port
     - 48 cycles of ``clk``
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port
     - 4 cycles of ``reg_clk``

The constraints bound both reset inputs to one core period (1 ns) with no hold check, and
``reg_rst_n`` clears ``reg_ack`` without a clock edge. What each reset does to a transfer in
progress is given in :doc:`interface` under Resets.

Register port and the core reset
--------------------------------

Releases 1.0 to 1.3 carry a defect of the register port: ``eqc_top`` and ``eqc_top_r2`` (releases
1.0 and 1.1), ``eqc_top_g11`` (release 1.2), and ``eqc_top_g11s`` with release 1.3's
``eqc_top_r3``. In these the port's view of the core reset is cleared by ``rst_n`` without a
``reg_clk`` edge and feeds several of the port's flip-flops. A fall of ``rst_n`` within the
setup window of the ``reg_clk`` edge that raises ``reg_ack`` can leave them disagreeing. The port
can then acknowledge with its request still high, so that after the reset the core carries out
whatever access the master has put on the port meanwhile and no further request is answered
until ``reg_rst_n``, or it can wait for ever with its request low. A chip that takes one of these
releases must not let ``rst_n`` fall while a register access is in progress, or must follow every
such fall with ``reg_rst_n``. With these layouts the sign-off command's crossing check fails on
``rst_n`` into ``reg_clk``, which ``signoff/pending`` lists for each.

Release 1.4's ``eqc_top_r3`` carries the mend. ``rst_n`` reaches the port as data, through the
synchronizer ``u_core_state`` for its release and into the acknowledge flip-flop alone for its
assertion, and every outcome of :doc:`interface` (Resets) holds at any phase of the fall. The
partitions are not affected.

Scan
----

The design is full scan with 40 chains on ``scan_in`` and ``scan_out``. They shift in mode
``shift``, with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz. Mode ``func`` holds
both low. Only these two modes are constrained.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - pins
     - clock
     - flip-flops
   * - 4A to 4A + 3 (A = 0 to 7)
     - chains 0 to 3 of partition ``u_apA``
     - beside ``smpA``, north edge for A = 0 to 3, south edge for A = 4 to 7
     - ``clk``
     - 1,595 (chains 0 to 2), 1,596 (chain 3)
   * - 32 to 38
     - the top's core chains
     - east edge
     - ``clk``
     - 1,339 (32 to 37), 1,340 (38)
   * - 39
     - the register port's chain
     - east edge
     - ``reg_clk``
     - 63

The order of each chain is written to ``scan_chains.txt`` beside each level's final layout.
Every ASAP7 scan flip-flop has only an inverting output, so a chain of odd length returns its
input inverted. The reset synchronizers' flip-flops have an asynchronous reset and are not on any
chain.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's supply pins are its M9 straps. The M8 and M9 mesh
reaches each partition through M7 straps that join the partition's supply pins, which are its M6
straps.

The static drop limit is 3% of the supply, shared as 0.75% inside a partition and 2.25% in the
top, since the drops of the two levels add. The top's analysis takes ideal supplies at its M9
pins, so the chip's own drop to those pins is outside this budget. The memories have no power
view of their own beyond the internal power of their Liberty views. The specification assumes
2.5 mW for each 128x64 macro and 1.2 mW for each 32x46 macro (``power.macro_mw`` in
``signoff/eqc_aperture.limits.toml``). On the workload the Liberty views give more, about 8 mW
for the 128x64 and 6.7 mW for each 32x46, and the drop analysis uses those figures. The power
and the drop are estimates on that basis.

Revision 2
----------

Revision 2 of the top adds the automatic end of training (:doc:`specification`, Automatic end of
training). It is made as an ECO on release 1.0's routed top, described in :doc:`implementation`
(Revision 2 as an ECO). ``make handoff`` writes its views into ``build/handoff/`` beside release
1.0's, under the name ``eqc_top_r2``, and the manifest gets a line for revision 2 that names the
run of the ECO (``HANDOFF_E1_RUN``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eqc_top_r2.gds``
     - layout of revision 2's top with the eight partitions' layouts merged in
   * - ``eqc_top_r2.lef``
     - abstract, equal to ``eqc_top.lef``
   * - ``eqc_top_r2_slow.lib``, ``eqc_top_r2_fast.lib``
     - timing views at the slow and fast corners, mode ``func``
   * - ``eqc_top_r2.v``
     - final netlist, with the partitions as instances of ``eqc_aperture``
   * - ``eqc_top_r2.spef``
     - extracted parasitics of the top
   * - ``eqc_top_r2_func.sdc``, ``eqc_top_r2_shift.sdc``
     - constraints of each mode as the timer holds them on the final layout

The partition and its views are release 1.0's and serve both revisions. The top's ports, pins,
outline and floorplan are unchanged, so the pin order and port budgets of :doc:`pin_order` hold
for both. Every view of both revisions names the top cell ``eqc_top``, so a chip uses one
revision or the other.

For the chip, revision 2 changes the following:

* ``TRAIN_EXIT`` (0x0d) is a new register, and ``ID`` reads 0x45514302 (:doc:`interface`, Register
  map).
* The core can clear ``CTRL.TRAIN`` on its own when a window's error power falls below
  ``TRAIN_EXIT`` (:doc:`specification`, Automatic end of training). With ``TRAIN_EXIT`` at its
  reset value 0 it never does.
* ``reg_wdata[31:15]`` are loaded, each through a port buffer, by ``reg_clk`` flip-flops. In the
  timing views of revision 2 these pins carry setup and hold checks against ``reg_clk`` and 9 to
  15 fF at the slow corner, where release 1.0's carry no check and about 0.04 fF. They take the
  register port's budget of 4.0 ns like the other bits.
* The top's chains 34 to 39 are longer: 1,340, 1,340, 1,341, 1,340, 1,375 and 80 flip-flops. Each
  new flip-flop is on a chain of its own clock.

The stations and main layers of every leg are as listed in :doc:`leg_table`. The wire and flat
slack of eight legs differ from that table by a few um and up to 3.5 ps, and this stands as an
open item in ``signoff/pending``.

Speed grade G11
---------------

Speed grade G11 runs revision 2's function with the core clock at 908 ps (1.1 GHz), and sends one
soft symbol every two cycles, 550.7 MBd (:doc:`specification`, Speed grade G11). Both of its
levels are built again from synthesis to GDS from revision 2's sources, in release 1.0's outline,
floorplan and pins. The die, the pins of both levels, the partitions' places and orientations,
the supply pins on M9 and the routing layers are those of release 1.0, so either grade drops into
the same place in the chip's floorplan. Release 1.0 and revision 2 are built as before.

.. list-table:: Views of each grade
   :header-rows: 1

   * - grade and function
     - top
     - partition
     - pins and budgets
   * - 1.0 GHz, revision 1 (release 1.0)
     - ``eqc_top.*``
     - ``eqc_aperture.*``
     - :doc:`pin_order`, ``doc/port_budgets.toml``
   * - 1.0 GHz, revision 2
     - ``eqc_top_r2.*``
     - ``eqc_aperture.*``
     - :doc:`pin_order`, ``doc/port_budgets.toml``
   * - G11, revision 2
     - ``eqc_top_g11.*``
     - ``eqc_aperture_g11.*``
     - :doc:`pin_order_g11`, ``doc/port_budgets_g11.toml``

G11's views are of the same kinds as release 1.0's and stand beside them in ``build/handoff/``:
the GDS of the top with the eight G11 partitions merged in and of the partition, the LEF
abstracts, Liberty of the top at the slow and fast corners in mode ``func`` and of the partition at
the slow, typical and fast corners, the final netlists, the SPEF of each level, and the
constraints of modes ``func`` and ``shift`` (``eqc_top_g11_func.sdc``, ``eqc_top_g11_shift.sdc``,
``eqc_aperture_g11_func.sdc`` and ``eqc_aperture_g11_shift.sdc``). The views of every grade name
the cells ``eqc_top`` and ``eqc_aperture``, so a chip takes one grade's set whole. G11's top was
built and timed against G11's partition, and neither level may be combined with a level of the
1.0 GHz grade.

G11's pin table (names, sides, layers, positions and order) equals release 1.0's at both levels,
and ``make GRADE=g11 signoff-pin-table`` compares the two on the final DEFs, supply straps
included. Its budget table gives the grade's clock and bounds. The stations, layers and flat
slack of G11's legs are listed in :doc:`leg_table_g11`.

.. list-table:: Clocks of G11
   :header-rows: 1

   * - clock
     - pin
     - period, mode ``func``
     - period, mode ``shift``
     - uncertainty, setup and hold
   * - ``clk``
     - ``clk``, north edge, in the channel between ``u_ap1`` and ``u_ap2``
     - 0.908 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``reg_clk``
     - ``reg_clk``, east edge
     - 10 ns
     - 10 ns
     - 30 ps, 8 ps

For the chip, G11 differs from revision 2 at 1.0 GHz in the following:

* The timing views are written at 908 ps. The port budgets keep their values in picoseconds
  (450 ps for the samples, 550 ps for the soft symbols, 4.0 ns for the register port in and out),
  counted from the mean clock arrival at the registers, and sign-off holds them in modes ``func``
  and ``shift``.
* The constraints bound both reset inputs and the register-port crossings to one core period,
  908 ps.
* ``rst_n`` must be low for at least 53 cycles of ``clk`` with ``reg_clk`` at 100 MHz. The
  minimum for a slower ``reg_clk`` is derived in :doc:`specification` (Speed grade G11, Reset
  lengths). ``reg_rst_n`` keeps its 4 cycles of ``reg_clk``.
* The 40 chains keep their pins, clocks and modes. Their lengths are those of the G11 layouts, in
  ``scan_chains.txt`` beside each level's final layout.
* Power rises with the clock by about 10%. The static drop of each level is held to the same
  shares, 0.75% in the partition and 2.25% at the top.

The register map, the identifier (``ID`` reads 0x45514302) and the automatic end of training are
those of revision 2, listed under Revision 2 above.

Spare cells and revision 3
--------------------------

G11's base with spare cells is grade G11 with spare clusters at both levels, and revision 3 adds
the end-of-training flag (:doc:`specification`, Spare cells and Revision 3). From release 1.4,
revision 3's top is a layout of its own on the base's partition, with the register port's mend and
spare clusters of its own. Both keep G11's period, outline, pins, floorplan, clocks, port budgets
and reset lengths, listed under Speed grade G11 above. Release 1.2's G11 has no spare cells, so a
chip that may need a later fix in the metal layers alone, or that takes revision 3, must be built
with the base's partition views.

.. list-table:: Views of the base and of revision 3
   :header-rows: 1

   * - function
     - top
     - partition
     - pins and budgets
   * - G11's base with spare cells, revision 2
     - ``eqc_top_g11s.*``
     - ``eqc_aperture_g11s.*``
     - :doc:`pin_order_g11`, ``doc/port_budgets_g11.toml``
   * - revision 3
     - ``eqc_top_r3.*``
     - ``eqc_aperture_g11s.*``
     - :doc:`pin_order_g11`, ``doc/port_budgets_g11.toml``

The views are of the same kinds as G11's and stand beside them in ``build/handoff/``, with
``eqc_spares.rst``, a copy of :doc:`spare_inventory`. The manifest names the runs of the base
(``HANDOFF_G11S_RUN``) and of revision 3 (``HANDOFF_R3_RUN``). Every view names the cells
``eqc_top`` and ``eqc_aperture``, so a chip takes one set whole. The spares make the base's
netlists differ from G11's, so no view of the base may be combined with one of release 1.2's G11.

For the chip, the base differs from G11 in the following:

* Each partition holds 24 spare clusters and the top 40, 3,016 spare and tie cells in the chip.
  They are fixed in place and unused, and the outputs of the spare gates are open.
* The spare flip-flops are sinks of the clock trees, 48 behind each partition's root gate and 80
  on the top's ungated ``clk``, and stand on the chains of ``clk``. In run s1 the partition's
  chains hold 1,607 flip-flops (chains 0 to 2) and 1,608 (chain 3), and the top's 1,356 (chains
  32 to 35 and 37) and 1,357 (chains 36 and 38). Chain 39 on ``reg_clk`` keeps 80.
* No spare is on ``reg_clk``, so a later change in the register port's ``reg_clk`` domain needs
  new cells.

Revision 3 changes the register map alone: ``STATUS`` bit 9 reads ``TRAIN_ENDED`` and ``ID`` reads
0x45514303 (:doc:`interface`, Register map). Release 1.4's top keeps the base's ports, pins, pin
order and outline, and its legs keep three stations each (:doc:`leg_table_r3`). Its cells, chains
and clock tree are its own: chain 39 on ``reg_clk`` holds 82 flip-flops, the synchronizer
``u_core_state`` among them. It uses no spare, so every spare of the partitions and of its top,
listed in :doc:`spare_inventory`, remains for a later change. Release 1.3's ``eqc_top_r3`` was
made in the base's metal layers and carries the defect above.

Estimates and checks not run
----------------------------

The memories have a typical timing view only, so every slack that rests on them is an estimate.
Their cell delays carry a derate of 10% both ways at every corner (0.90 early, 1.10 late) in place
of the 5% that every other cell carries (``constraints/eqc_aperture.sdc``).

The sign-off command runs the DRC deck on a sample of windows: 240 of the 1,196 windows of the top's
die and 36 of the 121 of the partition's. The windows left out have not been checked, and a run
with another ``--seed`` draws others. Markers in rules that stock blocks of the kit break too are counted but not
judged. The kit has no LVS deck, so LVS traces the metal and vias of the GDS to the cells' pins and
extracts no device.

The sign-off reports (``build/signoff/eqc_top/report.json`` and
``build/signoff/eqc_aperture/report.json``) give the notes below. The mutants that survive are
listed with their reasons in :doc:`verification`.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - note
   * - testbench
     - partition
     - Tested through the top's testbench, in each of the eight instances.
   * - equivalence
     - both
     - Compared only with ``scan_en`` (and at the top ``test_mode``) low, so ``scan_out`` is not
       compared. About 5% of the compare points rest on 20,000 random cycles instead of a proof.
   * - size
     - top
     - Cells inside the partitions are not counted.
   * - structure
     - top
     - The 17 unread inputs (``reg_wdata[31:15]``) are listed with a reason.
   * - crossings
     - both
     - Mode ``shift`` is not searched. An input that the SDC times against a clock is taken as
       synchronous unless the configuration names it. Gray coding, pulse widths and the data's
       stability are left to the testbench.
   * - crossings
     - top
     - ``rst_n`` in mode ``shift`` is listed with a reason and not verified.
   * - macros
     - top
     - The memories are not placed at this level, so their views are not compared there.
   * - routing
     - both
     - Nets with a non-default rule (the clock nets) are held to the LEF's spacing, not the rule's.
   * - antennas
     - both
     - The kit has no antenna rules.
   * - power
     - both
     - Activity comes from a simulation without cell delays, so glitch power is left out. The
       top counts each partition with the power of the partition's own run.
   * - static drop
     - both
     - The analysis is static, with ideal supplies at the level's supply pins (M6 in the
       partition, M9 at the top).
   * - DRC, LVS
     - partition
     - The memories are black boxes without layout, taken as their LEF pins.
   * - LVS
     - top
     - The partitions are traced to their pins and not checked inside.
   * - corners
     - both
     - One set of RC rules serves the slow and the fast corner.
   * - slack
     - partition
     - Paths that touch the memories are estimates.
   * - slack
     - top
     - The partitions are timed by their Liberty views, not flat. Flat timing across both levels
       is the project's own check (``make signoff-flat-timing``).
   * - electrical
     - both
     - Neither Liberty nor the SDC limits fanout.
   * - constraints
     - top
     - ``rst_n`` and ``reg_rst_n`` are timed by their maximum delay alone, with no port budget.
   * - configuration
     - both
     - No view is listed as rebuilt, no fault is listed and nothing is frozen. The partition holds
       no hardened block of its own.
   * - record
     - both
     - A run with ``--record`` writes its figures to ``runs/signoff.csv`` and does not compare
       them. Other whole runs compare them with that file.
