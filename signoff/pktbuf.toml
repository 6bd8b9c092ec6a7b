include = ["signoff/pktbuf.limits.toml", "signoff/pktbuf.feeds.toml"]
name = "pktbuf-$stage"
design = "blocks/pktbuf/design.json"
patience = 3

[vars]
stage = "start"

[files]
synth = "build/pktbuf/start/synth.v"
odb = "build/pktbuf/$stage/pktbuf.odb"
gds = "build/pktbuf/$stage/pktbuf.gds"

# The workload runs the core clock at the SDC's period; the bench takes +core_ps ahead of design.json's
[power]
workload = "workload +core_ps=900"

# A later stage may add supply metal only
[frozen]
start = "build/pktbuf/start/pktbuf.odb"
keep = ["netlist", "placement", "pins", "outline"]

[[macro]]
name = "fakeram7_256x32"
