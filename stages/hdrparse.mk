# hdrparse stages after the start: unedited rerun, owner's straps, gridpatch and their judging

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
	-signoff run signoff/hdrparse.toml -D stage=$* --only $(HDRPARSE_JUDGE_CHECKS) $(SIGNOFF_RECORD) --out build/signoff/hdrparse-$* \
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
	@{ sha256sum bin/gridpatch tcl/gridpatch/*.tcl kits/ihp-sg13g2.tcl $(HDRPARSE_FLOW)/views.tcl stages/cap_scale.tcl stages/views_typical.tcl; \
		echo "minutes $(TOOL_MINUTES)$(if $(TOOL_SETTINGS), $(TOOL_SETTINGS))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
$(HDRPARSE_BUILD)/tool/hdrparse.gds: $(HDRPARSE_BUILD)/judged/start.drop.tsv $(HDRPARSE_BUILD)/judged/baseline.drop.tsv \
		$(HDRPARSE_BUILD)/stamps/tool.sha $(HDRPARSE_SRAM_LIBS) $(HDRPARSE_BUILD)/views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
	rm -rf $(HDRPARSE_BUILD)/tool
	mkdir -p $(HDRPARSE_BUILD)/tool
	tclsh $(HDRPARSE_FLOW)/views.tcl $(HDRPARSE_BUILD)/tool/views build/signoff/hdrparse-start $(HDRPARSE_BUILD)/views
	tclsh stages/cap_scale.tcl $(HDRPARSE_BUILD)/tool/views slow 1.12 fast 0.88
	tclsh stages/views_typical.tcl $(HDRPARSE_BUILD)/tool/views typical \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(HDRPARSE_BUILD)/views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib -- build/signoff/hdrparse-start/parasitics/typ_1p20V_25C.spef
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
