r19: partition sign-off with the SLVT tree
==========================================

The layout is that of run r18, streamed again with ``make aperture-gds``. The whole sign-off run
was made with ``--record`` on commit 7a7bb43::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  drc          3 of 3 items passed, 606 s
    PASS  ir           2 of 2 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 685 s
    SIGNOFF PASS eqc_aperture: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r17 (RVT tree)
     - r19 (SLVT tree)
   * - clock buffers
     - 243 and 3 memory buffers
     - 148 and 3 memory buffers
   * - register clock arrival, mean, slow corner (sign-off)
     - 234.4 ps
     - 171.1 ps
   * - skew between registers (sign-off)
     - 12.4 ps
     - 12.2 ps
   * - setup, slow corner / hold, fast corner
     - +24.8 / +9.5 ps
     - +28.6 / +9.8 ps
   * - static drop, VDD
     - 0.42%
     - 0.71% (limit 0.75%)
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20

The drop now peaks at 4.95 mV beside ``clkbuf_3_8__f__06538_`` (75.6, 28.9 um), one of the SLVT
tree's large buffers. The margin to the limit is 0.04 points, and no change was made for it.
