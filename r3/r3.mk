# Revision 3 with the register port's reset mend, the delivered revision: revision 3's copy of the
# sources with r3/rtl.patch applied, built at grade G11 on the partition of G11's base with spare cells.

R3 := build/r3
R3_SRC := $(R3)/src
R3_PATCHES := r3/rtl.patch
R3_RTL = $(sort $(wildcard $(R3_SRC)/rtl/*.sv $(R3_SRC)/rtl/models/*.sv))
R3_VERILOG = $(CURDIR)/$(R3_SRC)/rtl/eqc_pkg.sv $(CURDIR)/$(R3_SRC)/rtl/eqc_twiddle_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CURDIR)/$(R3_SRC)/rtl/eqc_*.sv)))

$(R3)/src.stamp: $(E2)/src.done FORCE
	$(call stamp,$@,$(E2)/src.stamp $(R3_PATCHES) r3/r3.mk)

$(R3)/src.done: $(R3)/src.stamp
	rm -rf $(R3_SRC)
	cp -r $(E2_SRC) $(R3_SRC)
	for patch in $(R3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(R3_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: r3-sources
r3-sources: $(R3)/src.done

# The register port's reset bench: two copies of the top, rst_n falling just after a reg_clk edge in one and
# just before it in the other, at every edge of an access, and every mix of the port's flip-flops that differ
# between the two put into the first. Logs in $(PORT_BENCH)/NAME.
PORT_BENCH := build/port_bench
port_bench_rtl = $(sort $(wildcard $(1)/rtl/*.sv $(1)/rtl/models/*.sv))

define port_bench
$(FOUR_STATE_SIM) $(filter %_pkg.sv,$(call port_bench_rtl,$(2))) $(filter-out %_pkg.sv,$(call port_bench_rtl,$(2))) \
  $(CURDIR)/tests/reg_port_reset_tb.sv --top reg_port_reset_tb < /dev/null > $(PORT_BENCH)/$(1)/sim.log 2>&1
endef

.PHONY: port-reset-bench port-reset-bench-fails signoff-port-reset
port-reset-bench: $(R3)/src.done
	mkdir -p $(PORT_BENCH)/r3
	$(call port_bench,r3,$(R3_SRC)) || { tail -n 20 $(PORT_BENCH)/r3/sim.log; exit 1; }
	tail -n 2 $(PORT_BENCH)/r3/sim.log
	test "$$(tail -n 1 $(PORT_BENCH)/r3/sim.log)" = "BENCH PASS"
	! grep -q '^FAIL' $(PORT_BENCH)/r3/sim.log

# Revision 3 without the mend: a fall of rst_n at the edge that raises reg_ack can leave the port acknowledged
# with its request still high, so that the core carries out the write that the master put on the port next.
port-reset-bench-fails: $(E2)/src.done
	mkdir -p $(PORT_BENCH)/e2
	! $(call port_bench,e2,$(E2_SRC))
	test "$$(tail -n 1 $(PORT_BENCH)/e2/sim.log)" = "BENCH FAIL"
	grep -E '^FAIL read, rst_n at edge [0-9]+, early value of request: the core carried out a write of 0x000000ff to 0x03 that nobody requested' \
	  $(PORT_BENCH)/e2/sim.log
	grep -E '^FAIL read, rst_n at edge [0-9]+, early value of state\[1\], acknowledge: the read of 0x04 got no reg_ack' \
	  $(PORT_BENCH)/e2/sim.log
	grep -E '^[0-9]+ scenarios, [1-9][0-9]* failed$$' $(PORT_BENCH)/e2/sim.log

# the bench among revision 3's project checks
signoff-port-reset: port-reset-bench

# The crossing check of revision 3's configuration on G11's base, whose register port takes the core reset
# through the asynchronous clear of u_core_state: rst_n reaches reg_clk flip-flops that no entry lists.
.PHONY: r3-crossings-unmended-fails
r3-crossings-unmended-fails: g11s-build
	! signoff run signoff/eqc_top_r3.toml -j $(NUM_CORES) --only crossings -D layout=$(TOP_RESULTS_g11s) \
	  --out build/signoff/eqc_top_r3.unmended > $(R3)/crossings_unmended.log 2>&1
	grep -E '^FAIL +crossings' $(R3)/crossings_unmended.log
	grep -E 'fail unlisted/func: 2 crossings with no \[\[crossing\]\] entry: rst_n \(asynchronous\) to u_core_state.stage2' \
	  $(R3)/crossings_unmended.log

# The spare inventory of the delivered layouts, the partition of G11's base and revision 3's top, from the final
# DEFs. SPARE_INVENTORY_RUN names the run of the top.
SPARE_INVENTORY_RUN ?= unrecorded
SPARE_INVENTORY = python3 flow/scripts/spare_inventory.py --top-def $(TOP_RESULTS_r3)/6_final.def \
  --layouts "the partition of G11's base and revision 3's top"

.PHONY: spare-inventory spare-inventory-fails
spare-inventory: r3-build
	$(SPARE_INVENTORY) --run '$(SPARE_INVENTORY_RUN)' --partition-def $(PARTITION_RESULTS_g11s)/6_final.def \
	  --remake 'make spare-inventory' --output doc/spare_inventory.rst

# the inventory must refuse a partition whose cluster spare_r2c3 has lost its OR-AND gate
spare-inventory-fails: r3-build
	mkdir -p $(R3)
	sed -E '/^ +- spare_r2c3_oa21_0 /d' $(PARTITION_RESULTS_g11s)/6_final.def > $(R3)/no_oa21.def
	! cmp -s $(PARTITION_RESULTS_g11s)/6_final.def $(R3)/no_oa21.def
	rm -f $(R3)/no_oa21.rst
	! $(SPARE_INVENTORY) --run bad --partition-def $(R3)/no_oa21.def --output $(R3)/no_oa21.rst > $(R3)/no_oa21.log 2>&1
	grep -E '^spare inventory: .*no_oa21.def: cluster spare_r2c3 holds no oa21' $(R3)/no_oa21.log
	test ! -e $(R3)/no_oa21.rst
