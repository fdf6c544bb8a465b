# cases of revision 2, written by the patched generator into the patched copy
$(ECO)/cases.done: $(ECO)/src.done eco/e1_bench.mk
	cd $(ECO_SRC) && python3 model/gen_cases.py > ../cases.log
	touch $@

eco-sources: $(ECO)/cases.done

# Faults of the automatic end of training, each planted in a copy of the patched RTL. The run named
# must fail, and its failure line must hold the text given.
E1_FAULTS := $(ECO)/faults
E1_BENCH_FILES = $(filter %_pkg.sv,$(E1_RTL)) $(filter-out %_pkg.sv,$(E1_RTL)) \
  $(ECO_SRC)/tb/eqc_tb_pkg.sv $(ECO_SRC)/tb/eqc_tb.sv
E1_COMMA := ,

# name, file, sed script, run, text of the failure line
define e1_fault
rm -rf $(E1_FAULTS)/$(1)
mkdir -p $(E1_FAULTS)/$(1)
cp -r $(ECO_SRC)/rtl $(E1_FAULTS)/$(1)/
sed -i -e '$(3)' $(E1_FAULTS)/$(1)/rtl/$(2)
! cmp -s $(ECO_SRC)/rtl/$(2) $(E1_FAULTS)/$(1)/rtl/$(2)
$(FOUR_STATE_SIM) $(subst $(ECO_SRC)/rtl/,$(E1_FAULTS)/$(1)/rtl/,$(E1_BENCH_FILES)) --top eqc_tb \
  +test=$(4) +case_dir=$(ECO_SRC)/tests/cases +period_ns=1 > $(E1_FAULTS)/$(1).log 2>&1 || true
grep '^BENCH FAIL: ' $(E1_FAULTS)/$(1).log | grep -F '$(5)'
endef

.PHONY: e1-bench-fails
e1-bench-fails: $(ECO)/cases.done
	$(call e1_fault,exit_7,eqc_regs.sv,s/\(EXIT_DELAY = 3.d\)7/\16/,train_exit,CTRL reads 0x00000003$(E1_COMMA) expected 0x00000001)
	$(call e1_fault,exit_9,eqc_regs.sv,s/\[2:0\]\( *exit_wait;\)/[3:0]\1/; s/\[2:0\] EXIT_DELAY = 3\(.\)d7/[3:0] EXIT_DELAY = 4\1d8/; s/exit_wait - 3\(.\)d1/exit_wait - 4\1d1/; s/exit_wait == 3\(.\)d1/exit_wait == 4\1d1/,train_exit,CTRL reads 0x00000000$(E1_COMMA) expected 0x00000002)
	$(call e1_fault,exit_late,eqc_regs.sv,s/\[2:0\]\( *exit_wait;\)/[5:0]\1/; s/\[2:0\] EXIT_DELAY = 3\(.\)d7/[5:0] EXIT_DELAY = 6\1d36/; s/exit_wait - 3\(.\)d1/exit_wait - 6\1d1/; s/exit_wait == 3\(.\)d1/exit_wait == 6\1d1/,train_exit,ERROR_POWER reads 0x0006a4fa$(E1_COMMA) expected 0x0005c7fa)
	$(call e1_fault,at_or_below,eqc_regs.sv,s/& power_below;/\& (power_below | error_power == train_exit);/,train_exit,CTRL reads 0x00000001$(E1_COMMA) expected 0x00000003)
	$(call e1_fault,clear_wins,eqc_regs.sv,s/ctrl_train <= access_wdata\[1\];/ctrl_train <= access_wdata[1] \& !exit_now;/,train_exit,CTRL reads 0x00000000$(E1_COMMA) expected 0x00000002)
	$(call e1_fault,exit_kept,eqc_regs.sv,/train_exit <= .0;/d,train_exit,CTRL reads 0x00000001$(E1_COMMA) expected 0x00000003)
	$(call e1_fault,narrow_exit,eqc_regs.sv,s/train_exit <= access_wdata;/train_exit <= access_wdata[14:0];/,registers,TRAIN_EXIT reads 0x00007fff$(E1_COMMA) expected 0xffffffff)
	$(call e1_fault,last_symbol,eqc_slicer.sv,s/window_eligible <= trained_base \& square_train;/window_eligible <= square_train;/,train_exit,CTRL reads 0x00000000$(E1_COMMA) expected 0x00000002)
	$(call e1_fault,restart_kept,eqc_slicer.sv,s/assign trained_base = square_restart | trained;/assign trained_base = trained;/,train_exit,CTRL reads 0x00000002$(E1_COMMA) expected 0x00000000)
	$(call e1_fault,port_reset,eqc_top.sv,/eqc_regs u_regs/$(E1_COMMA)/rst_n/ s/(core_rst_n)/(core_rst_n \& port_rst_n)/,train_exit,CTRL reads 0x00000003$(E1_COMMA) expected 0x00000001)
