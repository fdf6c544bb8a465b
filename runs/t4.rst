t4: first routed top, and the register port's reset clear
=========================================================

Run t4 took the top to GDS with no router violation. Read one corner a session on the flow's
extracted parasitics, in sign-off's modes, every clock met at both corners, but the functional
mode failed one path by 3.3 ns::

    Startpoint: reg_rst_n (input port)
    Endpoint: reg_ack (output port clocked by reg_clk)
      313.4   data arrival time
    1000.0 1000.0   max_delay
    -4000.0 -3000.0   output external delay
      -3313.4   slack (VIOLATED)

``reg_ack`` is the acknowledge flip-flop ANDed with ``reg_rst_n``, so that the reset clears it at
once, before the first ``reg_clk`` edge after power-up too. That gate is there in every mode. The
constraints excused the clear from the acknowledge's 4.0 ns output budget only in the modes that
bypass the reset synchronizers, and in the functional mode the reset's 1 ns bound was charged with
that budget. The exception now holds in every mode, with its reason. The flow reads the
constraints in a mode of its own, which already had it, so the layout does not depend on it.

Run t5 also takes the partition's views of a later partition run, which changed its Liberty
but not its abstract.

.. list-table:: Functional mode, flow's extraction, one corner a session
   :header-rows: 1

   * - run
     - worst path of the bounded group, slow (ps)
     - setup of clk, slow (ps)
     - hold, slow (ps)
     - setup, fast (ps)
     - hold, fast (ps)
   * - t4
     - -3313.4 (``reg_rst_n`` to ``reg_ack``)
     - +16.2
     - +28.5
     - +254.9
     - +10.2
   * - t5
     - +195.6 (``reg_clk`` to ``clk`` crossing)
     - +30.6
     - +29.0
     - +252.0
     - +10.7
