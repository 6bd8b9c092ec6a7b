# Verdict of a full-size block: every check that bears on a bar, judged on every stage, and the bars

ASAP7_VERDICT_CHECKS := power,ir,routing,lvs,timing,drc,placement,equiv
IHP_VERDICT_CHECKS := $(ASAP7_VERDICT_CHECKS),antenna,frozen
VERDICT_STAGES := start baseline rerun tool

# $(1) target prefix, $(2) build folder, $(3) design name, $(4) the judge's variable of checks, $(5) checks,
# $(6) further options of tests/compare.tcl
# The verdict asks for the block's own checks, not for what the judge was given on the command line, so a stage
# judged with fewer checks shows the missing ones as could not run.
define block_verdict
$(2)/judged/%.drop.tsv: $(4) = $(5)

$(1)_VERDICT = sh stages/verdict.sh $(3) $(2)/judged build/signoff/$(3) $(5) "$(VERDICT_STAGES)" \
	stages/known_misses.tsv $(2)/verdict $(6)

.PHONY: $(1)-verdict $(1)-judged
$(1)-verdict:
	$$($(1)_VERDICT)
$(1)-judged: $(foreach stage,$(VERDICT_STAGES),$(2)/judged/$(stage).done)
	$$($(1)_VERDICT)
endef

$(eval $(call block_verdict,pktbuf,build/pktbuf,pktbuf,JUDGE_CHECKS,$(ASAP7_VERDICT_CHECKS)))
$(eval $(call block_verdict,pktbuf-v2,build/pktbuf_v2,pktbuf_v2,JUDGE_CHECKS,$(ASAP7_VERDICT_CHECKS)))
$(eval $(call block_verdict,hdrparse,build/hdrparse,hdrparse,HDRPARSE_JUDGE_CHECKS,$(IHP_VERDICT_CHECKS),-em))
$(eval $(call block_verdict,macarray,build/macarray,macarray,MACARRAY_JUDGE_CHECKS,$(IHP_VERDICT_CHECKS),-em))
