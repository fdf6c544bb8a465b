r10: top spine of 35.1 um
=========================

The first top floorplan (run r6) followed the plan: a 30.24 um spine, 9.936 um channels and
4.05 um bands, placed at a density of 0.60. Global placement missed by 3.45 ns, all of it on one
path from ``test_mode`` through the reset bypass to ``reg_ack``. The flow reads the constraints
with ``test_mode`` free, so that path was timed against the 4.0 ns output budget of ``reg_ack``
under the crossing's 1 ns bound. The constraints now leave ``test_mode`` untimed and give
``scan_en`` ten core cycles in the flow's own reading, and exempt the asynchronous clear of
``reg_ack`` by ``reg_rst_n`` from the output budget in the modes that bypass the synchronizers.
The sign-off command's early run finds that each of these exceptions matches a path.

The core clock then missed by 0.5 ns, on paths inside the inverse transform whose cells lay up
to 40 um deep in the channels and 100 um apart across a partition::

    u_broadcast.timer[3]$_DFF_P_ -> u_ifft.u_even.u_stage5.delay_i[0][22]$_DFF_P_
     2   44.2  185.8   43.3  975.2 v rebuffer2173/Y (BUFx2_ASAP7_75t_SL)
     1    8.7   67.9  261.6 1236.8 v _081854_/Y (OA33x2_ASAP7_75t_L)
    -506.7   slack (VIOLATED)

The spine was 60% full at the target density, and the placer spilt the inverse transform into
the channels (1,650 um², 22% of the top's cells). Partial blockages on the channels beyond
16.2 um from the spine, with the density raised to 0.65 (run r7), cut the miss to 117 ps, but
detailed placement refuses the taps that lie under a partial blockage (DPL-0033). Soft
blockages there (run r8) passed detailed placement, but 644 cells still lay over the partitions
at global placement, some of them 30 to 50 um deep, and after legalization the multipliers of
the inverse transform were torn across 100 to 230 um of the spine and its edges. A lower
overflow target of 0.05 (run r9) made it worse. The spine was too small for the top, whose
synthesized netlist is about twice the plan's estimate, and was raised to 35.1 um (130 rows),
with the soft blockages kept.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - channels
     - WNS at global placement (ps)
     - TNS (ps)
     - WNS at detailed placement (ps)
     - cells outside the spine at global placement (um²)
   * - r6
     - 30.24
     - open
     - -506.7 (core clock)
     - -66,115
     - not run
     - 1,690
   * - r7
     - 30.24
     - partial blockage
     - -116.7
     - -946
     - failed (DPL-0033)
     - 747
   * - r8
     - 30.24
     - soft blockage
     - -755.9
     - -6,948
     - -182.2
     - 655
   * - r10
     - 35.1
     - soft blockage
     - -11.8
     - -35
     - -40.6
     - 337

A trial global route of run r10 overflowed on 18 gcell edges by one track each, all with free
tracks left. The worst paths still ran from the frame timer across the inverse transform, whose
cells wound round the 21.6 um box of the combiner's stations (run r11).
