# Revision 3 (change E2) as a metal-only ECO on the routed top of G11's base with spare cells, in flow
# variant e2 of that top. Every target here is made at GRADE=g11s.

E2_RESULTS := build/top_g11s/results/asap7/eqc_top/e2
E2_LOGS := build/top_g11s/logs/asap7/eqc_top/e2
E2_BASE := build/top_g11s/results/asap7/eqc_top/g11s
# the patch's nets keep to M2 to M4, the lowest metals that reach the spares' pins
E2_FLOW_VARIABLES = FLOW_VARIANT=e2 VERILOG_FILES='$(E2_VERILOG)' ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M4

.PHONY: e2-grade
e2-grade:
	@test $(GRADE) = g11s || { echo "revision 3 is made on G11's base: give GRADE=g11s"; exit 1; }

# revision 3's RTL synthesized, the netlist that the ECO's equivalence is proved against
$(E2)/synth.stamp: $(E2)/src.done FORCE
	$(call stamp,$@,$(E2_RTL) constraints/eqc_top.sdc $(TOP_CONFIG) $(TOOLS))

$(E2)/synth.done: $(E2)/synth.stamp
	mkdir -p $(E2_RESULTS) $(E2_LOGS)
	$(call synthesize,top) ADDITIONAL_LEFS= $(E2_FLOW_VARIABLES) SYNTH_STAGES_DIR=$(CURDIR)/$(E2)/synth_stages \
	  2>&1 | tee $(E2_LOGS)/1_2_synth.log
	cp constraints/eqc_top.sdc $(E2_RESULTS)/1_2_yosys.sdc
	touch $@

# The patch: the hand-written gate list, its released signals found in the base's final netlist by their
# function, and checked against revision 3's next states.
E2_LIBERTY = $(call flow_variable,top,SLOW_LIB_FILES)

$(E2)/patch.stamp: $(TOP)/finish.done FORCE
	$(call stamp,$@,e2/patch.txt $(E2_BASE)/6_final.v flow/eco/e2_patch.py flow/eco/netlist_values.py)

$(E2)/patch.done: $(E2)/patch.stamp
	mkdir -p $(E2)
	python3 flow/eco/e2_patch.py --netlist $(E2_BASE)/6_final.v --liberty $(E2_LIBERTY) --patch e2/patch.txt \
	  --output $(E2)/patch_nets.txt | tee $(E2)/patch.log
	touch $@

# The spares joined on a copy of the base's database, the patched nets routed in a scratch session in
# which every other net is held as special wiring, and their wiring spliced into the patched DEF, from
# which the e2 variant's routed database is read. The flow's final stages then make the final database,
# parasitics and stream.
$(E2)/route.stamp: $(E2)/patch.done FORCE
	$(call stamp,$@,$(E2)/patch_nets.txt $(E2_BASE)/6_final.odb flow/eco/e2_connect.tcl flow/eco/e2_route.tcl \
	  flow/eco/splice_def.py flow/eco/e2_load.tcl)

$(E2)/route.done: $(E2)/route.stamp
	mkdir -p $(E2_RESULTS) $(E2_LOGS)
	$(call flow,top) $(E2_FLOW_VARIABLES) run RUN_SCRIPT=$(CURDIR)/flow/eco/e2_connect.tcl RUN_LOG_NAME_STEM=5_eco_connect \
	  ECO_START=$(CURDIR)/$(E2_BASE) ECO_PATCH=$(CURDIR)/$(E2)/patch_nets.txt
	$(call flow,top) $(E2_FLOW_VARIABLES) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/e2_route.tcl \
	  RUN_LOG_NAME_STEM=5_eco_route
	python3 flow/eco/splice_def.py --base $(E2_RESULTS)/5_eco_patched.def --routed $(E2_RESULTS)/5_eco_routed.def \
	  --nets $(E2_RESULTS)/eco_nets.txt --output $(E2_RESULTS)/5_eco_spliced.def | tee $(E2)/splice.log
	$(call flow,top) $(E2_FLOW_VARIABLES) run RUN_SCRIPT=$(CURDIR)/flow/eco/e2_load.tcl RUN_LOG_NAME_STEM=5_eco_load
	cp $(E2_BASE)/6_final.sdc $(E2_RESULTS)/5_route.sdc
	cp $(E2_BASE)/scan_chains.txt $(E2_RESULTS)/scan_chains.txt
	touch $@

$(E2)/finish.done: $(E2)/route.done
	$(call flow,top) $(E2_FLOW_VARIABLES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(E2)/gds.done: $(E2)/finish.done $(APERTURE)/gds.done
	$(call flow,top) $(E2_FLOW_VARIABLES) do-gds
	touch $@

.PHONY: e2-synth e2-patch e2-route e2-finish e2-gds
e2-synth: e2-grade $(E2)/synth.done
e2-patch: e2-grade $(E2)/patch.done
e2-route: e2-grade $(E2)/route.done
e2-finish: e2-grade $(E2)/finish.done
e2-gds: e2-grade $(E2)/gds.done

# the patch's nets on revision 3's layout, and the comparison's nets on the base's, for the run record
.PHONY: e2-net-report
e2-net-report: e2-grade $(E2)/finish.done
	$(call flow,top) $(E2_FLOW_VARIABLES) run RUN_SCRIPT=$(CURDIR)/flow/eco/e2_report.tcl RUN_LOG_NAME_STEM=6_eco_nets \
	  NETS=$(CURDIR)/$(E2_RESULTS)/eco_nets.txt REPORT=$(CURDIR)/$(E2)/nets.txt
	cat $(E2)/nets.txt
	sed -n 's/^nor3 passed_next .* B=\([^ ]*\) C=\([^ ]*\)$$/\1\n\2/p' $(E2)/patch_nets.txt | tr '|' '\n' > $(E2)/comparison_nets.txt
	test -s $(E2)/comparison_nets.txt
	$(call flow,top) run RUN_SCRIPT=$(CURDIR)/flow/eco/e2_report.tcl RUN_LOG_NAME_STEM=6_comparison_nets \
	  NETS=$(CURDIR)/$(E2)/comparison_nets.txt REPORT=$(CURDIR)/$(E2)/comparison.txt
	cat $(E2)/comparison.txt

# hand-off views of revision 3's top, written as the base's are, from the ECO's final database
$(E2)/handoff_views.stamp: $(E2)/finish.done FORCE
	$(call stamp,$@,$(E2_RESULTS)/6_final.odb $(E2_RESULTS)/6_final.spef $(TOP)/views.stamp constraints/eqc_top.sdc \
	  flow/scripts/block_views.tcl)

$(E2)/handoff_views.done: $(E2)/handoff_views.stamp
	sed '/set_driving_cell/d' constraints/eqc_top.sdc > $(E2_RESULTS)/eqc_top_views.sdc
	for corner in slow fast; do \
	  SIGNOFF_MODE=func $(call flow,top) $(E2_FLOW_VARIABLES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner VIEW_SDC=$(CURDIR)/$(E2_RESULTS)/eqc_top_views.sdc || exit 1; \
	done
	touch $@

$(E2)/modes.stamp: $(E2)/finish.done FORCE
	$(call stamp,$@,$(E2_RESULTS)/6_final.odb $(E2_RESULTS)/6_final.spef $(TOP)/views.stamp constraints/eqc_top.sdc \
	  flow/scripts/mode_constraints.tcl)

$(E2)/modes.done: $(E2)/modes.stamp
	$(call mode_constraints,top,constraints/eqc_top.sdc,$(E2_FLOW_VARIABLES))
	touch $@

.PHONY: e2-handoff-views e2-mode-sdc
e2-handoff-views: e2-grade $(E2)/handoff_views.done
e2-mode-sdc: e2-grade $(E2)/modes.done

# revision 3's region of the routed top: the spares in one colour, those that the ECO uses and its nets in
# another, over grey routing
E2_PICTURE_AREA ?= 392 106 454 148

.PHONY: e2-picture
e2-picture: e2-grade $(E2)/finish.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(E2_RESULTS)/6_final.def IMAGE=doc/images/e2_eco.png RESOLUTION=0.13 \
	  AREA='$(E2_PICTURE_AREA)' BLOCK_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef MARK='spare_*' \
	  MARK_ALSO="$$(awk '$$1 == "spare" { print $$4 }' $(E2_RESULTS)/eco_changes.txt)" \
	  MARK_NETS=$(E2_RESULTS)/eco_nets.txt GREY_ROUTING=1 SUPPLIES=0 \
	  $(VIEWER) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

# The spare inventory of both levels of the base, with the spares that revision 3 uses, from the final DEFs.
# SPARE_INVENTORY_RUN names the run of the base and SPARE_INVENTORY_E2_RUN that of the ECO.
SPARE_INVENTORY_RUN ?= unrecorded
SPARE_INVENTORY_E2_RUN ?= unrecorded
SPARE_INVENTORY = python3 flow/scripts/spare_inventory.py --top-def $(E2_BASE)/6_final.def \
  --revision3-def $(E2_RESULTS)/6_final.def --revision3-run '$(SPARE_INVENTORY_E2_RUN)'

.PHONY: spare-inventory spare-inventory-fails
spare-inventory: e2-grade $(E2)/finish.done
	$(SPARE_INVENTORY) --run '$(SPARE_INVENTORY_RUN)' --partition-def $(APERTURE_RESULTS)/6_final.def \
	  --remake 'make GRADE=g11s spare-inventory' --output doc/spare_inventory.rst

# the inventory must refuse a partition whose cluster spare_r2c3 has lost its OR-AND gate
spare-inventory-fails: e2-grade $(E2)/finish.done
	sed -E '/^ +- spare_r2c3_oa21_0 /d' $(APERTURE_RESULTS)/6_final.def > $(E2)/no_oa21.def
	! cmp -s $(APERTURE_RESULTS)/6_final.def $(E2)/no_oa21.def
	rm -f $(E2)/no_oa21.rst
	! $(SPARE_INVENTORY) --run bad --partition-def $(E2)/no_oa21.def --output $(E2)/no_oa21.rst > $(E2)/no_oa21.log 2>&1
	grep -E '^spare inventory: .*no_oa21.def: cluster spare_r2c3 holds no oa21' $(E2)/no_oa21.log
	test ! -e $(E2)/no_oa21.rst

# the splice must refuse a scratch DEF that lacks the wiring of one of the patch's nets
.PHONY: e2-splice-fails
e2-splice-fails: e2-grade $(E2)/route.done
	awk '/^ *- eco_read0 / { hit = 1 } hit && /ROUTED/ { sub(/\+ ROUTED.*/, ""); skip = 1 } \
	  skip { if (/;[ ]*$$/) { print ";"; skip = 0; hit = 0 }; next } { print }' $(E2_RESULTS)/5_eco_routed.def \
	  > $(E2)/unrouted.def
	! cmp -s $(E2_RESULTS)/5_eco_routed.def $(E2)/unrouted.def
	! python3 flow/eco/splice_def.py --base $(E2_RESULTS)/5_eco_patched.def --routed $(E2)/unrouted.def \
	  --nets $(E2_RESULTS)/eco_nets.txt --output $(E2)/unrouted_spliced.def > $(E2)/unrouted.log
	grep -E "^splice: cannot run: 0 patch nets missing .*, 1 unrouted \['eco_read0'\]" $(E2)/unrouted.log
	test ! -e $(E2)/unrouted_spliced.def

# the patch check must refuse a gate list whose flag takes NAND3 where NOR3 is written
.PHONY: e2-patch-fails
e2-patch-fails: e2-grade $(TOP)/finish.done
	mkdir -p $(E2)
	sed 's/^nor3 ended_next /nand3 ended_next /' e2/patch.txt > $(E2)/bad_patch.txt
	! cmp -s e2/patch.txt $(E2)/bad_patch.txt
	! python3 flow/eco/e2_patch.py --netlist $(E2_BASE)/6_final.v --liberty $(E2_LIBERTY) --patch $(E2)/bad_patch.txt \
	  --output $(E2)/bad_patch_nets.txt > $(E2)/bad_patch.log
	grep -x 'e2 patch: next state of train_ended: DIFFERS from revision 3' $(E2)/bad_patch.log
	grep -x 'e2 patch: next state of train_passed: as revision 3' $(E2)/bad_patch.log
	grep -x 'e2 patch: FAIL' $(E2)/bad_patch.log
