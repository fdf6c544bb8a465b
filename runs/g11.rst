g11: speed grade G11 at 908 ps, first builds
============================================

Both levels were built from revision 2's sources at 908 ps (``make GRADE=g11``), in release
1.0's floorplan, macro, pin and grid scripts, with release 1.0's implementation settings. The
synthesis script reads the grade's period like every other reading of the constraints; the
placed partition carries a clock of 908.0 ps (``make GRADE=g11 check-period``).

Release 1.0's constraints as read
---------------------------------

The constraints now take the core period from ``CORE_PERIOD_PS`` (1000 ps when it is not set). The
mode constraints that the hand-off writes from release 1.0's layouts were saved from run c4's
build, and written again after the change (``make aperture-mode-sdc top-mode-sdc``, which also
rebuilt both levels of release 1.0 from synthesis). Each file is the same, byte for byte::

    6bb0b32797842fe7c564f3b79f804b03f50941b34a811a18a8eafef40398d522  eqc_aperture_func.sdc
    c38103566f6fbe7a892a1e5785ae164ba4a04b4a23188fbf4d34395b03bbc6f6  eqc_aperture_shift.sdc
    1052f3f2d176294d9456077d0cc1e01335aeac7c156d29272c3b9b76a330c59b  eqc_top_func.sdc
    fa9acf949db5ff2cd965b126ed18aeeeeee2370e588234cb13ea246c53356f2b  eqc_top_shift.sdc

The rebuilt final netlists and SPEF of both levels have the sha256 of run c4's manifest.

Run g1: default settings
------------------------

The first synthesis of the partition at 908 ps gave 30,176 cells and 4,965.6 um² (release 1.0 at
1000 ps: 28,579 cells, 4,826.3 um²), 2.9% more cell area for the shorter period. The top gave
46,474 cells and 6,811.3 um². Worst setup path of each class on the placed layouts, slow corner,
ideal clocks (``make GRADE=g11 aperture-path-classes top-path-classes``)::

    partition                     slack ps  worst path
    datapath                          38.9  u_fft_odd...u_rotate.bi_q[12] to qi_high[16]
    memory read                      550.9  u_spectra.u_macro/rdata_out[4] to u_update.u_gradient.aq_q[4]
    memory write                     234.8  u_ctrl.phase[0] to u_spectra.u_macro/raddr_in[1]
    input ports                      149.1  smp_valid to u_input.sample_q[4]
    output ports                      51.5  u_fft_odd...u_rotate.prod_iq[10] to scan_out[1]
    clock-gate enables               677.7  u_ctrl.gate_enable to u_root_gate.u_icg/ENA

    top                           slack ps  worst path
    datapath                          13.8  u_ifft.u_even.u_cmul5.ai_q[9] to ii_low[29]
    partition outputs                250.0  u_ap4/ap_sat to sat_seen[4]
    partition inputs                 115.4  smp0_valid to u_ap0/smp_valid
    output ports                     121.1  u_slicer.sym_q[7] to sym_q[7]
    clock-gate enables               525.3  u_core_reset.stage2 to u_datapath_gate.u_icg/ENA
    crossings reg_clk to clk         217.9  u_reg_port.access_addr[6] to read_data[2]
    crossings clk to reg_clk         620.5  u_reg_port.read_data[30] to reg_rdata[30]

Every class was inside the period at placement, the memory paths with wide margins. Routed and
extracted, sign-off's ``slack`` passed at both levels (``--only slack,electrical``): setup +16.5 ps
and hold +10.2 ps in the partition, +22.8 ps and +9.7 ps at the top. The partition's cell area
grew from 5,630 um² placed to 5,708 um² routed (56.3% of the core) with the tree and 387 hold
buffers, outside the 54% target's two points (release 1.0: 54.8%).

Run g1a: synthesis for area
---------------------------

The extra area came from synthesis (139 um² at the netlist) and was carried through layout. A
scratch build with ``synthesize -goal area`` at 908 ps gave 4,945.1 um² at synthesis and 5,688 um²
routed (56.1%), with 450 hold buffers. Not kept.

Run g2: synthesis at high effort
--------------------------------

``SYNTH_EFFORT = high`` in the partition's G11 variant (``flow/aperture/config.mk``) maps with a
longer search on the sized cells. Synthesis took 15 s and gave 29,003 cells and 4,872.1 um², 94 um²
below g1. The layout then came to 5,608 um² routed, 55.3% of the core, with 461 hold buffers. The
top, unchanged, was rebuilt on the new partition's views.

.. list-table:: Partition, g1 and g2 (sign-off, slow corner setup, fast corner hold)
   :header-rows: 1

   * - item
     - g1
     - g2
   * - cells at synthesis, cell area
     - 30,176, 4,965.6 um²
     - 29,003, 4,872.1 um²
   * - routed utilization
     - 56.3%
     - 55.3%
   * - setup / hold
     - +16.5 / +10.2 ps
     - +22.8 / +9.6 ps
   * - static drop
     - not run
     - 0.58% (4.07 mV)
   * - power on the workload
     - not run
     - 49.9 mW

Sign-off of the g2 partition without the function checks (22 checks) passed, and its whole run
gave SIGNOFF PASS with ``--record``::

    PASS  mutants      2 of 2 items passed, 590 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS eqc_aperture_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's place and route in g1 and g2 had read release 1.0's partition: the top's
``flow/top/layout.mk`` defaults ``PARTITION_VIEWS`` to release 1.0's folder, and the G11 variant
did not set it. Sign-off's timing had used the G11 partition's views all along (the
configuration names them), so its slack passed, but the whole run of the top failed ``lvs``::

    FAIL  lvs          1 of 3 items passed, 198 s
            fail gds/cells: 1 cells differ between the GDS and the database: eqc_aperture is not drawn as in its library

The grade's flow variables now set ``PARTITION_VIEWS`` to the G11 partition. The rebuilt top
(still run g2) gave SIGNOFF PASS in its whole run (29 checks, ``--record``): setup +28.3 ps,
hold +8.6 ps, static drop 1.43% at 438.5 mW.

Run g3: setup margin for the flat timing
----------------------------------------

The project checks on the g2 layouts passed 9 of 10. Flat timing failed in mode ``func`` at the
slow corner with −9.13 ps (total −145.3 ps), on one path inside the partition in all eight copies
(``u_fft_even.g_stage[1].g_general.u_rotate.bq_q[2]`` to ``iq_low[20]``), which sign-off had at
+26.7 ps. The same path timed in the router's own timer on the partition alone gave:

.. list-table:: ``bq_q[2]`` to ``iq_low[20]``, partition g2, slow corner
   :header-rows: 1

   * - timer, reading, parasitics
     - AO32 ``_40692_``
     - AO332 ``_49296_``
     - slack
   * - router, mode ``func``, flow's SPEF
     - 45.6 ps
     - 73.9 ps
     - −9.1 ps
   * - router, flow's reading (``scan_en`` free), flow's SPEF
     - 38.6 ps
     - 58.2 ps
     - +14.1 ps
   * - sign-off timer, mode ``func``, flow's SPEF
     - 38.4 ps
     - 58.2 ps
     - +17.9 ps
   * - sign-off timer, mode ``func``, sign-off's SPEF
     - 
     - 
     - +26.7 ps

Under the mode's case analysis the router's timer takes slower arcs of these cells; the sign-off
timer does not. The flow repairs in its own reading, so the flat check (which runs in the router's
timer, mode by mode) sees paths that the flow left at +13 ps as failing. The partition's G11
repairs now keep a setup margin of 25 ps (``SETUP_SLACK_MARGIN``). The repairs met it by Vt swaps,
at 2 um² more cell area (55.3%), SLVT from 10.5% to 10.8%.

.. list-table:: Partition g2 and g3
   :header-rows: 1

   * - item
     - g2
     - g3
   * - flat timing, func slow setup / fast hold
     - −9.13 / +8.74 ps
     - +12.91 / +8.96 ps
   * - partition sign-off setup / hold
     - +22.8 / +9.6 ps
     - +43.8 / +9.6 ps
   * - routed utilization
     - 55.3%
     - 55.3%
   * - hold buffers
     - 461
     - 448

The project checks on the g3 layouts pass 10 of 10 (``make GRADE=g11 signoff-scripts``): flat
setup +12.91 ps and hold +8.96 ps, skew 32.4 ps slow and 27.6 ps fast across both levels
(insertion 310.8 ps), three stations on all 16 legs, both pin tables equal release 1.0's (129
partition pins and 38 straps, 314 top pins and 83 straps), utilization 55.3%, SLVT 10.8% and
6.8%, idle power 2.6% of full load with both runs at 908.0 ps, 40 chains with no mixed clock, the
shift through every chain on each clock, and the four-state reset run. The partition's and
the top's sign-off records were written again from partial runs with ``--record``.

Testbench and floorplan check at 908 ps
---------------------------------------

On release 1.2's build (run c5), ``make g11-bench`` passed 26 of 26 runs (revision 2's list and
the partition's ``registers`` run, at 908 ps and at 1 ns), and ``make g11-bench-unpatched-fails``
found each expected failure of revision 2's testbench without the grade's patch at 908 ps::

    BENCH FAIL: one window after reset: WINDOW_COUNT reads 0x00000002, expected 0x00000001
    BENCH FAIL: gate_edge needs a reg_clk period of whole clk cycles, not 11.0132
    BENCH FAIL: exact writes need a reg_clk period of whole clk cycles, not 11.0132
    BENCH FAIL: register events are still open at the end of the run

``make GRADE=g11 check-floorplan`` passed on the placed G11 partition: utilization 54.5% placed,
halos of 2.16 um with no intruder, the three memories in release 1.0's places and orientations,
131 ports on their edges and layers, four chains of 1,595 to 1,596 flip-flops holding all 6,381,
signals on M2 to M6, and 10.7% SLVT.

Four-state reset run at 908 ps, after release 1.2
-------------------------------------------------

In run c5 the four-state reset run (``make GRADE=g11 signoff-xcheck``) passed at 1 ns, since the
locked four-state bench fixes its clocks. The grade's testbench patch now also reads
``+period_ns`` in that bench and holds ``rst_n`` for the grade's minimum (53 cycles at 908 ps, 48
at 1 ns, where revision 2's bench holds 64), and the target fails unless the run reports the
grade's period. It passed at 908 ps (``clk period 908 ps, rst_n low for 53 cycles``, 1,244 symbols,
no unknown control output), and refused a run at 1000 ps and revision 2's unpatched bench. The
checks of release 1.0 and revision 2 run the unpatched bench as before and passed unchanged, and
``make g11-bench`` still passed 26 of 26. No layout input changed: the G11 copy's RTL is the same,
and the layouts and sign-off runs of c5 stand.
