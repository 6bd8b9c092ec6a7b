# hdrparse: staged ORFS run from the RTL to the routed start (IHP SG13G2)

HDRPARSE_CORES ?= 8
HDRPARSE_BUILD := build/hdrparse
HDRPARSE_FLOW := blocks/hdrparse/flow
HDRPARSE_RTL ?= $(sort $(wildcard blocks/hdrparse/rtl/*.sv))
HDRPARSE_RESULTS = $(abspath $(HDRPARSE_BUILD))/results/ihp-sg13g2/hdrparse/base
HDRPARSE_ORFS = mkdir -p $(HDRPARSE_BUILD) && flock $(HDRPARSE_BUILD)/.flow.lock $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(HDRPARSE_FLOW)/config.mk) WORK_HOME=$(abspath $(HDRPARSE_BUILD)) NUM_CORES=$(HDRPARSE_CORES) \
	HDRPARSE_RTL="$(abspath $(HDRPARSE_RTL))"

# SRAM views with A_DOUT's load limit in the library's own unit
HDRPARSE_SRAM_LIBS := $(addprefix $(HDRPARSE_BUILD)/views/RM_IHPSG13_1P_256x64_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)
$(HDRPARSE_BUILD)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14" ;/max_capacitance : 0.064 ;/' $< > $@.new
	test $$(grep -c 'max_capacitance : 0.064 ;' $@.new) -eq 1
	mv $@.new $@

# Stage inputs
$(HDRPARSE_BUILD)/stamps/synth.sha: FORCE
	$(call stamp,$(HDRPARSE_RTL) $(HDRPARSE_FLOW)/config.mk $(HDRPARSE_FLOW)/hdrparse.sdc)
$(HDRPARSE_BUILD)/stamps/floorplan.sha: FORCE
	$(call stamp,$(addprefix $(HDRPARSE_FLOW)/,config.mk make_tracks.tcl fastroute.tcl macro_place.tcl cut_rows.tcl pdn.tcl io_constraints.tcl))
$(HDRPARSE_BUILD)/stamps/place.sha: FORCE
	$(call stamp,$(HDRPARSE_FLOW)/config.mk)
$(HDRPARSE_BUILD)/stamps/cts.sha: FORCE
	$(call stamp,$(addprefix $(HDRPARSE_FLOW)/,config.mk post_cts.tcl rebuffer_chains.tcl timing_summary.tcl hdrparse.sdc))
$(HDRPARSE_BUILD)/stamps/route.sha: FORCE
	$(call stamp,$(addprefix $(HDRPARSE_FLOW)/,config.mk post_global_route.tcl rebuffer_chains.tcl timing_summary.tcl))
$(HDRPARSE_BUILD)/stamps/finish.sha: FORCE
	$(call stamp,$(HDRPARSE_FLOW)/config.mk)

# Stages
$(HDRPARSE_BUILD)/stamps/synth.done: $(HDRPARSE_BUILD)/stamps/synth.sha $(HDRPARSE_SRAM_LIBS)
	rm -f $(HDRPARSE_RESULTS)/clock_period.txt
	$(HDRPARSE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
$(HDRPARSE_BUILD)/stamps/floorplan.done: $(HDRPARSE_BUILD)/stamps/floorplan.sha $(HDRPARSE_BUILD)/stamps/synth.done
	$(HDRPARSE_ORFS) do-floorplan
	touch $@
$(HDRPARSE_BUILD)/stamps/place.done: $(HDRPARSE_BUILD)/stamps/place.sha $(HDRPARSE_BUILD)/stamps/floorplan.done
	$(HDRPARSE_ORFS) do-place
	touch $@
$(HDRPARSE_BUILD)/stamps/cts.done: $(HDRPARSE_BUILD)/stamps/cts.sha $(HDRPARSE_BUILD)/stamps/place.done
	$(HDRPARSE_ORFS) do-cts
	touch $@
$(HDRPARSE_BUILD)/stamps/route.done: $(HDRPARSE_BUILD)/stamps/route.sha $(HDRPARSE_BUILD)/stamps/cts.done
	$(HDRPARSE_ORFS) do-route
	touch $@
$(HDRPARSE_BUILD)/stamps/finish.done: $(HDRPARSE_BUILD)/stamps/finish.sha $(HDRPARSE_BUILD)/stamps/route.done
	$(HDRPARSE_ORFS) do-finish do-gds
	touch $@

# The start
$(HDRPARSE_BUILD)/start/hdrparse.gds: $(HDRPARSE_BUILD)/stamps/finish.done
	mkdir -p $(dir $@)
	cp $(HDRPARSE_RESULTS)/6_final.odb $(HDRPARSE_BUILD)/start/hdrparse.odb
	cp $(HDRPARSE_RESULTS)/6_final.def $(HDRPARSE_BUILD)/start/hdrparse.def
	cp $(HDRPARSE_RESULTS)/6_final.v $(HDRPARSE_BUILD)/start/hdrparse.v
	cp $(HDRPARSE_RESULTS)/1_2_yosys.v $(HDRPARSE_BUILD)/start/synth.v
	cp $(HDRPARSE_RESULTS)/6_final.gds $@

# Feed points of the parent grid, written from the start's own straps
# They are frozen with the start, so a new start alone does not rewrite them.
signoff/hdrparse.feeds.toml: $(HDRPARSE_FLOW)/feeds.tcl $(HDRPARSE_FLOW)/pdn.tcl | $(HDRPARSE_BUILD)/start/hdrparse.gds
	FEEDS_ODB=$(HDRPARSE_BUILD)/start/hdrparse.odb FEEDS_OUT=$@.new openroad -exit -no_init $(HDRPARSE_FLOW)/feeds.tcl
	mv $@.new $@

.PHONY: hdrparse-start hdrparse-feeds
hdrparse-start: $(HDRPARSE_BUILD)/start/hdrparse.gds
hdrparse-feeds: signoff/hdrparse.feeds.toml
