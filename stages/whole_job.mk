# Whole job on the full pktbuf: replay of the tool's change list, a planted hand edit, and the hot-spot counts

PKTBUF_TOOL_RUN ?= build/pktbuf/tool/run
PKTBUF_REPLAY ?= build/pktbuf/replay
PKTBUF_PLANTED ?= build/pktbuf/planted
PKTBUF_COUNTS ?= build/pktbuf/counts
PKTBUF_START_ODB ?= build/pktbuf/start/pktbuf.odb
PKTBUF_REFERENCE ?= build/pktbuf/results/asap7/pktbuf/base/2_floorplan.odb
# Replay wants exactly the kit that the list names by hash, so a list from an older checkout needs that
# checkout's kit file
PKTBUF_KIT ?= kits/asap7.tcl
# The tool stage's own stream of its patched database, against which the replay's layout is compared
PKTBUF_TOOL_GDS ?= $(patsubst %/,%,$(dir $(PKTBUF_TOOL_RUN)))/pktbuf.gds
# Connectivity report and trace on a full block, in seconds
CHECK_BUDGET_S ?= 600

GRIDPATCH_SOURCES := bin/gridpatch $(wildcard tcl/gridpatch/*.tcl) $(PKTBUF_KIT)

# Wall time of one step, appended to a times table
# $(1) table, $(2) step, $(3) command
timed = started=$$(date +%s.%N); $(3); \
	awk -v step=$(2) -v from=$$started -v to=$$(date +%s.%N) 'BEGIN { printf "%s\t%.1f\n", step, to - from }' >> $(1)

# Replay
# Before it writes, the replay command checks the kit hash and the start fingerprint of the list's header,
# applies every line through the legality rules, allows no more shorts or opens than the start has, and compares
# the shape count and the supply shape count and hash with the trailer. stages/replay.tcl judges the written file again in a fresh process. A second
# replay on the replayed database must stop at the fingerprint, because its supply shapes are no longer the
# start's, and must write nothing. The streamed layout must equal the tool stage's record by record.
$(PKTBUF_REPLAY)/verdict.txt: $(PKTBUF_TOOL_RUN)/changes.tcl $(PKTBUF_START_ODB) $(GRIDPATCH_SOURCES) \
		stages/replay.tcl blocks/pktbuf/flow/stream.sh signoff/pktbuf.feeds.toml
	rm -rf $(PKTBUF_REPLAY)
	mkdir -p $(PKTBUF_REPLAY)
	printf 'step\tseconds\n' > $(PKTBUF_REPLAY)/times.tsv
	cp $(PKTBUF_START_ODB) $(PKTBUF_REPLAY)/start.odb
	$(call timed,$(PKTBUF_REPLAY)/times.tsv,replay,bin/gridpatch replay -db $(PKTBUF_REPLAY)/start.odb \
		$(PKTBUF_TOOL_RUN)/changes.tcl -kit $(PKTBUF_KIT) -sources signoff/pktbuf.feeds.toml -write $(PKTBUF_REPLAY)/pktbuf.odb \
		> $(PKTBUF_REPLAY)/replay.log 2>&1 || { tail -n 20 $(PKTBUF_REPLAY)/replay.log; exit 1; })
	tail -n 1 $(PKTBUF_REPLAY)/replay.log
	cmp -s $(PKTBUF_START_ODB) $(PKTBUF_REPLAY)/start.odb || { echo "the replay wrote its input"; exit 1; }
	rm $(PKTBUF_REPLAY)/start.odb

	$(call timed,$(PKTBUF_REPLAY)/times.tsv,trailer_check,REPLAY_ODB=$(PKTBUF_REPLAY)/pktbuf.odb \
		REPLAY_CHANGES=$(PKTBUF_TOOL_RUN)/changes.tcl REPLAY_KIT=$(PKTBUF_KIT) REPLAY_OUT=$(PKTBUF_REPLAY)/replay.tsv \
		openroad -exit -no_init -no_splash stages/replay.tcl > $(PKTBUF_REPLAY)/replay_check.log 2>&1 \
		|| { tail -n 20 $(PKTBUF_REPLAY)/replay_check.log; exit 1; })
	cat $(PKTBUF_REPLAY)/replay.tsv

	$(call timed,$(PKTBUF_REPLAY)/times.tsv,second_replay,status=0; bin/gridpatch replay -db $(PKTBUF_REPLAY)/pktbuf.odb \
		$(PKTBUF_TOOL_RUN)/changes.tcl -kit $(PKTBUF_KIT) -write $(PKTBUF_REPLAY)/second.odb \
		> $(PKTBUF_REPLAY)/second_replay.log 2>&1 || status=$$?); \
	cat $(PKTBUF_REPLAY)/second_replay.log; \
	if [ $$status -eq 0 ] || [ -e $(PKTBUF_REPLAY)/second.odb ]; then echo "a second replay was accepted"; exit 1; fi
	grep -q "written for another design (its supply differs)" $(PKTBUF_REPLAY)/second_replay.log \
		|| { echo "the second replay failed for another reason"; exit 1; }

	$(call timed,$(PKTBUF_REPLAY)/times.tsv,stream,blocks/pktbuf/flow/stream.sh $(PKTBUF_REPLAY)/pktbuf.odb \
		$(PKTBUF_REPLAY)/pktbuf.gds > $(PKTBUF_REPLAY)/stream.log 2>&1 || { tail -n 20 $(PKTBUF_REPLAY)/stream.log; exit 1; })

	[ -s $(PKTBUF_TOOL_GDS) ] || { echo "no stream of the tool's database at $(PKTBUF_TOOL_GDS)"; exit 1; }
	$(call timed,$(PKTBUF_REPLAY)/times.tsv,layout_compare,tclsh stages/replay.tcl gds $(PKTBUF_TOOL_GDS) \
		$(PKTBUF_REPLAY)/pktbuf.gds > $(PKTBUF_REPLAY)/compare.log 2>&1 || { cat $(PKTBUF_REPLAY)/compare.log; exit 1; })
	{ tail -n 1 $(PKTBUF_REPLAY)/replay.log; awk -F '\t' 'NR > 1 { print $$1 ": " $$4 }' $(PKTBUF_REPLAY)/replay.tsv; \
		echo "second replay refused: $$(cat $(PKTBUF_REPLAY)/second_replay.log)"; cat $(PKTBUF_REPLAY)/compare.log; } > $@.new
	mv $@.new $@
	cat $@ $(PKTBUF_REPLAY)/times.tsv

# Planted short
# A VDD strap with a via onto VSS, drawn by odb on a copy of the start, must show in the connectivity report as
# one short whose chain and suspect name the via as a hand edit, and the trace between the two rails must run
# through it. The check exits with status 3 when it reports a fault.
$(PKTBUF_PLANTED)/verdict.txt: $(PKTBUF_START_ODB) $(PKTBUF_REFERENCE) $(GRIDPATCH_SOURCES) stages/plant_short.tcl \
		signoff/pktbuf.feeds.toml
	rm -rf $(PKTBUF_PLANTED)
	mkdir -p $(PKTBUF_PLANTED)
	printf 'step\tseconds\n' > $(PKTBUF_PLANTED)/times.tsv
	cp $(PKTBUF_START_ODB) $(PKTBUF_PLANTED)/start.odb
	$(call timed,$(PKTBUF_PLANTED)/times.tsv,plant,PLANT_IN=$(PKTBUF_PLANTED)/start.odb PLANT_OUT=$(PKTBUF_PLANTED)/pktbuf.odb \
		PLANT_KIT=$(PKTBUF_KIT) PLANT_RECORD=$(PKTBUF_PLANTED)/plant.txt \
		openroad -exit -no_init -no_splash stages/plant_short.tcl > $(PKTBUF_PLANTED)/plant.log 2>&1 \
		|| { tail -n 20 $(PKTBUF_PLANTED)/plant.log; exit 1; })
	rm $(PKTBUF_PLANTED)/start.odb
	cat $(PKTBUF_PLANTED)/plant.txt

	$(call timed,$(PKTBUF_PLANTED)/times.tsv,check,status=0; bin/gridpatch check -db $(PKTBUF_PLANTED)/pktbuf.odb \
		-nets "VDD VSS" -sources signoff/pktbuf.feeds.toml -out $(PKTBUF_PLANTED)/check -reference $(PKTBUF_REFERENCE) \
		> $(PKTBUF_PLANTED)/check.log 2>&1 || status=$$?); \
	if [ $$status -ne 3 ]; then tail -n 20 $(PKTBUF_PLANTED)/check.log; echo "check exited with $$status, not 3"; exit 1; fi

	from=$$(awk '$$1 == "from" { print $$2, $$3, $$4 }' $(PKTBUF_PLANTED)/plant.txt); \
	to=$$(awk '$$1 == "to" { print $$2, $$3, $$4 }' $(PKTBUF_PLANTED)/plant.txt); \
	$(call timed,$(PKTBUF_PLANTED)/times.tsv,trace,bin/gridpatch trace -db $(PKTBUF_PLANTED)/pktbuf.odb \
		-from "$$from" -to "$$to" -reference $(PKTBUF_REFERENCE) > $(PKTBUF_PLANTED)/trace.log 2>&1 || { tail -n 20 $(PKTBUF_PLANTED)/trace.log; exit 1; })
	cat $(PKTBUF_PLANTED)/trace.log

	tclsh stages/plant_short.tcl check $(PKTBUF_PLANTED)/plant.txt $(PKTBUF_PLANTED)/check $(PKTBUF_PLANTED)/trace.log \
		> $@.new || { cat $@.new; exit 1; }
	awk -F '\t' -v budget=$(CHECK_BUDGET_S) '$$1 == "check" || $$1 == "trace" { total += $$2 } \
		END { printf "check and trace: %.1f s of %d s\n", total, budget; exit !(total <= budget) }' \
		$(PKTBUF_PLANTED)/times.tsv >> $@.new || { cat $@.new; echo "over the time budget"; exit 1; }
	mv $@.new $@
	cat $@

# Hot-spot record
$(PKTBUF_COUNTS)/hotspot_counts.tsv: $(PKTBUF_TOOL_RUN)/hotspots.tsv stages/hotspot_counts.tcl
	mkdir -p $(PKTBUF_COUNTS)
	tclsh stages/hotspot_counts.tcl $< $@.new
	mv $@.new $@
	cat $@

.PHONY: pktbuf-replay pktbuf-planted pktbuf-hotspot-counts pktbuf-whole-job
pktbuf-replay: $(PKTBUF_REPLAY)/verdict.txt
pktbuf-planted: $(PKTBUF_PLANTED)/verdict.txt
pktbuf-hotspot-counts: $(PKTBUF_COUNTS)/hotspot_counts.tsv
pktbuf-whole-job: pktbuf-replay pktbuf-planted pktbuf-hotspot-counts
