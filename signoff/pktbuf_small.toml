include = ["signoff/pktbuf_small.limits.toml", "signoff/pktbuf_small.feeds.toml"]
name = "pktbuf_small-$stage"
design = "blocks/pktbuf/design_small.json"

[vars]
stage = "start"

[files]
synth = "build/pktbuf_small/start/synth.v"
odb = "build/pktbuf_small/$stage/pktbuf_small.odb"
gds = "build/pktbuf_small/$stage/pktbuf_small.gds"

# The workload runs the core clock at the SDC's period; the bench takes +core_ps ahead of design.json's
[power]
workload = "workload +core_ps=900"

# A later stage may add supply metal only
[frozen]
start = "build/pktbuf_small/start/pktbuf_small.odb"
keep = ["netlist", "placement", "pins", "outline"]

[[macro]]
name = "fakeram7_256x32"
