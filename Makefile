SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow scripts' folder)
endif
export FLOW_HOME
export PROJECT_ROOT := $(CURDIR)

# one thread count for every run, so that results repeat
NUM_CORES := 4

# Speed grade: base for releases 1.0 and 1.1 at 1.0 GHz, g11 for grade G11 at 1.1 GHz, built from revision 2's
# sources in build folders and a flow variant of its own, g11s for G11's base with spare cells, and r3 for the
# top of revision 3 with the register port's reset mend, at G11 on the partition of G11's base.
# CORE_PERIOD_PS reaches every reading of the constraints; release 1.0's flow runs without it, at the
# constraints' default of 1000 ps.
GRADE ?= base
ifeq ($(filter $(GRADE),base g11 g11s r3),)
$(error GRADE must be base, g11, g11s or r3)
endif
CORE_PERIOD_PS_base := 1000
CORE_PERIOD_PS_g11 := 908
CORE_PERIOD_PS_g11s := 908
CORE_PERIOD_PS_r3 := 908
CORE_PERIOD_PS := $(CORE_PERIOD_PS_$(GRADE))
GRADE_SUFFIX_g11 := _g11
GRADE_SUFFIX_g11s := _g11s
GRADE_SUFFIX_r3 := _r3
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))
GRADE_FLOW_VARIABLES_g11 = FLOW_VARIANT=g11 CORE_PERIOD_PS=$(CORE_PERIOD_PS) VERILOG_FILES='$(G11_VERILOG)' \
  PARTITION_VIEWS=$(CURDIR)/$(APERTURE_RESULTS)
GRADE_FLOW_VARIABLES_g11s = FLOW_VARIANT=g11s CORE_PERIOD_PS=$(CORE_PERIOD_PS) VERILOG_FILES='$(G11_VERILOG)' \
  PARTITION_VIEWS=$(CURDIR)/$(APERTURE_RESULTS)
GRADE_FLOW_VARIABLES_r3 = FLOW_VARIANT=r3 CORE_PERIOD_PS=$(CORE_PERIOD_PS) VERILOG_FILES='$(R3_VERILOG)' \
  PARTITION_VIEWS=$(CURDIR)/$(APERTURE_RESULTS)
GRADE_FLOW_VARIABLES = $(GRADE_FLOW_VARIABLES_$(GRADE))
GRADE_SOURCES_g11 := g11-sources
GRADE_SOURCES_g11s := g11-sources
GRADE_SOURCES_r3 := r3-sources
GRADE_SOURCES := $(GRADE_SOURCES_$(GRADE))

include tools/tools.mk

# the flow's make for level $(1), in build/$(1) or that of the grade
define flow
$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/build/$(1)$(GRADE_SUFFIX) NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS) \
  $(GRADE_FLOW_VARIABLES)
endef

# A stage is redone when the content of its inputs changes: each stamp holds a digest of its inputs and is
# rewritten only when that digest changes.
define stamp
@mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new.$$$$; \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

RTL := $(sort $(wildcard rtl/*.sv rtl/models/*.sv))
TOOLS := tools/tools.mk tools/synth.tcl

# sources that the grade synthesizes, read once its copy is written
SYNTH_RTL_base = $(RTL)
SYNTH_RTL_g11 = $(G11_RTL)
SYNTH_RTL_g11s = $(G11_RTL)
SYNTH_RTL_r3 = $(R3_RTL)
SYNTH_RTL = $(SYNTH_RTL_$(GRADE))

# partition, that of G11's base under revision 3's top
PARTITION_GRADE_r3 := g11s
PARTITION_GRADE := $(or $(PARTITION_GRADE_$(GRADE)),$(GRADE))
APERTURE := build/aperture$(GRADE_SUFFIX_$(PARTITION_GRADE))
APERTURE_RESULTS := $(APERTURE)/results/asap7/eqc_aperture/$(PARTITION_GRADE)
APERTURE_LOGS := $(APERTURE)/logs/asap7/eqc_aperture/$(PARTITION_GRADE)
APERTURE_CONFIG := flow/aperture/config.mk
APERTURE_SIGNOFF := signoff/eqc_aperture$(GRADE_SUFFIX_$(PARTITION_GRADE)).toml

# constraints of each mode as the timer holds them on the final layout, with the port budgets on the routed tree;
# level $(1), constraints $(2), other flow variables $(3)
HANDOFF_MODES := func shift

define mode_constraints
for mode in $(HANDOFF_MODES); do \
  SIGNOFF_MODE=$$mode $(call flow,$(1)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_constraints.tcl \
    RUN_LOG_NAME_STEM=7_constraints_$$mode MODE_SDC=$(CURDIR)/$(2) || exit 1; \
done
endef

ifeq ($(PARTITION_GRADE),$(GRADE))

$(APERTURE)/synth.stamp: $(GRADE_SOURCES) FORCE
	$(call stamp,$@,$(SYNTH_RTL) constraints/eqc_aperture.sdc $(APERTURE_CONFIG) $(TOOLS))

$(APERTURE)/synth.done: $(APERTURE)/synth.stamp
	mkdir -p $(APERTURE_RESULTS) $(APERTURE_LOGS)
	$(call synthesize,aperture) 2>&1 | tee $(APERTURE_LOGS)/1_2_synth.log
	cp constraints/eqc_aperture.sdc $(APERTURE_RESULTS)/1_2_yosys.sdc
	$(call flow,aperture) do-1_synth
	touch $@

$(APERTURE)/floorplan.stamp: $(APERTURE)/synth.done FORCE
	$(call stamp,$@,$(APERTURE_RESULTS)/1_2_yosys.v constraints/eqc_aperture.sdc $(APERTURE_CONFIG) \
	  flow/aperture/macros.tcl flow/aperture/pdn.tcl flow/scripts/scan_swap.tcl tools/tools.mk)

$(APERTURE)/floorplan.done: $(APERTURE)/floorplan.stamp
	$(call flow,aperture) do-floorplan
	touch $@

$(APERTURE)/global_place.stamp: $(APERTURE)/floorplan.done FORCE
	$(call stamp,$@,$(APERTURE)/floorplan.stamp flow/aperture/first_placement.tcl flow/aperture/pins.tcl \
	  flow/scripts/spare_cells.tcl flow/scripts/spare_placement.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/placement_checks.tcl constraints/eqc_aperture.sdc)

$(APERTURE)/global_place.done: $(APERTURE)/global_place.stamp
	$(call flow,aperture) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(APERTURE)/place.stamp: $(APERTURE)/global_place.done FORCE
	$(call stamp,$@,$(APERTURE)/global_place.stamp flow/scripts/export_placement.tcl)

$(APERTURE)/place.done: $(APERTURE)/place.stamp
	$(call flow,aperture) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

APERTURE_LAYOUT := flow/aperture/layout.mk flow/aperture/parasitics.tcl constraints/eqc_aperture.sdc

$(APERTURE)/cts.stamp: $(APERTURE)/place.done FORCE
	$(call stamp,$@,$(APERTURE)/place.stamp $(APERTURE_LAYOUT) flow/aperture/clock_prepare.tcl \
	  flow/aperture/clock_finish.tcl)

$(APERTURE)/cts.done: $(APERTURE)/cts.stamp
	$(call flow,aperture) do-cts
	touch $@

$(APERTURE)/global_route.stamp: $(APERTURE)/cts.done FORCE
	$(call stamp,$@,$(APERTURE)/cts.stamp $(APERTURE_LAYOUT))

$(APERTURE)/global_route.done: $(APERTURE)/global_route.stamp
	$(call flow,aperture) do-5_1_grt
	touch $@

$(APERTURE)/route.stamp: $(APERTURE)/global_route.done FORCE
	$(call stamp,$@,$(APERTURE)/global_route.stamp $(APERTURE_LAYOUT) flow/aperture/route_prepare.tcl \
	  flow/aperture/route_finish.tcl)

$(APERTURE)/route.done: $(APERTURE)/route.stamp
	$(call flow,aperture) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(APERTURE)/finish.stamp: $(APERTURE)/route.done FORCE
	$(call stamp,$@,$(APERTURE)/route.stamp $(APERTURE_LAYOUT))

$(APERTURE)/finish.done: $(APERTURE)/finish.stamp
	$(call flow,aperture) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(APERTURE)/gds.done: $(APERTURE)/finish.done
	$(call flow,aperture) do-gds
	touch $@

# Hand-off views. Each timing view is written in a session with its corner alone, from the constraints without
# the driving cell, which the model would otherwise count into every arc.
$(APERTURE)/views.stamp: $(APERTURE)/finish.done FORCE
	$(call stamp,$@,$(APERTURE)/finish.stamp flow/scripts/block_views.tcl)

$(APERTURE)/views.done: $(APERTURE)/views.stamp
	sed '/set_driving_cell/d' constraints/eqc_aperture.sdc > $(APERTURE_RESULTS)/eqc_aperture_views.sdc
	for corner in slow typical fast; do \
	  $(call flow,aperture) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEW_SDC=$(CURDIR)/$(APERTURE_RESULTS)/eqc_aperture_views.sdc || exit 1; \
	done
	touch $@

.PHONY: aperture-synth aperture-floorplan aperture-global-place aperture-place aperture-cts aperture-global-route \
  aperture-route aperture-finish aperture-gds aperture-views
aperture-synth: $(APERTURE)/synth.done
aperture-floorplan: $(APERTURE)/floorplan.done
aperture-global-place: $(APERTURE)/global_place.done
aperture-place: $(APERTURE)/place.done
aperture-cts: $(APERTURE)/cts.done
aperture-global-route: $(APERTURE)/global_route.done
aperture-route: $(APERTURE)/route.done
aperture-finish: $(APERTURE)/finish.done
aperture-gds: $(APERTURE)/gds.done
aperture-views: $(APERTURE)/views.done

$(APERTURE)/modes.stamp: $(APERTURE)/finish.done FORCE
	$(call stamp,$@,$(APERTURE_RESULTS)/6_final.odb $(APERTURE_RESULTS)/6_final.spef constraints/eqc_aperture.sdc \
	  flow/scripts/mode_constraints.tcl)

$(APERTURE)/modes.done: $(APERTURE)/modes.stamp
	$(call mode_constraints,aperture,constraints/eqc_aperture.sdc)
	touch $@

.PHONY: aperture-mode-sdc
aperture-mode-sdc: $(APERTURE)/modes.done

else
# the partition's stages are made in its own grade
$(APERTURE)/%.done: FORCE
	$(MAKE) --no-print-directory GRADE=$(PARTITION_GRADE) $@

.PHONY: aperture-mode-sdc
aperture-mode-sdc: $(APERTURE)/modes.done
endif

# top
TOP := build/top$(GRADE_SUFFIX)
TOP_RESULTS := $(TOP)/results/asap7/eqc_top/$(GRADE)
TOP_LOGS := $(TOP)/logs/asap7/eqc_top/$(GRADE)
TOP_CONFIG := flow/top/config.mk
TOP_SIGNOFF := signoff/eqc_top$(GRADE_SUFFIX).toml

$(TOP)/synth.stamp: $(GRADE_SOURCES) FORCE
	$(call stamp,$@,$(SYNTH_RTL) constraints/eqc_top.sdc $(TOP_CONFIG) $(TOOLS))

$(TOP)/synth.done: $(TOP)/synth.stamp
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	$(call synthesize,top) ADDITIONAL_LEFS= 2>&1 | tee $(TOP_LOGS)/1_2_synth.log
	cp constraints/eqc_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	touch $@

# The top is built against the routed partition's abstract, timing views and layout, where the partition's
# flow leaves them. A new abstract or view redoes the top from its floorplan, and a new layout the merge.
TOP_PARTITION_VIEWS := $(APERTURE_RESULTS)
TOP_PARTITION_FILES := $(addprefix $(APERTURE_RESULTS)/,eqc_aperture.lef eqc_aperture_slow.lib \
  eqc_aperture_typical.lib eqc_aperture_fast.lib)

$(TOP)/views.stamp: $(APERTURE)/views.done FORCE
	$(call stamp,$@,$(TOP_PARTITION_FILES))

$(TOP)/views.done: $(TOP)/views.stamp
	touch $@

TOP_LAYOUT := flow/top/layout.mk flow/top/fastroute.tcl constraints/eqc_top.sdc

$(TOP)/floorplan.stamp: $(TOP)/synth.done $(TOP)/views.done FORCE
	$(call stamp,$@,$(TOP_RESULTS)/1_2_yosys.v $(TOP)/views.stamp $(TOP_CONFIG) $(TOP_LAYOUT) flow/top/floorplan.tcl \
	  flow/top/stations.tcl flow/top/pdn.tcl flow/scripts/scan_swap.tcl tools/tools.mk)

$(TOP)/floorplan.done: $(TOP)/floorplan.stamp
	$(call flow,top) do-1_synth do-floorplan
	touch $@

$(TOP)/global_place.stamp: $(TOP)/floorplan.done FORCE
	$(call stamp,$@,$(TOP)/floorplan.stamp flow/top/first_placement.tcl flow/top/pins.tcl \
	  flow/scripts/spare_cells.tcl flow/scripts/spare_placement.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/placement_checks.tcl)

$(TOP)/global_place.done: $(TOP)/global_place.stamp
	$(call flow,top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP)/place.stamp: $(TOP)/global_place.done FORCE
	$(call stamp,$@,$(TOP)/global_place.stamp flow/scripts/export_placement.tcl)

$(TOP)/place.done: $(TOP)/place.stamp
	$(call flow,top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

TOP_ROUTING := flow/top/routing.mk flow/top/parasitics.tcl constraints/eqc_top.sdc

$(TOP)/cts.stamp: $(TOP)/place.done FORCE
	$(call stamp,$@,$(TOP)/place.stamp $(TOP_ROUTING) tools/repair_settings.tcl flow/top/clock_finish.tcl)

$(TOP)/cts.done: $(TOP)/cts.stamp
	$(call flow,top) do-cts
	touch $@

$(TOP)/global_route.stamp: $(TOP)/cts.done FORCE
	$(call stamp,$@,$(TOP)/cts.stamp $(TOP_ROUTING))

$(TOP)/global_route.done: $(TOP)/global_route.stamp
	$(call flow,top) do-5_1_grt
	touch $@

# detailed routing on a thread count of its own, fixed so that its result repeats
TOP_ROUTE_CORES ?= 8

$(TOP)/route.stamp: $(TOP)/global_route.done FORCE
	$(call stamp,$@,$(TOP)/global_route.stamp $(TOP_ROUTING))

$(TOP)/route.done: $(TOP)/route.stamp
	$(call flow,top) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP)/finish.stamp: $(TOP)/route.done FORCE
	$(call stamp,$@,$(TOP)/route.stamp $(TOP_ROUTING) flow/top/final_report.tcl)

$(TOP)/finish.done: $(TOP)/finish.stamp
	$(call flow,top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

# the top's stream with the partition's merged in, which is streamed first
$(TOP)/gds.stamp: $(TOP)/finish.done $(APERTURE)/gds.done FORCE
	$(call stamp,$@,$(TOP)/finish.stamp $(APERTURE_RESULTS)/6_final.gds)

$(TOP)/gds.done: $(TOP)/gds.stamp
	$(call flow,top) do-gds
	touch $@

.PHONY: top-synth top-views top-floorplan top-global-place top-place top-cts top-global-route top-route \
  top-finish top-gds top-picture top-routed-picture top-early-placed
top-synth: $(TOP)/synth.done
top-views: $(TOP)/views.done
top-floorplan: $(TOP)/floorplan.done
top-global-place: $(TOP)/global_place.done
top-place: $(TOP)/place.done
top-cts: $(TOP)/cts.done
top-global-route: $(TOP)/global_route.done
top-route: $(TOP)/route.done
top-finish: $(TOP)/finish.done
top-gds: $(TOP)/gds.done

top-picture: $(TOP)/place.done
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/3_place.def IMAGE=$(TOP)/placement.png \
	  BLOCK_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef SUPPLIES=0 $(VIEWER) -no_init -no_splash -exit \
	  flow/scripts/picture.tcl

# the routed top with the partition's macros drawn in, and a copy about 800 pixels wide for the documents
top-routed-picture: $(TOP)/finish.done
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/6_final.def IMAGE=$(TOP)/routed.png \
	  BLOCK_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef BLOCK_DEFS=eqc_aperture=$(TOP_PARTITION_VIEWS)/6_final.def \
	  SUPPLIES=0 $(VIEWER) -gui -no_init -no_splash -exit flow/scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/6_final.def IMAGE=doc/images/top_routed$(GRADE_SUFFIX).png RESOLUTION=0.57 \
	  BLOCK_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef BLOCK_DEFS=eqc_aperture=$(TOP_PARTITION_VIEWS)/6_final.def \
	  SUPPLIES=0 $(VIEWER) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

# the routed top of G11's base with its spare clusters marked, about 800 pixels wide
.PHONY: top-spares-picture
top-spares-picture: $(TOP)/finish.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/6_final.def IMAGE=doc/images/top_spares$(GRADE_SUFFIX).png RESOLUTION=0.57 \
	  BLOCK_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef BLOCK_DEFS=eqc_aperture=$(TOP_PARTITION_VIEWS)/6_final.def \
	  MARK='spare_*' GREY_ROUTING=1 SUPPLIES=0 $(VIEWER) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

# the top's constraints and taps on its placed layout, with the partition's views
top-early-placed: $(TOP)/place.done
	signoff run $(TOP_SIGNOFF) -j $(NUM_CORES) --early $(TOP_RESULTS)/3_place.def --out build/signoff/top_early$(GRADE_SUFFIX)

.PHONY: synth floorplan global-place place
synth: aperture-synth top-synth
floorplan: aperture-floorplan
global-place: aperture-global-place
place: aperture-place

# worst setup path of each class on the placed layout, at the grade's period
.PHONY: aperture-path-classes top-path-classes
aperture-path-classes: $(APERTURE)/place.done
	$(call flow,aperture) run RUN_SCRIPT=$(CURDIR)/flow/scripts/path_classes.tcl RUN_LOG_NAME_STEM=3_path_classes \
	  PATH_CLASSES=$(CURDIR)/$(APERTURE)/path_classes.txt
	cat $(APERTURE)/path_classes.txt

top-path-classes: $(TOP)/place.done
	$(call flow,top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/path_classes.tcl RUN_LOG_NAME_STEM=3_path_classes \
	  PATH_CLASSES=$(CURDIR)/$(TOP)/path_classes.txt
	cat $(TOP)/path_classes.txt

# checks
.PHONY: aperture-equivalence aperture-early top-early check-floorplan check-floorplan-fails
aperture-equivalence: $(APERTURE)/place.done
	$(call equivalence,aperture,$(APERTURE_RESULTS)/3_place.v,eqc_aperture)

aperture-early: $(APERTURE)/place.done
	signoff run $(APERTURE_SIGNOFF) -j $(NUM_CORES) --early $(APERTURE_RESULTS)/3_place.def

top-early: $(TOP)/synth.done $(TOP)/views.done
	signoff run $(TOP_SIGNOFF) -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v

FLOORPLAN_CHECK = $(VIEWER) -no_init -no_splash -exit tests/check_floorplan.tcl

# the core clock of the constraints that the placed partition carries, against the grade's period
PERIOD_CHECK = DB=$(APERTURE_RESULTS)/3_place.odb LIBERTY='$(LIBERTY_slow)' PERIOD_PS=$(CORE_PERIOD_PS) \
  $(TIMER) tests/check_period.tcl

.PHONY: check-period check-period-fails
check-period: $(APERTURE)/place.done
	SDC=$(APERTURE_RESULTS)/3_place.sdc $(PERIOD_CHECK)

# the check must refuse the placed partition's constraints with the clock set back to 1000 ps
check-period-fails: $(APERTURE)/place.done
	test $(CORE_PERIOD_PS) != 1000 || { echo "period: cannot run: the grade's period is already 1000 ps"; exit 1; }
	sed -E '/create_clock -name clk / s/-period [0-9.]+/-period 1000.0000/' $(APERTURE_RESULTS)/3_place.sdc \
	  > $(APERTURE)/period_1000.sdc
	! cmp -s $(APERTURE_RESULTS)/3_place.sdc $(APERTURE)/period_1000.sdc
	! SDC=$(APERTURE)/period_1000.sdc $(PERIOD_CHECK) > $(APERTURE)/period_1000.log
	grep -E "^period: clk of 1000.0 ps on clk, the grade's $(CORE_PERIOD_PS).0 ps$$" $(APERTURE)/period_1000.log
	grep -x 'period: FAIL' $(APERTURE)/period_1000.log

check-floorplan: $(APERTURE)/place.done
	DEF=$(APERTURE_RESULTS)/3_place.def CONFIG=$(APERTURE_CONFIG) $(FLOORPLAN_CHECK)

# Spare cells of G11's base, counted by kind at either level from the DEF of CHECK_SPARES_STAGE: each fixed,
# the inputs of an unused spare gate on its cluster's tie cell, each spare flip-flop on its level's clock and
# scan_en and on a chain.
CHECK_SPARES_STAGE ?= 3_place
SPARE_CHECK = FLOW_HOME=$(FLOW_HOME) $(VIEWER) -no_init -no_splash -exit tests/check_spares.tcl
SPARE_CHECK_PARTITION = CONFIG=$(APERTURE_CONFIG) EXTRA_LEFS='$(filter %fakeregfile_32x46.lef %fakeregfile_128x64.lef,$(CHECK_LEFS))'

.PHONY: check-spares top-check-spares check-spares-fails top-check-spares-fails signoff-spares
check-spares: $(APERTURE)/place.done
	DEF=$(APERTURE_RESULTS)/$(CHECK_SPARES_STAGE).def $(SPARE_CHECK_PARTITION) $(SPARE_CHECK)

top-check-spares: $(TOP)/place.done
	DEF=$(CHECK_RESULTS_$(CHECK_VARIANT))/$(CHECK_SPARES_STAGE).def CONFIG=flow/top/layout.mk EXTRA_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef $(SPARE_CHECK)

# the spares of both final layouts
signoff-spares:
	@failed=0; \
	DEF=$(CHECK_PARTITION).def $(SPARE_CHECK_PARTITION) $(SPARE_CHECK) | grep -v '^\[INFO' || failed=1; \
	DEF=$(CHECK_TOP).def CONFIG=flow/top/layout.mk EXTRA_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef $(SPARE_CHECK) \
	  | grep -v '^\[INFO' || failed=1; \
	test $$failed -eq 0

# the check must refuse a top whose clusters must stand within 2 um of the register bank, its port and the
# slicer, where they stand 5 to 8 um off
top-check-spares-fails: $(TOP)/place.done
	sed -E 's/^export SPARE_NEAR_UM = 20$$/export SPARE_NEAR_UM = 2/' flow/top/layout.mk > $(TOP)/near_2um.mk
	! cmp -s flow/top/layout.mk $(TOP)/near_2um.mk
	! DEF=$(TOP_RESULTS)/3_place.def CONFIG=$(TOP)/near_2um.mk EXTRA_LEFS=$(TOP_PARTITION_VIEWS)/eqc_aperture.lef \
	  $(SPARE_CHECK) > $(TOP)/near_2um.log
	grep -E '^near +FAIL +clusters within 2 um of .*; 3 units short' $(TOP)/near_2um.log

# the check must refuse a partition with one spare gate left unfixed and one of its inputs untied, one spare
# flip-flop moved off its clock onto a tie net and another cut out of its chain
check-spares-fails: $(APERTURE)/place.done
	sed -E -e '/^ +- spare_r1c2_nand2_0 / s/\+ FIXED/+ PLACED/' -e 's/ \( spare_r1c2_nand2_0 B \)//' \
	  -e 's/ \( spare_r1c2_dff_1 CLK \)//' -e 's/ \( spare_r2c3_dff_0 SI \)//' \
	  -e '/^ +- spare_r1c2_tie1 / s/ \+ USE SIGNAL/ ( spare_r1c2_dff_1 CLK ) + USE SIGNAL/' \
	  $(APERTURE_RESULTS)/3_place.def > $(APERTURE)/bad_spares.def
	test $$(diff $(APERTURE_RESULTS)/3_place.def $(APERTURE)/bad_spares.def | grep -c '^>') -ge 4
	! DEF=$(APERTURE)/bad_spares.def $(SPARE_CHECK_PARTITION) $(SPARE_CHECK) > $(APERTURE)/bad_spares.log
	grep -E '^fixed +FAIL .* 1 not fixed spare_r1c2_nand2_0' $(APERTURE)/bad_spares.log
	grep -E '^ties +FAIL +1 spare gate inputs not tied spare_r1c2_nand2_0/B' $(APERTURE)/bad_spares.log
	grep -E '^spare_clock +FAIL .* 1 off clk behind u_root_gate.u_icg spare_r1c2_dff_1, ' $(APERTURE)/bad_spares.log
	grep -E '^spare_chain +FAIL +[0-9]+ of 48 spare flip-flops on chains, [1-9][0-9]* off ' $(APERTURE)/bad_spares.log
	grep -E '^clusters +pass ' $(APERTURE)/bad_spares.log

# the check must refuse a layout whose west weight macro has lost its mirroring
check-floorplan-fails: $(APERTURE)/place.done
	sed -E '/fakeregfile_32x46/ s/ FN / N /' $(APERTURE_RESULTS)/3_place.def > $(APERTURE)/unmirrored.def
	! DEF=$(APERTURE)/unmirrored.def CONFIG=$(APERTURE_CONFIG) $(FLOORPLAN_CHECK) > $(APERTURE)/unmirrored.log
	grep -E '^macro +FAIL .*even' $(APERTURE)/unmirrored.log

# Pin order and port budgets of both levels for chip integration, from the final DEFs. PIN_ORDER_RUN names
# the run in the page's header. Grade G11 has a page and budgets of its own, with its clock and bounds.
PIN_ORDER_RUN ?= unrecorded
PIN_ORDER_PARTITION_DEF ?= $(APERTURE_RESULTS)/6_final.def
PIN_ORDER_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
PIN_ORDER_TITLE_g11 := --title 'Pin order and port budgets of grade G11' --remake 'make GRADE=g11 pin-order'
PIN_ORDER = python3 flow/scripts/pin_order.py --budgets doc/port_budgets$(GRADE_SUFFIX).toml \
  --partition-config signoff/eqc_aperture$(GRADE_SUFFIX).toml --top-config signoff/eqc_top$(GRADE_SUFFIX).toml \
  $(PIN_ORDER_TITLE_$(GRADE))

.PHONY: pin-order pin-order-g11 pin-order-fails
pin-order:
	$(PIN_ORDER) --run '$(PIN_ORDER_RUN)' --partition-def $(PIN_ORDER_PARTITION_DEF) --top-def $(PIN_ORDER_TOP_DEF) \
	  --output doc/pin_order$(GRADE_SUFFIX).rst

pin-order-g11:
	$(MAKE) --no-print-directory GRADE=g11 pin-order

# the page must not be written from a partition DEF whose clock pin has lost its placement, or that holds a
# line the reader does not know
pin-order-fails:
	mkdir -p build/pin_order
	rm -f build/pin_order/unplaced.rst build/pin_order/unknown.rst
	sed -E '/^ +- clk \+ NET clk /,/;/ s/^ *\+ (PLACED|FIXED) .*;/ ;/' $(PIN_ORDER_PARTITION_DEF) > build/pin_order/unplaced.def
	! $(PIN_ORDER) --run unplaced --partition-def build/pin_order/unplaced.def --top-def $(PIN_ORDER_TOP_DEF) \
	  --output build/pin_order/unplaced.rst 2> build/pin_order/unplaced.log
	grep -E '^pin order: .*unplaced.def:[0-9]+: pin clk has no placement' build/pin_order/unplaced.log
	sed -E '/^ +- clk \+ NET clk /a\      + SHAPE RING' $(PIN_ORDER_PARTITION_DEF) > build/pin_order/unknown.def
	! $(PIN_ORDER) --run unknown --partition-def build/pin_order/unknown.def --top-def $(PIN_ORDER_TOP_DEF) \
	  --output build/pin_order/unknown.rst 2> build/pin_order/unknown.log
	grep -E "^pin order: .*unknown.def:[0-9]+: cannot parse '\+ SHAPE' in pin clk" build/pin_order/unknown.log
	test ! -e build/pin_order/unplaced.rst && test ! -e build/pin_order/unknown.rst

# picture of the placed partition
.PHONY: aperture-picture
aperture-picture: $(APERTURE)/place.done
	QT_QPA_PLATFORM=offscreen DEF=$(APERTURE_RESULTS)/3_place.def IMAGE=$(APERTURE)/placement.png \
	  $(VIEWER) -no_init -no_splash -exit flow/scripts/picture.tcl

# the routed partition with its clock tree marked, about 550 pixels wide for the documents
.PHONY: aperture-routed-picture
aperture-routed-picture: $(APERTURE)/finish.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(APERTURE_RESULTS)/6_final.def IMAGE=doc/images/aperture_routed$(GRADE_SUFFIX).png \
	  RESOLUTION=0.19 CLOCK_TREE=1 SUPPLIES=0 $(VIEWER) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

# tools that no package provides must be installed already
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# sign-off's checks of the sources and the testbench
.PHONY: aperture-design top-design e1-design
aperture-design:
	signoff run signoff/eqc_aperture.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eqc_aperture.design

top-design:
	signoff run signoff/eqc_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eqc_top.design

# revision 2 from the patched copy of the sources
e1-design: eco-sources
	signoff run signoff/eqc_top_e1.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/eqc_top_e1.design

# Grade G11 from its patched copy, the bench at the grade's period. The partition's sources and bench are
# revision 2's, as eqc_top_g11 runs them, so only its lock is checked here.
.PHONY: g11-design
g11-design: g11-sources
	signoff run signoff/eqc_top_g11.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/eqc_top_g11.design
	signoff run signoff/eqc_aperture_g11.toml -j $(NUM_CORES) --only lock --out build/signoff/eqc_aperture_g11.design

# revision 3 with the register port's mend from its patched copy, the bench at G11's period
.PHONY: r3-design
r3-design: r3-sources
	signoff run signoff/eqc_top_r3.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/eqc_top_r3.design

# unit runs of both 32-point transforms against the model's vectors; the run passes only on its
# own last line
FFT32_FILES := rtl/eqc_pkg.sv rtl/eqc_twiddle_pkg.sv rtl/eqc_cmul.sv rtl/eqc_rot45.sv \
  rtl/eqc_sdf_butterfly.sv rtl/eqc_fft32_dif.sv rtl/eqc_ifft32_dit.sv tb/eqc_fft32_tb.sv

.PHONY: unit-fft32
unit-fft32:
	mkdir -p build/unit
	$(FOUR_STATE_SIM) $(FFT32_FILES) --top eqc_fft32_tb > build/unit/fft32.log 2>&1
	tail -n 1 build/unit/fft32.log | grep -qx 'BENCH PASS'

# Continuous integration: every step runs, and the last line counts them. The sign-off command's checks of the
# sources run in the background beside the flow, the groups side by side and the steps of a group in turn, each
# on NUM_CORES threads, so that the groups and the flow together stay within the machine's 15 cores. Each
# group's log is shown when the flow's steps are done. The patched copies of the sources are written first,
# because a group and the flow both read them and would otherwise write them at the same time.
CI_SOURCES := g11-sources e2-sources r3-sources
CI_DESIGN_GROUPS := aperture-design,e1-design,g11-design top-design,r3-design
CI_STEPS := check-tools unit-fft32 port-reset-bench port-reset-bench-fails aperture-place aperture-equivalence \
  aperture-early top-early check-floorplan check-floorplan-fails signoff-leg-changes-fails g11s-aperture-place \
  g11s-check-spares g11s-check-spares-fails g11s-aperture-early g11s-check-period g11s-check-period-fails
CI_LOGS := build/ci

# the steps of G11's base with spare cells, each made at GRADE=g11s; its partition has G11's period
CI_G11S_STEPS := aperture-place check-spares check-spares-fails aperture-early check-period check-period-fails

.PHONY: $(CI_G11S_STEPS:%=g11s-%)
$(CI_G11S_STEPS:%=g11s-%): g11s-%:
	$(MAKE) --no-print-directory GRADE=g11s $*

.PHONY: ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); passed=0; failed=0; background=(); \
	for step in $(CI_SOURCES); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	for group in $(CI_DESIGN_GROUPS); do \
	  name=$${group//,/_}; \
	  for step in $${group//,/ }; do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "$$step" >> $(CI_LOGS)/$$name.passed; fi; \
	  done > $(CI_LOGS)/$$name.log 2>&1 & \
	  background+=($$!); \
	done; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	wait $${background[@]}; \
	for group in $(CI_DESIGN_GROUPS); do \
	  name=$${group//,/_}; \
	  cat $(CI_LOGS)/$$name.log; \
	  for step in $${group//,/ }; do \
	    if grep -qx $$step $(CI_LOGS)/$$name.passed 2> /dev/null; then passed=$$((passed + 1)); echo "== $$step passed"; \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean FORCE
clean:
	rm -rf build/aperture build/top build/aperture_g11 build/top_g11 build/aperture_g11s build/top_g11s build/top_r3 \
  build/e2 build/r3 build/port_bench \
	  build/signoff build/checks build/handoff \
	  build/pin_order build/unit build/ci
FORCE:

# Project checks: what the sign-off command does not measure, on the final layout of both levels. Each
# check fails when an input is missing. CHECK_TOP_STAGE and CHECK_PARTITION_STAGE name an earlier stage
# (3_place) for a look before the top is routed.
CHECK_TOP_STAGE ?= 6_final
CHECK_PARTITION_STAGE ?= 6_final
CHECK_PARTITION = $(APERTURE_RESULTS)/$(CHECK_PARTITION_STAGE)

# CHECK_VARIANT picks the layouts: base for release 1.0 and e1 for revision 2 (change E1), which share the
# partition, at GRADE=base; g11, the default at GRADE=g11, for both levels of grade G11. e1 and g11 read
# their patched copies of the sources.
CHECK_VARIANT ?= $(GRADE)
ifeq ($(filter $(CHECK_VARIANT),base e1 g11 g11s r3),)
$(error CHECK_VARIANT must be base, e1, g11, g11s or r3)
endif
CHECK_GRADE_base := base
CHECK_GRADE_e1 := base
CHECK_GRADE_g11 := g11
CHECK_GRADE_g11s := g11s
CHECK_GRADE_r3 := r3
ifneq ($(CHECK_GRADE_$(CHECK_VARIANT)),$(GRADE))
$(error CHECK_VARIANT=$(CHECK_VARIANT) checks a layout of GRADE=$(CHECK_GRADE_$(CHECK_VARIANT)), not of GRADE=$(GRADE))
endif
CHECKS_base := build/checks
CHECKS_e1 := build/checks/e1
CHECKS_g11 := build/checks/g11
CHECKS_g11s := build/checks/g11s
CHECKS_r3 := build/checks/r3
CHECK_RESULTS_base = $(TOP_RESULTS)
CHECK_RESULTS_e1 = $(E1_RESULTS)
CHECK_RESULTS_g11 = $(TOP_RESULTS)
CHECK_RESULTS_g11s = $(TOP_RESULTS)
CHECK_RESULTS_r3 = $(TOP_RESULTS)
CHECK_SOURCES_base := .
CHECK_SOURCES_e1 = $(ECO_SRC)
CHECK_SOURCES_g11 = $(G11_SRC)
CHECK_SOURCES_g11s = $(G11_SRC)
CHECK_SOURCES_r3 = $(R3_SRC)
CHECK_RTL_base = $(RTL)
CHECK_RTL_e1 = $(E1_RTL)
CHECK_RTL_g11 = $(G11_RTL)
CHECK_RTL_g11s = $(G11_RTL)
CHECK_RTL_r3 = $(R3_RTL)
CHECK_SOURCE_TARGET_e1 := eco-sources
CHECK_SOURCE_TARGET_g11 := g11-sources
CHECK_SOURCE_TARGET_g11s := g11-sources
CHECK_SOURCE_TARGET_r3 := r3-sources
CHECKS = $(CHECKS_$(CHECK_VARIANT))
CHECK_TOP = $(CHECK_RESULTS_$(CHECK_VARIANT))/$(CHECK_TOP_STAGE)
CHECK_TOP_CHAINS = $(CHECK_RESULTS_$(CHECK_VARIANT))/scan_chains.txt
CHECK_SOURCES = $(CHECK_SOURCES_$(CHECK_VARIANT))
CHECK_RTL = $(CHECK_RTL_$(CHECK_VARIANT))
CHECK_SOURCE_TARGET := $(CHECK_SOURCE_TARGET_$(CHECK_VARIANT))

# targets of the specification
UTILIZATION_PCT := 54
UTILIZATION_TOLERANCE_PCT := 2
CHANNEL_UM := 12
SLVT_PCT := 32
SKEW_PS := 100
IDLE_POWER_PCT := 15

# the grade's core period for the testbench, and the other grade's, which the checks must refuse
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(CORE_PERIOD_PS) / 1000 }')
OTHER_GRADE := $(if $(filter g11 g11s r3,$(GRADE)),base,g11)
OTHER_PERIOD_PS := $(CORE_PERIOD_PS_$(OTHER_GRADE))

# final layouts of each grade, wherever the grade of this make
PARTITION_RESULTS_base := build/aperture/results/asap7/eqc_aperture/base
PARTITION_RESULTS_g11 := build/aperture_g11/results/asap7/eqc_aperture/g11
PARTITION_RESULTS_g11s := build/aperture_g11s/results/asap7/eqc_aperture/g11s
TOP_RESULTS_base := build/top/results/asap7/eqc_top/base
TOP_RESULTS_g11 := build/top_g11/results/asap7/eqc_top/g11
TOP_RESULTS_g11s := build/top_g11s/results/asap7/eqc_top/g11s
PARTITION_RESULTS_r3 := $(PARTITION_RESULTS_g11s)
TOP_RESULTS_r3 := build/top_r3/results/asap7/eqc_top/r3

flow_variable = $(shell $(call flow,$(1)) print-$(2) 2> /dev/null | sed -n 's/^$(2): //p')
LIBERTY_slow = $(call flow_variable,aperture,SLOW_LIB_FILES)
LIBERTY_fast = $(call flow_variable,aperture,FAST_LIB_FILES)
CHECK_LEFS = $(call flow_variable,aperture,SC_LEF) $(call flow_variable,aperture,ADDITIONAL_LEFS)

# The constraints read CORE_PERIOD_PS from the environment, which a make variable does not reach by itself.
FLAT_INPUTS = TOP=eqc_top PARTITION=eqc_aperture TOP_NETLIST=$(CHECK_TOP).v TOP_SPEF=$(CHECK_TOP).spef \
  PARTITION_NETLIST=$(CHECK_PARTITION).v PARTITION_SPEF=$(CHECK_PARTITION).spef SDC=constraints/eqc_top.sdc \
  CORE_PERIOD_PS=$(CORE_PERIOD_PS)
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# flat timing across both levels, one session for each mode and corner
.PHONY: signoff-flat-timing
signoff-flat-timing:
	@failed=0; \
	for session in $(FLAT_SESSIONS); do $(MAKE) --no-print-directory flat-session-$$session || failed=$$((failed + 1)); done; \
	test $$failed -eq 0

flat-session-%:
	mkdir -p $(CHECKS)/flat/$*
	$(FLAT_INPUTS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  LIBERTY='$(LIBERTY_$(word 2,$(subst _, ,$*)))' OUT=$(CHECKS)/flat/$* \
	  $(TIMER) signoff/scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat/$*/session.log

# stations, routed length by layer and flat slack of every leg, from the routed DEFs and the flat timing
# sessions; LEG_TABLE_RUN names the run that made the layouts
LEG_TABLE_RUN ?= unrecorded
LEG_TABLE = python3 signoff/scripts/leg_table.py --top eqc_top --partition eqc_aperture \
  --top-netlist $(CHECK_TOP).v --partition-netlist $(CHECK_PARTITION).v \
  --partition-def $(CHECK_PARTITION).def --lef $(CHECK_LEFS) \
  --setup $(CHECKS)/flat/func_slow/registers.tsv \
  --hold $(CHECKS)/flat/func_slow/registers.tsv $(CHECKS)/flat/func_fast/registers.tsv \
  --run '$(LEG_TABLE_RUN)' --period-ps $(CORE_PERIOD_PS)

# release 1.0 and grade G11 write pages of the documents, revision 2 a table under build
LEG_TABLE_OUTPUT_base := doc/leg_table.rst
LEG_TABLE_OUTPUT_e1 = $(CHECKS)/leg_table.rst
LEG_TABLE_OUTPUT_g11 := doc/leg_table_g11.rst
LEG_TABLE_REMAKE_g11 := --remake 'make GRADE=g11 signoff-leg-table'
LEG_TABLE_OUTPUT_g11s := doc/leg_table_g11s.rst
LEG_TABLE_REMAKE_g11s := --remake 'make GRADE=g11s signoff-leg-table'
LEG_TABLE_OUTPUT_r3 := doc/leg_table_r3.rst
LEG_TABLE_REMAKE_r3 := --remake 'make GRADE=r3 signoff-leg-table'

.PHONY: signoff-leg-table
signoff-leg-table:
	mkdir -p $(CHECKS)
	$(LEG_TABLE) --top-def $(CHECK_TOP).def --output $(LEG_TABLE_OUTPUT_$(CHECK_VARIANT)) \
	  $(LEG_TABLE_REMAKE_$(CHECK_VARIANT))

# Change E1 must leave every leg as released in release 1.0: the same stations, registers and routed wire on
# each layer, and the same flat slack within LEG_SLACK_TOLERANCE_PS. An ECO extracts the top again, which can
# move a leg's slack a little without any change to the leg.
LEG_SLACK_TOLERANCE_PS := 1.0
LEG_REFERENCE_e1 := doc/leg_table.rst
LEG_COMPARE = python3 signoff/scripts/leg_compare.py --reference $(or $(LEG_REFERENCE_$(CHECK_VARIANT)),doc/leg_table.rst) \
  --slack-tolerance-ps $(LEG_SLACK_TOLERANCE_PS)

.PHONY: signoff-leg-changes
signoff-leg-changes:
	@test -n "$(LEG_REFERENCE_$(CHECK_VARIANT))" || \
	  { echo "leg changes: cannot run: $(CHECK_VARIANT) has no reference, give CHECK_VARIANT=e1"; exit 1; }
	$(LEG_COMPARE) --table $(CHECKS)/leg_table.rst --sources $(CHECK_TOP).def $(CHECK_TOP).v \
	  $(CHECK_PARTITION).def $(CHECK_PARTITION).v $(CHECKS)/flat/func_slow/registers.tsv $(CHECKS)/flat/func_fast/registers.tsv

# The comparison must refuse a table in which one leg has gained a station, one has moved from M7 to M8,
# and one has lost setup slack just beyond the tolerance. A hold slack moved just within it must pass.
.PHONY: signoff-leg-changes-fails
signoff-leg-changes-fails:
	mkdir -p $(CHECKS)
	awk -v tolerance=$(LEG_SLACK_TOLERANCE_PS) ' \
	  /^   \* - / { field = 0; row = $$3 } \
	  /^   \* - |^     - / { field++ } \
	  field == 2 { row = row " " $$2 } \
	  row == "``spec_*`` ``u_ap2``" && field == 4 { sub(/3$$/, "4") } \
	  row == "``err_*`` ``u_ap5``" && field == 6 { sub(/M7 /, "M8 ") } \
	  row == "``spec_*`` ``u_ap6``" && field == 10 { $$0 = sprintf("     - %.1f", $$2 - tolerance - 0.2) } \
	  row == "``spec_*`` ``u_ap7``" && field == 11 { $$0 = sprintf("     - %.1f", $$2 + tolerance - 0.2) } \
	  { print }' doc/leg_table.rst > $(CHECKS)/changed_legs.rst
	! cmp -s doc/leg_table.rst $(CHECKS)/changed_legs.rst
	! $(LEG_COMPARE) --table $(CHECKS)/changed_legs.rst > $(CHECKS)/changed_legs.log
	grep -E '^leg changes: spec_\* u_ap2: stations 4, released 3$$' $(CHECKS)/changed_legs.log
	grep -E '^leg changes: err_\* u_ap5: wire in the top M8 [0-9]+, .* released M7 ' $(CHECKS)/changed_legs.log
	grep -E '^leg changes: spec_\* u_ap6: setup slack .* \(-[0-9.]+, tolerance ' $(CHECKS)/changed_legs.log
	! grep -E '^leg changes: .*u_ap7' $(CHECKS)/changed_legs.log
	grep -E '^leg changes: FAIL, 16 legs' $(CHECKS)/changed_legs.log

# the table must refuse a top whose first spectrum bit of u_ap0 has lost its routing
.PHONY: signoff-leg-table-fails
signoff-leg-table-fails:
	mkdir -p $(CHECKS)
	awk '/\( u_ap0 spec_data\[0\] \)/ { hit = 1 } \
	  hit && /^ *\+ ROUTED/ { skip = 1 } \
	  skip { if (/;[ ]*$$/) { print "      ;"; skip = 0; hit = 0 }; next } \
	  hit && /;[ ]*$$/ { hit = 0 } \
	  { print }' $(CHECK_TOP).def > $(CHECKS)/unrouted_leg.def
	! cmp -s $(CHECK_TOP).def $(CHECKS)/unrouted_leg.def
	! $(LEG_TABLE) --top-def $(CHECKS)/unrouted_leg.def --output $(CHECKS)/unrouted_leg.rst > $(CHECKS)/unrouted_leg.log
	grep -E "^leg table: cannot run: .* holds no routing for 1 of the legs' nets: .*\(u_ap0\.spec_data\[0\]\)" \
	  $(CHECKS)/unrouted_leg.log

# skew and insertion delay across both levels, from the flat timing sessions
.PHONY: signoff-clock-skew
signoff-clock-skew:
	python3 signoff/scripts/clock_skew.py --limit-ps $(SKEW_PS) --period-ps $(CORE_PERIOD_PS) \
	  --sources $(CHECK_TOP).v $(CHECK_TOP).spef $(CHECK_PARTITION).v $(CHECK_PARTITION).spef \
	  --sessions $(FLAT_SESSIONS:%=$(CHECKS)/flat/%/registers.tsv)

# Pin table of both levels against release 1.0's final DEFs: names, edges, directions, layers, positions and
# sizes, the order along every edge, and the supply straps.
RELEASE_PARTITION_RESULTS := $(PARTITION_RESULTS_base)
RELEASE_TOP_RESULTS := $(TOP_RESULTS_base)
PIN_TABLE = python3 signoff/scripts/pin_table.py --grade $(CHECK_VARIANT)
PIN_TABLE_TOP = --level top $(RELEASE_TOP_RESULTS)/6_final.def $(CHECK_TOP).def

.PHONY: signoff-pin-table signoff-pin-table-fails
signoff-pin-table:
	@test $(CHECK_VARIANT) != base || { echo "pin table: cannot run: release 1.0 is the reference"; exit 1; }
	$(PIN_TABLE) --level partition $(RELEASE_PARTITION_RESULTS)/6_final.def $(CHECK_PARTITION).def $(PIN_TABLE_TOP)

# the comparison must refuse a partition whose pin smp_i[3] has moved 0.288 um east, between its neighbours
signoff-pin-table-fails:
	mkdir -p $(CHECKS)/pin_table
	awk '/^ +- smp_i\[3\] \+ NET / { pin = 1 } \
	  pin && /\+ (FIXED|PLACED) \(/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 288; break }; pin = 0 } \
	  { print }' $(CHECK_PARTITION).def > $(CHECKS)/pin_table/moved_pin.def
	! cmp -s $(CHECK_PARTITION).def $(CHECKS)/pin_table/moved_pin.def
	! $(PIN_TABLE) --level partition $(RELEASE_PARTITION_RESULTS)/6_final.def $(CHECKS)/pin_table/moved_pin.def \
	  $(PIN_TABLE_TOP) > $(CHECKS)/pin_table/moved_pin.log
	grep -E '^pin table: eqc_aperture: pin smp_i\[3\]: north edge, in, M[0-9]+ at .*; released north edge, in, ' \
	  $(CHECKS)/pin_table/moved_pin.log
	grep -E "^pin table: eqc_aperture: .* differ from release 1.0's in 1 place$$" $(CHECKS)/pin_table/moved_pin.log
	grep -E "^pin table: eqc_top: .* equal release 1.0's$$" $(CHECKS)/pin_table/moved_pin.log
	grep -x 'pin table: FAIL' $(CHECKS)/pin_table/moved_pin.log

# Every check that takes the grade's period must refuse inputs of the other grade's: flat timing the
# constraints with the core period pinned to it, clock skew and the leg table a session timed at it, and the
# threshold mix the other grade's partition layout.
REFUSED_PERIOD = clk $(if $(1),$(1) )$(OTHER_PERIOD_PS).0 ps.*, the grade's period is $(CORE_PERIOD_PS).0 ps$$

.PHONY: signoff-period-fails
signoff-period-fails:
	rm -rf $(CHECKS)/other_period/flat
	mkdir -p $(CHECKS)/other_period/flat/func_slow
	sed -E 's/^set core_period .*/set core_period $(OTHER_PERIOD_PS).0/' constraints/eqc_top.sdc \
	  > $(CHECKS)/other_period/pinned.sdc
	! cmp -s constraints/eqc_top.sdc $(CHECKS)/other_period/pinned.sdc
	! $(FLAT_INPUTS) SDC=$(CHECKS)/other_period/pinned.sdc MODE=func CORNER=slow LIBERTY='$(LIBERTY_slow)' \
	  OUT=$(CHECKS)/other_period/flat/pinned $(TIMER) signoff/scripts/flat_timing.tcl \
	  > $(CHECKS)/other_period/pinned.log
	grep -E "^flat timing func slow: cannot run: the constraints give $(call REFUSED_PERIOD)" \
	  $(CHECKS)/other_period/pinned.log
	$(FLAT_INPUTS) CORE_PERIOD_PS=$(OTHER_PERIOD_PS) MODE=func CORNER=slow LIBERTY='$(LIBERTY_slow)' \
	  OUT=$(CHECKS)/other_period/flat/func_slow $(TIMER) signoff/scripts/flat_timing.tcl \
	  > $(CHECKS)/other_period/flat/func_slow/session.log || true
	awk -F '\t' '$$1 == "clk" && $$2 == $(OTHER_PERIOD_PS) { found = 1 } END { exit !found }' \
	  $(CHECKS)/other_period/flat/func_slow/clocks.tsv
	! python3 signoff/scripts/clock_skew.py --limit-ps $(SKEW_PS) --period-ps $(CORE_PERIOD_PS) \
	  --sources $(CHECK_TOP).v --sessions $(CHECKS)/other_period/flat/func_slow/registers.tsv \
	  > $(CHECKS)/other_period/skew.log
	grep -E "^clock skew: cannot run: func_slow timed $(call REFUSED_PERIOD,at)" $(CHECKS)/other_period/skew.log
	! $(LEG_TABLE) --setup $(CHECKS)/other_period/flat/func_slow/registers.tsv \
	  --hold $(CHECKS)/other_period/flat/func_slow/registers.tsv --top-def $(CHECK_TOP).def \
	  --output $(CHECKS)/other_period/leg_table.rst > $(CHECKS)/other_period/leg_table.log
	grep -E "^leg table: cannot run: .*clocks.tsv gives $(call REFUSED_PERIOD)" $(CHECKS)/other_period/leg_table.log
	test ! -e $(CHECKS)/other_period/leg_table.rst
	! python3 signoff/scripts/threshold_mix.py --limit-pct $(SLVT_PCT) --period-ps $(CORE_PERIOD_PS) \
	  --netlist partition $(PARTITION_RESULTS_$(OTHER_GRADE))/6_final.v \
	  --constraints partition $(PARTITION_RESULTS_$(OTHER_GRADE))/6_final.sdc \
	  > $(CHECKS)/other_period/threshold_mix.log
	grep -E "^threshold mix: cannot run: the partition layout was built with $(call REFUSED_PERIOD,at)" \
	  $(CHECKS)/other_period/threshold_mix.log

# partition utilization and the channels between the partitions
.PHONY: signoff-partition-floorplan
signoff-partition-floorplan:
	python3 signoff/scripts/partition_floorplan.py --partition eqc_aperture --top-def $(CHECK_TOP).def \
	  --partition-def $(CHECK_PARTITION).def --partition-config $(APERTURE_CONFIG) --lef $(CHECK_LEFS) \
	  --utilization-pct $(UTILIZATION_PCT) --tolerance-pct $(UTILIZATION_TOLERANCE_PCT) --channel-um $(CHANNEL_UM)

# SLVT share of the cells at each level, on layouts that the flow built at the grade's period
.PHONY: signoff-threshold-mix
signoff-threshold-mix:
	python3 signoff/scripts/threshold_mix.py --limit-pct $(SLVT_PCT) --period-ps $(CORE_PERIOD_PS) \
	  --netlist partition $(CHECK_PARTITION).v --netlist top $(CHECK_TOP).v \
	  --constraints partition $(CHECK_PARTITION).sdc --constraints top $(CHECK_TOP).sdc

# Standard-cell power of the idle run against the workload, each in the window that the testbench
# prints. The RTL's register bits are carried onto the netlists' register outputs by name.
POWER_SOURCES = $(filter %_pkg.sv,$(CHECK_RTL)) $(filter-out %_pkg.sv,$(CHECK_RTL)) \
  $(addprefix $(CHECK_SOURCES)/tb/,eqc_tb_pkg.sv eqc_tb.sv) tests/power_dump.sv

.PHONY: signoff-idle-power
signoff-idle-power: $(CHECK_SOURCE_TARGET)
	for file in $(CHECK_TOP).v $(CHECK_TOP).spef $(CHECK_PARTITION).v $(CHECK_PARTITION).spef; do \
	  test -r $$file || { echo "idle power: cannot read $$file"; exit 1; }; done
	mkdir -p $(CHECKS)/power
	rm -f $(CHECKS)/power/workload.clock $(CHECKS)/power/idle.clock
	for pair in workload:steady idle:idle; do \
	  run=$${pair%:*}; window=$${pair#*:}; \
	  $(RTL_DUMP_SIM) $(POWER_SOURCES) --top power_dump +test=$$run +case_dir=$(CHECK_SOURCES)/tests/cases \
	    +period_ns=$(CORE_PERIOD_NS) +vcd=$(CHECKS)/power/$$run.rtl.vcd \
	    > $(CHECKS)/power/$$run.log 2>&1 || { cat $(CHECKS)/power/$$run.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(CHECKS)/power/$$run.log || { echo "the $$run run did not pass"; exit 1; }; \
	  set -- $$(sed -n "s/^FIGURE $${window}_start_ns //p; s/^FIGURE $${window}_end_ns //p" $(CHECKS)/power/$$run.log); \
	  test $$# -eq 2 || { echo "the $$run run gave no window"; exit 1; }; \
	  python3 signoff/scripts/activity_names.py --top eqc_top --partition eqc_aperture \
	    --top-netlist $(CHECK_TOP).v --partition-netlist $(CHECK_PARTITION).v --lef $(CHECK_LEFS) \
	    --vcd $(CHECKS)/power/$$run.rtl.vcd --scope power_dump/bench/dut --begin-ns $$1 --end-ns $$2 \
	    --clock clk --output $(CHECKS)/power/$$run.vcd | tee $(CHECKS)/power/$$run.names.log || exit 1; \
	  sed -n 's/^activity names: clk period \([0-9.]*\) ps .*/\1/p' $(CHECKS)/power/$$run.names.log \
	    > $(CHECKS)/power/$$run.clock; \
	  rm $(CHECKS)/power/$$run.rtl.vcd; \
	done
	$(IDLE_POWER_INPUTS) OUT=$(CHECKS)/power $(TIMER) signoff/scripts/idle_power.tcl 2>&1 \
	  | tee $(CHECKS)/power/session.log

IDLE_POWER_INPUTS = $(FLAT_INPUTS) LIBERTY='$(LIBERTY_slow)' SCOPE=dut WORKLOAD_VCD=$(CHECKS)/power/workload.vcd \
  IDLE_VCD=$(CHECKS)/power/idle.vcd WORKLOAD_CLOCK_PS=$$(cat $(CHECKS)/power/workload.clock) \
  IDLE_CLOCK_PS=$$(cat $(CHECKS)/power/idle.clock) LIMIT_PCT=$(IDLE_POWER_PCT)

# The check must refuse this grade's runs against the constraints read at the other grade's period, for the
# power of the clock tree would then be taken at a clock that the runs did not have.
.PHONY: signoff-idle-power-fails
signoff-idle-power-fails:
	mkdir -p $(CHECKS)/other_period/power
	! $(IDLE_POWER_INPUTS) CORE_PERIOD_PS=$(OTHER_PERIOD_PS) OUT=$(CHECKS)/other_period/power \
	  $(TIMER) signoff/scripts/idle_power.tcl > $(CHECKS)/other_period/power.log 2>&1
	grep -E '^idle power: clk at $(OTHER_PERIOD_PS).0 ps in the constraints' $(CHECKS)/other_period/power.log
	grep -E "^idle power: FAIL, the workload run's clock is not the constraints' clock$$" \
	  $(CHECKS)/other_period/power.log

# Each scan chain's flip-flops by the clock port that their clock pin is traced back to, from the netlists.
# A chain that mixes clk and reg_clk fails, and so does a chain that differs from the chain lists.
CHAIN_CLOCKS = python3 signoff/scripts/chain_clocks.py --top eqc_top --partition eqc_aperture \
  --partition-netlist $(CHECK_PARTITION).v --lef $(CHECK_LEFS) --top-chains $(CHECK_TOP_CHAINS) \
  --partition-chains $(APERTURE_RESULTS)/scan_chains.txt

.PHONY: signoff-chain-clocks
signoff-chain-clocks:
	mkdir -p $(CHECKS)/scan
	$(CHAIN_CLOCKS) --top-netlist $(CHECK_TOP).v --output $(CHECKS)/scan/chain_clocks.txt

# a copy of the top's netlist, file $(1), in which the first flip-flop of the first clk chain takes the clock
# of the first flip-flop of the reg_clk chain
define mixed_clock_netlist
first_on() { awk -v clock=$$1 '$$1 == "chain" { take = ($$3 == clock) } take && /^ / { gsub(/\\/, ""); print $$1; exit }' \
  $(CHECK_TOP_CHAINS); }; \
moved=$$(first_on clk) && donor=$$(first_on reg_clk) && test -n "$$moved" && test -n "$$donor" && \
awk -v moved="$$moved" -v donor="$$donor" ' \
  NR == FNR { if (index($$0, "\\" donor " ") && match($$0, /\.CLK\([^)]*\)/)) clock = substr($$0, RSTART, RLENGTH); next } \
  clock != "" && index($$0, "\\" moved " ") { changed += sub(/\.CLK\([^)]*\)/, clock) } \
  { print } \
  END { exit changed != 1 }' $(CHECK_TOP).v $(CHECK_TOP).v > $(1)
endef

# the listing must refuse a clk chain that holds a reg_clk flip-flop
.PHONY: signoff-chain-clocks-fails
signoff-chain-clocks-fails:
	mkdir -p $(CHECKS)/scan
	$(call mixed_clock_netlist,$(CHECKS)/scan/mixed_clocks.v)
	! $(CHAIN_CLOCKS) --top-netlist $(CHECKS)/scan/mixed_clocks.v --output $(CHECKS)/scan/mixed_clocks.txt \
	  > $(CHECKS)/scan/mixed_clocks.log
	grep -E '^chain clocks: chain [0-9]+ mixes clocks \(clk [0-9]+, reg_clk 1\)' $(CHECKS)/scan/mixed_clocks.log

# A pattern through every scan chain of both levels in mode shift, on the netlists with the kit's cell models.
# Each chain is shifted on its own clock alone, in one run for each clock of the chain lists, so a flip-flop of
# the other clock holds its value and stops the pattern.
SCAN_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_CHAIN_LISTS = --top-chains $(CHECK_TOP_CHAINS) --partition-chains $(APERTURE_RESULTS)/scan_chains.txt --partitions 8
SCAN_TOP_NETLIST = $(CHECK_TOP).v
SCAN_OUT = $(CHECKS)/scan
SCAN_MODELS = $(addprefix $(CHECK_SOURCES)/rtl/models/,fakeregfile_32x46.sv fakeregfile_128x64.sv)

.PHONY: signoff-scan-shift
signoff-scan-shift: $(CHECK_SOURCE_TARGET)
	for file in $(SCAN_TOP_NETLIST) $(CHECK_PARTITION).v; do test -r $$file || { echo "scan shift: cannot read $$file"; exit 1; }; done
	mkdir -p $(SCAN_OUT)
	python3 signoff/scripts/cell_models.py --output $(SCAN_OUT)/cells.v $(SCAN_CELL_MODELS)
	clocks=$$(python3 signoff/scripts/scan_shift.py --log /dev/null $(SCAN_CHAIN_LISTS) --clocks) || { echo "$$clocks"; exit 1; }; \
	failed=0; \
	for clock in $$clocks; do \
	  cycles=$$(python3 signoff/scripts/scan_shift.py --log /dev/null $(SCAN_CHAIN_LISTS) --clock $$clock --cycles) && \
	  $(GATE_SIM) $(SCAN_OUT)/cells.v $(SCAN_MODELS) $(CHECK_PARTITION).v $(SCAN_TOP_NETLIST) tests/scan_shift_tb.sv \
	    --top scan_shift_tb +cycles=$$cycles +clock=$$clock > $(SCAN_OUT)/shift_$$clock.log 2>&1 || \
	    { tail -20 $(SCAN_OUT)/shift_$$clock.log; exit 1; }; \
	  python3 signoff/scripts/scan_shift.py --log $(SCAN_OUT)/shift_$$clock.log $(SCAN_CHAIN_LISTS) --clock $$clock || \
	    failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# the shift must refuse a clk chain that holds a reg_clk flip-flop, and still pass the reg_clk chain
.PHONY: signoff-scan-shift-fails
signoff-scan-shift-fails:
	mkdir -p $(CHECKS)/mixed_shift
	$(call mixed_clock_netlist,$(CHECKS)/mixed_shift/top.v)
	! $(MAKE) --no-print-directory signoff-scan-shift SCAN_TOP_NETLIST=$(CHECKS)/mixed_shift/top.v \
	  SCAN_OUT=$(CHECKS)/mixed_shift > $(CHECKS)/mixed_shift/check.log 2>&1
	grep -E '^scan shift: chain [0-9]+: the pattern never comes out whole' $(CHECKS)/mixed_shift/check.log
	grep -E '^scan shift: FAIL, [0-9]+ chains on clk$$' $(CHECKS)/mixed_shift/check.log
	grep -E '^scan shift: pass, [0-9]+ chains? on reg_clk$$' $(CHECKS)/mixed_shift/check.log

# Four-state reset run: no control output unknown after reset. G11's bench takes the grade's period, and
# its run fails unless the bench reports that period, since the unpatched bench runs at 1 ns whatever it
# is given.
.PHONY: signoff-xcheck
signoff-xcheck: $(CHECK_SOURCE_TARGET)
ifneq ($(filter g11 g11s r3,$(CHECK_VARIANT)),)
	mkdir -p $(CHECKS)
	XCHECK_PLUSARGS=+period_ns=$(CORE_PERIOD_NS) FOUR_STATE_SIM='$(FOUR_STATE_SIM)' SOURCES=$(CHECK_SOURCES) \
	  tests/xcheck.sh | tee $(CHECKS)/xcheck.log
	grep -qx 'xcheck passed at clk period $(CORE_PERIOD_PS) ps' $(CHECKS)/xcheck.log || \
	  { echo "xcheck: the run did not report clk at $(CORE_PERIOD_PS) ps"; exit 1; }
else
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' SOURCES=$(CHECK_SOURCES) tests/xcheck.sh
endif

# Every project check runs, and the last line counts them. Revision 2 also compares its legs with release
# 1.0, grade G11, its base with spare cells and revision 3 their pin tables, the base and revision 3 their
# spares, and revision 3 runs the register port's reset bench.
SIGNOFF_SCRIPTS_base := signoff-flat-timing signoff-leg-table signoff-clock-skew signoff-partition-floorplan \
  signoff-threshold-mix signoff-idle-power signoff-chain-clocks signoff-scan-shift signoff-xcheck
SIGNOFF_SCRIPTS_e1 := signoff-flat-timing signoff-leg-table signoff-leg-changes signoff-clock-skew \
  signoff-partition-floorplan signoff-threshold-mix signoff-idle-power signoff-chain-clocks signoff-scan-shift \
  signoff-xcheck
SIGNOFF_SCRIPTS_g11 := signoff-flat-timing signoff-leg-table signoff-clock-skew signoff-pin-table \
  signoff-partition-floorplan signoff-threshold-mix signoff-idle-power signoff-chain-clocks signoff-scan-shift \
  signoff-xcheck
SIGNOFF_SCRIPTS_g11s := $(SIGNOFF_SCRIPTS_g11) signoff-spares
SIGNOFF_SCRIPTS_r3 := $(SIGNOFF_SCRIPTS_g11) signoff-spares signoff-port-reset

.PHONY: signoff-scripts
signoff-scripts:
	@test -n "$(SIGNOFF_SCRIPTS_$(CHECK_VARIANT))" || { echo "project checks: none listed for $(CHECK_VARIANT)"; exit 1; }
	@echo "project checks of the layouts $(CHECK_VARIANT) with clk at $(CORE_PERIOD_PS) ps, into $(CHECKS)"; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_SCRIPTS_$(CHECK_VARIANT)); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of every level from the sources: release 1.0, change E1 on its routed top, both levels of grade
# G11 and of its base with spare cells, and revision 3's top with the register port's mend on that base's
# partition, each grade built and signed off by a make at its own GRADE. Each partition goes first, since its
# top's levels check needs its passing run on the same GDS. Every run and every set of project checks goes ahead after a
# failure, and the last line counts them. SIGNOFF_FLAGS (--release for a release) is given to every run.
SIGNOFF_LEVELS := eqc_aperture:8:base eqc_top:12:base eqc_top_e1:12:base eqc_aperture_g11:8:g11 eqc_top_g11:12:g11 \
  eqc_aperture_g11s:8:g11s eqc_top_g11s:12:g11s eqc_top_r3:12:r3
SIGNOFF_CHECKS := base:base e1:base g11:g11 g11s:g11s r3:r3
SIGNOFF_FLAGS ?=

# Sign-off and hand-off are made at GRADE=base, whose folders are release 1.0's, and reach the other grades
# through makes of their own.
.PHONY: grade-base
grade-base:
	@test $(GRADE) = base || { echo "cannot run at GRADE=$(GRADE): give GRADE=base, which reaches every grade"; exit 1; }

# one sign-off run, of configuration SIGNOFF_LEVEL on SIGNOFF_JOBS threads
.PHONY: signoff-level
signoff-level:
	signoff run signoff/$(SIGNOFF_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_LEVEL)

.PHONY: g11-build g11s-build r3-build
g11-build:
	$(MAKE) --no-print-directory GRADE=g11 aperture-gds aperture-views top-gds g11-sources

g11s-build:
	$(MAKE) --no-print-directory GRADE=g11s aperture-gds aperture-views top-gds

# revision 3's top with the register port's mend, on the partition of G11's base
r3-build:
	$(MAKE) --no-print-directory GRADE=r3 top-gds r3-sources

.PHONY: signoff
signoff: grade-base aperture-gds aperture-views top-gds e1-finish e1-gds eco-sources g11-build g11s-build r3-build
	@passed=0; failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  set -- $${level//:/ }; \
	  if $(MAKE) --no-print-directory GRADE=$$3 signoff-level SIGNOFF_LEVEL=$$1 SIGNOFF_JOBS=$$2; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== sign-off of $$1 FAILED"; fi; \
	done; \
	for checks in $(SIGNOFF_CHECKS); do \
	  set -- $${checks//:/ }; \
	  if $(MAKE) --no-print-directory GRADE=$$2 signoff-scripts CHECK_VARIANT=$$1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== project checks of $$1 FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The top's views are written like the partition's, in mode func, each with the partition's view of its corner.
# They are redone whenever the database or the partition's views change.
$(TOP)/handoff_views.stamp: $(TOP)/finish.done FORCE
	$(call stamp,$@,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP)/views.stamp constraints/eqc_top.sdc \
	  flow/scripts/block_views.tcl)

$(TOP)/handoff_views.done: $(TOP)/handoff_views.stamp
	sed '/set_driving_cell/d' constraints/eqc_top.sdc > $(TOP_RESULTS)/eqc_top_views.sdc
	for corner in slow fast; do \
	  SIGNOFF_MODE=func $(call flow,top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner VIEW_SDC=$(CURDIR)/$(TOP_RESULTS)/eqc_top_views.sdc || exit 1; \
	done
	touch $@

$(TOP)/modes.stamp: $(TOP)/finish.done FORCE
	$(call stamp,$@,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP)/views.stamp constraints/eqc_top.sdc \
	  flow/scripts/mode_constraints.tcl)

$(TOP)/modes.done: $(TOP)/modes.stamp
	$(call mode_constraints,top,constraints/eqc_top.sdc)
	touch $@

.PHONY: top-handoff-views top-mode-sdc
top-handoff-views: $(TOP)/handoff_views.done
top-mode-sdc: $(TOP)/modes.done

# the same views of revision 2, from the ECO's database in flow variant e1
$(TOP)/e1_handoff_views.stamp: e1-finish FORCE
	$(call stamp,$@,$(E1_RESULTS)/6_final.odb $(E1_RESULTS)/6_final.spef $(TOP)/views.stamp constraints/eqc_top.sdc \
	  flow/scripts/block_views.tcl)

$(TOP)/e1_handoff_views.done: $(TOP)/e1_handoff_views.stamp
	sed '/set_driving_cell/d' constraints/eqc_top.sdc > $(E1_RESULTS)/eqc_top_views.sdc
	for corner in slow fast; do \
	  SIGNOFF_MODE=func $(call flow,top) FLOW_VARIANT=e1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner VIEW_SDC=$(CURDIR)/$(E1_RESULTS)/eqc_top_views.sdc || exit 1; \
	done
	touch $@

$(TOP)/e1_modes.stamp: e1-finish FORCE
	$(call stamp,$@,$(E1_RESULTS)/6_final.odb $(E1_RESULTS)/6_final.spef $(TOP)/views.stamp constraints/eqc_top.sdc \
	  flow/scripts/mode_constraints.tcl)

$(TOP)/e1_modes.done: $(TOP)/e1_modes.stamp
	$(call mode_constraints,top,constraints/eqc_top.sdc,FLOW_VARIANT=e1)
	touch $@

.PHONY: e1-handoff-views e1-mode-sdc
e1-handoff-views: $(TOP)/e1_handoff_views.done
e1-mode-sdc: $(TOP)/e1_modes.done

# Every view of both levels, from the databases that sign-off reads, with revision 2 of the top (change E1)
# beside release 1.0 under the name eqc_top_r2, both levels of grade G11 under names with _g11, both levels
# of G11's base with spare cells under names with _g11s, revision 3's top with the register port's mend as
# eqc_top_r3, and the spare inventory. HANDOFF_RUN names the run that made the layouts, HANDOFF_E1_RUN the
# run of the ECO, HANDOFF_G11_RUN that of grade G11, HANDOFF_G11S_RUN that of the base with spare cells and
# HANDOFF_R3_RUN that of revision 3's top.
HANDOFF := build/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_E1_RUN ?= unrecorded
HANDOFF_G11_RUN ?= unrecorded
HANDOFF_G11S_RUN ?= unrecorded
HANDOFF_R3_RUN ?= unrecorded
HANDOFF_E1_VIEWS := .lef _slow.lib _fast.lib _func.sdc _shift.sdc
HANDOFF_G11_PARTITION := $(PARTITION_RESULTS_g11)
HANDOFF_G11_TOP := $(TOP_RESULTS_g11)
HANDOFF_G11_PARTITION_VIEWS := .lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc
HANDOFF_G11_TOP_VIEWS := .lef _slow.lib _fast.lib _func.sdc _shift.sdc
HANDOFF_LAYOUT := .gds .v .spef
HANDOFF_FILES := eqc_top.gds eqc_aperture.gds eqc_top.lef eqc_aperture.lef eqc_top_slow.lib eqc_top_fast.lib \
  eqc_aperture_slow.lib eqc_aperture_typical.lib eqc_aperture_fast.lib eqc_top.v eqc_aperture.v eqc_top.spef \
  eqc_aperture.spef eqc_top_func.sdc eqc_top_shift.sdc eqc_aperture_func.sdc eqc_aperture_shift.sdc \
  eqc_top_r2.gds eqc_top_r2.v eqc_top_r2.spef $(HANDOFF_E1_VIEWS:%=eqc_top_r2%) \
  $(addprefix eqc_aperture_g11,$(HANDOFF_LAYOUT) $(HANDOFF_G11_PARTITION_VIEWS)) \
  $(addprefix eqc_top_g11,$(HANDOFF_LAYOUT) $(HANDOFF_G11_TOP_VIEWS)) \
  $(addprefix eqc_aperture_g11s,$(HANDOFF_LAYOUT) $(HANDOFF_G11_PARTITION_VIEWS)) \
  $(addprefix eqc_top_g11s,$(HANDOFF_LAYOUT) $(HANDOFF_G11_TOP_VIEWS)) \
  $(addprefix eqc_top_r3,$(HANDOFF_LAYOUT) $(HANDOFF_G11_TOP_VIEWS)) eqc_spares.rst
HANDOFF_G11S_PARTITION := $(PARTITION_RESULTS_g11s)
HANDOFF_G11S_TOP := $(TOP_RESULTS_g11s)
HANDOFF_R3_TOP := $(TOP_RESULTS_r3)
HANDOFF_RULE := ============================== ============ ================================================================

# the views of grade G11, each level's at the grade's period
.PHONY: g11-handoff-views
g11-handoff-views:
	$(MAKE) --no-print-directory GRADE=g11 aperture-gds aperture-views aperture-mode-sdc top-gds top-handoff-views \
	  top-mode-sdc

# the views of the base with spare cells at both levels, and of revision 3's top
.PHONY: g11s-handoff-views r3-handoff-views
g11s-handoff-views:
	$(MAKE) --no-print-directory GRADE=g11s aperture-gds aperture-views aperture-mode-sdc top-gds top-handoff-views \
	  top-mode-sdc

r3-handoff-views:
	$(MAKE) --no-print-directory GRADE=r3 top-gds top-handoff-views top-mode-sdc

.PHONY: handoff handoff-manifest
handoff: grade-base aperture-gds aperture-views top-gds top-handoff-views aperture-mode-sdc top-mode-sdc e1-finish \
  e1-gds e1-handoff-views e1-mode-sdc g11-handoff-views g11s-handoff-views r3-handoff-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/eqc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/eqc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/eqc_top.spef
	cp $(addprefix $(TOP_RESULTS)/,eqc_top.lef eqc_top_slow.lib eqc_top_fast.lib eqc_top_func.sdc eqc_top_shift.sdc) \
	  $(HANDOFF)
	cp $(APERTURE_RESULTS)/6_final.gds $(HANDOFF)/eqc_aperture.gds
	cp $(APERTURE_RESULTS)/6_final.v $(HANDOFF)/eqc_aperture.v
	cp $(APERTURE_RESULTS)/6_final.spef $(HANDOFF)/eqc_aperture.spef
	cp $(TOP_PARTITION_FILES) $(addprefix $(APERTURE_RESULTS)/,eqc_aperture_func.sdc eqc_aperture_shift.sdc) $(HANDOFF)
	cp $(E1_RESULTS)/6_final.gds $(HANDOFF)/eqc_top_r2.gds
	cp $(E1_RESULTS)/6_final.v $(HANDOFF)/eqc_top_r2.v
	cp $(E1_RESULTS)/6_final.spef $(HANDOFF)/eqc_top_r2.spef
	for view in $(HANDOFF_E1_VIEWS); do cp $(E1_RESULTS)/eqc_top$$view $(HANDOFF)/eqc_top_r2$$view || exit 1; done
	for view in $(HANDOFF_LAYOUT); do \
	  cp $(HANDOFF_G11_PARTITION)/6_final$$view $(HANDOFF)/eqc_aperture_g11$$view && \
	  cp $(HANDOFF_G11_TOP)/6_final$$view $(HANDOFF)/eqc_top_g11$$view || exit 1; \
	done
	for view in $(HANDOFF_G11_PARTITION_VIEWS); do \
	  cp $(HANDOFF_G11_PARTITION)/eqc_aperture$$view $(HANDOFF)/eqc_aperture_g11$$view || exit 1; done
	for view in $(HANDOFF_G11_TOP_VIEWS); do cp $(HANDOFF_G11_TOP)/eqc_top$$view $(HANDOFF)/eqc_top_g11$$view || exit 1; done
	for view in $(HANDOFF_LAYOUT); do \
	  cp $(HANDOFF_G11S_PARTITION)/6_final$$view $(HANDOFF)/eqc_aperture_g11s$$view && \
	  cp $(HANDOFF_G11S_TOP)/6_final$$view $(HANDOFF)/eqc_top_g11s$$view && \
	  cp $(HANDOFF_R3_TOP)/6_final$$view $(HANDOFF)/eqc_top_r3$$view || exit 1; \
	done
	for view in $(HANDOFF_G11_PARTITION_VIEWS); do \
	  cp $(HANDOFF_G11S_PARTITION)/eqc_aperture$$view $(HANDOFF)/eqc_aperture_g11s$$view || exit 1; done
	for view in $(HANDOFF_G11_TOP_VIEWS); do \
	  cp $(HANDOFF_G11S_TOP)/eqc_top$$view $(HANDOFF)/eqc_top_g11s$$view && \
	  cp $(HANDOFF_R3_TOP)/eqc_top$$view $(HANDOFF)/eqc_top_r3$$view || exit 1; \
	done
	cp doc/spare_inventory.rst $(HANDOFF)/eqc_spares.rst
	$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "hand-off: $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && { \
	  echo "Corvallis-EQC hand-off views"; \
	  echo; \
	  echo "Sources: commit $$commit$${changes:+, with uncommitted changes}"; \
	  echo "Layout: run $(HANDOFF_RUN)"; \
	  echo "Revision 2 (change E1, files eqc_top_r2): run $(HANDOFF_E1_RUN), on the top of release 1.0"; \
	  echo "Grade G11 (clk at $(CORE_PERIOD_PS_g11) ps, files eqc_aperture_g11 and eqc_top_g11): run $(HANDOFF_G11_RUN)," \
	    "both levels from revision 2's sources"; \
	  echo "G11's base with spare cells (files eqc_aperture_g11s and eqc_top_g11s): run $(HANDOFF_G11S_RUN)"; \
	  echo "Revision 3 with the register port's mend (files eqc_top_r3): run $(HANDOFF_R3_RUN), a layout of its own" \
	    "on the base's partition; spares listed in eqc_spares.rst"; \
	  echo; \
	  echo "$(HANDOFF_RULE)"; \
	  printf '%-30s %12s %s\n' file bytes sha256; \
	  echo "$(HANDOFF_RULE)"; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%-30s %12s %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum < $(HANDOFF)/$$file | cut -d ' ' -f 1); \
	  done; \
	  echo "$(HANDOFF_RULE)"; \
	} > $(HANDOFF)/MANIFEST.new && mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@echo "hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
include eco/e1.mk
include g11/g11.mk
-include e2/e2.mk
-include e2/bench.mk
-include r3/r3.mk
