# macarray stages after the start: unedited rerun, owner's straps, gridpatch and their judging

# Unedited rerun: the start read and written again, then streamed as any patched database
$(MACARRAY_BUILD)/stamps/rerun.sha: FORCE
	$(call stamp,$(MACARRAY_BUILD)/start/macarray.odb $(MACARRAY_FLOW)/rewrite.tcl $(MACARRAY_FLOW)/stream.sh)
$(MACARRAY_BUILD)/rerun/macarray.gds: $(MACARRAY_BUILD)/stamps/rerun.sha $(MACARRAY_BUILD)/start/macarray.gds
	mkdir -p $(dir $@)
	REWRITE_IN=$(MACARRAY_BUILD)/start/macarray.odb REWRITE_OUT=$(MACARRAY_BUILD)/rerun/macarray.odb \
		openroad -exit -no_init $(MACARRAY_FLOW)/rewrite.tcl
	$(MACARRAY_FLOW)/stream.sh $(MACARRAY_BUILD)/rerun/macarray.odb $@

# Owner's straps (the baseline): the start with the block owner's straps, streamed as any patched database
$(MACARRAY_BUILD)/stamps/baseline.sha: FORCE $(MACARRAY_BUILD)/start/macarray.gds
	$(call stamp,$(MACARRAY_BUILD)/start/macarray.odb blocks/hdrparse/owner/straps.tcl blocks/macarray/owner/run.tcl $(MACARRAY_FLOW)/stream.sh)
$(MACARRAY_BUILD)/baseline/macarray.gds: $(MACARRAY_BUILD)/stamps/baseline.sha
	mkdir -p $(dir $@)
	OWNER_IN=$(MACARRAY_BUILD)/start/macarray.odb OWNER_OUT=$(MACARRAY_BUILD)/baseline/macarray.odb \
		openroad -exit -no_init blocks/macarray/owner/run.tcl > $(MACARRAY_BUILD)/baseline/straps.log 2>&1 \
		|| { tail -20 $(MACARRAY_BUILD)/baseline/straps.log; exit 1; }
	$(MACARRAY_FLOW)/stream.sh $(MACARRAY_BUILD)/baseline/macarray.odb $@

# Judging a stage: signoff, the worst drop over every supply pin (the SRAMs' count here), current density and TNS
MACARRAY_JUDGE_CHECKS ?= power,ir,routing,lvs,timing
.PRECIOUS: $(MACARRAY_BUILD)/judged/%.drop.tsv
$(MACARRAY_BUILD)/judged/%.drop.tsv: $(MACARRAY_BUILD)/%/macarray.gds
	mkdir -p $(dir $@)
	-signoff run signoff/macarray.toml -D stage=$* --only $(MACARRAY_JUDGE_CHECKS) $(SIGNOFF_RECORD) --out build/signoff/macarray-$* \
		> $(MACARRAY_BUILD)/judged/$*.log 2>&1
	tail -n 1 $(MACARRAY_BUILD)/judged/$*.log
	DROP_ODB=$(MACARRAY_BUILD)/$*/macarray.odb DROP_DIR=build/signoff/macarray-$*/ir DROP_VOLTS=1.2 DROP_MACROS=1 \
		DROP_OUT=$@.new openroad -exit -no_init -no_splash stages/drop.tcl > $(MACARRAY_BUILD)/judged/$*.drop.log 2>&1
	mv $@.new $@
	cat $@
$(MACARRAY_BUILD)/judged/%.done: $(MACARRAY_BUILD)/judged/%.drop.tsv
	EM_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef EM_DIR=build/signoff/macarray-$* \
		EM_ODB=$(MACARRAY_BUILD)/$*/macarray.odb EM_OUT=$(MACARRAY_BUILD)/judged/$*.em.tsv \
		EM_VIOLATIONS=$(MACARRAY_BUILD)/judged/$*.em.violations.tsv \
		openroad -exit -no_init -no_splash stages/em.tcl > $(MACARRAY_BUILD)/judged/$*.em.log 2>&1
	cat $(MACARRAY_BUILD)/judged/$*.em.tsv
	tclsh $(MACARRAY_FLOW)/timing.tcl build/signoff/macarray-$* $(MACARRAY_BUILD)/judged/$*.timing.tsv \
		> $(MACARRAY_BUILD)/judged/$*.timing.log 2>&1
	cat $(MACARRAY_BUILD)/judged/$*.timing.tsv
	touch $@

# gridpatch on the start, with the owner's figure passed in as each rail's target
$(MACARRAY_BUILD)/stamps/tool.sha: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum bin/gridpatch tcl/gridpatch/*.tcl kits/ihp-sg13g2.tcl $(MACARRAY_FLOW)/views.tcl stages/cap_scale.tcl stages/views_typical.tcl; \
		echo "minutes $(TOOL_MINUTES)$(if $(TOOL_SETTINGS), $(TOOL_SETTINGS))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
$(MACARRAY_BUILD)/tool/macarray.gds: $(MACARRAY_BUILD)/judged/start.drop.tsv $(MACARRAY_BUILD)/judged/baseline.drop.tsv \
		$(MACARRAY_BUILD)/stamps/tool.sha $(MACARRAY_SRAM_LIBS) $(MACARRAY_BUILD)/views/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib
	rm -rf $(MACARRAY_BUILD)/tool
	mkdir -p $(MACARRAY_BUILD)/tool
	tclsh $(MACARRAY_FLOW)/views.tcl $(MACARRAY_BUILD)/tool/views build/signoff/macarray-start $(MACARRAY_BUILD)/views
	tclsh stages/cap_scale.tcl $(MACARRAY_BUILD)/tool/views slow 1.12 fast 0.88
	tclsh stages/views_typical.tcl $(MACARRAY_BUILD)/tool/views typical \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(MACARRAY_BUILD)/views/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib -- build/signoff/macarray-start/parasitics/typ_1p20V_25C.spef
	/usr/bin/time -v bin/gridpatch run -db $(MACARRAY_BUILD)/start/macarray.odb -views $(MACARRAY_BUILD)/tool/views \
		-kit kits/ihp-sg13g2.tcl \
		-drop_map "VDD build/signoff/macarray-start/ir/VDD.voltage.csv VSS build/signoff/macarray-start/ir/VSS.voltage.csv" \
		-power build/signoff/macarray-start/power/instances.tsv -sources signoff/macarray.feeds.toml \
		-reference $(MACARRAY_RESULTS)/2_floorplan.odb \
		-target "$$(awk 'NR > 1 { printf "%s %s ", $$1, $$2 }' $(MACARRAY_BUILD)/judged/baseline.drop.tsv)" \
		-settings "time_limit_min $(TOOL_MINUTES) $(TOOL_SETTINGS)" \
		-out $(MACARRAY_BUILD)/tool/run > $(MACARRAY_BUILD)/tool/run.log 2>&1 || { tail -n 30 $(MACARRAY_BUILD)/tool/run.log; exit 1; }
	cp $(MACARRAY_BUILD)/tool/run/patched.odb $(MACARRAY_BUILD)/tool/macarray.odb
	$(MACARRAY_FLOW)/stream.sh $(MACARRAY_BUILD)/tool/macarray.odb $@

.PHONY: macarray-rerun macarray-baseline macarray-tool macarray-judged
macarray-baseline: $(MACARRAY_BUILD)/baseline/macarray.gds
macarray-rerun: $(MACARRAY_BUILD)/rerun/macarray.gds
macarray-tool: $(MACARRAY_BUILD)/tool/macarray.gds
macarray-judged: $(addprefix $(MACARRAY_BUILD)/judged/,start.done baseline.done rerun.done tool.done)
