c2: make signoff from a fresh clone
===================================

``make signoff`` ran in a fresh clone of commit ee5a842, with nothing built, and took 69 minutes.
It rebuilt both levels from the sources to GDS, ran the sign-off command's whole run on each, and
then the project's checks::

    SIGNOFF PASS eqc_aperture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS eqc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    8 passed, 0 failed

The final DEF, netlist and SPEF of both levels are bit for bit those of runs r19 and t9. The
streams differ only in their time stamps. The lock check had nothing to compare in the clone,
which lies outside the project's own folder, and passed in runs r19 and t9.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - setup, slow corner / hold, fast corner
     - +28.6 / +9.8 ps
     - +59.2 / +8.7 ps
   * - static drop
     - 0.71%
     - 1.31%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 15 of 20
   * - lines / branches covered
     - 98.2% / 97.3%
     - 99.2% / 98.4%

The partition's mutants are those of run r19 with fault 4 now caught by the ``registers`` run.
The flat insertion delay is 313.1 ps at the slow corner and the skew 38.1 and 34.3 ps, as in
run t9. ``make ci`` passed 10 of 10 in another fresh clone of ee5a842 with an empty HOME, in 21
minutes.
