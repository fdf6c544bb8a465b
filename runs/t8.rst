t8: top sign-off passes
=======================

The layout is that of run t7, with the partition GDS of run r16. The partition's whole run r17
had passed on the same GDS and RTL, and the bench had gained the test-mode part of the resets
run. The whole sign-off run was made with ``--record`` on commit 78e3350::

    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 2070 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS eqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - t7
     - t8
   * - setup, slow corner / hold, fast corner (ps)
     - +28.6 / +7.8
     - +28.6 / +7.8
   * - static drop, VDD / VSS
     - 1.29% / 1.31%
     - 1.29% / 1.31%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 15 of 20
   * - levels
     - fail, the partition's run older than its bench's RTL
     - pass, run r17

The one control mutant that the test-mode part of the resets run added to the caught list is the
bypass term of ``u_core_state``'s AO22 stuck at 0. The survivors are listed in
``doc/verification.rst``. The project's checks (``make signoff-scripts``) passed 8 of 8 on this
layout: flat setup +10.8 ps at the slow corner and hold +10.0 ps at the fast one, skew 42.5 ps
and 71.8 ps, idle power 2.3% of full load.
