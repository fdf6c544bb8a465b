r20: partition sign-off with strap pairs at the rows' dead ends
================================================================

In run r19 the partition's static drop peaked at 4.95 mV (0.71%, limit 0.75%) beside
``clkbuf_3_8__f__06538_``, a BUFx16f of the SLVT tree at (75.6, 28.9 um). The rows east of the
spectra memory start at x = 74.898 um, behind the memory's placement halo, and the first M5
strap that reaches them stood at 78.19 um. The memory grid's halo removes the core strap at
72.79 um, so those rails were fed from their east side alone, over 3.35 um of M1 and M2. Two
other kinds of row end had the same shape (3.03 um east of the west weight memory, 2.96 um at
the core's east edge), but no large cell stood there and their drop was about 1 mV.

``flow/aperture/pdn.tcl`` now adds one M5 strap pair at each of these three row ends, at
x = 75.0, 10.53 and 102.41 um (VSS first, as in the core grid). No row segment now has more than
2 um of rail between its end and a strap. The change restarts the partition at its floorplan;
the placer and the tree builder gave a slightly different tree (150 clock buffers, 8 BUFx16f,
2 BUFx24). The whole sign-off run was made with ``--record`` on the working tree of commit
f9036e6 with this change, which the next commit holds::

    PASS  slack        36 of 36 items passed, 169 s
    PASS  drc          3 of 3 items passed, 494 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS eqc_aperture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r19
     - r20
   * - static drop, VDD / VSS
     - 4.95 mV (0.71%) / 0.64%
     - 3.60 mV (0.51%) / 2.92 mV (0.42%)
   * - peak of the drop
     - (75.6, 28.9 um), rail dead end east of the spectra memory
     - (60.4, 33.8 um), a leaf buffer and the memory's clock buffer west of the spectra memory,
       1.6 um from a strap
   * - setup, slow corner / hold, fast corner
     - +28.6 / +9.8 ps
     - +23.3 / +9.7 ps
   * - register clock arrival, mean, slow corner / skew (sign-off)
     - 171.1 / 12.2 ps
     - 169.8 / 8.8 ps
   * - hold buffers
     - 409
     - 383
   * - die area (goal at most 11,030 um2)
     - 11,025.6 um2 (not judged)
     - 11,025.6 um2
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The worst setup path is now inside the odd weight multiplier (``bq_q[1]`` to ``iq_low[24]``),
5.3 ps closer than r19's worst path, with the 30 ps uncertainty already taken. The run took 9.6 minutes with ``-j 8``.
