# Layout settings of gomelo_chip, from placement to fill

# Placement
export PLACE_DENSITY = 0.72
export POST_DETAIL_PLACE_TCL = $(GOMELO_ROOT)/flow/supplies.tcl

# Electrical repair in every stage with room for sign-off's maximum RC, which
# is 1.12 times the extraction rules' capacitance
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree: the kit's fanout limit of 8 binds the leaves too
export CTS_CLUSTER_SIZE = 8
# Mid-size buffers: with the largest ones the tree drew 40% of standard-cell power
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GOMELO_ROOT)/flow/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# Routing: diodes at the SRAM pins before global routing, decap before the
# router, and plain fill cells after it, since decap placed by the filler
# breaks Metal1 spacing
export PRE_GLOBAL_ROUTE_TCL = $(GOMELO_ROOT)/flow/macro_antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(GOMELO_ROOT)/flow/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
