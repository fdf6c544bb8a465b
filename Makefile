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

include tools/tools.mk

# the flow's make for level $(1), in build/$(1)
define flow
$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS)
endef

# A stage is redone when the content of its inputs changes: each stamp holds a digest of its inputs and is
# rewritten only when that digest changes.
define stamp
@mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

RTL := $(sort $(wildcard rtl/*.sv rtl/models/*.sv))
TOOLS := tools/tools.mk tools/synth.tcl

# partition
APERTURE := build/aperture
APERTURE_RESULTS := $(APERTURE)/results/asap7/eqc_aperture/base
APERTURE_LOGS := $(APERTURE)/logs/asap7/eqc_aperture/base
APERTURE_CONFIG := flow/aperture/config.mk

$(APERTURE)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL) constraints/eqc_aperture.sdc $(APERTURE_CONFIG) $(TOOLS))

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
	  flow/scripts/scan_stitch.tcl flow/scripts/placement_checks.tcl constraints/eqc_aperture.sdc)

$(APERTURE)/global_place.done: $(APERTURE)/global_place.stamp
	$(call flow,aperture) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(APERTURE)/place.stamp: $(APERTURE)/global_place.done FORCE
	$(call stamp,$@,$(APERTURE)/global_place.stamp flow/scripts/export_placement.tcl)

$(APERTURE)/place.done: $(APERTURE)/place.stamp
	$(call flow,aperture) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

.PHONY: aperture-synth aperture-floorplan aperture-global-place aperture-place
aperture-synth: $(APERTURE)/synth.done
aperture-floorplan: $(APERTURE)/floorplan.done
aperture-global-place: $(APERTURE)/global_place.done
aperture-place: $(APERTURE)/place.done

# top
TOP := build/top
TOP_RESULTS := $(TOP)/results/asap7/eqc_top/base
TOP_LOGS := $(TOP)/logs/asap7/eqc_top/base
TOP_CONFIG := flow/top/config.mk

$(TOP)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL) constraints/eqc_top.sdc $(TOP_CONFIG) $(TOOLS))

$(TOP)/synth.done: $(TOP)/synth.stamp
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	$(call synthesize,top) 2>&1 | tee $(TOP_LOGS)/1_2_synth.log
	cp constraints/eqc_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	touch $@

.PHONY: top-synth
top-synth: $(TOP)/synth.done

.PHONY: synth floorplan global-place place
synth: aperture-synth top-synth
floorplan: aperture-floorplan
global-place: aperture-global-place
place: aperture-place

# checks
.PHONY: aperture-equivalence aperture-early top-early check-floorplan check-floorplan-fails
aperture-equivalence: $(APERTURE)/place.done
	$(call equivalence,aperture,$(APERTURE_RESULTS)/3_place.v,eqc_aperture)

aperture-early: $(APERTURE)/place.done
	signoff run signoff/eqc_aperture.toml -j $(NUM_CORES) --early $(APERTURE_RESULTS)/3_place.def

top-early: $(TOP)/synth.done
	signoff run signoff/eqc_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v

FLOORPLAN_CHECK = $(VIEWER) -no_init -no_splash -exit tests/check_floorplan.tcl

check-floorplan: $(APERTURE)/place.done
	DEF=$(APERTURE_RESULTS)/3_place.def CONFIG=$(APERTURE_CONFIG) $(FLOORPLAN_CHECK)

# the check must refuse a layout whose west weight macro has lost its mirroring
check-floorplan-fails: $(APERTURE)/place.done
	sed -E '/fakeregfile_32x46/ s/ FN / N /' $(APERTURE_RESULTS)/3_place.def > $(APERTURE)/unmirrored.def
	! DEF=$(APERTURE)/unmirrored.def CONFIG=$(APERTURE_CONFIG) $(FLOORPLAN_CHECK) > $(APERTURE)/unmirrored.log
	grep -E '^macro +FAIL .*even' $(APERTURE)/unmirrored.log

# picture of the placed partition
.PHONY: aperture-picture
aperture-picture: $(APERTURE)/place.done
	QT_QPA_PLATFORM=offscreen DEF=$(APERTURE_RESULTS)/3_place.def IMAGE=$(APERTURE)/placement.png \
	  $(VIEWER) -no_init -no_splash -exit flow/scripts/picture.tcl

# tools that no package provides must be installed already
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# sign-off's checks of the sources and the testbench
.PHONY: aperture-design top-design
aperture-design:
	signoff run signoff/eqc_aperture.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/eqc_aperture.design

top-design:
	signoff run signoff/eqc_top.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/eqc_top.design

# continuous integration: every step runs, and the last line counts them
CI_STEPS := check-tools aperture-design top-design aperture-place aperture-equivalence aperture-early top-early \
  check-floorplan check-floorplan-fails

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean FORCE
clean:
	rm -rf build/aperture build/top build/signoff
FORCE:
