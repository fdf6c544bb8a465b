# Change E1, automatic end of training, made as an ECO on the routed top of release 1.0. The released
# sources and scripts stay as they are; the patches in eco/ are applied to a copy in build/eco/src.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_COPIED_FILES = $(sort $(shell find $(ECO_COPIED) -type f))

$(ECO)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_COPIED_FILES) $(ECO_PATCHES) eco/e1.mk)

# the released sources with every patch applied, in name order
$(ECO)/src.done: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO)/src.done

# synthesis of the patched copy, in flow variant e1 of the top
E1_RESULTS := $(TOP)/results/asap7/eqc_top/e1
E1_LOGS := $(TOP)/logs/asap7/eqc_top/e1
E1_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/models/*.sv))
E1_VERILOG = $(CURDIR)/$(ECO_SRC)/rtl/eqc_pkg.sv $(CURDIR)/$(ECO_SRC)/rtl/eqc_twiddle_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/eqc_*.sv)))
E1_FLOW_VARIABLES = FLOW_VARIANT=e1 VERILOG_FILES='$(E1_VERILOG)'

$(ECO)/synth.stamp: $(ECO)/src.done FORCE
	$(call stamp,$@,$(E1_RTL) constraints/eqc_top.sdc $(TOP_CONFIG) $(TOOLS))

$(ECO)/synth.done: $(ECO)/synth.stamp
	mkdir -p $(E1_RESULTS) $(E1_LOGS)
	$(call synthesize,top) ADDITIONAL_LEFS= $(E1_FLOW_VARIABLES) SYNTH_STAGES_DIR=$(CURDIR)/$(ECO)/synth_stages \
	  2>&1 | tee $(E1_LOGS)/1_2_synth.log
	cp constraints/eqc_top.sdc $(E1_RESULTS)/1_2_yosys.sdc
	touch $@

.PHONY: e1-synth
e1-synth: $(ECO)/synth.done

# the patch: the changed registers' fan-in cones in the new netlist, against release 1.0's netlist and layout
E1_LEFS = $(call flow_variable,top,SC_LEF) $(call flow_variable,top,ADDITIONAL_LEFS)
E1_LIBERTY = $(call flow_variable,top,SLOW_LIB_FILES)

$(ECO)/patch.stamp: $(ECO)/synth.done $(TOP)/finish.done FORCE
	$(call stamp,$@,$(E1_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.v flow/eco/cones.py)

$(ECO)/patch.done: $(ECO)/patch.stamp
	python3 flow/eco/cones.py --released $(TOP_RESULTS)/1_2_yosys.v --changed $(E1_RESULTS)/1_2_yosys.v \
	  --layout $(TOP_RESULTS)/6_final.v --lef $(E1_LEFS) --liberty $(E1_LIBERTY) --output $(ECO)/patch.txt \
	  | tee $(ECO)/patch.log
	touch $@

# The ECO on release 1.0's routed database, written as the e1 variant's routed database, from which
# the flow's own final stages make the final database, parasitics and stream. ECO_STOP=place ends the
# run after the placement and repairs.
ECO_STOP ?=

$(ECO)/route.stamp: $(ECO)/patch.done FORCE
	$(call stamp,$@,$(ECO)/patch.txt $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/scan_chains.txt flow/eco/e1.tcl \
	  $(TOP_ROUTING) flow/top/fastroute.tcl)

$(ECO)/route.done: $(ECO)/route.stamp
	$(call flow,top) $(E1_FLOW_VARIABLES) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/e1.tcl \
	  RUN_LOG_NAME_STEM=5_eco ECO_START=$(CURDIR)/$(TOP_RESULTS) ECO_PATCH=$(CURDIR)/$(ECO)/patch.txt ECO_STOP=$(ECO_STOP)
	test -z "$(ECO_STOP)" || { echo "eco: stopped after the placement"; exit 1; }
	touch $@

$(ECO)/finish.done: $(ECO)/route.done
	$(call flow,top) $(E1_FLOW_VARIABLES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(ECO)/gds.done: $(ECO)/finish.done $(APERTURE)/gds.done
	$(call flow,top) $(E1_FLOW_VARIABLES) do-gds
	touch $@

.PHONY: e1-patch e1-route e1-finish e1-gds
e1-patch: $(ECO)/patch.done
e1-route: $(ECO)/route.done
e1-finish: $(ECO)/finish.done
e1-gds: $(ECO)/gds.done

# bench of revision 2: cases and runs of the patched copy
-include eco/e1_bench.mk

# the frozen table's except list of eqc_top_e1 from the ECO's record, written into the configuration
.PHONY: e1-frozen-except
e1-frozen-except: $(ECO)/route.done
	python3 flow/eco/frozen_except.py --changes $(E1_RESULTS)/eco_changes.txt --config signoff/eqc_top_e1.toml

# the ECO's region of the routed top, about 820 pixels wide, with the cells that release 1.0's layout lacks
# marked over grey routing
.PHONY: e1-routed-picture
e1-routed-picture: $(ECO)/gds.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(E1_RESULTS)/6_final.def IMAGE=doc/images/e1_eco.png RESOLUTION=0.25 \
	  AREA="195 115 400 160" NEW_AGAINST=$(TOP_RESULTS)/6_final.def BLOCK_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef \
	  SUPPLIES=0 $(VIEWER) -gui -no_init -no_splash -exit flow/scripts/picture.tcl
