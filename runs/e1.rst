e1: revision 2 as an ECO on the routed top of release 1.0
=========================================================

Change E1 was made as an ECO on the routed top of release 1.0 (run c3), in the top's flow
variant ``e1``, by ``flow/eco/e1.tcl`` from the patch of ``flow/eco/cones.py``. Each run below
started from the same released database and the same resynthesized patched RTL, and each
decided one thing about the stage. Run e1f is the one that stands. The patch of e1a to e1e came
from the first form of ``cones.py`` (278 gates, 70 reused released nets, 98 released gates
removed); e1f to e1h from its second (299 gates, 68 reused nets, 120 removed).

.. list-table:: Sign-off figures of each run (``eqc_top_e1``; release 1.0: setup +44.2 ps, hold +9.7 ps, drop 1.30%)
   :header-rows: 1

   * - run
     - change
     - added / removed / resized / moved cells, nets rerouted
     - setup (SS) / hold (FF)
     - result
   * - e1a
     - one repair round, on placement estimates
     - not recorded
     - −1.2 / +10.3 ps
     - ``slack`` fails: ``u_reg_port.access_addr[1]`` to ``read_data[1]``, through a decode
       inverter with 26 loads and 282 ps of slew, routed 27 ps worse than estimated
   * - e1b
     - a second round on the global routes, 15 ps of setup in hand
     - 396 / 98 / 52 / 52, 1,077
     - +44.2 / +10.1 ps
     - timing passes; ``frozen`` placement fails: the repairs resized 52 released cells that
       drive the patch's nets, and legalizing them moved them
   * - e1c
     - released cells held at their size
     - moved 19
     - passes
     - ``frozen`` placement fails: the repairs' own legalization shifted 19 released neighbours,
       which were locked only around the ECO's legalization
   * - e1d
     - every released cell locked for the whole stage
     - 400 / 98 / 0 / 0, 976
     - +44.2 / +10.1 ps
     - timing and ``frozen`` pass; the whole run's ``equiv`` and ``rtl`` then failed on 6
       read-data bits (``read_data[2]``, ``[10]``, ``[13]``, ``[15]``, ``[16]``, ``[20]``), and the leg
       table moved by up to −6.7 ps (``err_*`` of ``u_ap4``)
   * - e1e
     - new flip-flops spread, two at most on a released leaf net
     - not recorded
     - hold −2.0 ps at global routing
     - released hold endpoints (``u_reg_port.access_addr[4]``, ``u_core_state.stage2``) fall
       behind their later leaves, on nets that the ECO may not repair
   * - e1f
     - reused nets judged by the layout's own functions; five new leaf buffers for the new
       flip-flops
     - 427 / 120 / 0 / 0, 1,089
     - +44.1 / +10.1 ps
     - whole run: every check passes; ``record`` has no row yet (below)
   * - e1g
     - e1f, with every net on a leg station, broadcast station or partition pin (4,016) held as
       special wiring in the detailed route
     - —
     - —
     - 97 violations left, extraction refuses 17 shorts
   * - e1h
     - e1f, with only the legs' data nets (3,204) held so
     - —
     - —
     - 70 violations left

The failures and their fixes:

* **e1a.** Placement estimates underrated the read multiplexer, which the patch puts in a full
  area beside the register bank. A second repair round now runs on the global routes.
* **e1b, e1c.** The frozen placement allows no released cell to move. The repairs may size only
  the patch's new cells, and every released cell stays locked from the start of the stage to its
  end, repairs included.
* **e1d, equiv.** The patch reused released nets of the same function, judged on the released
  synthesis netlist. The layout's repairs had rebuilt logic under some of those nets' names, so
  the functions are now taken from the layout's own netlist, on 16,384 random words.
* **e1d, legs.** 20 new flip-flops on the released leaf net of ``u_errfft``'s neighbourhood made it
  late enough to take 6.7 ps from the error legs that it also clocks. Spreading them (e1e)
  moved released hold paths instead. In e1f the new flip-flops have five leaf buffers of their
  own, copies of their neighbours' leaf buffers on the same parent nets.
* **Legs, routing.** The router moves sound wires of released nets to make way: 184 with
  unchanged pins in e1d, 230 in e1f. ``dont_touch`` on every released net and ``-first_nets``
  with them (trials on e1d, 184 and 182 moved), and a global-route adjustment of 0 (202), did not
  keep them, and holding the legs as special wiring left violations (e1g, e1h). The leg table of
  e1f differs from release 1.0's on 8 of 16 legs (1 to 5 um of wire a layer, up to −3.5 ps of
  setup and +2.1 ps of hold slack), and stays on the pending list.

Whole run of e1f (``signoff run signoff/eqc_top_e1.toml -j 8``), 31 minutes::

    PASS  frozen       7 of 7 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  rtl          7 of 7 items passed, 474 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 1863 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eqc_top_e1: run once with --record, and commit it
    SIGNOFF FAIL eqc_top_e1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

.. list-table:: Release 1.0 and revision 2
   :header-rows: 1

   * - item
     - release 1.0 (t11)
     - revision 2 (e1f)
   * - setup, slow corner / hold, fast corner
     - +44.2 / +9.7 ps
     - +44.1 / +10.1 ps
   * - static drop
     - 1.30% (9.13 mV)
     - 1.30% (9.13 mV)
   * - cells added / removed / resized / moved
     - —
     - 427 / 120 / 0 / 0 (goals at most 470, any, 0, 0)
   * - nets rerouted
     - —
     - 1,089 (goal at most 1,100)
   * - wire length
     - —
     - 338,007 um
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
   * - project checks on the layout
     - 9 of 9
     - 9 of 10 (leg changes fail)

The goals on the ECO's size come from e1f's patch: 378 new cells (299 gates, 57 flip-flops, 17
port buffers, 5 leaf buffers) and 881 nets whose pins change, each with a quarter more for the
repairs' buffers and the router's rip-up of neighbours, and no released cell moved or resized.
Not checked here: the DRC deck ran on 240 of the die's 1,196 windows, as at release 1.0.
