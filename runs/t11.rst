t11: top sign-off on the partition of run r20
=============================================

The top of run t10 was built again from its clock tree stage with the port buffer of commit
4152ebd in place. ``flow/top/clock_finish.tcl`` reported one input left bare by the repairs::

    clock finish: buffer port_buffer6422 on input reg_rst_n

The whole sign-off run was made with ``--record`` on that commit::

    PASS  electrical   13 of 13 items passed, 328 s
    PASS  slack        42 of 42 items passed, 329 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 2155 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS eqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks (``make signoff-scripts``) then passed 8 of 8 on the layouts of runs r20 and
t11.

.. list-table::
   :header-rows: 1

   * - item
     - t9 (partition r19)
     - t11 (partition r20)
   * - setup, slow corner / hold, fast corner
     - +59.2 / +8.7 ps
     - +44.2 / +9.7 ps
   * - static drop, VDD / VSS
     - 1.29% / 1.31%
     - 1.29% / 1.30% (9.13 mV at ``u_ap5``)
   * - die area (goal at most 115,000 um2)
     - 114,988 um2 (not judged)
     - 114,988 um2
   * - flat timing, setup slow / hold fast
     - +16.8 / +8.8 ps
     - +15.0 / +9.8 ps
   * - insertion delay, mean over both levels, slow corner, late derate
     - 313.1 ps
     - 313.2 ps
   * - skew across both levels, late arrivals, slow / fast
     - 38.1 / 34.3 ps
     - 29.2 / 22.0 ps
   * - SLVT share, partition / top
     - 10.7% / 8.2%
     - 9.8% / 7.4%
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

Across both levels the static drop is 0.51% in the partition and 1.30% in the top, 1.81% of the
3% budget. The run took 36 minutes with ``-j 8``, most of it in DRC (240 of the die's 1,196
windows) and mutants.
