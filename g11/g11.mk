# Speed grade G11, both levels at 1.1 GHz from revision 2's sources. Its copy of the sources is revision 2's
# with the grade's testbench patch applied, and the flow builds both levels in flow variant g11 with
# GRADE=g11.

G11 := build/g11
G11_SRC := $(G11)/src
G11_PATCH := g11/tb.patch
G11_RTL = $(sort $(wildcard $(G11_SRC)/rtl/*.sv $(G11_SRC)/rtl/models/*.sv))
G11_VERILOG = $(CURDIR)/$(G11_SRC)/rtl/eqc_pkg.sv $(CURDIR)/$(G11_SRC)/rtl/eqc_twiddle_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CURDIR)/$(G11_SRC)/rtl/eqc_*.sv)))

$(G11)/src.stamp: $(ECO)/cases.done FORCE
	$(call stamp,$@,$(ECO)/src.stamp $(ECO)/cases.done $(G11_PATCH) g11/g11.mk)

$(G11)/src.done: $(G11)/src.stamp
	rm -rf $(G11_SRC)
	cp -r $(ECO_SRC) $(G11_SRC)
	patch -p1 --no-backup-if-mismatch -d $(G11_SRC) < $(G11_PATCH)
	touch $@

.PHONY: g11-sources
g11-sources: $(G11)/src.done

-include g11/bench.mk
