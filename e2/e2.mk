# Revision 3 (change E2), the end-of-training flag. Its copy of the sources is grade G11's with the
# patches in e2/ applied in the order listed.

E2 := build/e2
E2_SRC := $(E2)/src
E2_PATCHES := e2/model.patch e2/rtl.patch e2/tb.patch
E2_RTL = $(sort $(wildcard $(E2_SRC)/rtl/*.sv $(E2_SRC)/rtl/models/*.sv))
E2_VERILOG = $(CURDIR)/$(E2_SRC)/rtl/eqc_pkg.sv $(CURDIR)/$(E2_SRC)/rtl/eqc_twiddle_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CURDIR)/$(E2_SRC)/rtl/eqc_*.sv)))

# the testbench patch is applied once it is there
E2_APPLIED = $(filter-out $(if $(wildcard e2/tb.patch),,e2/tb.patch),$(E2_PATCHES))

$(E2)/src.stamp: $(G11)/src.done FORCE
	$(call stamp,$@,$(G11)/src.stamp $(E2_APPLIED) e2/e2.mk)

# The model reads ID and STATUS in the generated cases, so they are written again from the patched
# generator.
$(E2)/src.done: $(E2)/src.stamp
	rm -rf $(E2_SRC)
	cp -r $(G11_SRC) $(E2_SRC)
	for patch in $(E2_APPLIED); do patch -p1 --no-backup-if-mismatch -d $(E2_SRC) < $$patch || exit 1; done
	cd $(E2_SRC) && python3 model/gen_cases.py > ../cases.log
	touch $@

.PHONY: e2-sources
e2-sources: $(E2)/src.done
