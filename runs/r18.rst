r18: partition tree in SLVT, stale stream
=========================================

The partition's clock tree was rebuilt with its buffers in SLVT (``CTS_BUF_LIST`` in
``flow/aperture/layout.mk``, commit 993e926). In RVT its four levels took 190 ps behind the
clock pin at the slow corner, and the top's flip-flops had to match them. The partition was
rebuilt from the clock tree through its views (``make aperture-views``), and the whole sign-off
run was made with ``--record``. It failed::

    FAIL  lvs          0 of 3 items passed
            fail gds/wires: 234366 wires, vias or pins of the database are missing from the GDS
            fail gds/cells: 11695 cells differ between the GDS and the database
    FAIL  drc          1 of 3 items passed
    SIGNOFF FAIL eqc_aperture (not signed off): 25 passed; failed: drc, lvs

The views target does not stream the GDS, so the GDS was that of run r16, and the top's stream
had merged it too, since the top's merge read the partition's stream by content without building
it. The Makefile now makes the top's stream wait for the partition's (commit 7a7bb43). Every
other check passed on the new layout: setup +28.6 ps at the slow corner and hold +9.8 ps at the
fast one.
