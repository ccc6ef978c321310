TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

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
# the outline follows from the bank's size: a hub column and four bank
# pitches across, two bank rows and the spine up, inside a margin
BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BANK_LEF))
BANK_WIDTH := $(word 1,$(BANK_SIZE))
BANK_HEIGHT := $(word 2,$(BANK_SIZE))
export TOP_HUB_WIDTH = 30.24
export TOP_CHANNEL = 10.0
export TOP_SPINE_HEIGHT = 30.24
export TOP_APB_HEIGHT = 30.24
export TOP_PORT_BAND = 6.48
export TOP_STATION_MARGIN = 5.0
export TOP_MOUTH_REACH = 20.0
TOP_MARGIN_X = 1.08
TOP_MARGIN_Y = 2.16
TOP_CORE_WIDTH := $(shell echo "$(TOP_HUB_WIDTH) + 4 * $(BANK_WIDTH) + 3 * $(TOP_CHANNEL)" | bc)
TOP_CORE_HEIGHT := $(shell echo "2 * $(BANK_HEIGHT) + $(TOP_SPINE_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(shell echo "$(TOP_CORE_WIDTH) + 2 * $(TOP_MARGIN_X)" | bc) $(shell echo "$(TOP_CORE_HEIGHT) + 2 * $(TOP_MARGIN_Y)" | bc)
export CORE_AREA = $(TOP_MARGIN_X) $(TOP_MARGIN_Y) $(shell echo "$(TOP_CORE_WIDTH) + $(TOP_MARGIN_X)" | bc) $(shell echo "$(TOP_CORE_HEIGHT) + $(TOP_MARGIN_Y)" | bc)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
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
export PRE_RESIZE_TCL = $(TOP_FLOW)/release_regions.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
# the router's own settings for the spine repair
export TOP_REPAIR_SETTINGS = $(PROJECT_ROOT)/tools/top_repair.tcl
export TOP_PORT_SETTINGS = $(PROJECT_ROOT)/tools/top_ports.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree, routing and the final layout
include $(TOP_FLOW)/backend.mk
