e2a: revision 3 as a metal-only ECO on the base's top
=====================================================

Change E2 was made on the routed top of run s1 with spare cells and metal alone (``make GRADE=g11s
e2-gds``). The gate list ``e2/patch.txt`` names its released inputs by function; ``flow/eco/e2_patch.py``
found them in the base's final netlist by simulation of 8,192 random register and port values,
and checked that the gate list gives revision 3's next state of ``train_passed``, ``train_ended``
and ``read_data[9]`` and ``read_data[0]`` on every vector. Every vector counted: the released
``CTRL.TRAIN`` next state equals revision 2's RTL on all of them.

The comparison on the base
--------------------------

Before the gate list was written, the slack of the comparison was read on the base
(``make GRADE=g11s e2-net-report``): the power comparison's output ``_046164_`` had +139.8 ps and
the exit-wait decode ``_032556_`` +399.8 ps at the slow corner. The ``train_passed`` flip-flop is
therefore fed by one NOR3 from these two nets and the reset, with the register-to-register set of
the flag after it, as the plan foresaw. After the ECO ``_046164_`` has +117.7 ps.

The patch
---------

Eleven spares were used: two flip-flops, two NOR3, two NOR2, two inverters, one OA21 and two
AO21, in the clusters ``slicer1``, ``regs1``, ``regport0`` and ``regport1``. Each stands within 7
um of the mean place of what it joins. Three released copies of the inverted reset were found, and
the one driven nearest was taken; a released net whose wiring reached M5 was avoided where a copy below it
existed.

.. list-table:: Nets of the patch (run e2a, slow corner for setup, fast for hold)
   :header-rows: 1

   * - net
     - role
     - length um
     - layers
     - setup ps
     - hold ps
   * - ``eco_passed_next``
     - comparison passed, to ``train_passed``
     - 0.6
     - M2 to M4
     - +192.4
     - +59.3
   * - ``eco_ended_next``
     - next state of ``train_ended``
     - 9.6
     - M2 to M4
     - +371.9
     - +58.4
   * - ``eco_ended_kept``
     - set or hold of the flag
     - 6.8
     - M2 to M4
     - +600.9
     - +58.4
   * - ``eco_ctrl_clear``
     - ``CTRL`` write with ``TRAIN`` = 1
     - 1.0
     - M2 to M4
     - +371.9
     - +163.8
   * - ``eco_status_flag``
     - ``STATUS`` address and the flag
     - 29.0
     - M2 to M4
     - +490.1
     - +61.0
   * - ``eco_status_address_local``
     - ``STATUS`` address inverted
     - 7.8
     - M2 to M4
     - +490.1
     - unconstrained
   * - ``eco_id_address``
     - ``ID`` address
     - 16.4
     - M2 to M4
     - +378.5
     - unconstrained
   * - ``eco_read9``
     - new D of ``read_data[9]``
     - 8.5
     - M2 to M4
     - +271.2
     - +61.0
   * - ``eco_read0``
     - new D of ``read_data[0]``
     - 9.2
     - M2 to M4
     - +233.7
     - +68.4

The 27 nets routed in the scratch session (the nine above, the two chain nets of the flip-flops,
eleven released nets and five tie nets) took 289 um, 36 on M2, 94 on M3 and 157 on M4, and routed
without a violation. The full list with slack is written by ``make GRADE=g11s e2-net-report``.

Attempts
--------

The first route was made on the first build of the base (run s1), whose register-port clusters
stood 130 um off. The AO21 of ``ID`` bit 0 was taken 34 um from ``read_data[0]``, between the mean
place of all its connections, and the crossing from ``access_addr`` missed its one core period by
37.25 ps (slack +127.9 ps on the base). Two fixes went in: a gate that takes a register's D is now
placed between that register and its old driver, and the base has clusters near the register port,
made after global placement. The same path now has +233.7 ps at the slow corner.

The scratch session routes a released net that gains a pin again, on M2 to M4. In the first route
four such nets had reached M5 to M7 in the base and lost that wiring. The ECO now prefers copies
whose wiring stays on M4 or below, and the scratch session was tried with those nets' wiring kept in
place: the router rewired them anyway (of eleven, one kept all its segments). Three nets had no copy
below M5: the inverted reset ``_020303_``, the ``ID`` address decode ``_032280_`` and the buffered
``CTRL.TRAIN`` ``_021112_``. Their
M5 wiring and the V4 cuts under it are gone, so M5 and V4 change, and ``[frozen].layers`` names M6 to
M9 and V5 to V8, which the ECO leaves alone. Keeping M5 as well needs either a route that adds a
branch to held wiring or a decode built from other released nets; neither was done.

The simulation of the released netlist was first wrong: the patch script read ``!A1 * !B`` of the
Liberty functions with the wrong precedence, and so found the released comparison different from the
RTL. The script's reading was mended before the gate list was written, and it now reproduces the
released ``CTRL.TRAIN`` next state on every vector.

The first whole sign-off run failed ``equiv`` (``read_data[9]``'s next state, and no partner for
``train_passed`` and ``train_ended``) and ``gatesim`` (the flag never set in the ``train_ended``
run). The net taken for the inverted reset, ``_032453_``, was the reset ORed with a decode of the
register address that the one draw of 8,192 vectors had never met, so the flag could not be set
while an access was under way. A released net now stands for a signal only if it matches on two
draws and reads no register or port beyond the signal's own; the second draw alone refused
``_032453_``. ``make GRADE=g11s e2-patch-fails`` shows the check refusing a gate list with a NAND3
where the flag needs a NOR3.

Sign-off
--------

``eqc_top_g11s_e2`` gave SIGNOFF PASS in its second whole run with ``--record`` (30 checks, 25
minutes): setup +33.9 ps and hold +9.8 ps, as the base's, and ``equiv`` proves the ECO's netlist
against revision 3's RTL synthesized. Its ``frozen`` table starts from the base's final
DEF and keeps ports, pins, pin order, outline, placement, ``base_layers`` and clock tree with nothing
excepted, and M6 to M9 and V5 to V8. Figures: 0 cells added, removed, moved or resized, 27 nets
rerouted against a goal of at most 34.

Project checks (``make GRADE=g11s signoff-scripts CHECK_VARIANT=e2``): 12 of 12 pass, the leg table
equal to the base's (16 legs) and flat timing as the base's (+26.3 ps setup, +9.5 ps hold). The first
set failed chain clocks and scan shift because the ECO's results had no chain list; the ECO stage now
copies the base's, since no chain changes.
