# The tall outline of release 1.7: four rows of two banks on two spines,
# with the hub column at the west (design plan, section Tall outline). The
# layout runs the strip's flow with this folder's floorplan, clock, grid,
# routing and spare scripts; every other script is the strip's.
TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
STRIP_FLOW := $(PROJECT_ROOT)/flow/top

export DESIGN_NAME = rdr
export DESIGN_NICKNAME = rdr
export PLATFORM = asap7

# synthesis
# the netlist comes from the project's own synthesis step (TOP_NETLIST), with
# the banks as macros
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rdr_func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# bank views, one Liberty file for each corner
BANK_VIEWS ?= $(PROJECT_ROOT)/build/bank/views
BANK_LEF ?= $(BANK_VIEWS)/rdr_bank.lef
BANK_SLOW_LIB ?= $(BANK_VIEWS)/rdr_bank_slow.lib
BANK_FAST_LIB ?= $(BANK_VIEWS)/rdr_bank_fast.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# floorplan
# The outline follows from the bank's size: the hub column, two bank
# columns and the channel between them across; four bank rows, the two
# spines and the middle channel up, inside the strip's margins. The middle
# channel puts spine A's rows 356.4 um, 66 M8 pitches of 5.4 um, above spine
# B's, so that the strip's M8 straps lie over the supply pins of both spines.
BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BANK_LEF))
BANK_WIDTH := $(word 1,$(BANK_SIZE))
BANK_HEIGHT := $(word 2,$(BANK_SIZE))
# The hub column keeps the strip's 30.24 um. The plan allows 36 um for the
# trunks, but on the global routes the 25 to 50 gcell edges over the
# router's adjusted capacity all kept free tracks at 30.24 um, as the
# strip's 65 did, and a 36 um column gave as many.
export TOP_HUB_WIDTH = 30.24
export TOP_CHANNEL = 10.0
export TOP_SPINE_HEIGHT = 30.24
export TALL_MIDDLE_CHANNEL = 7.56
export TOP_APB_HEIGHT = 30.24
export TOP_PORT_BAND = 6.48
export TOP_STATION_MARGIN = 5.0
# The band of leg registers at mid-height reaches 30 um beyond the spine's
# rows on either side, against the strip's 20: at 20 the static drop on VSS
# reached 1.52% at the band's east edge, over the top's 1.5%.
export TOP_MOUTH_REACH = 30.0
TOP_MARGIN_X = 1.08
TOP_MARGIN_Y = 2.16
TOP_CORE_WIDTH := $(shell echo "$(TOP_HUB_WIDTH) + 2 * $(BANK_WIDTH) + $(TOP_CHANNEL)" | bc)
TOP_CORE_HEIGHT := $(shell echo "4 * $(BANK_HEIGHT) + 2 * $(TOP_SPINE_HEIGHT) + $(TALL_MIDDLE_CHANNEL)" | bc)
export DIE_AREA = 0 0 $(shell echo "$(TOP_CORE_WIDTH) + 2 * $(TOP_MARGIN_X)" | bc) $(shell echo "$(TOP_CORE_HEIGHT) + 2 * $(TOP_MARGIN_Y)" | bc)
export CORE_AREA = $(TOP_MARGIN_X) $(TOP_MARGIN_Y) $(shell echo "$(TOP_CORE_WIDTH) + $(TOP_MARGIN_X)" | bc) $(shell echo "$(TOP_CORE_HEIGHT) + $(TOP_MARGIN_Y)" | bc)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(STRIP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_banks.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(STRIP_FLOW)/release_regions.tcl
export POST_RESIZE_TCL = $(STRIP_FLOW)/place_repair.tcl
# the router's own settings for the spine repair
export TOP_REPAIR_SETTINGS = $(PROJECT_ROOT)/tools/top_repair.tcl
export TOP_PORT_SETTINGS = $(PROJECT_ROOT)/tools/top_ports.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree
# As in the strip, but the trunk forks in the hub column, north to spine A
# and south to spine B (flow/tall/clock_trunk.tcl), and the hub is fed back
# from the north branch's stage at position 0 through a return leg and
# CLOCK_HUB_DELAY delay cells.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(STRIP_FLOW)/cts_post.tcl
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/rdr_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CTS_SETTINGS = $(PROJECT_ROOT)/tools/top_cts.tcl
export CLOCK_HUB_DELAY = 4
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export INGRESS_HOLD_EXTRA = 5
export SCAN_ARRIVAL_STEP = 4
export SCAN_CHAIN_END = u_apb/command_request*
export CLOCK_SLEW_AIM = 50

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(STRIP_FLOW)/grt_post.tcl
export TOP_ROUTE_SETTINGS = $(PROJECT_ROOT)/tools/top_route.tcl

# detailed route
# Fill and decap cells go in before the router, which then sees their metal,
# and the request and response spine hops' nets, which the global routes
# kept on their planned layers, are opened to every routing layer for the
# router (the router's own setting), which can't route them held there.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/fill.tcl
export TALL_ROUTE_RELEASE = $(PROJECT_ROOT)/tools/tall_route_release.tcl

# final layout, with the bank's own GDS merged in
BANK_GDS ?= $(PROJECT_ROOT)/build/bank/final/rdr_bank.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export PRE_FINAL_REPORT_TCL = $(STRIP_FLOW)/final_pre.tcl

# typical corner, for the clock-pin slew
BANK_TYPICAL_LIB ?= $(BANK_VIEWS)/rdr_bank_typical.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_TYPICAL_LIB)
