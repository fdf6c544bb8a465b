# tool names and the commands the Makefile runs through them

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
VIEWER ?= openroad
SIGNOFF_SDC_DIR ?= /opt/signoff
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(VIEWER) signoff

# place and route in the flow's stages
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)

# synthesis under the flow's variables for level $(1), through the flow's script runner
define synthesize
$(call flow,$(1)) run-yosys YOSYS_EXE=$(GATESYN) RUN_YOSYS_ARGS=$(CURDIR)/tools/synth.tcl \
  SYNTH_STAGES_DIR=$(CURDIR)/build/$(1)$(GRADE_SUFFIX)/synth_stages SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)
endef

# equivalence of netlist $(2), of level $(1) and module $(3), against the rtl, in build/$(1)$(GRADE_SUFFIX)/equivalence
define equivalence
libraries=$$($(call flow,$(1)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
sources=$$($(call flow,$(1)) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p'); \
tools/equivalence.sh $(3) $(2) build/$(1)$(GRADE_SUFFIX)/equivalence build/$(1)$(GRADE_SUFFIX)/synth_stages $$libraries -- $$sources
endef

# the project's own checks: timing and power sessions in OpenROAD's Tcl, and simulations
TIMER = $(LAYPNR) -threads $(NUM_CORES) -exit
FOUR_STATE_SIM = $(POPPY) sim --threads $(NUM_CORES)
GATE_SIM = $(POPPY) sim --threads $(NUM_CORES) -nospecify

# an RTL run whose VCD also holds the memories and delay lines, which are unpacked arrays
RTL_DUMP_SIM = $(POPPY) sim --threads $(NUM_CORES) +vcd_arrays
