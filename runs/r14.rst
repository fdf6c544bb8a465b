r14: supply straps over the memories
====================================

The first whole sign-off run of the routed partition (run r13) passed every check but two: the
record, which had no row yet, and the static drop::

    FAIL  ir           0 of 2 items passed, 882 s
            fail drop/VDD: 1.743 % (at most 0.75), 12.2 mV at u_weight_even.u_macro (5.2, 47.424)
            fail drop/VSS: 1.6976 % (at most 0.75), 11.9 mV at u_weight_even.u_macro (5.2, 46.656)

The workload took 45.7 mW, of which 21.5 mW were in the three memories (6.7 mW in each weight
memory and 8.0 mW in the spectra memory, their Liberty power with the 1.2 and 2.5 mW of the
limits added). Away from the memories the drop was 0.6 mV on average. The analysis feeds a
memory's current in at the middle of each of its M4 supply bars. Only the core's M5 straps,
5.4 um apart, crossed the memories, so each bar carried about 0.5 mA 2.5 um to a strap, some
13 ohm of 0.096 um M4, and then through a via of two cuts.

The grid (``flow/aperture/pdn.tcl``) now has a macro grid for each memory size, with M5 straps of
0.216 um every 1.08 um for each supply. They start 0.6 um inside the memory and stay at least
0.47 um clear of its pin column, and they join every bar to the M6 straps above. The core's
straps give way 1.08 um around each memory. A halo of 2.16 um there left one rail below a weight
memory with no via up, and 1.08 um leaves none. Before the whole flow was run again, the grid alone
was judged with the memories' power of run r13 in the same analysis: 12.7 mV with the old grid,
4.5 mV with 0.12 um straps every 1.08 um, and 2.2 to 2.6 mV with 0.216 um or wider straps.

The routed partition of run r14 then passed the whole sign-off, at 0.701% (4.9 mV). The worst
point had moved to the buffer that clocks the even weight memory. That buffer stood at the
memory's clock pins, so it landed on a short rail segment at the edge of the memory's halo,
2.8 um of rail from the nearest strap. In run r15 ``flow/aperture/clock_finish.tcl`` places each
memory's clock buffer beside the leaf buffer that it copies, and the same analysis with the
power of run r14 gives 0.38%.

.. list-table::
   :header-rows: 1

   * - run
     - grid over the memories
     - static drop
     - worst point
   * - r13
     - core straps only
     - 1.74% (sign-off)
     - centre of ``u_weight_even.u_macro``
   * - r14
     - memory straps
     - 0.70% (sign-off)
     - ``u_weight_even.u_macro_clock_buffer`` at the halo's edge
   * - r15
     - memory straps, clock buffers moved
     - 0.37% (sign-off)
     - rows beside the spectra memory

The straps of 0.216 um broke a layout rule over the memories that the partition's own sign-off
did not see, and run r16 replaced them. The memories' timing and power views are typical only,
so the drop, like every figure that rests on them, is an estimate.
