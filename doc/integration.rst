Integration notes
=================

This page is for the team that places ``eqc_top`` in the terminal's chip. The design, its ports
and its registers are described in :doc:`specification` and :doc:`interface`, and the layout of
both levels in :doc:`implementation`.

Hand-off views
--------------

``make`` builds every view from the checkout. Nothing below is committed, since each is made by
the flow.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - made by
   * - GDS
     - ``eqc_top`` with the eight partitions merged, and ``eqc_aperture`` alone
     - ``make top-gds``, ``make aperture-gds``
   * - LEF abstract
     - ``eqc_aperture``, from its routed database
     - ``make aperture-views``
   * - Liberty, slow and fast corners
     - ``eqc_aperture``, each corner written in a session of its own from constraints without
       driving cells
     - ``make aperture-views``
   * - netlist, SPEF, SDC
     - both levels, from the final databases
     - the final stage of each level

Using the partition
-------------------

The partition is hardened once and placed eight times. The north row (``u_ap0`` to ``u_ap3``) is
placed R0 and the south row (``u_ap4`` to ``u_ap7``) MX, so that each partition's sample pins
face its die edge. Its pins are on M5 at fixed positions on the north (outer) and south (spine)
edges, and its supplies are M6 straps that the top joins through M7 straps. The partition
routes on M1 to M6 only, so the top may route M7 over it. Its port budgets, its pin order and
the derivation of both are in :doc:`implementation`. Its clock enters on the south edge and
drives the root clock gate, whose insertion delay the top's tree balances against.

Clocks and resets
-----------------

``clk`` enters the top on the north edge between ``u_ap1`` and ``u_ap2``. ``reg_clk`` and both
resets enter on the east edge. The two clocks are asynchronous, and the crossings between them
are the register port's synchronized request and completion, with the fields and read data
qualified by them. Both resets are asynchronous at the ports and released through the design's
own synchronizers, with the minimum lengths of :doc:`interface`.

Test
----

``test_mode`` bypasses the reset synchronizers. In shift mode (``scan_en`` = 1, ``test_mode``
= 1) the 40 chains of ``scan_in``/``scan_out`` shift at 100 MHz: four a partition, bits 4A+3
to 4A beside ``smpA``, seven core chains on bits 38 to 32 and the ``reg_clk`` chain on bit 39.
Every scan flip-flop of ASAP7 has only an inverting output, so a chain of odd length inverts.
The chain lengths are reported by the scan shift check (:doc:`verification`).

Power
-----

The top's supplies are on an M8 and M9 mesh. The static IR budget is 3% in all, shared as 0.75%
inside a partition and 2.25% in the top. The memories' power for IR is 2.5 mW for each 128x64
and 1.2 mW for each 32x46.
