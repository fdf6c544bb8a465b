Verification
============

The design is checked against a bit-exact reference model of the whole data path
(``model/eqc_model.py``). The model works block by block. It takes the same per-cycle samples
and register events as the testbench and gives every soft symbol that ``eqc_top`` must send.
``model/gen_cases.py`` writes each testbench run's inputs and expected outputs into
``tests/cases/RUN/``. The files are generated and committed with their generator.

Case files
----------

All files are read with ``$readmemh``. Cycles are counted in rising edges of ``clk`` from the
first edge of the simulation (global edge g = 0).

``stimulus.hex`` holds one 136-bit word a cycle. Word g is driven on the sample ports in the
cycle before edge g. Bits 17A+16, 17A+15 to 17A+8 and 17A+7 to 17A are ``smpA_valid``,
``smpA_i`` and ``smpA_q``.

``events.hex`` holds one 80-bit word an event, in order of time.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 79:48
     - global edge g
   * - 47:40
     - operation
   * - 39:32
     - register address
   * - 31:0
     - data

.. list-table:: Operations
   :header-rows: 1

   * - code
     - operation
   * - 0x01
     - ``rst_n`` low from edge g for ``data`` cycles of ``clk``
   * - 0x02
     - ``reg_rst_n`` low from edge g for ``data`` cycles of ``clk``
   * - 0x10
     - register write of ``data`` to the address, ``reg_req`` raised at the first falling
       edge of ``reg_clk`` after edge g
   * - 0x11
     - register read of the address, compared with ``data``
   * - 0xff
     - end of the run at edge g

``expected.hex`` holds one 20-bit word a symbol, in the order in which ``sym_valid`` carries
them. Bit 19 set marks the start of a reset epoch: the symbols after it are those after the
next release of ``rst_n``. Bit 16 set means the symbol is compared. Bits 15:8 and 7:0 are
``sym_i`` and ``sym_q``.
