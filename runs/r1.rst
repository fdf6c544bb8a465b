r1: partition at the planned size
=================================

The first run of the partition through placement used the plan's core of 95.04 um by 95.04 um
(9,033 um²). The synthesized netlist had 28,675 cells and 6,374 flip-flops, far more
flip-flops than the plan's 4,000. After the scan swap, taps, port buffers and the scan enable
tree the placed partition held 5,470 um² of cells and macros::

    detailedplace__utilization__before__dpl 60.6126
    detailedplace__design__instance__area 5470
    detailedplace__timing__setup__ws 28.3235

So the plan's size, which was set before scan insertion, gave 60.6% in place of 54%: the case
of review finding R12, made worse by the extra flip-flops. The core was set from the placed,
scan-inserted area, 5,470 / 0.54 = 10,130 um², as 100.656 um by 100.71 um (run r2), with the
2.16 um margin kept.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - utilization at placement
     - setup slack at global placement (ps)
   * - r1
     - 95.04 × 95.04
     - 60.6%
     - 28.1
   * - r2
     - 100.656 × 100.71
     - 54.0%
     - 13.2

The RTL changed between the two runs (28,421 cells in r2), so the slacks are not a comparison of
sizes. Clocks are ideal at this stage and nothing beyond placement was run.
