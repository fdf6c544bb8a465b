c5: release 1.2, from a clean build
===================================

The project's own build folder was emptied, and ``make signoff SIGNOFF_FLAGS=--release`` and
``make handoff HANDOFF_RUN=c5 HANDOFF_E1_RUN=c5 HANDOFF_G11_RUN=c5`` were made in it, one after
the other, from commit b692bff. ``make signoff`` built release 1.0 at both levels, the ECO of
revision 2 and both levels of grade G11, ran the sign-off command with ``--release`` on each of
the five configurations in turn, and then the project's checks on the three top layouts. Each
release run therefore compared its figures with the record (``record``) and the project's copies
with the locked originals (``lock``).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flows: release 1.0, the ECO, G11 (both levels each)
     - done in about 11 minutes
   * - ``signoff run signoff/eqc_aperture.toml -j 8 --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/eqc_top.toml -j 12 --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/eqc_top_e1.toml -j 12 --release``
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/eqc_aperture_g11.toml -j 8 --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/eqc_top_g11.toml -j 12 --release``
     - SIGNOFF PASS, 30 checks
   * - project checks of release 1.0, of revision 2 and of G11
     - 9 of 9, 9 of 10 (``e1-leg-changes``, the pending row), 10 of 10
   * - ``make handoff``
     - 42 views and the manifest in ``build/handoff``, in one minute

``make signoff`` took 117 minutes and ended with ``7 passed, 1 failed``, the failure being
revision 2's leg comparison. Verdict lines of the release runs::

    SIGNOFF PASS eqc_aperture: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS eqc_top_e1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS eqc_aperture_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqc_top_g11: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off figures of run c5
   :header-rows: 1

   * - configuration
     - setup (SS) / hold (FF)
     - static drop
     - power on the workload
   * - ``eqc_aperture``
     - +23.3 / +9.7 ps
     - 0.51%
     - 45.6 mW
   * - ``eqc_top``
     - +44.2 / +9.7 ps
     - 1.31%
     - 401.1 mW
   * - ``eqc_top_e1``
     - +44.1 / +10.1 ps
     - 1.31%
     - 401.2 mW
   * - ``eqc_aperture_g11``
     - +43.8 / +9.6 ps
     - 0.59%
     - 49.8 mW
   * - ``eqc_top_g11``
     - +21.5 / +9.0 ps
     - 1.42%
     - 438.7 mW

The project's checks on G11 gave the figures of run g3: flat setup +12.91 ps and hold +8.96 ps
at 908 ps, skew 32.4 ps (slow) and 27.6 ps (fast), utilization 55.3%, SLVT 10.8% and 6.8%, idle
power 2.6% of full load, both pin tables equal to release 1.0's. On release 1.0 they gave flat
setup +15.02 ps and hold +9.77 ps, as before.

Release 1.0 and revision 2 against run c4's manifest: every netlist, SPEF, abstract, Liberty
view and mode constraint file of release 1.0 and of revision 2 (``eqc_top_r2.*``) has the same
sha256. The three GDS files have the same sizes as in c4 and differ in bytes; they were not
compared further. The manifest names the source commit "with uncommitted changes": during the
run, ``README.md`` was being edited, and ``make signoff`` itself rewrote the run name in the
headers of ``doc/leg_table.rst`` and ``doc/leg_table_g11.rst``. No input of the build changed.
The pages were then written again with run c5 (``LEG_TABLE_RUN=c5``, ``PIN_ORDER_RUN=c5``), which
changed only their headers.

Not run in c5: ``make ci`` (run in a fresh clone of commit 887435b with an empty HOME before the
release, 18 of 18 steps in 13.9 minutes, beside a sign-off run). After the release, ``make ci``
passed 18 of 18 again in a fresh clone of commit 40107f3, in 12.2 minutes.
