include = ["signoff/hdrparse.limits.toml", "signoff/hdrparse.feeds.toml"]
name = "hdrparse-$stage"
design = "blocks/hdrparse/design.json"

[vars]
stage = "start"

[files]
synth = "build/hdrparse/start/synth.v"
odb = "build/hdrparse/$stage/hdrparse.odb"
gds = "build/hdrparse/$stage/hdrparse.gds"

# A later stage may add supply metal only
[frozen]
start = "build/hdrparse/start/hdrparse.odb"
keep = ["netlist", "placement", "pins", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_flow_ram/A_DOUT*", "u_count_ram/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in picofarads; the SDC holds the pins to the 64 fF that the load tables reach"

# Every offset is even and l3_offset is at most 22, so these descriptor bits are always 0
[[allow]]
what = "constant_output"
names = ["out_data[22]", "out_data[30]", "out_data[37]", "out_data[42]", "out_data[43]"]
reason = "bit 0 of payload_offset, l4_offset and l3_offset, and bits 5 and 6 of l3_offset (14, 18 or 22), are 0 in every descriptor"
