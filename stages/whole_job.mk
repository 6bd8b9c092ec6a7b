# Whole job on a full block: replay of the tool's change list, planted hand edits, and the hot-spot counts

# Connectivity report and trace on a full block, in seconds
CHECK_BUDGET_S ?= 600

# Wall time of one step, appended to a times table
# $(1) table, $(2) step, $(3) command
timed = started=$$(date +%s.%N); $(3); \
	awk -v step=$(2) -v from=$$started -v to=$$(date +%s.%N) 'BEGIN { printf "%s\t%.1f\n", step, to - from }' >> $(1)

# One block's whole job
# $(1) variable prefix, $(2) build folder, $(3) design name, $(4) kit, $(5) flow folder holding stream.sh,
# $(6) planted shorts, each as FOLDER:KIND:LAYER or FOLDER:KIND:LAYER:GAP_MIN:GAP_MAX (gaps in um)
# The targets are named after the design, with dashes for underscores (pktbuf-whole-job, hdrparse-whole-job).
define whole_job
$(1)_TOOL_RUN ?= $(2)/tool/run
$(1)_REPLAY ?= $(2)/replay
$(1)_COUNTS ?= $(2)/counts
$(1)_START_ODB ?= $(2)/start/$(3).odb
$(1)_REFERENCE ?= $(2)/results/$(4)/$(3)/base/2_floorplan.odb
# Replay wants exactly the kit that the list names by hash, so a list from an older checkout needs that
# checkout's kit file
$(1)_KIT ?= kits/$(4).tcl
# The tool stage's own stream of its patched database, against which the replay's layout is compared
$(1)_TOOL_GDS ?= $$(patsubst %/,%,$$(dir $$($(1)_TOOL_RUN)))/$(3).gds
$(1)_GRIDPATCH_SOURCES := bin/gridpatch $$(wildcard tcl/gridpatch/*.tcl) $$($(1)_KIT)
$(1)_PLANT_VERDICTS := $(foreach plant,$(6),$(2)/$(word 1,$(subst :, ,$(plant)))/verdict.txt)
$(foreach plant,$(6),$(eval $(1)_PLANT_$(word 1,$(subst :, ,$(plant))) := $(wordlist 2,5,$(subst :, ,$(plant)))))

# Files that the start and the tool stage write beside their layouts
$(2)/start/$(3).odb $(2)/results/$(4)/$(3)/base/2_floorplan.odb: | $(2)/start/$(3).gds ;
$(2)/tool/run/changes.tcl $(2)/tool/run/hotspots.tsv: | $(2)/tool/$(3).gds ;
$$($(1)_REPLAY)/$(3).gds: | $$($(1)_REPLAY)/verdict.txt ;

# Replay
# Before it writes, the replay command checks the kit hash and the start fingerprint of the list's header,
# applies every line through the legality rules, allows no more shorts or opens than the start has, and compares
# the shape count and the supply shape count and hash with the trailer. stages/replay.tcl judges the written file
# again in a fresh process. A second replay on the replayed database must stop at the fingerprint, because its
# supply shapes are no longer the start's, and must write nothing. The streamed layout must equal the tool stage's
# record by record.
$$($(1)_REPLAY)/verdict.txt: $$($(1)_TOOL_RUN)/changes.tcl $$($(1)_START_ODB) $$($(1)_GRIDPATCH_SOURCES) \
		stages/replay.tcl $(5)/stream.sh signoff/$(3).feeds.toml
	rm -rf $$($(1)_REPLAY)
	mkdir -p $$($(1)_REPLAY)
	printf 'step\tseconds\n' > $$($(1)_REPLAY)/times.tsv
	cp $$($(1)_START_ODB) $$($(1)_REPLAY)/start.odb
	$$(call timed,$$($(1)_REPLAY)/times.tsv,replay,bin/gridpatch replay -db $$($(1)_REPLAY)/start.odb \
		$$($(1)_TOOL_RUN)/changes.tcl -kit $$($(1)_KIT) -sources signoff/$(3).feeds.toml -write $$($(1)_REPLAY)/$(3).odb \
		> $$($(1)_REPLAY)/replay.log 2>&1 || { tail -n 20 $$($(1)_REPLAY)/replay.log; exit 1; })
	tail -n 1 $$($(1)_REPLAY)/replay.log
	cmp -s $$($(1)_START_ODB) $$($(1)_REPLAY)/start.odb || { echo "the replay wrote its input"; exit 1; }
	rm $$($(1)_REPLAY)/start.odb

	$$(call timed,$$($(1)_REPLAY)/times.tsv,trailer_check,REPLAY_ODB=$$($(1)_REPLAY)/$(3).odb \
		REPLAY_CHANGES=$$($(1)_TOOL_RUN)/changes.tcl REPLAY_KIT=$$($(1)_KIT) REPLAY_OUT=$$($(1)_REPLAY)/replay.tsv \
		openroad -exit -no_init -no_splash stages/replay.tcl > $$($(1)_REPLAY)/replay_check.log 2>&1 \
		|| { tail -n 20 $$($(1)_REPLAY)/replay_check.log; exit 1; })
	cat $$($(1)_REPLAY)/replay.tsv

	$$(call timed,$$($(1)_REPLAY)/times.tsv,second_replay,status=0; bin/gridpatch replay -db $$($(1)_REPLAY)/$(3).odb \
		$$($(1)_TOOL_RUN)/changes.tcl -kit $$($(1)_KIT) -write $$($(1)_REPLAY)/second.odb \
		> $$($(1)_REPLAY)/second_replay.log 2>&1 || status=$$$$?); \
	cat $$($(1)_REPLAY)/second_replay.log; \
	if [ $$$$status -eq 0 ] || [ -e $$($(1)_REPLAY)/second.odb ]; then echo "a second replay was accepted"; exit 1; fi
	grep -q "written for another design (its supply differs)" $$($(1)_REPLAY)/second_replay.log \
		|| { echo "the second replay failed for another reason"; exit 1; }

	$$(call timed,$$($(1)_REPLAY)/times.tsv,stream,$(5)/stream.sh $$($(1)_REPLAY)/$(3).odb \
		$$($(1)_REPLAY)/$(3).gds > $$($(1)_REPLAY)/stream.log 2>&1 || { tail -n 20 $$($(1)_REPLAY)/stream.log; exit 1; })

	[ -s $$($(1)_TOOL_GDS) ] || { echo "no stream of the tool's database at $$($(1)_TOOL_GDS)"; exit 1; }
	$$(call timed,$$($(1)_REPLAY)/times.tsv,layout_compare,tclsh stages/replay.tcl gds $$($(1)_TOOL_GDS) \
		$$($(1)_REPLAY)/$(3).gds > $$($(1)_REPLAY)/compare.log 2>&1 || { cat $$($(1)_REPLAY)/compare.log; exit 1; })
	{ tail -n 1 $$($(1)_REPLAY)/replay.log; awk -F '\t' 'NR > 1 { print $$$$1 ": " $$$$4 }' $$($(1)_REPLAY)/replay.tsv; \
		echo "second replay refused: $$$$(cat $$($(1)_REPLAY)/second_replay.log)"; cat $$($(1)_REPLAY)/compare.log; } > $$@.new
	mv $$@.new $$@
	cat $$@ $$($(1)_REPLAY)/times.tsv

# Planted shorts, each in its own folder
# A rails plant draws a VDD strap with a via onto VSS, and a signal plant a VDD via onto a routed signal wire, by
# odb on a copy of the start. Each must show in the connectivity report as one short whose chain and suspect name
# the shorting via as a hand edit, and the trace from VDD to the other net must run through it. The check exits
# with status 3 when it reports a fault.
$$($(1)_PLANT_VERDICTS): $(2)/%/verdict.txt: $$($(1)_START_ODB) $$($(1)_REFERENCE) $$($(1)_GRIDPATCH_SOURCES) \
		stages/plant_short.tcl signoff/$(3).feeds.toml
	rm -rf $(2)/$$*
	mkdir -p $(2)/$$*
	printf 'step\tseconds\n' > $(2)/$$*/times.tsv
	cp $$($(1)_START_ODB) $(2)/$$*/start.odb
	$$(call timed,$(2)/$$*/times.tsv,plant,PLANT_IN=$(2)/$$*/start.odb PLANT_OUT=$(2)/$$*/$(3).odb \
		PLANT_KIT=$$($(1)_KIT) PLANT_RECORD=$(2)/$$*/plant.txt PLANT_KIND=$$(word 1,$$($(1)_PLANT_$$*)) \
		PLANT_LAYER=$$(word 2,$$($(1)_PLANT_$$*)) $$(if $$(word 3,$$($(1)_PLANT_$$*)),PLANT_GAP="$$(wordlist 3,4,$$($(1)_PLANT_$$*))") \
		openroad -exit -no_init -no_splash stages/plant_short.tcl > $(2)/$$*/plant.log 2>&1 \
		|| { tail -n 20 $(2)/$$*/plant.log; exit 1; })
	rm $(2)/$$*/start.odb
	cat $(2)/$$*/plant.txt

	$$(call timed,$(2)/$$*/times.tsv,check,status=0; bin/gridpatch check -db $(2)/$$*/$(3).odb \
		-nets "VDD VSS" -sources signoff/$(3).feeds.toml -out $(2)/$$*/check -reference $$($(1)_REFERENCE) \
		> $(2)/$$*/check.log 2>&1 || status=$$$$?); \
	if [ $$$$status -ne 3 ]; then tail -n 20 $(2)/$$*/check.log; echo "check exited with $$$$status, not 3"; exit 1; fi

	from=$$$$(awk '$$$$1 == "from" { print $$$$2, $$$$3, $$$$4 }' $(2)/$$*/plant.txt); \
	to=$$$$(awk '$$$$1 == "to" { print $$$$2, $$$$3, $$$$4 }' $(2)/$$*/plant.txt); \
	$$(call timed,$(2)/$$*/times.tsv,trace,bin/gridpatch trace -db $(2)/$$*/$(3).odb \
		-from "$$$$from" -to "$$$$to" -reference $$($(1)_REFERENCE) > $(2)/$$*/trace.log 2>&1 || { tail -n 20 $(2)/$$*/trace.log; exit 1; })
	cat $(2)/$$*/trace.log

	tclsh stages/plant_short.tcl check $(2)/$$*/plant.txt $(2)/$$*/check $(2)/$$*/trace.log \
		> $$@.new || { cat $$@.new; exit 1; }
	awk -F '\t' -v budget=$$(CHECK_BUDGET_S) '$$$$1 == "check" || $$$$1 == "trace" { total += $$$$2 } \
		END { printf "check and trace: %.1f s of %d s\n", total, budget; exit !(total <= budget) }' \
		$(2)/$$*/times.tsv >> $$@.new || { cat $$@.new; echo "over the time budget"; exit 1; }
	mv $$@.new $$@
	cat $$@

# Hot-spot record
$$($(1)_COUNTS)/hotspot_counts.tsv: $$($(1)_TOOL_RUN)/hotspots.tsv stages/hotspot_counts.tcl
	mkdir -p $$($(1)_COUNTS)
	tclsh stages/hotspot_counts.tcl $$< $$@.new
	mv $$@.new $$@
	cat $$@

.PHONY: $(subst _,-,$(3))-replay $(subst _,-,$(3))-planted $(subst _,-,$(3))-hotspot-counts $(subst _,-,$(3))-whole-job
$(subst _,-,$(3))-replay: $$($(1)_REPLAY)/verdict.txt
$(subst _,-,$(3))-planted: $$($(1)_PLANT_VERDICTS)
$(subst _,-,$(3))-hotspot-counts: $$($(1)_COUNTS)/hotspot_counts.tsv
$(subst _,-,$(3))-whole-job: $(subst _,-,$(3))-replay $(subst _,-,$(3))-planted $(subst _,-,$(3))-hotspot-counts
endef

# On IHP the VDD and VSS straps of TopMetal1 stand 37.8 um apart, and signals are routed up to Metal5, where a
# via from a TopMetal1 strap can land on them.
$(eval $(call whole_job,PKTBUF,build/pktbuf,pktbuf,asap7,blocks/pktbuf/flow,planted:rails:M7))
$(eval $(call whole_job,HDRPARSE,build/hdrparse,hdrparse,ihp-sg13g2,blocks/hdrparse/flow,planted_rails:rails:TopMetal2:2:40 planted_signal:signal:TopMetal1))
$(eval $(call whole_job,MACARRAY,build/macarray,macarray,ihp-sg13g2,blocks/macarray/flow,planted_rails:rails:TopMetal2:2:40 planted_signal:signal:TopMetal1))
$(eval $(call whole_job,PKTBUF_V2,build/pktbuf_v2,pktbuf_v2,asap7,blocks/pktbuf/flow,planted:rails:M7))

# The first netlist's change list on the four-queue start must stop at the fingerprint, write nothing and leave the
# start as it was
OLD_LIST := build/pktbuf_v2/old_list
$(OLD_LIST)/verdict.txt: build/pktbuf/tool/run/changes.tcl build/pktbuf_v2/start/pktbuf_v2.odb $(PKTBUF_GRIDPATCH_SOURCES)
	rm -rf $(OLD_LIST)
	mkdir -p $(OLD_LIST)
	cp build/pktbuf_v2/start/pktbuf_v2.odb $(OLD_LIST)/start.odb
	status=0; bin/gridpatch replay -db $(OLD_LIST)/start.odb build/pktbuf/tool/run/changes.tcl -kit kits/asap7.tcl \
		-sources signoff/pktbuf_v2.feeds.toml -write $(OLD_LIST)/replayed.odb > $(OLD_LIST)/replay.log 2>&1 || status=$$?; \
	cat $(OLD_LIST)/replay.log; \
	if [ $$status -eq 0 ] || [ -e $(OLD_LIST)/replayed.odb ]; then echo "the old list was accepted"; exit 1; fi
	grep -q "written for another design (its instances differ)" $(OLD_LIST)/replay.log \
		|| { echo "the old list failed for another reason"; exit 1; }
	cmp -s build/pktbuf_v2/start/pktbuf_v2.odb $(OLD_LIST)/start.odb || { echo "the refused replay changed the start"; exit 1; }
	rm $(OLD_LIST)/start.odb
	{ echo "old list refused: $$(tail -n 1 $(OLD_LIST)/replay.log)"; echo "start unchanged: sha256 $$(sha256sum build/pktbuf_v2/start/pktbuf_v2.odb | cut -c1-16)"; } > $@
	cat $@

.PHONY: pktbuf-v2-old-list
pktbuf-v2-old-list: $(OLD_LIST)/verdict.txt
