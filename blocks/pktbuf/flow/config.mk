# ORFS settings of the pktbuf block (ASAP7)

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BLOCK_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM    = asap7
export DESIGN_NAME ?= pktbuf

# Design
export PKTBUF_RTL      ?= $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export VERILOG_FILES    = $(PKTBUF_RTL)
export SDC_FILE         = $(FLOW_DIR)/pktbuf.sdc
export PKTBUF_FLOW      = $(FLOW_DIR)
export PKTBUF_SDC       = $(SDC_FILE)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Cells and corners
# The first Vt named gives the flops and the clock buffers. The platform maps at its fast corner unless told, so
# synthesis gets the slow one, and every later step repairs at both.
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Adders are built from plain gates rather than the platform's full-adder cells, which time worse at this size.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# Floorplan
# 58% before the tree, hold buffers and repair ends near 65%. The aspect ratio leaves room for three SRAMs a column.
ifeq ($(CORE_AREA),)
export CORE_UTILIZATION   = 58
export CORE_ASPECT_RATIO  = 0.92
export CORE_MARGIN        = 2
endif
export MACRO_PLACE_HALO    = 6 6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Placement
# Slew is repaired to 20% under the limit: estimated parasitics left a 109-sink net 9% over it after routing.
export PLACE_DENSITY_LB_ADDON = 0.12
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SLEW_MARGIN = 20

# Clock tree and timing repair
# Repair after the tree runs in post_cts.tcl, once the port budgets can count from the tree's mean arrival.
# The hold margin (ps) covers the difference between the flow's timing and sign-off's extraction.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Finishing
# Stage reports are skipped; the hooks print the slack of each corner into the stage logs instead.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export SKIP_REPORT_METRICS  = 1
