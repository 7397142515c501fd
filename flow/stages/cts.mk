# Clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)
export PRE_CTS_TCL = $(FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05


# The stock metrics reports take minutes a stage at this size; the stage reports replace them.
export SKIP_REPORT_METRICS = 1
