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

# Unedited rerun: the start read and written again, then streamed as any patched database
$(HDRPARSE_BUILD)/stamps/rerun.sha: FORCE
	$(call stamp,$(HDRPARSE_BUILD)/start/hdrparse.odb $(HDRPARSE_FLOW)/rewrite.tcl $(HDRPARSE_FLOW)/stream.sh)
$(HDRPARSE_BUILD)/rerun/hdrparse.gds: $(HDRPARSE_BUILD)/stamps/rerun.sha $(HDRPARSE_BUILD)/start/hdrparse.gds
	mkdir -p $(dir $@)
	REWRITE_IN=$(HDRPARSE_BUILD)/start/hdrparse.odb REWRITE_OUT=$(HDRPARSE_BUILD)/rerun/hdrparse.odb \
		openroad -exit -no_init $(HDRPARSE_FLOW)/rewrite.tcl
	$(HDRPARSE_FLOW)/stream.sh $(HDRPARSE_BUILD)/rerun/hdrparse.odb $@

# Owner's straps (the baseline): the start with the block owner's straps, streamed as any patched database
$(HDRPARSE_BUILD)/stamps/baseline.sha: FORCE $(HDRPARSE_BUILD)/start/hdrparse.gds
	$(call stamp,$(HDRPARSE_BUILD)/start/hdrparse.odb blocks/hdrparse/owner/straps.tcl blocks/hdrparse/owner/run.tcl $(HDRPARSE_FLOW)/stream.sh)
$(HDRPARSE_BUILD)/baseline/hdrparse.gds: $(HDRPARSE_BUILD)/stamps/baseline.sha
	mkdir -p $(dir $@)
	OWNER_IN=$(HDRPARSE_BUILD)/start/hdrparse.odb OWNER_OUT=$(HDRPARSE_BUILD)/baseline/hdrparse.odb \
		openroad -exit -no_init blocks/hdrparse/owner/run.tcl > $(HDRPARSE_BUILD)/baseline/straps.log 2>&1 \
		|| { tail -20 $(HDRPARSE_BUILD)/baseline/straps.log; exit 1; }
	$(HDRPARSE_FLOW)/stream.sh $(HDRPARSE_BUILD)/baseline/hdrparse.odb $@

# Judging a stage: signoff, the worst drop over every supply pin (the SRAMs' count here), current density and TNS
HDRPARSE_JUDGE_CHECKS ?= power,ir,routing,lvs,timing
.PRECIOUS: $(HDRPARSE_BUILD)/judged/%.drop.tsv
$(HDRPARSE_BUILD)/judged/%.drop.tsv: $(HDRPARSE_BUILD)/%/hdrparse.gds
	mkdir -p $(dir $@)
	-signoff run signoff/hdrparse.toml -D stage=$* --only $(HDRPARSE_JUDGE_CHECKS) --out build/signoff/hdrparse-$* \
		> $(HDRPARSE_BUILD)/judged/$*.log 2>&1
	tail -n 1 $(HDRPARSE_BUILD)/judged/$*.log
	DROP_ODB=$(HDRPARSE_BUILD)/$*/hdrparse.odb DROP_DIR=build/signoff/hdrparse-$*/ir DROP_VOLTS=1.2 DROP_MACROS=1 \
		DROP_OUT=$@.new openroad -exit -no_init -no_splash stages/drop.tcl > $(HDRPARSE_BUILD)/judged/$*.drop.log 2>&1
	mv $@.new $@
	cat $@
$(HDRPARSE_BUILD)/judged/%.done: $(HDRPARSE_BUILD)/judged/%.drop.tsv
	EM_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef EM_DIR=build/signoff/hdrparse-$* \
		EM_ODB=$(HDRPARSE_BUILD)/$*/hdrparse.odb EM_OUT=$(HDRPARSE_BUILD)/judged/$*.em.tsv \
		EM_VIOLATIONS=$(HDRPARSE_BUILD)/judged/$*.em.violations.tsv \
		openroad -exit -no_init -no_splash stages/em.tcl > $(HDRPARSE_BUILD)/judged/$*.em.log 2>&1
	cat $(HDRPARSE_BUILD)/judged/$*.em.tsv
	tclsh $(HDRPARSE_FLOW)/timing.tcl build/signoff/hdrparse-$* $(HDRPARSE_BUILD)/judged/$*.timing.tsv \
		> $(HDRPARSE_BUILD)/judged/$*.timing.log 2>&1
	cat $(HDRPARSE_BUILD)/judged/$*.timing.tsv
	touch $@

# gridpatch on the start, with the owner's figure passed in as each rail's target
$(HDRPARSE_BUILD)/stamps/tool.sha: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum bin/gridpatch tcl/gridpatch/*.tcl kits/ihp-sg13g2.tcl $(HDRPARSE_FLOW)/views.tcl; \
		echo "minutes $(TOOL_MINUTES)$(if $(TOOL_SETTINGS), $(TOOL_SETTINGS))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
$(HDRPARSE_BUILD)/tool/hdrparse.gds: $(HDRPARSE_BUILD)/judged/start.drop.tsv $(HDRPARSE_BUILD)/judged/baseline.drop.tsv \
		$(HDRPARSE_BUILD)/stamps/tool.sha $(HDRPARSE_SRAM_LIBS)
	rm -rf $(HDRPARSE_BUILD)/tool
	mkdir -p $(HDRPARSE_BUILD)/tool
	tclsh $(HDRPARSE_FLOW)/views.tcl $(HDRPARSE_BUILD)/tool/views build/signoff/hdrparse-start $(HDRPARSE_BUILD)/views
	/usr/bin/time -v bin/gridpatch run -db $(HDRPARSE_BUILD)/start/hdrparse.odb -views $(HDRPARSE_BUILD)/tool/views \
		-kit kits/ihp-sg13g2.tcl \
		-drop_map "VDD build/signoff/hdrparse-start/ir/VDD.voltage.csv VSS build/signoff/hdrparse-start/ir/VSS.voltage.csv" \
		-power build/signoff/hdrparse-start/power/instances.tsv -sources signoff/hdrparse.feeds.toml \
		-reference $(HDRPARSE_RESULTS)/2_floorplan.odb \
		-target "$$(awk 'NR > 1 { printf "%s %s ", $$1, $$2 }' $(HDRPARSE_BUILD)/judged/baseline.drop.tsv)" \
		-settings "time_limit_min $(TOOL_MINUTES) $(TOOL_SETTINGS)" \
		-out $(HDRPARSE_BUILD)/tool/run > $(HDRPARSE_BUILD)/tool/run.log 2>&1 || { tail -n 30 $(HDRPARSE_BUILD)/tool/run.log; exit 1; }
	cp $(HDRPARSE_BUILD)/tool/run/patched.odb $(HDRPARSE_BUILD)/tool/hdrparse.odb
	$(HDRPARSE_FLOW)/stream.sh $(HDRPARSE_BUILD)/tool/hdrparse.odb $@

.PHONY: hdrparse-rerun hdrparse-baseline hdrparse-tool hdrparse-judged
hdrparse-baseline: $(HDRPARSE_BUILD)/baseline/hdrparse.gds
hdrparse-rerun: $(HDRPARSE_BUILD)/rerun/hdrparse.gds
hdrparse-tool: $(HDRPARSE_BUILD)/tool/hdrparse.gds
hdrparse-judged: $(addprefix $(HDRPARSE_BUILD)/judged/,start.done baseline.done rerun.done tool.done)
