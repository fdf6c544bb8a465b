c6: release 1.3, from a clean build
===================================

The project's own build folder was emptied, and ``make signoff SIGNOFF_FLAGS=--release
LEG_TABLE_RUN=c6`` and ``make handoff`` (with every ``HANDOFF_*_RUN`` set to c6) were made in it,
one after the other, from commit da93f4a. ``make signoff`` built release 1.0 at both levels, the ECO
of revision 2, both levels of grade G11, both levels of G11's base with spare cells and revision 3's
ECO on its top, ran the sign-off command with ``--release`` on each of the eight configurations in
turn, and then the project's checks on the five top layouts.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flows of every layout
     - done in about 15 minutes
   * - ``signoff run signoff/eqc_aperture.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/eqc_top.toml --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/eqc_top_e1.toml --release``
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/eqc_aperture_g11.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/eqc_top_g11.toml --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/eqc_aperture_g11s.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/eqc_top_g11s.toml --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/eqc_top_g11s_e2.toml --release``
     - SIGNOFF PASS, 31 checks
   * - project checks of release 1.0, revision 2, G11, the base and revision 3
     - 9 of 9, 9 of 10 (``e1-leg-changes``, the pending row), 10 of 10, 11 of 11, 12 of 12
   * - ``make handoff``
     - 68 views and the manifest in ``build/handoff``

The figures of the three new configurations' release runs equal those of runs s1 and e2a, figure for
figure, and those of the five earlier ones passed ``record``. Verdict lines::

    SIGNOFF PASS eqc_aperture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS eqc_top_e1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS eqc_aperture_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top_g11: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS eqc_aperture_g11s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top_g11s: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS eqc_top_g11s_e2: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` took about 3 hours 25 minutes and ended with ``12 passed, 1 failed``, the failure
being revision 2's leg comparison. Against run c5's manifest, the 37 netlists, SPEF, abstracts,
Liberty and mode constraints of releases 1.0 to 1.2 have the same sha256; their five GDS files have
the same sizes and differ in bytes, as in run c5, and were not compared further. The manifest says
"with uncommitted changes": the documents and the README were being edited during the run, and no
build input changed.
