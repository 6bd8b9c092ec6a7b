# macarray: staged ORFS run from the RTL to the routed start (IHP SG13G2)

MACARRAY_CORES ?= 8
MACARRAY_BUILD := build/macarray
MACARRAY_FLOW := blocks/macarray/flow
MACARRAY_RTL ?= $(sort $(wildcard blocks/macarray/rtl/*.sv))
MACARRAY_RESULTS = $(abspath $(MACARRAY_BUILD))/results/ihp-sg13g2/macarray/base
MACARRAY_ORFS = mkdir -p $(MACARRAY_BUILD) && flock $(MACARRAY_BUILD)/.flow.lock $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(MACARRAY_FLOW)/config.mk) WORK_HOME=$(abspath $(MACARRAY_BUILD)) NUM_CORES=$(MACARRAY_CORES) \
	MACARRAY_RTL="$(abspath $(MACARRAY_RTL))"

# SRAM views with A_DOUT's load limit in the library's own unit
MACARRAY_SRAM_LIBS := $(addprefix $(MACARRAY_BUILD)/views/RM_IHPSG13_1P_1024x16_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)
$(MACARRAY_BUILD)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14" ;/max_capacitance : 0.064 ;/' $< > $@.new
	test $$(grep -c 'max_capacitance : 0.064 ;' $@.new) -eq 1
	mv $@.new $@

# Stage inputs
$(MACARRAY_BUILD)/stamps/synth.sha: FORCE
	$(call stamp,$(MACARRAY_RTL) $(MACARRAY_FLOW)/config.mk $(MACARRAY_FLOW)/macarray.sdc)
$(MACARRAY_BUILD)/stamps/floorplan.sha: FORCE
	$(call stamp,$(addprefix $(MACARRAY_FLOW)/,config.mk make_tracks.tcl fastroute.tcl macro_place.tcl cut_rows.tcl pdn.tcl io_constraints.tcl))
$(MACARRAY_BUILD)/stamps/place.sha: FORCE
	$(call stamp,$(MACARRAY_FLOW)/config.mk)
$(MACARRAY_BUILD)/stamps/cts.sha: FORCE
	$(call stamp,$(addprefix $(MACARRAY_FLOW)/,config.mk post_cts.tcl rebuffer_chains.tcl timing_summary.tcl macarray.sdc))
$(MACARRAY_BUILD)/stamps/route.sha: FORCE
	$(call stamp,$(addprefix $(MACARRAY_FLOW)/,config.mk post_global_route.tcl rebuffer_chains.tcl timing_summary.tcl))
$(MACARRAY_BUILD)/stamps/finish.sha: FORCE
	$(call stamp,$(MACARRAY_FLOW)/config.mk)

# Stages
$(MACARRAY_BUILD)/stamps/synth.done: $(MACARRAY_BUILD)/stamps/synth.sha $(MACARRAY_SRAM_LIBS)
	rm -f $(MACARRAY_RESULTS)/clock_period.txt
	$(MACARRAY_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
$(MACARRAY_BUILD)/stamps/floorplan.done: $(MACARRAY_BUILD)/stamps/floorplan.sha $(MACARRAY_BUILD)/stamps/synth.done
	$(MACARRAY_ORFS) do-floorplan
	touch $@
$(MACARRAY_BUILD)/stamps/place.done: $(MACARRAY_BUILD)/stamps/place.sha $(MACARRAY_BUILD)/stamps/floorplan.done
	$(MACARRAY_ORFS) do-place
	touch $@
$(MACARRAY_BUILD)/stamps/cts.done: $(MACARRAY_BUILD)/stamps/cts.sha $(MACARRAY_BUILD)/stamps/place.done
	$(MACARRAY_ORFS) do-cts
	touch $@
$(MACARRAY_BUILD)/stamps/route.done: $(MACARRAY_BUILD)/stamps/route.sha $(MACARRAY_BUILD)/stamps/cts.done
	$(MACARRAY_ORFS) do-route
	touch $@
$(MACARRAY_BUILD)/stamps/finish.done: $(MACARRAY_BUILD)/stamps/finish.sha $(MACARRAY_BUILD)/stamps/route.done
	$(MACARRAY_ORFS) do-finish do-gds
	touch $@

# The start
$(MACARRAY_BUILD)/start/macarray.gds: $(MACARRAY_BUILD)/stamps/finish.done
	mkdir -p $(dir $@)
	cp $(MACARRAY_RESULTS)/6_final.odb $(MACARRAY_BUILD)/start/macarray.odb
	cp $(MACARRAY_RESULTS)/6_final.def $(MACARRAY_BUILD)/start/macarray.def
	cp $(MACARRAY_RESULTS)/6_final.v $(MACARRAY_BUILD)/start/macarray.v
	cp $(MACARRAY_RESULTS)/1_2_yosys.v $(MACARRAY_BUILD)/start/synth.v
	cp $(MACARRAY_RESULTS)/6_final.gds $@

# Feed points of the parent grid, written from the start's own straps
# They are frozen with the start, so a new start alone does not rewrite them.
signoff/macarray.feeds.toml: $(MACARRAY_FLOW)/feeds.tcl $(MACARRAY_FLOW)/pdn.tcl | $(MACARRAY_BUILD)/start/macarray.gds
	FEEDS_ODB=$(MACARRAY_BUILD)/start/macarray.odb FEEDS_OUT=$@.new openroad -exit -no_init $(MACARRAY_FLOW)/feeds.tcl
	mv $@.new $@

.PHONY: macarray-start macarray-feeds
macarray-start: $(MACARRAY_BUILD)/start/macarray.gds
macarray-feeds: signoff/macarray.feeds.toml
