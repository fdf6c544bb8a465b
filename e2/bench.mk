E2_BENCH := $(E2)/bench
# the run list of revision 3's design file, on the copy without the register port's mend
E2_DESIGN := designs/eqc_top_r3.json
E2_BENCH_FILES = $(filter %_pkg.sv,$(E2_RTL)) $(filter-out %_pkg.sv,$(E2_RTL)) \
  $(E2_SRC)/tb/eqc_tb_pkg.sv $(E2_SRC)/tb/eqc_tb.sv
E2_PERIOD_NS = $$(awk "BEGIN { print $(CORE_PERIOD_PS_g11s) / 1000 }")
E2_COMMA := ,

# every run of the design file on revision 3's copy at the grade's period, logs in $(E2_BENCH)
.PHONY: e2-bench
e2-bench: $(E2)/src.done
	rm -rf $(E2_BENCH)/*.log $(E2_BENCH)/runs.txt
	mkdir -p $(E2_BENCH)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(E2_DESIGN) | sed 's|$(R3_SRC)/|$(E2_SRC)/|g' > $(E2_BENCH)/runs.txt
	grep -q 'train_ended' $(E2_BENCH)/runs.txt
	runs=0; passed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//; s/,/_/g'); \
	  log=$(E2_BENCH)/$$name.log; \
	  $(FOUR_STATE_SIM) $(E2_BENCH_FILES) --top eqc_tb $$plusargs +period_ns=$(E2_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  echo "$$name: $$last"; \
	  runs=$$((runs + 1)); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then passed=$$((passed + 1)); fi; \
	done < $(E2_BENCH)/runs.txt; \
	echo "e2-bench: $$passed of $$runs runs pass"; \
	test $$runs -eq $$(wc -l < $(E2_BENCH)/runs.txt) -a $$passed -eq $$runs

# One bench on the other revision's RTL at the grade's period: log name, RTL files, bench folder, case
# folder, +test value and text of the failure line
define e2_cross_fails
$(FOUR_STATE_SIM) $(filter %_pkg.sv,$(2)) $(filter-out %_pkg.sv,$(2)) $(3)/eqc_tb_pkg.sv $(3)/eqc_tb.sv --top eqc_tb \
  +test=$(5) +case_dir=$(4) +period_ns=$(E2_PERIOD_NS) < /dev/null > $(E2_BENCH)/cross/$(1).log 2>&1 || true
grep '^BENCH FAIL: ' $(E2_BENCH)/cross/$(1).log | grep -F '$(6)'
endef

# G11's bench on revision 3's RTL, and revision 3's bench on G11's
.PHONY: e2-bench-cross-fails
e2-bench-cross-fails: $(E2)/src.done
	rm -rf $(E2_BENCH)/cross
	mkdir -p $(E2_BENCH)/cross
	$(call e2_cross_fails,g11_registers,$(E2_RTL),$(G11_SRC)/tb,$(G11_SRC)/tests/cases,registers,after reset: ID reads 0x45514303$(E2_COMMA) expected 0x45514302)
	$(call e2_cross_fails,g11_workload,$(E2_RTL),$(G11_SRC)/tb,$(G11_SRC)/tests/cases,workload,event 3 at edge 1369: ID reads 0x45514303$(E2_COMMA) expected 0x45514302)
	$(call e2_cross_fails,e2_registers,$(G11_RTL),$(E2_SRC)/tb,$(E2_SRC)/tests/cases,registers,after reset: ID reads 0x45514302$(E2_COMMA) expected 0x45514303)
	$(call e2_cross_fails,e2_train_ended,$(G11_RTL),$(E2_SRC)/tb,$(E2_SRC)/tests/cases,train_ended,after the automatic end: STATUS reads 0x00000000$(E2_COMMA) TRAIN_ENDED expected 1$(E2_COMMA) end-of-training flag$(E2_COMMA) STATUS read at C + 8)
