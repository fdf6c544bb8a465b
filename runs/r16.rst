r16: memory straps of the core's width
======================================

The top's whole sign-off run on the partition's GDS of run r15 found 756 markers of one rule in
the windows that covered partitions, all over the memories::

    M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

The memory straps of run r14 are 0.216 um wide, and pdngen joins such a strap to a memory's M4
supply bar with a via whose M4 pad is as high as the bar, 0.216 um by 0.096 um. 0.096 um is four
times the M4 width. In a real memory the bar would cover the pad. The kit's memory cells are
empty in the GDS, so the pad stands alone there and breaks the rule. The partition's own DRC
passed, because the deck ran on 36 of the die's 121 windows and none of them lay over a memory.
The core's 0.12 um straps land with a pad of 0.104 um by 0.024 um, which is legal.

The memory grids now use straps of 0.12 um every 0.54 um. Before the flow was run again, the grid
alone was judged with the power of run r14 in the same drop analysis as sign-off, and the GDS of
the rebuilt partition was clipped around each memory and checked with the kit's deck. Every
marker that was left in the three clips either lies on the clip's edge or is of a rule that stock
blocks break too (V4.M5.AUX.2, V5.M6.AUX.2, M4.S.5, M5.S.5).

.. list-table::
   :header-rows: 1

   * - memory straps
     - drop of the grid alone, memories only
     - M4.W.3 in the clips over the memories
   * - 0.216 um every 1.08 um (r14, r15)
     - 0.37%
     - 220, 220 and 1,232
   * - 0.12 um every 1.08 um
     - 0.66%
     - not run
   * - 0.12 um every 0.54 um (r16)
     - 0.43%
     - 0

The whole sign-off run of r16 passed::

    PASS  slack        36 of 36 items passed, 397 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  drc          3 of 3 items passed, 891 s
            note: 13938 markers lie in 11 rules that stock blocks break too, and are not judged
    figures: bench_cycles_per_symbol=2 bench_steady_start_ns=706.5 bench_steady_end_ns=13632 bench_idle_start_ns=3794.5 bench_idle_end_ns=8073.5 synth_cells=28576 die_area_um2=11026 core_area_um2=10137 cell_area_um2=5061.9 wire_length_um=1.3692e+05 power_mw=45.789 period_ns=1 setup_slack_ns=0.024849 hold_slack_ns=0.00945 timed_endpoints=25956 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS eqc_aperture: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup slack, slow corner (ps)
     - 26.7
     - 24.8
   * - hold slack, fast corner (ps)
     - 10.9
     - 9.5
   * - static drop
     - 0.37%
     - 0.42%
   * - register clock arrival, slow corner (ps)
     - 230.4
     - 234.4
   * - cell area (um²)
     - 5,084
     - 5,062

The sign-off's DRC still samples 36 windows, so the clips over the memories stand in for the
windows that it did not draw. The three clips were run by hand and are not part of the flow.
