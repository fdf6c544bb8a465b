Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it.
Each row gives the failing case, its severity, the fix that the specification now carries and
the test or run that covers it. Runs named ``+test=NAME`` are testbench runs
(:doc:`verification`). The status of each run is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A step range taken from the undelayed gradient bound (μλ < 2) diverges, because each
       correction reaches the weights two adapted blocks later. Stability then needs about
       μλ < 0.6, and less at the 240-cycle bound.
     - serious
     - ``MU_MIN`` is derived from the delayed-update bound at the design's own loop delay and
       writes below it are raised to it (specification, step size).
     - ``+test=mu_max`` at ``MU`` = ``MU_MIN``, closed loop; ``model/step_bound.py``
   * - R2
     - Each partition waited about 21 cycles for the forward read of every error bin and held
       about 970 flip-flops of gradients.
     - minor
     - The top delays the error ahead of its transform so that every bin reaches the partitions
       in step with the forward read (``ERROR_LATENCY`` = 188).
     - RTL assertions on the error's arrival phase and on the 240-cycle loop bound, active in
       every run
   * - R3
     - One 32-point module for both directions gives (−1)\ :sup:`n` in place of
       W32\ :sup:`−n` for a lone bin 2.
     - minor
     - Two modules, ``eqc_fft32_dif`` and ``eqc_ifft32_dit``, with the algorithms given stage by
       stage in the specification.
     - unit bench ``tb/eqc_fft32_tb.sv``: an impulse in every bin and random blocks against the
       model
   * - R4
     - The idle gate closed 96 cycles after the last valid sample while errors were still
       returning, so writes were lost and a slot stayed pending.
     - serious
     - The gate closes only after more than 96 invalid samples in a row, no slot flag set, no
       clean block in the forward pipeline and an empty update pipeline.
     - ``+test=fade_phase``: fades starting in every cycle of the 64-cycle adapted period,
       symbols compared with the model after every wake-up; ``+test=registers``: the edge at
       which the gate closes, through ``STATUS`` reads of a 97-sample fade in every phase
   * - R5
     - Parity and slot pointer on the gated clock inverted after a fade of an odd number of
       blocks, pairing X of one block with E of the next.
     - serious
     - Frame bus with ``frame_adapt`` and ``frame_slot``, ``err_slot`` with the error, phase
       and slot reloaded from every frame.
     - ``+test=fade_blocks``: fades of an odd and of an even number of blocks
   * - R6
     - A core reset during a read acknowledged cleared data; ``reg_rdata`` on ``clk`` could not
       meet its budget on ``reg_clk``.
     - serious
     - Read data captured in ``reg_clk`` flip-flops before ``reg_ack``; the assertion of
       ``rst_n`` reaches the acknowledge flip-flop alone, which then holds ``reg_ack`` low, and
       its release reaches the port through the synchronizer ``u_core_state``; ``rst_n`` at least
       48 cycles. Releases 1.0 to 1.3 took a flag cleared by ``rst_n`` without a ``reg_clk`` edge
       into several of the port's flip-flops, which a fall near an edge can leave disagreeing.
     - ``+test=registers``: ``rst_n`` in each cycle of a read and of a write handshake;
       ``make port-reset-bench``: ``rst_n`` at each ``reg_clk`` edge of an access, with every
       mix of the flip-flops that the fall reaches at that edge
   * - R7
     - Weight initialization and the update share the write ports, so bins were lost or came
       back as the old weight plus one step.
     - serious
     - Initialization takes one frame-aligned block on the update's schedule, suppresses the
       update's writes and clears every slot flag; a command during a fade is held.
     - ``+test=enables_init``: initialization during adaptation and during a fade
   * - R8
     - With every aperture invalid at power-up the top's gate closed in the first reset cycle
       and ``sym_valid`` stayed unknown.
     - serious
     - Every clock gate is held open during its domain's reset; ``sym_valid`` is an ungated
       flip-flop.
     - four-state simulation ``tests/xcheck.sh``
   * - R9
     - The soft output was estimated to miss 550 ps by charging the clock latency to the
       output path.
     - minor
     - Budgets count from the mean clock arrival; ``clk`` enters between ``u_ap1`` and
       ``u_ap2`` with a target insertion delay of about 300 ps.
     - sign-off timing of ``sym_*`` in mode ``func`` at both corners; flat skew report
   * - R10
     - The request was synchronized in about 2.2 ns while ``reg_wdata`` may arrive 4.0 ns
       after the ``reg_clk`` edge, so the core could write old data.
     - serious
     - All five register port inputs are registered on ``reg_clk``; the core takes the
       registered fields after the synchronized request.
     - sign-off timing of ``reg_*`` and the crossings check; ``+test=registers``
   * - R11
     - With all apertures faded the frame stations were gated, so a returning aperture saw no
       frame and the top never woke.
     - serious
     - Frame and configuration stations on the ungated clock; the top wakes on any
       ``ap_active``.
     - ``+test=fade_blocks``: all apertures faded for over 1,000 cycles and one returning
   * - R12
     - The partition sized at 54% before scan would land near 58% after it.
     - serious
     - The partition is sized from the placed, scan-inserted netlist.
     - floorplan check in CI on the placed partition
   * - R13
     - Three top chains would be twice as long as a partition's.
     - minor
     - Seven core chains and one ``reg_clk`` chain at the top.
     - scan shift simulation through every chain, with each chain's length

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Nothing aligns the training generator with the received symbols. A seed written through
       the asynchronous port starts the sequence at an arbitrary point, far outside the ±8
       symbols that the taps can absorb, and LMS then drives the weights towards zero.
     - serious
     - ``TRAIN_SLIP`` moves the generator by a signed number of symbols and the specification
       gives an acquisition search on the windowed ``ERROR_POWER`` with adaptation off.
     - ``+test=acquire``: the transmitter starts about 100 symbols off, the search finds the
       phase and training converges
   * - S2
     - The training generator sat in the gated slicer, so after a long fade it was thousands of
       symbols behind the transmitter, and a seed written during a fade was lost.
     - serious
     - The generator and its command flags are on the ungated clock and advance every two
       cycles whether or not any leg is valid.
     - ``+test=fade_blocks`` (1,000-cycle fade of every aperture, training resumes in step)
   * - S3
     - ``sym_valid`` during a full fade was not defined, so a decoder that counts symbols could
       lose its frame alignment.
     - minor
     - ``sym_valid`` keeps its two-cycle cadence from symbol 0 until the next core reset, and
       symbols of a block without a valid leg are zero.
     - ``+test=fade_blocks`` and ``+test=idle``: every symbol is compared by its index
   * - S4
     - A slot's clean flag survived clock gating, and a later error with the same ``err_slot``
       updated all 64 weights from an unrelated block.
     - serious
     - A slot's flag is cleared when its last odd bin is updated, and the gate closes only with
       every flag clear.
     - ``+test=fade_phase`` and the RTL assertion that no slot is written while pending

Implementation review
---------------------

The implementation was reviewed at hand-off, from the documents, the constraints, the flow and
sign-off configuration, the run records and the layout picture.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The specification derives the die of both levels under Outline, but no limit held it, so
       a larger die would have passed sign-off.
     - minor
     - The locked limits carry the outline as goals on ``die_area_um2`` (at most 11,030 um² for
       the partition and 115,000 um² for the top), and sign-off judges them at both levels.
     - sign-off ``goals`` in runs r20 and t11: 11,025.6 um² and 114,988 um²
   * - I2
     - The partition's static drop was 0.71% against its 0.75% share (run r19), and the peak sat
       beside a large clock buffer at a rail end fed from one side over 3.35 um.
     - minor
     - One M5 strap pair at each row end that lay more than 2 um from a strap: east of the
       spectra memory, east of the west weight memory and at the core's east edge.
     - sign-off ``ir`` in run r20: 0.51% (VDD), 0.42% (VSS); the top built again on it (run t11)
   * - I3
     - The integration notes address the team that places ``eqc_top``, but only the partition
       had an abstract and timing views.
     - serious
     - ``make handoff`` writes the top's LEF abstract (supply pins on M9) and its Liberty at the
       slow and fast corners, each corner in a session of its own, from constraints without
       ``set_driving_cell``.
     - ``make handoff`` in run c3 (release 1.0)
   * - I4
     - Both SDC files choose their mode by an environment variable, so no file holds the
       constraints of one mode.
     - minor
     - ``make handoff`` writes the SDC of each level and mode as the timer holds it on the final
       layout, with propagated clocks. The committed constraints are unchanged.
     - ``make handoff`` in run c3 (release 1.0)
   * - I5
     - Every leg listed M1 to M7 in the top and M1 to M6 in the partition, which said nothing of
       where the buses run.
     - minor
     - The leg table gives the routed length of each leg on each layer at both levels, the layer
       that carries most of it and the longest hop.
     - ``make signoff-leg-table``; ``make signoff-leg-table-fails`` (a leg bit without routing)
   * - I6
     - The implementation notes gave pin groups by their centres only, so the chip team had no
       pin order.
     - minor
     - :doc:`pin_order` lists every signal and supply pin of both levels along each edge, with
       the port budgets, generated from the final DEFs.
     - ``make pin-order``; ``make pin-order-fails`` (a pin without placement, an unknown line)
   * - I7
     - The only layout picture showed the partitions as empty boxes, and none showed the routed
       partition.
     - minor
     - A picture of the routed partition with its clock tree, and the top's picture with each
       partition's memories drawn in.
     - ``make aperture-routed-picture``, ``make top-routed-picture``

Revision 2
----------

Change E1 (the automatic end of training, made as an ECO on release 1.0's routed top) was
reviewed against the requirements, the plan and the released interface before any design work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - The 17 new ``reg_wdata`` input flip-flops are on ``reg_clk`` at the east end, beside core
       chains 32 to 38. Put on a ``clk`` chain, a ``reg_clk`` flip-flop launches about 126 ps
       before the ``clk`` flip-flop after it captures at the fast corner (68 against 194 ps of
       arrival), so the chain loses a bit in shift. The false path between the clocks, the
       crossings check (no scan paths) and a zero-delay shift run all pass it.
     - serious
     - Each new flip-flop goes on the nearest chain of its own clock (``flow/eco/e1.tcl``), and
       every chain's clock is recorded with its length in ``scan_chains.txt``: the 17
       ``reg_clk`` flip-flops on chain 39, the 40 ``clk`` flip-flops on chains 34 to 38.
     - ``make signoff-chain-clocks CHECK_VARIANT=e1`` (each chain's flip-flops by clock, none
       mixed) and ``signoff-scan-shift`` (one run for each clock, with only that clock pulsed),
       each seen to fail on a netlist with one flip-flop moved to ``reg_clk``; sign-off hold at
       the fast corner in mode ``shift`` on ``eqc_top_e1``
   * - E1-2
     - ``reg_wdata[31:15]`` are unloaded in release 1.0, so no port buffer was kept on them. The
       copied cone joins each port straight to a flip-flop's D pin, which fails the electrical
       check as in run t10, and the ECO's steps held no hold repair for these paths.
     - serious
     - A buffer that later repairs leave alone on each of the 17 inputs, and hold repair at both
       corners on the patch's paths before the incremental route.
     - sign-off ``electrical`` and ``slack`` (hold at the fast corner in modes ``func`` and
       ``shift``) on ``eqc_top_e1``
   * - E1-3
     - A window's figures change at edge 162 + 32 b, four cycles before block b + 5's frame
       launch. A comparison one to four cycles later falls where the block-boundary rule gives
       no outcome, so the first symbol sliced against decisions could not be derived, and
       "judged at the close" disagreed with "the value held in the comparison cycle".
     - serious
     - The comparison is made N = 8 cycles after the close, on the values held in its own cycle,
       and the clear applies from block b + 6, first symbol 16 (b + 6) (specification, Automatic
       end of training). The documents' own rule allows 5 ≤ N ≤ 31.
     - ``+test=registers,train_exit``: the first decision-sliced symbol against the model; a
       ``CTRL`` write in the comparison cycle and the cycle before; a ``TRAIN_EXIT`` write in the
       comparison cycle and between close and comparison; ``make e1-bench-fails`` (N = 7, N = 9,
       a late clear and a comparison by ``<=`` each fail)
   * - E1-4
     - ``eqc_top.toml`` allows ``reg_wdata[31:15]`` as unread inputs. Carried into the ECO's
       configuration, the allowance matches no finding and its reason becomes false.
     - minor
     - Left out of ``signoff/eqc_top_e1.toml`` and kept in ``signoff/eqc_top.toml``.
     - sign-off ``structure`` on ``eqc_top_e1``
   * - E1-5
     - The units touched left out ``eqc_top``, where the eligible flag and the close strobe are
       wired from the slicer to the register bank.
     - minor
     - ``eqc_top`` is among the units touched (wiring only).
     - sign-off ``equiv`` of the ECO's netlist against the resynthesized patched RTL, and ``rtl``
       against the patched RTL, on ``eqc_top_e1``

Speed grade G11
---------------

Speed grade G11 (revision 2 at a core clock of 1.1 GHz, both levels built again in release 1.0's
outline and pins) was reviewed against the requirements, the plan, the released constraints,
flow, checks and testbench before any design work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G11-1
     - At 909 ps the gate-edge case of the registers run counts int(10.0 / 0.909) = 11 core periods
       in a ``reg_clk`` period. They fall 1 ps short of 10 ns, far outside the testbench's
       tolerance, and the run stops with a failure. Revision 2's measurement of the access delay
       makes the same test. The testbench resolves 1 ps, and 909 ps has no half period in whole
       picoseconds, so no period near 909 ps avoids it. The testbench, the gate-level runs and the
       mutants would fail at both G11 levels, while the plan allowed no testbench change.
     - serious
     - The core period is 908 ps in the constraints and the testbench. The grade's testbench patch
       (``g11/tb.patch``) makes the ``reg_clk`` period a setting, 10 ns by default. The runs that
       time an access to an exact core edge take the smallest whole number of core periods not
       shorter than 10 ns (12, or 10.896 ns), and every other run keeps 10 ns. :doc:`verification`
       gives the parity argument again for the new ratio.
     - sign-off ``bench``, ``gatesim`` and ``mutants`` on ``eqc_aperture_g11`` and
       ``eqc_top_g11``; ``+test=registers`` and ``+test=registers,train_exit`` at
       ``+period_ns=0.908``; ``make g11-bench-unpatched-fails`` (the testbench without the
       grade's patch stops at 908 ps)
   * - G11-2
     - Both constraint files set the core period to 1000 ps in every reading but ``shift``. A
       period that reached only sign-off's ``func`` reading would leave synthesis and the repairs
       after the clock tree at 1 ns, so the layout would keep release 1.0's margins (+23.3 ps and
       +44.2 ps) and fail at 908 ps. The flat-timing and idle-power checks choose their mode
       themselves and would time and simulate the G11 layouts at 1 ns, so they would pass the
       very target that the grade is built for.
     - serious
     - One variable, ``CORE_PERIOD_PS`` (1000 ps by default, 908 ps with ``GRADE=g11``), is read by
       every reading of both constraint files (the flow's, ``func`` and ``shift``), by the
       project's checks and by the hand-off's mode constraints and views. The testbench takes the
       same period as ``+period_ns=0.908``.
     - ``make GRADE=g11 check-period`` on the placed partition's constraints, and
       ``check-period-fails``, which must refuse the same constraints with ``clk`` at 1000 ps,
       both in CI; flat timing of the G11 layouts at 908 ps at the slow and fast corners
       (``make GRADE=g11 signoff-scripts``)
   * - G11-3
     - The plan bounds the reset inputs and the register-port crossings by one core period, but
       the grade's first limits did not hold that bound, so G11 constraints that kept
       ``set_max_delay 1000`` would have passed sign-off. The port budgets were held in mode
       ``func`` only, although scan shift is one of the modes that the requirements name.
     - serious
     - The locked limits of ``eqc_top_g11`` hold every maximum delay at 0.909 ns at most, and the
       four port budgets (samples, soft symbols, register port in and out) in modes ``func`` and
       ``shift``. The constraints set each bound to one core period, 908 ps.
     - sign-off ``sdc`` and ``slack`` on ``eqc_top_g11``, in its release run (c5): setup +21.5 ps,
       hold +9.0 ps
   * - G11-4
     - The plan asked for G11's pin-order page to equal release 1.0's, but that page also holds
       the port budgets, which state 1.0 GHz and a reset bound of 1000 ps. Either the two pages
       differ, or G11's page gives the wrong grade.
     - minor
     - G11's pin table (names, sides, layers, positions and order) must equal release 1.0's. The
       grade has its own page, :doc:`pin_order_g11`, and its own budgets,
       ``doc/port_budgets_g11.toml``, with the grade's clock and bounds.
     - ``make GRADE=g11 signoff-pin-table``: G11's pin table against release 1.0's on the final
       DEFs of both levels; ``signoff-pin-table-fails`` (one partition pin moved 0.288 um)
   * - G11-5
     - The minimum ``rst_n`` length of 48 core cycles is four ``reg_clk`` periods and the reset
       distribution. At 908 ps four ``reg_clk`` periods are 44.05 core cycles, so 48 cycles leave
       the distribution 3.6 ns instead of 8 ns. The flow's ``scan_en`` multicycle of ten core
       cycles keeps a reason, the shift clock's 10 ns period, that no longer gives ten.
     - minor
     - The specification derives each reset's minimum length at 908 ps (Speed grade G11, Reset
       lengths), and the grade's testbench patch applies it. Every exception derived from the
       period follows it with its reason restated: the reset and crossing bounds are one core
       period, and ``scan_en`` gets int(10000 ps / period) core cycles, 11 for setup and 10 for
       hold at 908 ps.
     - ``+test=resets`` and the handshakes under reset of ``+test=registers`` at 908 ps on both
       G11 configurations, with ``rst_n`` of 53 cycles (56 where ``reg_clk`` is 12 core periods);
       sign-off ``exceptions`` on ``eqc_aperture_g11`` and ``eqc_top_g11`` (the reset and
       crossing bounds, since the ``scan_en`` multicycle stands in the flow's reading alone)

Spare cells and revision 3
--------------------------

G11's base with spare cells and change E2 (the end-of-training flag, made as a metal-only ECO on
that base's routed top) were reviewed against the requirements, the plan, the released interface,
the flow's scan and clock scripts and revision 2's ECO records before any design work. The ECO's
targets and its sign-off configuration ``eqc_top_g11s_e2`` named below run at commit 1105489.
From release 1.4, revision 3's top is a layout of its own (``eqc_top_r3``) and the ECO is not
part of the build.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2-1
     - Spare flip-flops were to be dont_touch with every input tied. The scan stitch connects
       and disconnects ``SI`` on every scan flip-flop, and the tree builder connects ``CLK``, and
       both stop at a dont_touch instance (ODB-0370). A spare scan flip-flop with ``SE`` tied low
       loads its D of 0 in shift, so every chain that holds one loses its bits.
     - serious
     - Spare gates are dont_touch with every input tied. Spare flip-flops are fixed in place but
       not dont_touch, with D alone tied and ``CLK``, ``SE`` and ``SI`` wired by the flow, on the
       level's clock and a chain of that clock (specification, Spare cells). The ECO clears
       dont_touch on the spares that it uses.
     - ``make GRADE=g11s check-spares top-check-spares`` (each spare fixed, gate inputs tied,
       flip-flops on the level's clock, ``scan_en`` and a chain) and ``check-spares-fails``;
       ``signoff-scan-shift`` through every chain with ``CHECK_VARIANT=g11s`` and ``e2`` (runs s1
       and e2a)
   * - E2-2
     - The set edge of ``TRAIN_ENDED`` was left to timing. Set at the clear's edge, the set path
       is the comparison path plus a spare gate and up to 20 um of wire, 50 to 60 ps at the slow
       corner, more than the G11 top's worst slack of +21.5 ps (run c5) if the comparison path is
       near it. Set one edge later from a copy of the clear, a write of ``CTRL`` with ``TRAIN`` = 1
       at the clear's edge, which stands, is followed by a set, so the flag reads 1 while training
       goes on.
     - serious
     - The flag is set at C + 9 from registers: a flip-flop holds that the comparison passed at
       C + 8, and the flag is set if ``CTRL.TRAIN`` then reads 0. A write with ``TRAIN`` = 1 at
       C + 8 stands and blocks the set, and one at C + 9 wins over it (specification, Revision 3).
     - ``+test=registers,train_exit,train_ended`` at 908 ps in ``make e2-bench`` and sign-off
       ``bench`` on ``eqc_top_g11s_e2``: the flag read at C + 8 and C + 9, writes of ``TRAIN`` = 1
       and 0 at C + 8 and C + 9, ``rst_n`` and ``reg_rst_n`` alone; ``make e2-bench-cross-fails``
   * - E2-3
     - The ECO was to map the resynthesized cone onto spares. Synthesis uses kinds (AO32, AO332
       and every flavour) that no cluster holds, and revision 2's copied cones took 299 gates for
       90 registers.
     - serious
     - The patch is a gate list of 11 spares in a cluster's kinds (``e2/patch.txt``) on released
       nets found by their function, each matching on two draws of random values and reading no
       register or port beyond the signal's own. Clusters hold three-input gates too.
     - ``make GRADE=g11s e2-patch`` (the gate list against revision 3's next states on the base's
       final netlist) and ``e2-patch-fails``; sign-off ``equiv`` and ``frozen`` on
       ``eqc_top_g11s_e2`` (run e2a)
   * - E2-4
     - An incremental route of the ECO moves released wires, as revision 2's did (8 of 16 legs
       changed, ``e1-leg-changes`` in ``signoff/pending``), and it moves clock trunks, which a
       frozen clock tree of cells, places and sinks does not see.
     - serious
     - The ECO's nets are routed on M2 to M4 in a scratch session read from the patched DEF, with
       every other net held as special wiring, and spliced into the patched DEF.
       ``[frozen].layers`` names M6 to M9 and V5 to V8, which the ECO leaves alone
       (implementation, Revision 3 as a metal-only ECO).
     - ``make GRADE=g11s signoff-leg-changes CHECK_VARIANT=e2`` (the ECO's leg table equal to
       :doc:`leg_table_g11s`, 16 legs); sign-off ``frozen`` with ``layers`` on
       ``eqc_top_g11s_e2`` (run e2a)
   * - E2-5
     - A comparison of the base layers in the GDS of the project's own would copy a check that
       the sign-off command makes, since its ``[frozen]`` table keeps ``base_layers`` (the same
       cells in the same places).
     - serious
     - ``base_layers`` is kept in the ECO's ``[frozen]`` table, with ``placement`` and the goals
       of no cell added, removed, moved or resized, and the project writes no comparison.
     - sign-off ``frozen`` and ``goals`` on ``eqc_top_g11s_e2`` (run e2a)
   * - E2-6
     - The plan said one new flip-flop, where the registered set needs two. It tied every input
       of a spare, while the flip-flops' ``CLK``, ``SE`` and ``SI`` are wired. It put every spare
       outside every output cone, which is untrue for a spare flip-flop, whose ``QN`` reaches the
       next scan input. 40 and 24 clusters of ten cells are 0.8% of the cells, not 1%, and the
       spine's rows are 14,860 um².
     - minor
     - Two spare flip-flops. D alone is tied on a flip-flop. Equivalence compares with
       ``scan_en`` held at 0, as for every flip-flop that scan insertion adds. Clusters of eleven
       spares and two ties, 0.91% and 0.95% of the cells at synthesis (run s1). The spine's rows
       are 14,864 um² (implementation, Spare cells).
     - sign-off ``equiv`` on ``eqc_aperture_g11s`` and ``eqc_top_g11s`` (run s1)
