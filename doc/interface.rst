Interface
=========

This is what chip integration and a testbench see of ``eqc_top`` and of the partition
``eqc_aperture``. Times are counted in rising edges of ``clk`` as defined in
:doc:`specification`. Release 1.0 is revision 1. Revision 2 adds the automatic end of training,
and revision 3 a flag that records it. Both keep the ports and pins. Where the revisions differ,
the text and tables below name the revision.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north, between ``u_ap1`` and ``u_ap2``
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - east
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - east
     - register port reset, active low
   * - ``smpA_valid``, ``smpA_i``, ``smpA_q`` (A = 0 to 7)
     - in
     - 1, 8, 8
     - ``clk``
     - north for 0 to 3, south for 4 to 7, over partition A
     - sample of aperture A, I and Q two's complement
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - out
     - 1, 8, 8
     - ``clk``
     - east
     - soft symbol, one every second cycle
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``reg_clk``
     - east
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - east
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - east
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - ``clk``, bit 39 ``reg_clk``
     - bits 4A+3 to 4A beside ``smpA``, bits 39 to 32 east
     - scan chains: four per partition, seven core chains and one ``reg_clk`` chain of the top

The port budgets of the specification are: ``smp*`` inputs 450 ps, ``sym_*`` outputs 550 ps,
register port 4.0 ns in and out, each counted from the mean clock arrival at the registers.

With ``test_mode`` high and ``scan_en`` low the design works as in functional mode, except that
each reset reaches its domain without the synchronizers, so the domain leaves reset two edges of
its clock sooner and every edge of the core's schedule comes two ``clk`` edges earlier (new
sample 0 of block 0 is taken at E7).

Partition ports
---------------

The edges are given for the native orientation. The south row is flipped about the X axis, so
its outer edge faces south.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - function
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - in
     - 1, 8, 8
     - north
     - sample, straight from the top port
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - four scan chains
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of the root clock gate
   * - ``spec_valid``, ``spec_data``
     - out
     - 1, 56
     - south
     - spectrum leg
   * - ``frame_start``, ``frame_adapt``, ``frame_slot``
     - in
     - 1, 1, 2
     - south
     - frame bus
   * - ``err_valid``, ``err_slot``, ``err_data``
     - in
     - 1, 2, 28
     - south
     - error broadcast
   * - ``cfg_enable``, ``cfg_adapt``, ``cfg_mu``, ``cfg_winit``
     - in
     - 1, 1, 4, 1
     - south
     - configuration; ``cfg_winit`` is a one-cycle command
   * - ``ap_active``, ``ap_sat``
     - out
     - 1, 1
     - south
     - status from ungated flip-flops

Sample stream and soft symbols
------------------------------

Each aperture takes one sample a cycle. ``smpA_valid`` low marks a missing sample (a fade), which
enters as zero. Block b's new sample n is taken at edge 9 + 32 b + n after reset.

``sym_valid`` is high in every second cycle from symbol 0 on and carries symbol j, kept sample
2 (j mod 16) of block j div 16. Symbols of a block without a valid leg are zero. The cadence
continues through fades, so a decoder that counts ``sym_valid`` keeps its position.
``sym_valid`` stays low after a core reset until symbol 0. How soon the reset clears it is given
under Resets.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds them until it sees ``reg_ack`` high. It
then lowers ``reg_req``, and the port lowers ``reg_ack``. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. A new request may start once ``reg_ack`` is low. ``reg_clk``
may stop, and may first start after power-up, while no request is in progress. The inputs are
taken by ``reg_clk`` flip-flops at the east edge. In revision 1 no register has a field above bit
14, so ``reg_wdata[31:15]`` are ignored and have no load. From revision 2 on they are taken, for
``TRAIN_EXIT``. The core carries out the access at the second to fifth rising edge of ``clk``
after the ``reg_clk`` edge that takes ``reg_req``. ``reg_ack`` rises at the fourth or fifth
``reg_clk`` edge after the ``clk`` edge that carries out the access, and falls at the first
``reg_clk`` edge after the one that takes ``reg_req`` low.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. An address that is not listed for the revision
reads as zero and ignores writes, as 0x0d does in revision 1. Fields that are not listed read as
zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - read, write
     - 0 ``ADAPT``, 1 ``TRAIN``
     - 0x3
     - ``ADAPT`` enables the weight update (``cfg_adapt``); ``TRAIN`` selects the training
       sequence as reference, else the decisions. From revision 2 on the automatic end of
       training also clears ``TRAIN``.
   * - 0x01
     - ``MU``
     - read, write
     - 3:0
     - 8
     - step code μ; a value below ``MU_MIN`` is stored as ``MU_MIN``
   * - 0x02
     - ``AP_ENABLE``
     - read, write
     - 7:0
     - 0xff
     - one enable for each aperture (``cfg_enable``)
   * - 0x03
     - ``WEIGHT_INIT``
     - write
     - 7:0
     - 0
     - a 1 starts a weight initialization of that aperture (``cfg_winit``); reads as zero
   * - 0x04
     - ``TRAIN_SEED``
     - read, write
     - 14:0
     - 0x7fff
     - PRBS15 state, loaded into the generator at the next block boundary; 0 is stored as
       0x7fff
   * - 0x05
     - ``TRAIN_SLIP``
     - write
     - 4:0
     - 0
     - signed: N > 0 advances the generator by N extra symbols, N < 0 holds it for −N symbol
       periods, in which the reference is the next training symbol, which the generator gives
       again after the hold; reads as zero
   * - 0x06
     - ``STATUS``
     - read
     - 7:0 ``ap_active``, 8 top data path active
     -
     - live status. A read carried out at edge k returns bits 7:0 as ``ap_active`` was launched
       at edge k − 2 and bit 8 as launched at edge k − 1. Bit 8 is launched high two edges after
       any ``ap_active`` is launched high, and low 190 edges after the last one is launched low.
   * - 0x06
     - ``STATUS``
     - read, revision 3 only
     - 9 ``TRAIN_ENDED``
     - 0
     - set by the automatic end of training, cleared by a write of ``CTRL`` with ``TRAIN`` = 1
   * - 0x07
     - ``SATURATION``
     - read, write 1 to clear
     - 7:0
     - 0
     - sticky ``ap_sat`` of each aperture. A saturation of leg position i of block b sets its bit
       at edge T\ :sub:`b` + 67 + i (:doc:`specification`, Blocks and time base).
   * - 0x08
     - ``STAT_WINDOW``
     - read, write
     - 3:0
     - 4
     - statistics window of 2\ :sup:`4+W` symbols; values above 11 are stored as 11
   * - 0x09
     - ``ERROR_POWER``
     - read
     - 31:0
     - 0
     - sum of e\ :sub:`I`\ :sup:`2` + e\ :sub:`Q`\ :sup:`2` over the last completed window,
       saturated
   * - 0x0a
     - ``SYMBOL_ERRORS``
     - read
     - 31:0
     - 0
     - symbols of the last completed window whose decision differs from the training symbol
   * - 0x0b
     - ``WINDOW_COUNT``
     - read
     - 31:0
     - 0
     - windows completed since reset
   * - 0x0c
     - ``ID``
     - read
     - 31:0
     - 0x45514301 in revision 1, 0x45514302 in revision 2, 0x45514303 in revision 3
     - design identifier
   * - 0x0d
     - ``TRAIN_EXIT``
     - read, write, from revision 2 on
     - 31:0
     - 0
     - threshold of the automatic end of training, compared with ``ERROR_POWER``. A value of 0
       disables it.

Windows start at symbol 0 after reset and follow one another without a gap. A write of
``STAT_WINDOW`` starts a new window with the next block. A window that ends on the block before
closes as usual.

Where accesses meet the data path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every configuration write applies at a block boundary. A write that the core carries out
  after the top launches block b's frame, and at least 5 cycles before it launches block
  b + 1's, applies from block b + 1: ``CTRL.ADAPT`` and ``AP_ENABLE`` to that block's forward
  path and slot flag, ``MU`` to the weight writes made during it, and ``CTRL.TRAIN``,
  ``TRAIN_SEED``, ``TRAIN_SLIP`` and ``STAT_WINDOW`` from its first symbol, 16 (b + 1). An update
  whose slot flag is set is made in full even if ``CTRL.ADAPT`` or ``AP_ENABLE`` is cleared before
  it. The top's frame counter launches block b's frame at edge 6 + 32 b, two broadcast stations
  ahead of the partition pins.
* ``WEIGHT_INIT`` and the weight update: the initialization takes the whole next forward block,
  suppresses the update's writes in it and discards every pending slot, so after that block
  every weight is the centre tap whichever update was in flight. A command sent while the
  partition is clock gated is held and carried out in the first block after it wakes.
* ``ERROR_POWER``, ``SYMBOL_ERRORS`` and ``WINDOW_COUNT`` change together in one cycle when a
  window closes. A read in that cycle returns either all old or all new figures; the order is
  free, and each figure is always that of one whole window.
* ``TRAIN_SEED`` and ``TRAIN_SLIP`` written in one block both apply, the seed first.
* ``SATURATION``: a saturation in the cycle of a write 1 to clear stays set.

Automatic end of training
~~~~~~~~~~~~~~~~~~~~~~~~~

From revision 2 on an eligible window that closes at edge C is compared with ``TRAIN_EXIT`` in the
cycle before edge C + 8, and the core clears ``CTRL.TRAIN`` at edge C + 8 if the comparison
passes. The rule, C and the first symbol sliced against decisions are given in
:doc:`specification` (Automatic end of training). Accesses meet it as follows.

* A write of ``CTRL`` carried out at the edge of the clear stands, including a written ``TRAIN``
  of 1.
* The comparison reads ``CTRL.TRAIN`` as held in its own cycle, so a write of ``CTRL`` carried out
  up to edge C + 7 decides whether the clear is made.
* A write of ``TRAIN_EXIT`` carried out at edge C + 8 is not used by that comparison. One carried
  out between the close and the comparison, at edges C + 1 to C + 7, is used.
* A read of ``CTRL`` carried out at the edge of the clear returns either the old or the new value
  of ``TRAIN``. The order is free.
* ``rst_n`` resets ``TRAIN_EXIT`` to 0 and ``CTRL`` to 0x3, and no clear follows from a window that
  closed before the reset.
* ``reg_rst_n`` alone changes neither ``TRAIN_EXIT`` nor ``CTRL``, and a clear carried out while
  ``reg_rst_n`` is low is kept.

End-of-training flag
~~~~~~~~~~~~~~~~~~~~

In revision 3 ``STATUS`` bit 9 (``TRAIN_ENDED``) is set at edge C + 9 when the comparison passed
in the cycle before C + 8 and ``CTRL.TRAIN`` reads 0 at C + 9. The rule and its reason are given in
:doc:`specification` (Revision 3). The table gives the outcome for a window closing at edge C whose
comparison would pass with ``CTRL.TRAIN`` at 1.

.. list-table::
   :header-rows: 1

   * - access or reset
     - carried out at
     - ``CTRL.TRAIN``
     - ``TRAIN_ENDED``
   * - none
     -
     - cleared at C + 8
     - set at C + 9
   * - write of ``CTRL``, ``TRAIN`` = 0
     - C + 7 or earlier
     - 0 as written, and no clear is made
     - not set, keeps its value
   * - write of ``CTRL``, ``TRAIN`` = 1
     - C + 7 or earlier
     - 1 as written, then cleared at C + 8
     - cleared at that edge, then set at C + 9
   * - write of ``CTRL``, ``TRAIN`` = 1
     - C + 8
     - 1, the write stands
     - cleared at C + 8 and not set
   * - write of ``CTRL``, ``TRAIN`` = 0
     - C + 8
     - 0
     - set at C + 9
   * - write of ``CTRL``, ``TRAIN`` = 1
     - C + 9
     - 1 from C + 9
     - not set, the write wins
   * - write of ``CTRL``, ``TRAIN`` = 0
     - C + 9
     - 0
     - set at C + 9
   * - write of ``CTRL``, ``TRAIN`` = 1
     - C + 10 or later
     - 1 as written
     - cleared at that edge
   * - read of ``STATUS``
     - C + 9
     -
     - bit 9 returns the old or the new value, and the order is free. A read carried out at
       C + 8 or earlier returns the old value, one at C + 10 or later the new.
   * - ``rst_n``
     - any edge
     - 1 (``CTRL`` resets to 0x3)
     - cleared, with the held comparison, so no set follows from a comparison before the reset
   * - ``reg_rst_n`` alone
     - any edge, C + 9 included
     - unchanged
     - unchanged, and a set carried out while ``reg_rst_n`` is low is kept

A write of ``CTRL`` with ``TRAIN`` = 0, or of any other register, leaves the flag as it is, and a
write of ``STATUS`` is ignored. ``STATUS`` bits 31:10 read 0 in every revision.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps running
     - minimum length
   * - ``rst_n``
     - the core domain: frame counter, partitions, data path control, register bank, core side
       of the register port
     - the register port's ``reg_clk`` side
     - 48 cycles of ``clk`` (four ``reg_clk`` periods and the reset distribution)
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port
     - the whole core
     - 4 cycles of ``reg_clk``

In grade G11 the minimum length of ``rst_n`` is 53 cycles of ``clk`` (``doc/specification.rst``,
Speed grade G11, Reset lengths).

While ``rst_n`` is low no sample is taken, ``sym_valid`` is low and no register request is
acknowledged. After ``rst_n`` the weights of every partition are initialized in the first block
that partition takes awake, the register bank holds its reset values and block 0 starts as
above. A reset reaches the outputs within the bounds below, where an edge "of" a reset is a rising
clock edge at which that reset input is low.

.. list-table::
   :header-rows: 1

   * - reset
     - output
     - bound
   * - ``rst_n``
     - ``sym_valid``
     - low after the first ``clk`` edge of the reset, until symbol 0 after it
   * - ``rst_n``
     - ``reg_ack``
     - raised by no ``reg_clk`` edge of the reset. An acknowledge raised by the last edge before
       ``rst_n`` falls stands, with the data of a read carried out before the reset.
   * - ``reg_rst_n``
     - ``reg_ack``
     - low as soon as ``reg_rst_n`` falls, without a clock edge, until the reset ends

A register access and ``rst_n``:

* asserted before the ``reg_clk`` edge that would raise ``reg_ack``, whether or not the core has
  carried out the access: the request is held, carried out once after the core leaves reset, at
  edge E4 (E2 with ``test_mode`` high), and then acknowledged. A read returns the register's value
  after the reset. A fall within the setup window of that edge gives this outcome or the next.
* asserted after ``reg_ack`` has risen: the handshake completes normally. A write that was
  acknowledged is undone by the reset along with every other register.
* A read is never acknowledged with data that no read returned.

A register access and ``reg_rst_n``: the handshake in progress is abandoned, ``reg_ack`` goes
low and stays low during the reset. A write that the core had already carried out stays done,
and one that had not reached the core is dropped. The port takes ``reg_req`` from the third
``reg_clk`` edge after ``reg_rst_n`` rises (the first with ``test_mode`` high), so a request raised
earlier is held until then and served once.
