export PLATFORM = asap7
export DESIGN_NAME = eqc_aperture
export DESIGN_NICKNAME = eqc_aperture

# synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/eqc_pkg.sv $(PROJECT_ROOT)/rtl/eqc_twiddle_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/eqc_*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/eqc_aperture.sdc
export TIMING_CONSTRAINTS = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Grade G11 maps at high effort. At 908 ps the default effort gave 2.9% more cell area than at 1000 ps and a
# routed utilization of 56.3%; high effort took 94 um2 off the netlist (doc/implementation.rst).
ifneq ($(filter g11 g11s,$(FLOW_VARIANT)),)
export SYNTH_EFFORT = high
endif

# The router's timer takes slower arcs of the AO and OA cells (up to 16 ps a cell) once a mode's case
# analysis is set than in the flow's reading, where scan_en is free. G11's repairs keep 25 ps of setup
# margin, so that the partition's paths meet 908 ps in mode func in the flat timing too (run g3).
ifneq ($(filter g11 g11s,$(FLOW_VARIANT)),)
export SETUP_SLACK_MARGIN = 25
endif

# The platform assigns its list after this file is read; DFFHQx4 has no scan twin, so it is barred here and
# the flip-flops map to DFFHQN, which the scan swap replaces by SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, sized in doc/implementation.rst
export DIE_AREA = 0 0 104.976 105.03
export CORE_AREA = 2.16 2.16 102.816 102.87
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/aperture/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(PROJECT_ROOT)/flow/aperture/pdn.tcl

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_GROUPS = clk:0,1,2,3
export SCAN_OUTPUT_BUFFER = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/aperture/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/placement_checks.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/export_placement.tcl
export PLACE_DENSITY = 0.62

# G11's base with spare cells: 24 clusters on a grid over the core, clear of the memories, their flip-flops
# behind the root clock gate (doc/implementation.rst)
ifeq ($(FLOW_VARIANT),g11s)
export SPARE_REGION = 2.16 2.16 102.816 102.87
export SPARE_GRID = 6 4
export SPARE_CLOCK_DRIVER = u_root_gate.u_icg
export SPARE_CLOCK_PIN = GCLK
export SPARE_GATE_FLAVOUR = L
export SPARE_FLOP_FLAVOUR = R
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/spare_placement.tcl
endif
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers: the partition keeps M7 and above free for the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree, routing and finishing, kept apart so that a change there restarts the flow at the clock tree
include $(PROJECT_ROOT)/flow/aperture/layout.mk
