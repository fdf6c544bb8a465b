g11: speed grade G11 at 908 ps, first builds
============================================

Both levels were built from revision 2's sources at 908 ps (``make GRADE=g11``), in release
1.0's floorplan, macro, pin and grid scripts, with release 1.0's implementation settings. The
synthesis script reads the grade's period like every other reading of the constraints; the
placed partition carries a clock of 908.0 ps (``make GRADE=g11 check-period``).

Run g1: default settings
------------------------

The first synthesis of the partition at 908 ps gave 30,176 cells and 4,965.6 um² (release 1.0 at
1000 ps: 28,579 cells, 4,826.3 um²), 2.9% more cell area for the shorter period. The top gave
46,474 cells and 6,811.3 um². Worst setup path of each class on the placed layouts, slow corner,
ideal clocks (``make GRADE=g11 aperture-path-classes top-path-classes``)::

    partition                     slack ps  worst path
    datapath                          38.9  u_fft_odd...u_rotate.bi_q[12] to qi_high[16]
    memory read                      550.9  u_spectra.u_macro/rdata_out[4] to u_update.u_gradient.aq_q[4]
    memory write                     234.8  u_ctrl.phase[0] to u_spectra.u_macro/raddr_in[1]
    input ports                      149.1  smp_valid to u_input.sample_q[4]
    output ports                      51.5  u_fft_odd...u_rotate.prod_iq[10] to scan_out[1]
    clock-gate enables               677.7  u_ctrl.gate_enable to u_root_gate.u_icg/ENA

    top                           slack ps  worst path
    datapath                          13.8  u_ifft.u_even.u_cmul5.ai_q[9] to ii_low[29]
    partition outputs                250.0  u_ap4/ap_sat to sat_seen[4]
    partition inputs                 115.4  smp0_valid to u_ap0/smp_valid
    output ports                     121.1  u_slicer.sym_q[7] to sym_q[7]
    clock-gate enables               525.3  u_core_reset.stage2 to u_datapath_gate.u_icg/ENA
    crossings reg_clk to clk         217.9  u_reg_port.access_addr[6] to read_data[2]
    crossings clk to reg_clk         620.5  u_reg_port.read_data[30] to reg_rdata[30]

Every class was inside the period at placement, the memory paths with wide margins. Routed and
extracted, sign-off's ``slack`` passed at both levels (``--only slack,electrical``): setup +16.5 ps
and hold +10.2 ps in the partition, +22.8 ps and +9.7 ps at the top. The partition's cell area
grew from 5,630 um² placed to 5,708 um² routed (56.3% of the core) with the tree and 387 hold
buffers, outside the 54% target's two points (release 1.0: 54.8%).

Run g1a: synthesis for area
---------------------------

The extra area came from synthesis (139 um² at the netlist) and was carried through layout. A
scratch build with ``synthesize -goal area`` at 908 ps gave 4,945.1 um² at synthesis and 5,688 um²
routed (56.1%), with 450 hold buffers. Not kept.

Run g2: synthesis at high effort
--------------------------------

``SYNTH_EFFORT = high`` in the partition's G11 variant (``flow/aperture/config.mk``) maps with a
longer search on the sized cells. Synthesis took 15 s and gave 29,003 cells and 4,872.1 um², 94 um²
below g1. The layout then came to 5,608 um² routed, 55.3% of the core, with 461 hold buffers. The
top, unchanged, was rebuilt on the new partition's views.

.. list-table:: Partition, g1 and g2 (sign-off, slow corner setup, fast corner hold)
   :header-rows: 1

   * - item
     - g1
     - g2
   * - cells at synthesis, cell area
     - 30,176, 4,965.6 um²
     - 29,003, 4,872.1 um²
   * - routed utilization
     - 56.3%
     - 55.3%
   * - setup / hold
     - +16.5 / +10.2 ps
     - +22.8 / +9.6 ps
   * - static drop
     - not run
     - 0.58% (4.07 mV)
   * - power on the workload
     - not run
     - 49.9 mW

Sign-off of the g2 partition without the function checks (22 checks) passed. The top was not
changed between g1 and g2.
