# Judging stages and the tool stage of a test block
# $(1) build folder, $(2) design name, $(3) signoff configuration, $(4) Vt flavours, $(5) kit, $(6) flow folder,
# $(7) SDC, $(8) macro Liberty, $(9) supply volts

JUDGE_CHECKS ?= power,ir,routing,lvs,timing
# Judged runs are written to runs/signoff.csv; signoff refuses to write that record under CI, which only compares
SIGNOFF_RECORD ?= $(if $(CI),,--record)
# The tool's time limit in minutes; CI gives the small block a shorter one
TOOL_MINUTES ?= 30
# Further tool settings, such as more checker processes where the machine has the cores to spare
TOOL_SETTINGS ?=

# Cell Liberty of a kit at one of signoff's corners: $(call kit_liberty,KIT,CORNER,VTS)
kit_liberty = $(call $(1)_liberty,$(2),$(3))
asap7_liberty = $(foreach vt,$(2),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))

# signoff's names of the slow, fast and typical corners of a kit
asap7_corners = SS FF TT

define block_stages

# signoff of a stage, and the worst standard-cell drop from its voltage files; a failing
# check still leaves its figures, so only a missing voltage file stops the stage
$(1)/judged/%.drop.tsv: $(1)/%/$(2).gds
	mkdir -p $(1)/judged
	-signoff run $(3) -D stage=$$* --only $$(JUDGE_CHECKS) $$(SIGNOFF_RECORD) --out build/signoff/$(2)-$$* > $(1)/judged/$$*.log 2>&1
	tail -n 1 $(1)/judged/$$*.log
	DROP_ODB=$(1)/$$*/$(2).odb DROP_DIR=build/signoff/$(2)-$$*/ir DROP_VOLTS=$(9) DROP_OUT=$$@.new \
		openroad -exit -no_init -no_splash stages/drop.tcl > $(1)/judged/$$*.drop.log 2>&1
	mv $$@.new $$@
	cat $$@

# TNS from signoff's SPEF, which the tool stage does not wait for
.PRECIOUS: $(1)/judged/%.drop.tsv
$(1)/judged/%.done: $(1)/judged/%.drop.tsv
	tclsh $(6)/timing.tcl build/signoff/$(2)-$$* $(1)/judged/$$*.timing.tsv > $(1)/judged/$$*.timing.log 2>&1
	cat $(1)/judged/$$*.timing.tsv
	touch $$@

# gridpatch on the start, with the owner's figure passed in as each rail's target; it runs again when the
# tool's sources, the kit or the time limit change
$(1)/stamps/tool.sha: FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum bin/gridpatch tcl/gridpatch/*.tcl kits/$(5).tcl stages/views.tcl stages/views_typical.tcl; echo "minutes $$(TOOL_MINUTES)$$(if $$(TOOL_SETTINGS), $$(TOOL_SETTINGS))"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $$@ changed"; fi
$(1)/tool/$(2).gds: $(1)/judged/start.drop.tsv $(1)/judged/baseline.drop.tsv $(1)/stamps/tool.sha
	rm -rf $(1)/tool
	mkdir -p $(1)/tool
	tclsh stages/views.tcl $(1)/tool/views $(7) build/signoff/$(2)-start \
		slow $$(word 1,$$($(5)_corners)) $$(call kit_liberty,$(5),$$(word 1,$$($(5)_corners)),$(4)) $(8) -- \
		fast $$(word 2,$$($(5)_corners)) $$(call kit_liberty,$(5),$$(word 2,$$($(5)_corners)),$(4)) $(8)
	tclsh stages/views_typical.tcl $(1)/tool/views typical $$(call kit_liberty,$(5),$$(word 3,$$($(5)_corners)),$(4)) \
		$(8) -- build/signoff/$(2)-start/parasitics/$$(word 3,$$($(5)_corners)).spef
	/usr/bin/time -v bin/gridpatch run -db $(1)/start/$(2).odb -views $(1)/tool/views -kit kits/$(5).tcl \
		-drop_map "VDD build/signoff/$(2)-start/ir/VDD.voltage.csv VSS build/signoff/$(2)-start/ir/VSS.voltage.csv" \
		-power build/signoff/$(2)-start/power/instances.tsv -sources signoff/$(2).feeds.toml \
		-reference $(1)/results/$(5)/$(2)/base/2_floorplan.odb \
		-target "$$$$(awk 'NR > 1 { printf "%s %s ", $$$$1, $$$$2 }' $(1)/judged/baseline.drop.tsv)" \
		-settings "time_limit_min $$(TOOL_MINUTES) $$(TOOL_SETTINGS)" \
		-out $(1)/tool/run > $(1)/tool/run.log 2>&1 || { tail -n 30 $(1)/tool/run.log; exit 1; }
	cp $(1)/tool/run/patched.odb $(1)/tool/$(2).odb
	$(6)/stream.sh $(1)/tool/$(2).odb $$@

endef

# Each block gives its Vt flavours, kit, flow folder, SDC, macro Liberty and supply
PKTBUF_FLOW_DIR = blocks/pktbuf/flow
PKTBUF_MACRO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
$(eval $(call block_stages,build/pktbuf_mini,pktbuf_mini,signoff/pktbuf_mini.toml,RVT LVT,asap7,$(PKTBUF_FLOW_DIR),$(PKTBUF_FLOW_DIR)/pktbuf.sdc,$(PKTBUF_MACRO_LIBERTY),0.7))
$(eval $(call block_stages,build/pktbuf_small,pktbuf_small,signoff/pktbuf_small.toml,RVT LVT,asap7,$(PKTBUF_FLOW_DIR),$(PKTBUF_FLOW_DIR)/pktbuf.sdc,$(PKTBUF_MACRO_LIBERTY),0.7))
$(eval $(call block_stages,build/pktbuf,pktbuf,signoff/pktbuf.toml,RVT LVT,asap7,$(PKTBUF_FLOW_DIR),$(PKTBUF_FLOW_DIR)/pktbuf.sdc,$(PKTBUF_MACRO_LIBERTY),0.7))

.PHONY: pktbuf-mini-tool pktbuf-small-tool pktbuf-tool pktbuf-mini-judged pktbuf-small-judged pktbuf-judged test
pktbuf-mini-tool: build/pktbuf_mini/tool/pktbuf_mini.gds
pktbuf-small-tool: build/pktbuf_small/tool/pktbuf_small.gds
pktbuf-tool: build/pktbuf/tool/pktbuf.gds
pktbuf-mini-judged: build/pktbuf_mini/judged/start.done build/pktbuf_mini/judged/baseline.done build/pktbuf_mini/judged/tool.done
pktbuf-small-judged: build/pktbuf_small/judged/start.done build/pktbuf_small/judged/baseline.done build/pktbuf_small/judged/tool.done
pktbuf-judged: build/pktbuf/judged/start.done build/pktbuf/judged/baseline.done build/pktbuf/judged/tool.done build/pktbuf/judged/rerun.done

test:
	sh tests/ci.sh
