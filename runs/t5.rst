t5: routed top and its sign-off
===============================

Run t5 is the top of run t4 with the functional-mode exception of ``reg_rst_n`` to ``reg_ack``
and the partition's views of its later run. It reached GDS with the partition's GDS merged in.
Global routing ended without overflow, detailed routing with no violation, and every clock met
in both modes at all three corners of the sign-off command::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 756 of 'M4 vertical width may not be an even integer multiple of
            its minimum width' at (186.76, 92.66) in eqc_top ...
    SIGNOFF FAIL eqc_top (not signed off): 23 passed; failed: gatesim, structure, crossings,
    drc, levels, record; open: mutants

Every M4.W.3 marker lies inside a partition, over its register files. The partition's memory grid
drops V4 vias onto the memories' M4 supply bars, and with the register-file cells empty in the
stream, the via's M4 pad (0.216 by 0.096 um) stands alone. The top has no M4 inside the
partitions, so the fix belongs to the partition. ``gatesim`` failed only because its open row
for the missing routed netlist no longer had a failure under it, and the row is gone. The
crossing entry that named ``u_reg_port.core_ready``, which no longer exists, now names
``u_reg_port.done`` alone, and a crossings run on the same layout passes that item. The partition's
own whole run then passed on its next layout, which changed its stream alone. The top's GDS was
merged again with it, and DRC and LVS were run again on that GDS: LVS passes, DRC finds the same
756 markers on 240 of the die's 1,196 windows, and ``levels`` passes. The partition's own DRC
runs on a sample of its windows too, and passed without reaching these places. The other
failures are listed in ``signoff/pending``: unread ``reg_wdata`` bits, the register port's reset
as the crossing check reads it, and the recorded figures.

.. list-table:: Sign-off figures (extracted, 5% derates, one corner a session)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, mode func (ps)
     - +43.8
     - +205.7
     - +256.1
   * - hold, mode func (ps)
     - +28.2
     - +16.5
     - +10.3
   * - setup, mode shift (ps)
     - +140.3
     - +415.9
     - +565.7
   * - mean clock arrival of ``clk`` (ps)
     - 410.7
     - 323.9
     - 278.9
   * - skew at the top's own registers (ps)
     - 14.6
     -
     -
   * - skew at port registers (ps)
     - 1.9
     - 5.5
     - 8.3

Clock slew at the typical corner is at most 30.2 ps (limit 60), the static drop 0.82% on VDD
and 0.77% on VSS (limit 2.25%), the workload's power 36.7 mW at the typical corner, and the
signal wire 326,878 um, 6,793 um of it on M7. Nothing routes above M7.
