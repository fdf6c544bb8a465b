t7: top rebuilt with the reset bypass, the denser grid and the scan input margin
===============================================================================

The top was rebuilt from synthesis at commit c504e6e, with three changes against run t5: the
reset synchronizers' bypass built from an instantiated inverter and AO22 (``fc25d13``), the
top's grid with M7 straps every 5.4 um and 2.0 um M8 and M9 straps (every 6.4 um and 10.8 um),
and 80 ps more hold in the flow on the inputs of the top's core chains. It merges the partition
GDS of run r16. The whole sign-off run was started with ``--record`` on commit 25348d6, with an
empty pending list::

    PASS  crossings    8 of 8 items passed, 81 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 2010 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail eqc_aperture: build/signoff/eqc_aperture_full/report.json says PASS, but changed since: rtl/eqc_reset_sync.sv
    SIGNOFF FAIL eqc_top (not signed off): 28 passed; failed: levels

.. list-table::
   :header-rows: 1

   * - item
     - t6
     - t7
   * - setup, slow corner (ps)
     - +43.8
     - +28.6
   * - hold, fast corner (ps)
     - +10.3
     - +7.8
   * - static drop, VDD / VSS
     - 3.53% / 3.19%
     - 1.29% / 1.31%
   * - DRC markers beyond the stock classes
     - 756 (M4.W.3)
     - 0
   * - reset crossing
     - fail, 521 flip-flops behind the bypass
     - pass
   * - mutants, all / control
     - 25 / 15 of 30 / 20
     - 26 / 14 of 30 / 20
   * - flat hold, fast corner (``make signoff-flat-timing``)
     - −31.4 ps
     - +10.0 ps

The crossing check now finds ``rst_n`` and ``reg_rst_n`` only at their synchronizers: with
``test_mode`` held low the AO22's first product is low, where synthesis had mapped the
multiplexer to an AO222 with its consensus term. The grid change is recorded in the commit of
``flow/top/pdn.tcl``, and M4.W.3 is gone with the partition GDS of run r16. Setup lost 15 ps,
on the frame timer's paths into the odd inverse transform. The levels check failed only
because the partition's passing run r16 predates the new ``eqc_reset_sync``, which the
partition's bench compiles; the partition's whole run is repeated as r17 on the same layout.
The mutant figures are from the bench of this commit, before the resets run checked test mode.
