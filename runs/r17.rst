r17: partition sign-off on the new bench
========================================

The layout is that of run r16. The top's run t7 failed its levels check because the partition's
passing run predated the new ``eqc_reset_sync``, which the partition's bench compiles with the
rest of the top's RTL, together with the models of the bypass cells. With those models in the
partition's bench file list (``designs/eqc_aperture.json``) the whole run was repeated with
``--record`` on commit d3ab7ea::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS eqc_aperture: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +24.8 ps at the slow corner, hold +9.5 ps at the fast one and the drop 0.42%, as in run
r16. The mutants caught are as in run r16 (26 of 30, and 16 of 20 control), with one more
control fault now proved equivalent.
