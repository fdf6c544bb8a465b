t6: top sign-off with the partitions' power
===========================================

The layout is that of run t5. The whole sign-off run was repeated with ``--record`` once the
partition's own whole run (r15) had passed. The ``levels`` check then found that run, and the
power and drop analyses took each partition at its own run's power instead of none::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 723 s
            fail drop/VDD: 3.5257 % (at most 2.25), 24.7 mV at u_ap2 (284.472, 195.837)
            fail drop/VSS: 3.1854 % (at most 2.25), 22.3 mV at u_ap3 (399.384, 195.453)
    SIGNOFF FAIL eqc_top (not signed off): 25 passed; failed: ir, record; open: mutants, crossings, drc

.. list-table::
   :header-rows: 1

   * - run
     - power
     - static drop, VDD
   * - t5
     - 36.7 mW (top cells alone)
     - 0.82%
   * - t6
     - 403 mW (the top and eight partitions of 45.8 mW)
     - 3.53%

The 0.82% of run t5 therefore understated the drop: it carried none of the partitions'
current. The worst points lie over the north partitions, where the current of each partition
reaches its M6 pins only through the sparse M7 straps (0.544 um every 10.8 um) from the M8 mesh
(1.6 um every 21.6 um), which the 21 M9 pin shapes feed. The grid over the partitions needs
denser M7 and M8 straps and more M9 pins. That change was not made in this run, so the miss
stands in ``signoff/pending``. The ``record`` item failed only on its own pending row, which
the run made obsolete, and the top's figures are now in ``runs/signoff.csv``. Slack, clocks,
routing, LVS, gatesim and equivalence passed as in run t5.
