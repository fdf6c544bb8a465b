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

# routing layers and their adjustments, which the placer reads too
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/top/fastroute.tcl

# clock tree, routing and finishing, kept apart so that a change there restarts the flow at the clock tree
include $(PROJECT_ROOT)/flow/top/routing.mk
