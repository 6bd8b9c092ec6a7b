# Kit DRC where the tool drew, on the start and on the tool's result
# ASAP7 runs the flow's deck on the windows that hold the tool's shapes. IHP SG13G2 runs the kit's full rule set on
# the whole die, without the density rules, which need metal fill that the blocks do not have.

DRC_JOBS ?= 4
# The platform deck's via rules that the stock grid's own via arrays break too. Their counts are printed apart and
# do not decide the verdict.
ASAP7_DRC_APART ?= V2.M3.AUX.2 V3.M4.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2

# $(1) build folder, $(2) design name, $(3) kit, $(4) rules printed apart
define drc_windows
$(1)/drc/verdict.txt: $(1)/start/$(2).gds $(1)/tool/$(2).gds stages/drc_windows.py
	rm -rf $(1)/drc
	mkdir -p $(1)/drc
	python3 stages/drc_windows.py --kit $(3) --start $(1)/start/$(2).gds --result $(1)/tool/$(2).gds \
		--changes $(1)/tool/run/changes.tcl --out $(1)/drc --jobs $$(DRC_JOBS) $(addprefix --apart ,$(4)) \
		> $(1)/drc/drc.log 2>&1 || { tail -n 40 $(1)/drc/drc.log; exit 1; }
	tail -n 1 $(1)/drc/drc.log > $$@
	cat $$@
endef

$(eval $(call drc_windows,build/pktbuf,pktbuf,asap7,$(ASAP7_DRC_APART)))
$(eval $(call drc_windows,build/pktbuf_v2,pktbuf_v2,asap7,$(ASAP7_DRC_APART)))
$(eval $(call drc_windows,build/pktbuf_mini,pktbuf_mini,asap7,$(ASAP7_DRC_APART)))
$(eval $(call drc_windows,build/pktbuf_small,pktbuf_small,asap7,$(ASAP7_DRC_APART)))
$(eval $(call drc_windows,build/hdrparse,hdrparse,ihp-sg13g2,))
$(eval $(call drc_windows,build/macarray,macarray,ihp-sg13g2,))

.PHONY: pktbuf-drc pktbuf-v2-drc pktbuf-mini-drc pktbuf-small-drc hdrparse-drc macarray-drc
pktbuf-drc: build/pktbuf/drc/verdict.txt
pktbuf-v2-drc: build/pktbuf_v2/drc/verdict.txt
pktbuf-mini-drc: build/pktbuf_mini/drc/verdict.txt
pktbuf-small-drc: build/pktbuf_small/drc/verdict.txt
hdrparse-drc: build/hdrparse/drc/verdict.txt
macarray-drc: build/macarray/drc/verdict.txt
