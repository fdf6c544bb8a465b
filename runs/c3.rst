c3: release 1.0, from a clean build
===================================

The project's own build folder was emptied, and ``make signoff``, ``make handoff`` and the
release runs of the sign-off command were made in it, one after the other, from commit 2c1fa64.
Because the checkout was the project's own, the lock check compared the limits with the locked
originals.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff``: both levels to GDS, the whole run of each, the project's checks
     - SIGNOFF PASS at both levels; project checks 8 of 8
     - 65 min
   * - ``make handoff HANDOFF_RUN=c3``
     - 17 views and the manifest in ``build/handoff``
     - 22 s
   * - ``signoff run signoff/eqc_aperture.toml -j 8 --release``
     - SIGNOFF PASS
     - 11 min
   * - ``signoff run signoff/eqc_top.toml -j 8 --release``
     - SIGNOFF PASS
     - 34 min

Verdict lines::

    make signoff:
    SIGNOFF PASS eqc_aperture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    8 passed, 0 failed

    release:
    SIGNOFF PASS eqc_aperture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuilt partition's DEF, netlist and synthesized netlist have the same sha256 as in run
r20, and every figure of both whole runs equals those of runs r20 and t11 (the record check
passed at both levels). The leg table and the pin order written from the clean build differ
from those of r20 and t11 only in the run they name.

.. list-table:: Release figures (runs r20 and t11, reproduced by c3)
   :header-rows: 1

   * - item
     - partition
     - top
   * - setup, slow corner / hold, fast corner
     - +23.3 / +9.7 ps
     - +44.2 / +9.7 ps
   * - flat timing across both levels, setup slow / hold fast
     - +15.0 / +9.8 ps
     -
   * - static drop (limit)
     - 0.51% (0.75%)
     - 1.30% (2.25%)
   * - die area (goal)
     - 11,025.6 um² (11,030)
     - 114,988 um² (115,000)
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 15 of 20
   * - lines / branches covered
     - 98.2% / 97.3%
     - 99.2% / 98.4%

``make signoff`` writes ``doc/leg_table.rst`` again through ``signoff-leg-table``, which names
the run from ``LEG_TABLE_RUN`` (``unrecorded`` when not given), so the first manifest named
commit b16cb61 "with uncommitted changes". The page was written again with the run's name and
committed (bf8c966), and ``make handoff`` was run once more; the manifest then names bf8c966
with no uncommitted change and the same sha256 for every view. The commits after 2c1fa64 change
documents, the generated pages' run names and one Makefile recipe that both levels' mode
constraints now share, which runs the same commands.

``make ci`` passed 10 of 10 in a fresh clone of 2c1fa64 with an empty HOME, in 19.5 minutes.

The manifest of the hand-off (``build/handoff/MANIFEST``, not committed)::

    Corvallis-EQC hand-off views
    
    Sources: commit bf8c9660fe78c55f0f1156938a7c11ad616d9bec
    Layout: run c3
    
    ========================== ============ ================================================================
    file                              bytes sha256
    ========================== ============ ================================================================
    eqc_top.gds                   107882478 9630b4a082b30a33a83d22c60bd6f547ab979aa3ffb563fbe94c0a6c7f27878d
    eqc_aperture.gds               38221318 3f973487b7f2c31e27d0435099e7343545aa3e84dd5bc6a5b5afe040e677f98f
    eqc_top.lef                       52565 6705f75b3d449df15bd4276573972644854c7f0686cb6908e39228d442ee1eaa
    eqc_aperture.lef                  21870 c572e06fc2b0387e7ca2487e3594a4e4d7f65d9cd4f51691a5fca3f9ea7a8697
    eqc_top_slow.lib                 800606 978af58d438032a6d42565ce700055079e9a8aaaae989dc28f6597e8fd489082
    eqc_top_fast.lib                 794967 e567162d06bb19e91b83c0a0fa22a6d5d3556722f64c2f87a790e79ee575d22c
    eqc_aperture_slow.lib            383747 5829b95b2847d7dc7333e1a29501417fff06b8af960037394e60acfcbbd0a50b
    eqc_aperture_typical.lib         381469 246f2a8b071ffdc0ec02e07cc588f9fe243abcb4ab653ef741ae5adf8d07b7c6
    eqc_aperture_fast.lib            369470 58a3e6a8dbefd555811d5ecb9422c7a6531068c57b2804c89178e84dab08e5b9
    eqc_top.v                       6516633 ceba0e72ab2fa582164dbd14790df4d915af1fb93639206859f6d6650fef0da6
    eqc_aperture.v                  3870806 96f22bea28f6f1dd6cc187b45a3c68d1f4c1dfdf0929abf75e6096308a2494ff
    eqc_top.spef                   58627956 f05ae26ccc9bc4594276a63f67c6b40068d16db7446f9d9f65258c6d271a9eb2
    eqc_aperture.spef              28384005 71bf430c5f17b4a1c479b6ab443c5496c9cd60f231832b2e1bb5bdee948d41d1
    eqc_top_func.sdc                 152115 1052f3f2d176294d9456077d0cc1e01335aeac7c156d29272c3b9b76a330c59b
    eqc_top_shift.sdc                152116 fa9acf949db5ff2cd965b126ed18aeeeeee2370e588234cb13ea246c53356f2b
    eqc_aperture_func.sdc             59756 6bb0b32797842fe7c564f3b79f804b03f50941b34a811a18a8eafef40398d522
    eqc_aperture_shift.sdc            59757 c38103566f6fbe7a892a1e5785ae164ba4a04b4a23188fbf4d34395b03bbc6f6
    ========================== ============ ================================================================
