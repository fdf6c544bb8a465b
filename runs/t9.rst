t9: top sign-off on the SLVT partition tree
===========================================

The top was rebuilt from its floorplan on the views of run r18 (the top's flow files are
unchanged since run t7) and its stream merged with the partition's GDS of run r19. The whole
sign-off run was made with ``--record`` on commit 7a7bb43::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 872 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS eqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - t8
     - t9
   * - partition's clock tree behind its pin, slow corner (timing view, sharp edge)
     - 252 ps late, 198 ps early
     - 167 ps late, 137 ps early
   * - top's register clock arrival, mean, slow corner (sign-off)
     -
     - 296.2 ps
   * - insertion delay across both levels, mean, slow / fast corner (flat, late, derated)
     - 409.1 / 253.1 ps
     - 313.1 / 205.6 ps
   * - skew across both levels, slow / fast corner (flat)
     - 42.5 / 71.8 ps
     - 38.1 / 34.3 ps
   * - setup, slow corner / hold, fast corner (sign-off)
     - +28.6 / +7.8 ps
     - +59.2 / +8.7 ps
   * - flat setup, slow corner / flat hold, fast corner
     - +10.8 / +10.0 ps
     - +16.8 / +8.8 ps
   * - static drop, VDD / VSS
     - 1.29% / 1.31%
     - 1.29% / 1.31%
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

The project's checks (``make signoff-scripts``) passed 8 of 8 on this layout: SLVT 10.7% of the
partition's cells and 8.2% of the top's, idle power 2.5% of full load, utilization 54.8%, all 40
chains shift. The survivors are those of run t8.
