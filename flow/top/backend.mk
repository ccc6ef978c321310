# clock tree
# The trees are built for the clock-path slew that the constraints limit, with
# clock wires priced as M5. The hook after them reads the constraints again,
# so that the port budgets follow the tree, and repairs setup and hold at
# both corners.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/rdr_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CTS_SETTINGS = $(PROJECT_ROOT)/tools/top_cts.tcl
# the hub's tap is fed back from this point of the clock trunk (um), through
# delay cells that trim it to the banks' mean arrival at both corners; with
# the spine's buses on their layers and the trunk's spacing rule, four cells
# keep flat timing's reference, which the banks' registers set, near the
# top's own
export CLOCK_HUB_RETURN = 275
export CLOCK_HUB_DELAY = 4
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export INGRESS_HOLD_EXTRA = 5
# chains are stitched again after the tree, leaf by leaf in steps of 4 ps of
# arrival, and the pclk chain keeps the command request last
export SCAN_ARRIVAL_STEP = 4
export SCAN_CHAIN_END = u_apb/command_request*
# routing added up to 6 ps to the placement's clock slew, so the tree's
# drivers aim 10 ps under the 60 ps clock-path limit
export CLOCK_SLEW_AIM = 50

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export TOP_ROUTE_SETTINGS = $(PROJECT_ROOT)/tools/top_route.tcl

# detailed route
# Fill and decap cells go in before the router, which then sees their metal.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/fill.tcl

# final layout, with the bank's own GDS merged in
BANK_GDS ?= $(PROJECT_ROOT)/build/bank/final/rdr_bank.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl

# typical corner, for the clock-pin slew
BANK_TYPICAL_LIB ?= $(BANK_VIEWS)/rdr_bank_typical.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_TYPICAL_LIB)
