# clock tree
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/aperture/parasitics.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/aperture/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/aperture/clock_finish.tcl

# The tree takes its buffers in SLVT: in RVT its four levels took 190 ps of the insertion delay at the slow
# corner, which the top's flip-flops must match behind the partition's clock pin.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx24_ASAP7_75t_SL

# Timing is repaired only after the hook has rebuilt the port budgets on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# repair, at both corners
export HOLD_SLACK_MARGIN = 10

# detailed routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/aperture/route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/aperture/route_finish.tcl
