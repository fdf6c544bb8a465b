G11_BENCH := $(G11)/bench
G11_BENCH_FILES = $(filter %_pkg.sv,$(G11_RTL)) $(filter-out %_pkg.sv,$(G11_RTL)) \
  $(G11_SRC)/tb/eqc_tb_pkg.sv $(G11_SRC)/tb/eqc_tb.sv
G11_BENCH_PERIODS_PS := $(CORE_PERIOD_PS_g11) $(CORE_PERIOD_PS_base)
G11_COMMA := ,

# revision 2's list with G11's cases, and the partition's registers run, which leaves out train_exit
G11_BENCH_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  designs/eqc_top_e1.json | sed 's|$(ECO_SRC)/|$(G11_SRC)/|g'; \
  echo '+test=registers +case_dir=$(G11_SRC)/tests/cases'

# every run on G11's copy at the grade's period and at 1 ns, logs in $(G11_BENCH)/PERIODps
.PHONY: g11-bench
g11-bench: $(G11)/src.done
	rm -rf $(G11_BENCH)/*ps $(G11_BENCH)/runs.txt
	mkdir -p $(G11_BENCH)
	{ $(G11_BENCH_RUNS); } > $(G11_BENCH)/runs.txt
	test $$(wc -l < $(G11_BENCH)/runs.txt) -gt 1
	runs=0; passed=0; \
	for period_ps in $(G11_BENCH_PERIODS_PS); do \
	  period_ns=$$(awk "BEGIN { print $$period_ps / 1000 }"); \
	  mkdir -p $(G11_BENCH)/$${period_ps}ps; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//; s/,/_/g'); \
	    log=$(G11_BENCH)/$${period_ps}ps/$$name.log; \
	    $(FOUR_STATE_SIM) $(G11_BENCH_FILES) --top eqc_tb $$plusargs +period_ns=$$period_ns < /dev/null > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    echo "$$period_ns ns, $$name: $$last"; \
	    runs=$$((runs + 1)); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then passed=$$((passed + 1)); fi; \
	  done < $(G11_BENCH)/runs.txt; \
	done; \
	echo "g11-bench: $$passed of $$runs runs pass"; \
	test $$runs -eq $$((2 * $$(wc -l < $(G11_BENCH)/runs.txt))) -a $$passed -eq $$runs

# Revision 2's bench at the grade's period, without the grade's patch: log name, +test value, and text
# of the failure line
define g11_unpatched_fails
$(FOUR_STATE_SIM) $(E1_BENCH_FILES) --top eqc_tb +test=$(2) +case_dir=$(ECO_SRC)/tests/cases \
  +period_ns=$$(awk "BEGIN { print $(CORE_PERIOD_PS_g11) / 1000 }") > $(G11_BENCH)/unpatched/$(1).log 2>&1 || true
grep '^BENCH FAIL: ' $(G11_BENCH)/unpatched/$(1).log | grep -F '$(3)'
endef

.PHONY: g11-bench-unpatched-fails
g11-bench-unpatched-fails: $(ECO)/cases.done
	rm -rf $(G11_BENCH)/unpatched
	mkdir -p $(G11_BENCH)/unpatched
	test -n "$(CORE_PERIOD_PS_g11)"
	$(call g11_unpatched_fails,registers_train_exit,registers$(G11_COMMA)train_exit,one window after reset: WINDOW_COUNT reads 0x00000002$(G11_COMMA) expected 0x00000001)
	$(call g11_unpatched_fails,gate_edge,gate_edge,gate_edge needs a reg_clk period of whole clk cycles$(G11_COMMA) not 11.0132)
	$(call g11_unpatched_fails,train_exit,train_exit,exact writes need a reg_clk period of whole clk cycles$(G11_COMMA) not 11.0132)
	$(call g11_unpatched_fails,acquire,acquire,register events are still open at the end of the run)

# The grade's bench in a copy without the lengthening of the cases' core resets. Each run named must
# stop at the first reset of 48 cycles: run, and the grade's minimum for the reg_clk of that run.
G11_SHORT_RESETS := $(G11_BENCH)/short_resets

define g11_short_reset_fails
$(FOUR_STATE_SIM) $(filter-out $(G11_SRC)/tb/%,$(G11_BENCH_FILES)) $(G11_SHORT_RESETS)/tb/eqc_tb_pkg.sv \
  $(G11_SHORT_RESETS)/tb/eqc_tb.sv --top eqc_tb +test=$(1) +case_dir=$(G11_SRC)/tests/cases \
  +period_ns=$$(awk "BEGIN { print $(CORE_PERIOD_PS_g11) / 1000 }") > $(G11_SHORT_RESETS)/$(1).log 2>&1 || true
grep -E '^BENCH FAIL: rst_n held low for 48 cycles up to edge [0-9]+, below the minimum of $(2)$$' $(G11_SHORT_RESETS)/$(1).log
endef

.PHONY: g11-reset-length-fails
g11-reset-length-fails: $(G11)/src.done
	rm -rf $(G11_SHORT_RESETS)
	mkdir -p $(G11_SHORT_RESETS)
	cp -r $(G11_SRC)/tb $(G11_SHORT_RESETS)/
	sed -i -e '/added_edge.push_back/d' -e '/added_cycles.push_back/d' $(G11_SHORT_RESETS)/tb/eqc_tb.sv
	! cmp -s $(G11_SRC)/tb/eqc_tb.sv $(G11_SHORT_RESETS)/tb/eqc_tb.sv
	$(call g11_short_reset_fails,reset,53)
	$(call g11_short_reset_fails,train_exit,56)
