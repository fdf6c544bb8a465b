r12: pin access of the spectra memory
=====================================

The first routed partition (run r12) took the placed database of run r4 through the clock tree,
global routing and detailed routing. The tree and global routing were clean: no overflow after
the second congestion pass, setup met within a few picoseconds at the slow corner and hold met
with the 10 ps margin at the fast one. Detailed routing stopped with 364 violations, every one of
them within 0.1 um of the pin column of ``u_spectra.u_macro`` (x = 64.37 um)::

    violation type: Lef58EolKeepOut
        srcs: net:_06477_ net:VDD
        bbox = (64.4160, 2.6400) - (64.4410, 2.6400) on Layer M4
    violation type: Cut Spacing
        srcs: net:_06512_ net:_06514_
        bbox = (64.3680, 7.7120) - (64.3920, 7.7440) on Layer V5

The pins of ``fakeregfile_128x64`` are 0.024 um squares on M4 at the memory's edge, and its M4
supply bars, 0.096 um wide, start 0.024 um further in. 127 of its 210 signal pins lie within
0.048 um in y of a bar, and for those the router came down onto the pin from M5. The via's M4
enclosure and its minimum-area patch reach the bar, which breaks the wide-metal spacing of
0.072 um, the end-of-line keep-out, or shorts. A wire that comes in on M4 from the core side and
ends on the pin is clean: three such wires drawn by hand on the routed database, ending at the
pin's centre or edge, gave no marker in the router's checker. The weight memories have 0.072 um
between pins and bars and routed clean.

The fix (run r13) is ``flow/aperture/route_prepare.tcl``, run before detailed routing. It blocks
the layer above each memory's pin column, from 0.096 um outside to 0.096 um inside the pins,
so that the router reaches every memory pin on M4. ``flow/aperture/route_finish.tcl`` removes the
blockages after routing, so the final database and DEF hold none.

.. list-table::
   :header-rows: 1

   * - run
     - violations after detailed routing
     - at the spectra memory's pins
   * - r12
     - 364
     - 364 (127 nets)
   * - r13
     - 0
     - 0

Placement, the tree and global routing were the same in both runs. The sign-off run on r13
passed routing, DRC and LVS and failed the static drop (run r14).
