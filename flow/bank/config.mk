BANK_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME = rdr_bank
export DESIGN_NICKNAME = rdr_bank
export PLATFORM = asap7

# synthesis
# The netlist comes from the project's own synthesis step (BANK_NETLIST).
export SYNTH_NETLIST_FILES = $(BANK_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rdr_bank.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# corners, with the SRAMs' typical view in both
BANK_MACROS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline follows from the placed cell count at 53% utilization, and the
# core keeps four rows clear of the edge.
export DIE_AREA = 0 0 159.300 159.300
export CORE_AREA = 1.080 1.080 158.220 158.220
export BANK_CHANNEL = 19.008
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(BANK_FLOW)/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, routing and views
include $(BANK_FLOW)/backend.mk
