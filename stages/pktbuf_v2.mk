# pktbuf after the netlist drop: judging and the tool stage, as the frozen pktbuf's
$(eval $(call block_stages,build/pktbuf_v2,pktbuf_v2,signoff/pktbuf_v2.toml,RVT LVT,asap7,$(PKTBUF_FLOW_DIR),blocks/pktbuf_v2/flow/pktbuf_v2.sdc,$(PKTBUF_MACRO_LIBERTY),0.7))

.PHONY: pktbuf-v2-tool
pktbuf-v2-tool: build/pktbuf_v2/tool/pktbuf_v2.gds

# The block judge times the block's own SDC
build/pktbuf_v2/judged/%.done: export PKTBUF_JUDGE_SDC = $(abspath blocks/pktbuf_v2/flow/pktbuf_v2.sdc)
