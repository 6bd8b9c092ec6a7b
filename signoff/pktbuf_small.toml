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

# One port: every packet goes to port 0, so the destination pin carries nothing
[[allow]]
what = "unread_input"
names = ["rx_dest"]
reason = "pktbuf_small has one transmit port, so the output port taken with the first word is always port 0 and rx_dest is not read"

# The bench may list twelve runs. The reset runs with the core clock slower than the line clock run here,
# where coverage and mutants count them too.
[[extra_bench]]
top = "pktbuf_tb"
files = ["blocks/pktbuf/tb/fakeram7_256x32.sv", "blocks/pktbuf/tb/pktbuf_tb.sv"]
defines = ["SMALL"]
timescale = "1ns/1ps"
plusargs = [
    "+test=reset_line +seed=9 +core_ps=1300 +line_ps=800 +reg_ps=550",
    "+test=reset_core +seed=10 +core_ps=1300 +line_ps=800 +reg_ps=550",
    "+test=reset_reg +seed=11 +core_ps=1300 +line_ps=800 +reg_ps=550",
    "+test=reset_core_egress +seed=15 +core_ps=1300 +line_ps=800 +reg_ps=550",
    "+test=reset_line_fifos +seed=16 +core_ps=1300 +line_ps=800 +reg_ps=550",
    "+test=reset_core_access +seed=18 +core_ps=1300 +line_ps=800 +reg_ps=550"
]
