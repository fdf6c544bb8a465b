c4: release 1.1, from a clean build
===================================

The project's own build folder was emptied, and ``make signoff``, ``make handoff`` and the
release runs of the sign-off command of ``eqc_aperture``, ``eqc_top`` and ``eqc_top_e1`` were
made in it, one after the other, from commit 054ac21. Because the checkout was the project's
own, the lock check compared the limits and ``rtl/`` with the locked originals.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff LEG_TABLE_RUN=c4``: release 1.0 at both levels to GDS, the ECO of revision
       2, the whole sign-off run of each configuration, the project's checks on both top layouts
     - SIGNOFF PASS for ``eqc_aperture`` and ``eqc_top``; SIGNOFF FAIL for ``eqc_top_e1`` (no
       revision 2 cases, below); project checks 9 of 9 on release 1.0's layout and 9 of 10 on
       the ECO's
     - 90 min
   * - ``make handoff HANDOFF_RUN=c4 HANDOFF_E1_RUN=c4``
     - 25 views and the manifest in ``build/handoff``
     - 33 s
   * - ``signoff run signoff/eqc_aperture.toml -j 8 --release``
     - SIGNOFF PASS
     - 8.5 min
   * - ``signoff run signoff/eqc_top.toml -j 8 --release``
     - SIGNOFF PASS
     - 30 min
   * - ``signoff run signoff/eqc_top_e1.toml -j 8 --release``
     - SIGNOFF PASS
     - 34 min

The first release run of ``eqc_top_e1`` was asked with ``--record`` as well and refused at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``); the record had been written by run e1f's runs, and the release run was made again
without it.

Verdict lines of the release runs::

    SIGNOFF PASS eqc_aperture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS eqc_top_e1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in all three: every recorded figure of runs r20, t11 and e1f was found
again (``eqc_top_e1``: setup +44.1 ps, hold +10.1 ps, 1.30% drop, 427 cells added, 1,089 nets
rerouted).

Verdict lines of ``make signoff``::

    SIGNOFF PASS eqc_aperture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL eqc_top_e1 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, faults
    9 passed, 0 failed
    9 passed, 1 failed
    3 passed, 2 failed

``eqc_top_e1`` failed because its bench found the released cases in the patched copy, not the
revision 2 ones::

    fail run/test=workload,case_dir=cases: BENCH FAIL: event 3 at edge 1369: ID reads 0x45514302, expected 0x45514301
    fail run/test=registers,train_exit,case_dir=cases: BENCH FAIL: case build/eco/src/tests/cases/train_exit is incomplete

Only ``make eco-sources`` writes the patched generator's cases, and ``make signoff`` asked for
the patched sources through the ECO's synthesis alone. Coverage, mutants, gate-level runs,
power, drop, goals and record failed after the bench, since each needs its runs. The earlier
whole run of the same layout (run e1f) had found the cases that a previous ``make eco-sources``
had left. The cases were then generated (``make eco-sources``, before the release runs) and
``make signoff`` now depends on ``eco-sources`` (commit 86c1a3b). The release run of
``eqc_top_e1`` is a whole run of the same checks and more.

The project checks on the ECO's layout failed in one place, the leg comparison, as listed in
``signoff/pending``: 8 of 16 legs differ from release 1.0's (runs/e1.rst).

Release 1.0 was rebuilt from commit 054ac21, whose ``rtl/`` and flow scripts are those of release
1.0. The netlists, SPEF, abstracts, Liberty and mode constraints of both levels have the sha256 of
run c3's manifest, and the leg table written from the rebuilt layouts differs from c3's in the
run's name alone. The two GDS have the same size as c3's and other bytes; a stream carries the
time it was written, and they were not compared further. Revision 2's netlist, SPEF, Liberty
and constraints have the sha256 that the same views had from the layout of run e1f, so the ECO
repeats exactly from a clean build.

``make handoff`` ran while the README was being edited, so its manifest named commit 6002440
(054ac21 with the ``make signoff`` fix and the leg table's new run name) "with uncommitted
changes". After the README was committed the manifest was written again (``make
handoff-manifest``), with the same views and sha256.

The manifest of the hand-off (``build/handoff/MANIFEST``, not committed)::

    Corvallis-EQC hand-off views
    
    Sources: commit f952fede808e8c11ae765dc0744a898d1a29fc21
    Layout: run c4
    Revision 2 (change E1, files eqc_top_r2): run c4, on the top of release 1.0
    
    ========================== ============ ================================================================
    file                              bytes sha256
    ========================== ============ ================================================================
    eqc_top.gds                   107882478 76767cb07e8948ceae21c3ea3ecfc54cb755a49b0833f256f550d21e2f059ac4
    eqc_aperture.gds               38221318 86edbbd7a69cdc20bf02ac5c1b764bb299de10d73adee6370c2f9ecb6325cc05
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
    eqc_top_r2.gds                109268554 a43c57891e1e486ab67d20cd27101a15756b8e750a0a9d0daca3fd52d08ae115
    eqc_top_r2.v                    6562990 ef3ce62c0d1b8a31b9a8ef0d19dc8c980979a1c320b5d98d0c54cb8d65948215
    eqc_top_r2.spef                60391810 5990e056725be8f7b97dda778da47498952d78abfb63c8ed5e1a164ebbdf8ec9
    eqc_top_r2.lef                    52565 6705f75b3d449df15bd4276573972644854c7f0686cb6908e39228d442ee1eaa
    eqc_top_r2_slow.lib              840325 696be194e407d8135bb0df352fbb5af8c701aad4562f0991f81154474d8eb668
    eqc_top_r2_fast.lib              833017 e304b179e049e08c9b4b47da5aa4c8ab9204d90ae4503a56d7a4d3b2b7325416
    eqc_top_r2_func.sdc              151957 5b39a1f7e4ad3ffbdd18d68abceb2bae96ddcf4b690a0d440601f72df97e8817
    eqc_top_r2_shift.sdc             151958 1f066c91dac77ea885887c915a4fdec9dc27452a72c969d67281bc9a0c719d0e
    ========================== ============ ================================================================
