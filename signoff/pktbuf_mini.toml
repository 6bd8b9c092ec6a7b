include = ["signoff/pktbuf_mini.limits.toml", "signoff/pktbuf_mini.feeds.toml"]
name = "pktbuf_mini-$stage"
design = "blocks/pktbuf/design_mini.json"

[vars]
stage = "start"

[files]
synth = "build/pktbuf_mini/start/synth.v"
odb = "build/pktbuf_mini/$stage/pktbuf_mini.odb"
gds = "build/pktbuf_mini/$stage/pktbuf_mini.gds"

# The workload runs the core clock at the SDC's period; the bench takes +core_ps ahead of design.json's
[power]
workload = "workload +core_ps=900"

# A later stage may add supply metal only
[frozen]
start = "build/pktbuf_mini/start/pktbuf_mini.odb"
keep = ["netlist", "placement", "pins", "outline"]

[[macro]]
name = "fakeram7_256x32"
