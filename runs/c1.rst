c1: make signoff from a fresh checkout
======================================

``make signoff`` was run in a fresh clone of commit fefe9d3 with an empty HOME, where no build
existed. It rebuilt both levels from the sources to GDS, ran the whole sign-off of each and then
the project's checks::

    SIGNOFF PASS eqc_aperture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS eqc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    8 passed, 0 failed

The synthesized netlists and the final DEFs of both levels have the same SHA-256 digests as
those of runs r16 and t7, so the layouts of runs r17 and t8 rebuild bit for bit, and
``doc/leg_table.rst`` was written again unchanged. The lock check is not applicable there,
because the clone had no specification lock beside it to compare with.
