r11: station regions sized to their flip-flops
==============================================

In run r10 the worst paths ran from the frame timer in ``u_broadcast`` into the odd inverse
transform, across 300 um of wire after legalization::

    u_broadcast.timer[0]$_DFF_P_/QN -> u_ifft.u_odd.u_stage5.delay_q[0][22]$_DFF_P_/D
      -40.6 ps, 299.8 um of wire, longest hop 73.5 um

The placer gives each station region a placement of its own and keeps all other cells out of
it. The combiner's box was 21.6 um wide across the whole spine and held 189 um² of flip-flops in
712 um², so it split the spine's centre, and the inverse transform straddled it. The eight strips
of the partitions' stations were 2.16 um deep and 22% full. Together the regions kept 1,580 um²
of rows empty, a tenth of the spine.

Each region is now sized from the area of the flip-flops that it holds, at a fill of 50%: the
strips are four rows deep (1.08 um) and the combiner's box is 11.664 um wide. The placer then
put the odd inverse transform west of the centre, the even one east of it, the final
half butterfly and the error transform beside the combiner, and the register bank and port
further east.

.. list-table::
   :header-rows: 1

   * - run
     - combiner's box (um²)
     - strips (um² each)
     - WNS at global placement (ps)
     - TNS (ps)
     - WNS at detailed placement (ps)
     - TNS (ps)
     - trial global route overflow
   * - r10
     - 712
     - 169
     - -11.8
     - -34.7
     - -40.6
     - -180.7
     - 18
   * - r11
     - 384
     - 85
     - -1.4
     - -1.4
     - 30.0
     - 0
     - 1

The one path that misses at global placement, by 1.4 ps, runs from ``timer[0]`` into
``u_ifft.u_even.u_stage3`` across 169 um of wire. Clocks are ideal and the partition's views come
from its placed database, so these figures are estimates. The sign-off command's early run on
the placed DEF passes its constraint, exception and tap checks.
