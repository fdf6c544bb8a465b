# the routed partition's abstract and timing views
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/aperture/results/asap7/eqc_aperture/base
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/eqc_aperture.lef
SLOW_LIB_FILES += $(PARTITION_VIEWS)/eqc_aperture_slow.lib
FAST_LIB_FILES += $(PARTITION_VIEWS)/eqc_aperture_fast.lib

# floorplan, sized in doc/implementation.rst
export DIE_AREA = 0 0 454.032 253.26
export CORE_AREA = 2.16 0.54 451.872 252.72
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn.tcl

# placement; the checks read the constraints once more
export TIMING_CONSTRAINTS = $(SDC_FILE)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/top/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/placement_checks.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/export_placement.tcl
export PLACE_DENSITY = 0.65

# G11's base with spare cells and revision 3's top: 34 clusters on a grid over the spine and two more around
# each of the register bank, its port and the slicer, their flip-flops on the ungated core clock
# (doc/implementation.rst)
ifneq ($(filter g11s r3,$(FLOW_VARIANT)),)
export SPARE_REGION = 2.16 109.08 451.872 144.18
export SPARE_GRID = 17 2
export SPARE_NEAR = u_regs. 2 u_reg_port. 2 u_slicer. 2
export SPARE_NEAR_UM = 20
export SPARE_CLOCK_DRIVER = clk
export SPARE_GATE_FLAVOUR = L
export SPARE_FLOP_FLAVOUR = R
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/spare_placement.tcl
endif

# revision 3's port takes rst_n into u_core_state, a synchronizer of scan flip-flops
ifeq ($(FLOW_VARIANT),r3)
export SCAN_SYNC_FIRST = *_sync.stage1* u_core_state.stage1*
endif

# routing layers and their adjustments, which the placer reads too
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/top/fastroute.tcl

# clock tree, routing and finishing, kept apart so that a change there restarts the flow at the clock tree
include $(PROJECT_ROOT)/flow/top/routing.mk
