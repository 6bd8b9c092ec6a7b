# pktbuf after the netlist drop: four queues a port, in the frozen pktbuf floorplan
V2_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = pktbuf_v2

# Die, core and pins of the frozen pktbuf start; the SRAM columns, grid and feed points follow from them.
export DIE_AREA      = 0 0 149.644 137.992
export CORE_AREA     = 2.052 2.16 147.636 135.81
export FOOTPRINT_TCL = $(V2_FLOW)/pins.tcl

include $(V2_FLOW)/../../pktbuf/flow/config.mk

# The new start missed setup by 11.2% of 880 ps, outside the window, so the block takes its own period
# (runs/pktbuf/v2.md).
export SDC_FILE   = $(V2_FLOW)/pktbuf_v2.sdc
export PKTBUF_SDC = $(SDC_FILE)
