include = ["signoff/macarray.limits.toml", "signoff/macarray.feeds.toml"]
name = "macarray-$stage"
design = "blocks/macarray/design.json"

[vars]
stage = "start"

[files]
synth = "build/macarray/start/synth.v"
odb = "build/macarray/$stage/macarray.odb"
gds = "build/macarray/$stage/macarray.gds"

# A later stage may add supply metal only
[frozen]
start = "build/macarray/start/macarray.odb"
keep = ["netlist", "placement", "pins", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_bank0/A_DOUT*", "u_bank1/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in picofarads; the SDC holds the pins to the 64 fF that the load tables reach"
