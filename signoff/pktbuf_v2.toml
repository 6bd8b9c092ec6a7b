include = ["signoff/pktbuf_v2.limits.toml", "signoff/pktbuf_v2.feeds.toml"]
name = "pktbuf_v2-$stage"
design = "blocks/pktbuf_v2/design.json"
patience = 3

[vars]
stage = "start"

[files]
synth = "build/pktbuf_v2/start/synth.v"
odb = "build/pktbuf_v2/$stage/pktbuf_v2.odb"
gds = "build/pktbuf_v2/$stage/pktbuf_v2.gds"

# The workload runs the core clock at the SDC's period; the bench takes +core_ps ahead of design.json's
[power]
workload = "workload +core_ps=910"

# A later stage may add supply metal only
[frozen]
start = "build/pktbuf_v2/start/pktbuf_v2.odb"
keep = ["netlist", "placement", "pins", "outline"]

[[macro]]
name = "fakeram7_256x32"
