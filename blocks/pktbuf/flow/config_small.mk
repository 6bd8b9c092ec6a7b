# Small pktbuf: one port and two SRAMs, every setting as the full block
export DESIGN_NAME = pktbuf_small

# The SRAMs with their halos are 54 um tall, so the core is set by size.
export DIE_AREA  = 0 0 54 64
export CORE_AREA = 2 2 52 62

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk
