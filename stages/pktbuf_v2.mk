# pktbuf after the netlist drop: judging and the tool stage, as the frozen pktbuf's
$(eval $(call block_stages,build/pktbuf_v2,pktbuf_v2,signoff/pktbuf_v2.toml,RVT LVT,asap7,$(PKTBUF_FLOW_DIR),$(PKTBUF_FLOW_DIR)/pktbuf.sdc,$(PKTBUF_MACRO_LIBERTY),0.7))

.PHONY: pktbuf-v2-tool
pktbuf-v2-tool: build/pktbuf_v2/tool/pktbuf_v2.gds
