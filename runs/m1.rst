m1: the register port's reset mend and revision 3's top of release 1.4
=======================================================================

Releases 1.0 to 1.3 take the core reset into the register port through ``u_core_state``, a reset
synchronizer on ``reg_clk`` whose asynchronous clear is ``rst_n``. Its output, ``core_running``,
falls as soon as ``rst_n`` does and reaches the port's state bits, request, acknowledge and read
data at once. A fall of ``rst_n`` inside the setup window of a ``reg_clk`` edge can leave those
flip-flops disagreeing. Only the release was synchronized.

The defect on the bench
-----------------------

``tests/reg_port_reset_tb.sv`` runs two copies of the top with ``rst_n`` falling 5 ps after and
5 ps before a ``reg_clk`` edge, and puts every mix of the flip-flops that differ into the first. On
revision 3 without the mend (``make port-reset-bench-fails``) 16 of 48 scenarios fail, all at the
edge that captures the completion or the one that raises ``reg_ack``::

    FAIL read, rst_n at edge 4, early value of request: the core carried out a write of
      0x000000ff to 0x03 that nobody requested at 18633.522 ns; the read of 0x04 got no reg_ack
      within 3 us (port in IDLE with request 1, acknowledge 0, done_sync 1)
    FAIL read, rst_n at edge 4, early value of state[1], acknowledge: the read of 0x04 got no
      reg_ack within 3 us (port in WAIT with request 0, acknowledge 0, done_sync 0)
    FAIL read, rst_n at edge 3, early value of state[0]: the read of 0x04 got no reg_ack within
      3 us (port in ACKED with request 1, acknowledge 0, done_sync 1)
    48 scenarios, 16 failed

Mend
----

``r3/rtl.patch`` on revision 3's sources. ``u_core_state`` becomes a two-stage synchronizer of
``rst_n`` as data, reset by ``u_port_reset``, and ``core_running`` is ``rst_n`` and its output. The
handshake lowers the request when the completion reaches ``reg_clk`` and decides the acknowledge one
edge later, so the acknowledge flip-flop alone takes ``core_running``. A refused acknowledge raises
the request again once the completion synchronizer has cleared. ``reg_ack`` rises at the same edge
as before and at no ``reg_clk`` edge of the reset, which the locked testbench requires, so the
assertion cannot pass a two-stage synchronizer. With the mend the bench passes 38 of 38: only the
first stage of ``u_core_state`` differs at every edge, and the acknowledge at the edge that decides
it.

The sign-off declaration of the reset crossing had covered ``rst_n`` into ``u_core_state`` as a
reset released through a synchronizer. The reset scheme now covers ``u_core_reset`` and
``u_port_reset`` alone, and ``eqc_top_r3`` lists ``rst_n`` into ``u_core_state.stage1`` as a
synchroniser and into ``u_reg_port.acknowledge`` as an entry of its own. The crossing check then
reports on G11's base (``make r3-crossings-unmended-fails``)::

    FAIL  crossings    8 of 11 items passed
      fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
        u_core_state.stage2 (reg_clk)

and on revision 3's layout::

    PASS  crossings    11 of 11 items passed
      note: listed with a reason, and not verified: other/rst_n, other/rst_n#2

The top configurations of releases 1.0 to 1.3 take the same reset entries, and crossings-only runs
on their layouts, built again in this run, each give ``unlisted/func`` on ``rst_n`` into
``u_core_state``. Each stands in ``signoff/pending``.

Layout
------

Revision 3's top is built from synthesis (``make GRADE=r3 top-gds``) on the partition of G11's
base, which was built again from the same sources and passed its whole run with figures equal to
run s1 (+41.7 / +8.9 ps). The top's first build gave +25.7 ps at the flow's last report. The
constraint comments changed after it, so the top was built once more from synthesis, and that
build is the one signed off. The spare check first stopped with ``cannot run`` on this layout,
since it read only an ``ifeq`` block for the base's spare settings, which the two variants now
share; it reads the shared block now.

.. list-table::
   :header-rows: 1

   * - figure
     - G11's base, s1
     - revision 3, m1
   * - sign-off setup (SS) / hold (FF)
     - +33.9 / +9.8 ps
     - +29.5 / +9.3 ps
   * - flat timing setup / hold
     - +26.3 / +9.5 ps
     - +25.7 / +9.3 ps
   * - skew, SS
     - 35.5 ps
     - 39.2 ps
   * - cells synthesized (sign-off)
     - 46,474
     - 46,380
   * - SLVT share, top
     - 8.8%
     - 7.5%
   * - static drop, top
     - 1.42%
     - 1.42%
   * - power on the workload
     - 438.9 mW
     - 439.2 mW
   * - chain 39 on ``reg_clk``
     - 80
     - 82

Sign-off
--------

``eqc_aperture_g11s`` SIGNOFF PASS (29 checks, whole run) and ``eqc_top_r3`` SIGNOFF PASS (29
checks, 40 minutes, with ``--record``). Their release runs (``--release``) then passed too, the
top's with the record check comparing within 2% of the figures just recorded (20 of 20). Mutants at the top: 26 of 30 and 15 of 20, with one new
survivor in the port (``reg_rdata`` bit 1 held at 0 while the port waits for a completion, which
no bench within the interface can see; ``doc/verification.rst``). The project's checks with
``CHECK_VARIANT=r3`` passed 12 of 12 after the spare check's fix (11 of 12 before it).

Rebuilds and hand-off
---------------------

A fresh clone of commit 511c034 built the partition of G11's base and revision 3's top again
(``make GRADE=r3 top-gds``): the final DEFs, netlists, SPEF, the synthesized top and the
partition's timing view have the sha256 of this run's, and the top's GDS differs in bytes with
the same size. ``make handoff`` then wrote 68 views from commit c9e0ccf, building release 1.0's
top and revision 2's ECO again, since the constraint comments had changed. Of release 1.1's
manifest (``runs/c4.rst``), 22 of 25 files have the same sha256 and the three GDS the same size.
``make ci`` passed 25 of 25 in that clone with an empty HOME, in 16.9 minutes.

Not done here: release 1.3's ECO layout was not built or run again; the whole runs of the
configurations of releases 1.0 to 1.3 were not made, only their crossing checks. DRC ran on 240
of 1,196 windows with one seed.
