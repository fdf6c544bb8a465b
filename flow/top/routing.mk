# clock tree
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/top/parasitics.tcl

# The tree takes its buffers in SLVT, which shortens the insertion delay that the top's flip-flops must match
# behind the partitions' own trees. Its skew is bounded, so that the builder spends none of it on timing.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(PROJECT_ROOT)/tools/repair_settings.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock_finish.tcl

# Timing is repaired only after the hook has rebuilt the port budgets on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# repair, at both corners
export HOLD_SLACK_MARGIN = 10

# finishing: the platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final_report.tcl

# The partition's layout is merged into the top's. Its register files are empty cells there, as in the
# partition's own stream.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
