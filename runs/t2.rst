t2: scan enable against the register port crossing
===================================================

With the crosstalk cures off, global routing started with one gcell edge over its capacity, and
the repair left 56 endpoints short by up to 4.6 ps. All of them were scan enable pins of the
register port's flip-flops on ``reg_clk``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_reg_port.access_addr[2]$_DFF_P_
      350.00  855.27 v input external delay
                943.00   data arrival time
      1000.00 1000.00   max_delay
                 -4.13   slack (VIOLATED)

In the flow's own reading of the constraints ``scan_en`` is left free and gets ten core cycles.
Its input delay is on ``clk``, so the bound of the ``clk`` to ``reg_clk`` crossing (1 ns) took the
place of those cycles, and once the tree was built that bound was counted from the core clock's
mean arrival, 505 ps late. The flow's reading now gives ``scan_en`` 10 ns to the ``reg_clk``
flip-flops as well. Sign-off's modes hold ``scan_en`` by case analysis and do not read this line.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at global routing (ps)
     - TNS (ps)
     - failing endpoints
   * - t2
     - -4.6
     - -115.5
     - 56
   * - t3
     - +16.7
     - 0
     - 0
