export PLATFORM = asap7
export DESIGN_NAME = eqc_top
export DESIGN_NICKNAME = eqc_top

# synthesis, with the partition as a hardened block
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/eqc_pkg.sv $(PROJECT_ROOT)/rtl/eqc_twiddle_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/eqc_*.sv)))
export SYNTH_BLACKBOXES = eqc_aperture
export SDC_FILE = $(PROJECT_ROOT)/constraints/eqc_top.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# The platform assigns its list after this file is read; DFFHQx4 has no scan twin, so it is barred here and
# the flip-flops map to DFFHQN, which the scan swap replaces by SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan: seven core chains and the register port's chain; the reset synchronizers' flip-flops are not scan cells
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_GROUPS = clk:32,33,34,35,36,37,38 reg_clk:39
export SCAN_SYNC_FIRST = *_sync.stage1*
export SCAN_OUTPUT_BUFFER = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# routing layers: M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan and placement, kept apart so that a change there does not redo the synthesis
include $(PROJECT_ROOT)/flow/top/layout.mk
