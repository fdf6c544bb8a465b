t10: top on the partition of run r20, one unbuffered reset port
=================================================================

The top was built again on the partition of run r20 (new abstract and timing views, same pins)
and its whole sign-off run was made with ``--record`` on commit 7589a65::

    FAIL  electrical   12 of 13 items passed, 246 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
    PASS  slack        42 of 42 items passed, 248 s
    PASS  ir           2 of 2 items passed, 683 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL eqc_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``reg_rst_n`` drove the reset synchronizer's two flip-flops and its test-mode bypass directly.
The flow's port buffering had given it a buffer before global placement. The timing-driven
placement rebuffered that net, and the repair after the clock tree then removed the rebuffer as
it removes any other, so nothing was left at the port. In run t9 a rebuffer happened to survive
on both reset ports, which is why the check passed there. ``flow/top/clock_finish.tcl`` now puts
a buffer, which later repairs leave alone, on every input other than a clock whose net reaches
any cell other than a buffer or an inverter, after the repair of the clock tree stage. On this
layout that is ``reg_rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - item
     - t9
     - t10
   * - setup, slow corner / hold, fast corner
     - +59.2 / +8.7 ps
     - +23.0 / +9.7 ps
   * - static drop
     - 1.31%
     - 1.30% (9.13 mV)
   * - die area (goal at most 115,000 um2)
     - 114,988 um2 (not judged)
     - 114,988 um2
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

The top's own placement moved with the new partition views. Its worst setup path is now inside
the inverse transform (``u_broadcast.timer[1]`` to ``u_ifft.u_even.u_stage2.delay_i[0][19]``),
with the 30 ps uncertainty already taken. The run
took 36.5 minutes with ``-j 8``, 36 of them in DRC and mutants.
