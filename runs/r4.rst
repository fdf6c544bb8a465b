r4: synthesis margin
====================

In run r3 the worst path at global placement met the clock with 17 ps to spare: a ripple chain
of 15 full adders in the eighth-turn rotation of the even transform, which the synthesis had
built as small as its own estimate allowed::

    Startpoint: u_fft_even.g_stage[2].g_eighth.operand_i[0]$_DFF_P_
    Endpoint: u_fft_even.g_stage[2].g_eighth.mult_q_q[12]$_DFF_P_
    ...
    919.22   data arrival time
    936.39   data required time
    17.17   slack (MET)

The synthesis keeps no margin of its own, and the clock tree's skew and the hold buffers are
still to come. The synthesis script now reads the constraints with a late derate of 1.10, 5%
above the layout's 1.05.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized area (um²)
     - setup slack at global placement (ps)
     - at detailed placement (ps)
     - utilization
   * - r3
     - 4,810
     - 17.2
     - 27.3
     - 54.0%
   * - r4
     - 4,826
     - 44.1
     - 40.9
     - 54.1%

The area grew by 0.3% and the utilization stays within the floorplan check's band. Clocks are
ideal at both stages, so the gain still has to be confirmed after the clock tree.
