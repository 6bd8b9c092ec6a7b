# The block owner's post-route timing ECO on the start and on the tool's result, judged and compared

ECO_CORES ?= 6
# sign-off's router and rule checks bear on the ECO's routing, the stage's checks on its timing and drop
ECO_CHECKS := power,ir,routing,lvs,timing,drc

# One ECO run on a judged stage, with that stage's sign-off parasitics
# $(1) build folder, $(2) design name, $(3) input stage, $(4) ECO stage, $(5) variable prefix of the block's ECO
define eco_run
$(1)/stamps/$(4).sha: FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(1)/$(3)/$(2).odb $$(foreach corner,$$($(5)_SLOW) $$($(5)_FAST),build/signoff/$(2)-$(3)/parasitics/$$(corner).spef) \
		stages/eco.tcl $$($(5)_SDC) $$($(5)_STREAM); \
		echo "margins $$($(5)_SETUP_MARGIN) $$($(5)_HOLD_MARGIN) $$($(5)_SEQUENCE) $$($(5)_ANTENNA_PASSES)"; } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $$@ changed"; fi
$(1)/$(4)/$(2).gds: $(1)/stamps/$(4).sha $(1)/$(3)/$(2).gds $(1)/judged/$(3).drop.tsv
	rm -rf $(1)/$(4)
	mkdir -p $(1)/$(4)
	ECO_STEP=repair ECO_IN=$(1)/$(3)/$(2).odb ECO_OUT=$(1)/$(4)/$(2).odb ECO_SDC=$$($(5)_SDC) \
		ECO_SLOW_LIBERTY="$$($(5)_SLOW_LIBERTY)" ECO_FAST_LIBERTY="$$($(5)_FAST_LIBERTY)" \
		ECO_SLOW_SPEF=build/signoff/$(2)-$(3)/parasitics/$$($(5)_SLOW).spef \
		ECO_FAST_SPEF=build/signoff/$(2)-$(3)/parasitics/$$($(5)_FAST).spef \
		ECO_LAYER_RC=$$($(5)_LAYER_RC) ECO_SETUP_MARGIN=$$($(5)_SETUP_MARGIN) ECO_HOLD_MARGIN=$$($(5)_HOLD_MARGIN) \
		ECO_SEQUENCE=$$($(5)_SEQUENCE) ECO_DONT_USE="$$($(5)_DONT_USE)" \
		/usr/bin/time -v openroad -threads $$(ECO_CORES) -exit -no_init -no_splash stages/eco.tcl \
		> $(1)/$(4)/repair.log 2>&1 || { tail -n 30 $(1)/$(4)/repair.log; exit 1; }
	ECO_STEP=route ECO_OUT=$(1)/$(4)/$(2).odb ECO_FILL_CELLS="$$($(5)_FILL_CELLS)" ECO_ANTENNA_PASSES=$$($(5)_ANTENNA_PASSES) \
		/usr/bin/time -v openroad -threads $$(ECO_CORES) -exit -no_init -no_splash stages/eco.tcl \
		> $(1)/$(4)/route.log 2>&1 || { tail -n 30 $(1)/$(4)/route.log; exit 1; }
	cat $(1)/$(4)/eco.tsv
	$$($(5)_STREAM) $(1)/$(4)/$(2).odb $$@
endef

# ECO runs of a block, their judges and the comparisons
# $(1) build folder, $(2) design name, $(3) variable prefix of the block's ECO, $(4) the judge's variable of checks,
# $(5) target prefix, $(6) kit file
define eco_block
$(call eco_run,$(1),$(2),start,eco_start,$(3))
$(call eco_run,$(1),$(2),tool,eco_tool,$(3))
$(call eco_run,$(1),$(2),start,eco_start_again,$(3))

$(1)/judged/eco_%.drop.tsv: $(4) = $$($(3)_CHECKS)

# A second run on the same start, compared with the first cell by cell and wire by wire
$(1)/eco/repeat.tsv: $(1)/eco_start/$(2).gds $(1)/eco_start_again/$(2).gds stages/eco_compare.tcl
	mkdir -p $(1)/eco
	tclsh stages/eco_compare.tcl repeat $(1)/eco_start $(1)/eco_start_again $$@

# The ECO on the start against the ECO on the tool's result, with the bars
$(1)/eco/verdict.txt: $(1)/judged/start.done $(1)/judged/tool.done $(1)/judged/eco_start.done \
		$(1)/judged/eco_tool.done stages/eco_compare.tcl $(6)
	mkdir -p $(1)/eco
	tclsh stages/eco_compare.tcl pair $(1) build/signoff/$(2) $(1)/eco $(6) $$($(3)_CHECKS) > $$@.new \
		|| { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

.PHONY: $(5)-eco-start $(5)-eco-tool $(5)-eco-again $(5)-eco
$(5)-eco-start: $(1)/judged/eco_start.done
$(5)-eco-tool: $(1)/judged/eco_tool.done
$(5)-eco-again: $(1)/eco/repeat.tsv
$(5)-eco: $(1)/eco/verdict.txt $(1)/eco/repeat.tsv
endef

# pktbuf_v2 (ASAP7). The flow's own margins: setup 0 and hold 20 ps. The start's fast corner (19.4 ps) just misses
# the hold margin, so the repair adds a few hold buffers as an owner's would.
PKTBUF_V2_ECO_SDC := blocks/pktbuf_v2/flow/pktbuf_v2.sdc
PKTBUF_V2_ECO_SLOW := SS
PKTBUF_V2_ECO_FAST := FF
PKTBUF_V2_ECO_SLOW_LIBERTY = $(sort $(realpath $(call kit_liberty,asap7,SS,RVT LVT))) $(PKTBUF_MACRO_LIBERTY)
PKTBUF_V2_ECO_FAST_LIBERTY = $(sort $(realpath $(call kit_liberty,asap7,FF,RVT LVT))) $(PKTBUF_MACRO_LIBERTY)
PKTBUF_V2_ECO_LAYER_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
PKTBUF_V2_ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
PKTBUF_V2_ECO_FILL_CELLS := $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
PKTBUF_V2_ECO_STREAM := $(PKTBUF_FLOW_DIR)/stream.sh
PKTBUF_V2_ECO_SETUP_MARGIN ?= 0
PKTBUF_V2_ECO_HOLD_MARGIN ?= 20
PKTBUF_V2_ECO_SEQUENCE ?= vt_swap,sizeup,swap
# The kit's LEF has no antenna rules
PKTBUF_V2_ECO_ANTENNA_PASSES := 0
PKTBUF_V2_ECO_CHECKS := $(ECO_CHECKS)
$(eval $(call eco_block,build/pktbuf_v2,pktbuf_v2,PKTBUF_V2_ECO,JUDGE_CHECKS,pktbuf-v2,kits/asap7.tcl))

# macarray (IHP SG13G2): sign-off's slow and fast corners, the SRAM's run-time views and the flow's fill. The
# start misses setup only from the SRAMs' read data, which no sizing reaches, and every other path has over 0.5 ns
# to spare. A setup margin of a third of the period puts about 900 endpoints under repair and changes about 830
# cells, and a hold margin of 50 ps adds a few hold buffers, as on pktbuf_v2.
MACARRAY_ECO_SDC := $(MACARRAY_FLOW)/macarray.sdc
MACARRAY_ECO_SLOW := slow_1p08V_125C
MACARRAY_ECO_FAST := fast_1p32V_m40C
MACARRAY_ECO_SLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(word 1,$(MACARRAY_SRAM_LIBS))
MACARRAY_ECO_FAST_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(word 2,$(MACARRAY_SRAM_LIBS))
MACARRAY_ECO_LAYER_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
MACARRAY_ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
MACARRAY_ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
MACARRAY_ECO_STREAM := $(MACARRAY_FLOW)/stream.sh
MACARRAY_ECO_SETUP_MARGIN ?= 2500
MACARRAY_ECO_HOLD_MARGIN ?= 50
MACARRAY_ECO_SEQUENCE ?= sizeup,swap
# Rerouted nets broke the antenna rule on four nets (ratios 215 to 524 against 200) before this repair
MACARRAY_ECO_ANTENNA_PASSES := 3
MACARRAY_ECO_CHECKS := $(ECO_CHECKS),antenna
ifneq ($(wildcard blocks/macarray/flow/macarray.mk),)
$(eval $(call eco_block,$(MACARRAY_BUILD),macarray,MACARRAY_ECO,MACARRAY_JUDGE_CHECKS,macarray,kits/ihp-sg13g2.tcl))
endif
