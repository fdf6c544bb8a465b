s1: G11's base with spare cells
===============================

Both levels of grade G11 were built again at 908 ps with spare clusters (``make GRADE=g11s``), in
release 1.0's floorplan, macro, pin and grid scripts and with G11's settings: high synthesis effort
and 25 ps of setup margin in the partition. The partition holds 24 clusters on a 6 by 4 grid, the
top 34 on a 17 by 2 grid over the spine and two near each of ``u_regs``, ``u_reg_port`` and
``u_slicer``. Every cluster holds eleven spares and two tie cells.

First build: clusters after the first global placement
------------------------------------------------------

The clusters were first made in the hook after the first global placement, where the chains are
stitched, so that the spare flip-flops joined the chains there. Both levels routed clean, but in the
final layout the two clusters meant for the register port stood about 130 um from its flip-flops and
those of the register bank about 20 um from theirs (``tests/check_spares.tcl`` did not yet measure
it). The first global placement runs before the pins are placed, so the port's flip-flops had not yet
moved towards its pins. The ECO's first route (run e2a) showed what that costs: the OR gate of
``ID`` bit 0 was taken 34 um from ``read_data[0]``, and the crossing from ``access_addr`` missed its
908 ps by 37 ps.

Fix: the clusters are now made once global placement is done (``flow/scripts/spare_placement.tcl``),
and the chains are stitched after them, spares included. The check now counts the clusters within
20 um of each unit. The partition's worst setup at the flow's last report went from +37.2 ps to
+26.7 ps with the chains stitched after placement, and sign-off kept +41.7 ps.

Worst setup path of each class at placement, slow corner, ideal clocks (``make GRADE=g11s
aperture-path-classes top-path-classes``)::

    partition                     slack ps  worst path
    datapath                          30.2  u_fft_odd...u_rotate.bq_q[9] to iq_high[16]
    memory read                      543.3  u_spectra.u_macro/rdata_out[13] to u_update.u_gradient.aq_q[13]
    memory write                     209.3  u_ctrl.phase[2] to u_spectra.u_macro/waddr_in[2]
    input ports                      102.6  scan_en to u_input.line_i[32][2]/SE
    output ports                      52.6  u_input.line_i[29][1] to scan_out[0]
    clock-gate enables               726.5  u_ctrl.gate_enable to u_root_gate.u_icg/ENA

    top                           slack ps  worst path
    datapath                          -4.0  u_broadcast.timer[3] to u_slicer.generator[2]
    partition outputs                109.3  u_ap4/ap_active to active_seen[4]
    partition inputs                 130.7  smp4_valid to u_ap4/smp_valid
    output ports                     121.6  u_slicer.sym_q[7] to sym_q[7]
    clock-gate enables               506.9  u_core_reset.stage2 to u_datapath_gate.u_icg/ENA
    crossings reg_clk to clk         201.7  u_reg_port.access_addr[7] to read_data[2]
    crossings clk to reg_clk         691.7  u_reg_port.read_data[12] to reg_rdata[12]

The top's datapath class was 4 ps short with ideal clocks (G11: +13.8 ps) and closed once the tree
and the repairs were in: +26.3 ps in the flat timing.

Sign-off
--------

Whole runs with ``--record``: ``eqc_aperture_g11s`` SIGNOFF PASS (28 checks) and ``eqc_top_g11s``
SIGNOFF PASS (29 checks, 23 minutes), the top reading the routed ``g11s`` partition. No allowance
was needed for the spares in any check. The partition's first whole run failed bench, coverage,
mutants and gatesim, because the testbench patch then being written did not compile in the sign-off
simulator (a function call inside ``wait``); it passed once the patch was mended.

.. list-table::
   :header-rows: 1

   * - figure
     - G11 (run c5)
     - base with spares (run s1)
   * - partition setup / hold (sign-off)
     - +43.8 / +9.6 ps
     - +41.7 / +8.9 ps
   * - top setup / hold (sign-off)
     - +21.5 / +9.0 ps
     - +33.9 / +9.8 ps
   * - flat timing setup / hold
     - +12.9 / +9.0 ps
     - +26.3 / +9.5 ps
   * - skew across both levels
     - 32.4 ps
     - 35.5 ps
   * - partition utilization
     - 55.3%
     - 55.8%
   * - SLVT share, partition / top
     - 10.8% / 6.8%
     - 12.7% / 8.8%
   * - idle power
     - 2.6%
     - 2.8%
   * - static drop, partition / top
     - 0.59% / 1.42%
     - 0.47% / 1.42%

Project checks (``make GRADE=g11s signoff-scripts CHECK_VARIANT=g11s``): 11 of 11 pass, with the
pin tables equal to release 1.0's (129 pins and 38 straps, 314 pins and 83 straps), the leg table
written to ``doc/leg_table_g11s.rst``, 39 chains on ``clk`` and one on ``reg_clk`` shifted, and
the spares of both levels counted, fixed, tied and clocked.

Not checked: the distance rule of the clusters near units is read from the mean place of a unit's
flip-flops, not from the cells that a later fix would touch.
