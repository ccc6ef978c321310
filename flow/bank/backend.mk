# clock tree
# The tree is built of LVT buffers alone, to the slew that the constraints
# allow on clock paths. In LVT it is as fast as the top's tree and follows it
# from corner to corner, so that the bank's registers stay with the spine
# stations at both corners. The hook after it sets the SRAM clocks, stitches the chains
# again by clock, reads the constraints with the tree's arrivals and repairs
# setup and hold at both corners.
export PRE_CTS_TCL = $(BANK_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BANK_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = $(foreach size,2 4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
# The SRAMs are to be clocked about 40 ps ahead of the registers. The
# placement's wires put their clocks 3 to 8 ps later than extraction does.
export SRAM_CLOCK_AHEAD = 36
export SRAM_CLOCK_PLACEHOLDERS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
export SRAM_CLOCK_DRIVERS = $(foreach size,6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
# nine tenths of the constraints' limit on clock paths, the rest for routing
export SRAM_CLOCK_SLEW = 54
export SCAN_ARRIVAL_STEP = 4
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# global route
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt_post.tcl

# detailed route
# Fill and decap cells go in before the router, which then sees their metal.
export PRE_DETAIL_ROUTE_TCL = $(BANK_FLOW)/fill.tcl

# final database and DEF
export PRE_FINAL_REPORT_TCL = $(BANK_FLOW)/final_pre.tcl

# views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
