# ORFS settings of the macarray block (IHP SG13G2)

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BLOCK_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = macarray

# Design
export MACARRAY_RTL    ?= $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export VERILOG_FILES    = $(MACARRAY_RTL)
export SDC_FILE         = $(FLOW_DIR)/macarray.sdc
export MACARRAY_FLOW    = $(FLOW_DIR)
export MACARRAY_SDC     = $(SDC_FILE)
export SRAM             = RM_IHPSG13_1P_1024x16_c2_bm_bist
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS   = $(PLATFORM_DIR)/gds/$(SRAM).gds

# SRAM timing views
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, which stops
# repair (RSZ-0169). The flow reads run-time copies with the 64 fF that the load tables reach, made by macarray.mk.
export MACARRAY_VIEWS  ?= $(abspath $(BLOCK_DIR)/../../build/macarray/views)
export SRAM_SLOW_LIB    = $(MACARRAY_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export SRAM_FAST_LIB    = $(MACARRAY_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS  = $(SRAM_SLOW_LIB)

# Corners
# The platform maps at the typical corner, so synthesis gets the slow one, where setup is judged. Every step after
# it repairs at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Synthesis
# The default ABC script maps this kit's logic slowly, and its buffers are better left to repair.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core is 1,000.32 x 1,001.70 um (2,084 sites by 265 rows) and starts on a whole row, with room for the supply
# ring outside it.
export DIE_AREA  = 0 0 1035.84 1039.5
export CORE_AREA = 17.76 18.9 1018.08 1020.6
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACE_HALO    = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/cut_rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/io_constraints.tcl
export PLACE_PINS_ARGS     = -exclude top:* -exclude bottom:*

# Placement
# Loads are repaired to 40% under each limit, as on hdrparse, whose SRAM read-data nets came out of routing over
# the 64 fF limit with no margin.
export CAP_MARGIN = 40

# Clock tree and timing repair
# The fanout limit of 8 binds the tree too. Repair after the tree runs in post_cts.tcl, once the port budgets can
# count from the tree's mean arrival. The hold margin (ns) covers the difference between the flow's timing and
# sign-off's extraction. The SRAM inputs need about 0.85 ns of hold at the slow corner, and at 0.15 ns sign-off
# found A_DIN 0.106 ns short where the flow had read +0.147 ns. A margin of 0.4 ns for every register put 430 hold
# buffers in before detailed placement failed, so post_cts.tcl puts a delay cell at each SRAM input pin instead.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Finishing
# Decap cells break Metal1 spacing once routed, so the rows are filled with plain fill.
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
