# Builds of the test blocks from committed files

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow

.PHONY: FORCE
FORCE:

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and never on a
# new date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# Staged ORFS run of one block
# $(1) make prefix, $(2) build folder, $(3) design name, $(4) flow config, $(5) cores, $(6) rtl files,
# $(7) folder of the shared flow scripts when it is not the config's own
# Each stage holds a lock on the build folder, so that a second make (a later stage's target started meanwhile) waits
# instead of writing the same results at the same time.
define orfs_block
$(1)_ORFS = mkdir -p $(2) && flock $(2)/.flow.lock $$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(abspath $(4)) \
	WORK_HOME=$$(abspath $(2)) NUM_CORES=$(5) $(if $(6),PKTBUF_RTL="$$(abspath $(6))")
$(1)_RESULTS = $$(abspath $(2))/results/asap7/$(3)/base
$(1)_FLOW = $(if $(7),$(7),$(dir $(4)))
$(1)_SETTINGS = $(sort $(4) $$($(1)_FLOW)config.mk $(wildcard $(dir $(4))pins.tcl $(dir $(4))*.sdc))

$(2)/stamps/synth.sha: FORCE
	$$(call stamp,$(6) $$($(1)_SETTINGS) $$($(1)_FLOW)pktbuf.sdc)
$(2)/stamps/floorplan.sha: FORCE
	$$(call stamp,$$($(1)_SETTINGS) $$($(1)_FLOW)macro_place.tcl $$($(1)_FLOW)pdn.tcl)
$(2)/stamps/place.sha: FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$(2)/stamps/cts.sha: FORCE
	$$(call stamp,$$($(1)_SETTINGS) $$($(1)_FLOW)post_cts.tcl $$($(1)_FLOW)timing_summary.tcl $$($(1)_FLOW)pktbuf.sdc)
$(2)/stamps/route.sha: FORCE
	$$(call stamp,$$($(1)_SETTINGS) $$($(1)_FLOW)post_global_route.tcl $$($(1)_FLOW)timing_summary.tcl)
$(2)/stamps/finish.sha: FORCE
	$$(call stamp,$$($(1)_SETTINGS) $$($(1)_FLOW)pre_final_report.tcl)

$(2)/stamps/synth.done: $(2)/stamps/synth.sha
	rm -f $$($(1)_RESULTS)/clock_period.txt
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $$@
$(2)/stamps/floorplan.done: $(2)/stamps/floorplan.sha $(2)/stamps/synth.done
	$$($(1)_ORFS) do-floorplan
	touch $$@
$(2)/stamps/place.done: $(2)/stamps/place.sha $(2)/stamps/floorplan.done
	$$($(1)_ORFS) do-place
	touch $$@
$(2)/stamps/cts.done: $(2)/stamps/cts.sha $(2)/stamps/place.done
	$$($(1)_ORFS) do-cts
	touch $$@
$(2)/stamps/route.done: $(2)/stamps/route.sha $(2)/stamps/cts.done
	$$($(1)_ORFS) do-route
	touch $$@
$(2)/stamps/finish.done: $(2)/stamps/finish.sha $(2)/stamps/route.done
	$$($(1)_ORFS) do-finish do-gds
	touch $$@

$(2)/start/$(3).gds: $(2)/stamps/finish.done
	mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final.odb $(2)/start/$(3).odb
	cp $$($(1)_RESULTS)/6_final.def $(2)/start/$(3).def
	cp $$($(1)_RESULTS)/6_final.v $(2)/start/$(3).v
	cp $$($(1)_RESULTS)/1_2_yosys.v $(2)/start/synth.v
	cp $$($(1)_RESULTS)/6_final.gds $$@

# Unedited rerun: the start read and written again, then streamed as any patched database
$(2)/stamps/rerun.sha: FORCE
	$$(call stamp,$(2)/start/$(3).odb $$($(1)_FLOW)rewrite.tcl $$($(1)_FLOW)stream.sh)
$(2)/rerun/$(3).gds: $(2)/stamps/rerun.sha $(2)/start/$(3).gds
	mkdir -p $$(dir $$@)
	REWRITE_IN=$(2)/start/$(3).odb REWRITE_OUT=$(2)/rerun/$(3).odb openroad -exit -no_init $$($(1)_FLOW)rewrite.tcl
	$$($(1)_FLOW)stream.sh $(2)/rerun/$(3).odb $$@
endef

# pktbuf
PKTBUF_CORES ?= 11
PKTBUF_MINI_CORES ?= 2
PKTBUF_SMALL_CORES ?= 2
PKTBUF_TOPS := blocks/pktbuf/rtl/pktbuf_mini.sv blocks/pktbuf/rtl/pktbuf_small.sv
PKTBUF_RTL := $(filter-out $(PKTBUF_TOPS),$(sort $(wildcard blocks/pktbuf/rtl/*.sv)))
PKTBUF_MINI_RTL := $(sort $(PKTBUF_RTL) blocks/pktbuf/rtl/pktbuf_mini.sv)
PKTBUF_SMALL_RTL := $(sort $(PKTBUF_RTL) blocks/pktbuf/rtl/pktbuf_small.sv)
PKTBUF_V2_CORES ?= 11
PKTBUF_V2_RTL := $(sort $(PKTBUF_RTL) blocks/pktbuf_v2/rtl/pktbuf_v2.sv)

$(eval $(call orfs_block,PKTBUF,build/pktbuf,pktbuf,blocks/pktbuf/flow/config.mk,$(PKTBUF_CORES),$(PKTBUF_RTL)))
$(eval $(call orfs_block,PKTBUF_MINI,build/pktbuf_mini,pktbuf_mini,blocks/pktbuf/flow/config_mini.mk,$(PKTBUF_MINI_CORES),$(PKTBUF_MINI_RTL)))
$(eval $(call orfs_block,PKTBUF_SMALL,build/pktbuf_small,pktbuf_small,blocks/pktbuf/flow/config_small.mk,$(PKTBUF_SMALL_CORES),$(PKTBUF_SMALL_RTL)))
$(eval $(call orfs_block,PKTBUF_V2,build/pktbuf_v2,pktbuf_v2,blocks/pktbuf_v2/flow/config.mk,$(PKTBUF_V2_CORES),$(PKTBUF_V2_RTL),blocks/pktbuf/flow/))

.PHONY: pktbuf-start pktbuf-mini-start pktbuf-small-start pktbuf-rerun pktbuf-mini-rerun pktbuf-v2-start pktbuf-v2-rerun
pktbuf-start: build/pktbuf/start/pktbuf.gds
pktbuf-mini-start: build/pktbuf_mini/start/pktbuf_mini.gds
pktbuf-small-start: build/pktbuf_small/start/pktbuf_small.gds
pktbuf-rerun: build/pktbuf/rerun/pktbuf.gds
pktbuf-v2-start: build/pktbuf_v2/start/pktbuf_v2.gds
pktbuf-v2-rerun: build/pktbuf_v2/rerun/pktbuf_v2.gds
pktbuf-mini-rerun: build/pktbuf_mini/rerun/pktbuf_mini.gds

# Owner's straps (the baseline): the start with the block owner's straps, streamed as any patched database
# $(1) build folder, $(2) design name
define owner_baseline
$(1)/stamps/baseline.sha: FORCE $(1)/start/$(2).gds
	$$(call stamp,$(1)/start/$(2).odb blocks/pktbuf/owner/straps.tcl blocks/pktbuf/owner/run.tcl blocks/pktbuf/flow/stream.sh)
$(1)/baseline/$(2).gds: $(1)/stamps/baseline.sha
	mkdir -p $$(dir $$@)
	OWNER_IN=$(1)/start/$(2).odb OWNER_OUT=$(1)/baseline/$(2).odb openroad -exit -no_init blocks/pktbuf/owner/run.tcl \
		> $(1)/baseline/straps.log 2>&1 || { tail -20 $(1)/baseline/straps.log; exit 1; }
	blocks/pktbuf/flow/stream.sh $(1)/baseline/$(2).odb $$@
endef

$(eval $(call owner_baseline,build/pktbuf,pktbuf))
$(eval $(call owner_baseline,build/pktbuf_mini,pktbuf_mini))
$(eval $(call owner_baseline,build/pktbuf_small,pktbuf_small))
$(eval $(call owner_baseline,build/pktbuf_v2,pktbuf_v2))

.PHONY: pktbuf-baseline pktbuf-mini-baseline pktbuf-small-baseline pktbuf-v2-baseline
pktbuf-baseline: build/pktbuf/baseline/pktbuf.gds
pktbuf-mini-baseline: build/pktbuf_mini/baseline/pktbuf_mini.gds
pktbuf-small-baseline: build/pktbuf_small/baseline/pktbuf_small.gds
pktbuf-v2-baseline: build/pktbuf_v2/baseline/pktbuf_v2.gds
include stages/stages.mk
-include blocks/hdrparse/flow/hdrparse.mk
ifneq ($(wildcard blocks/hdrparse/flow/hdrparse.mk),)
include stages/hdrparse.mk
endif
-include blocks/macarray/flow/macarray.mk
ifneq ($(wildcard blocks/macarray/flow/macarray.mk),)
include stages/macarray.mk
endif
include stages/pktbuf_v2.mk
include stages/whole_job.mk
include stages/verdict.mk
include stages/drc.mk
include stages/eco.mk

# pktbuf's start signed off with every check, before the tool first runs on it
build/pktbuf/judged/start.signoff.done: build/pktbuf/start/pktbuf.gds
	mkdir -p $(dir $@)
	signoff run signoff/pktbuf.toml -D stage=start $(SIGNOFF_RECORD) --out build/signoff/pktbuf-start-every \
		> build/pktbuf/judged/start.signoff.log 2>&1 || { tail -n 40 build/pktbuf/judged/start.signoff.log; exit 1; }
	tail -n 1 build/pktbuf/judged/start.signoff.log
	touch $@
.PHONY: pktbuf-start-signoff
pktbuf-start-signoff: build/pktbuf/judged/start.signoff.done

# Four-queue start signed off with every check, before the tool first runs on it
build/pktbuf_v2/judged/start.signoff.done: build/pktbuf_v2/start/pktbuf_v2.gds
	mkdir -p $(dir $@)
	signoff run signoff/pktbuf_v2.toml -D stage=start $(SIGNOFF_RECORD) --out build/signoff/pktbuf_v2-start-every \
		> build/pktbuf_v2/judged/start.signoff.log 2>&1 || { tail -n 40 build/pktbuf_v2/judged/start.signoff.log; exit 1; }
	tail -n 1 build/pktbuf_v2/judged/start.signoff.log
	touch $@

# macarray start signed off with every check, before the tool first runs on it
build/macarray/judged/start.signoff.done: build/macarray/start/macarray.gds
	mkdir -p $(dir $@)
	signoff run signoff/macarray.toml -D stage=start $(SIGNOFF_RECORD) --out build/signoff/macarray-start-every \
		> build/macarray/judged/start.signoff.log 2>&1 || { tail -n 40 build/macarray/judged/start.signoff.log; exit 1; }
	tail -n 1 build/macarray/judged/start.signoff.log
	touch $@
.PHONY: macarray-start-signoff
macarray-start-signoff: build/macarray/judged/start.signoff.done

# Release: every full-size block from RTL to its verdict, with the whole job, the judge of the replayed layout,
# DRC where the tool drew and the owner's timing ECO on the start and the tool's result of the blocks that have one.
# Run it with -k, so that one block's missed bar does not stop the others.
RELEASE_BLOCKS := pktbuf pktbuf_v2 hdrparse macarray
RELEASE_ECO_BLOCKS := pktbuf_v2 macarray
.PHONY: release pktbuf-v2-start-signoff
pktbuf-v2-start-signoff: build/pktbuf_v2/judged/start.signoff.done
release: pktbuf-start-signoff pktbuf-v2-start-signoff macarray-start-signoff pktbuf-v2-old-list \
	$(foreach block,$(RELEASE_BLOCKS),$(subst _,-,$(block))-judged \
	$(subst _,-,$(block))-whole-job build/$(block)/judged/replay.done $(subst _,-,$(block))-drc) \
	$(foreach block,$(RELEASE_ECO_BLOCKS),$(subst _,-,$(block))-eco)
