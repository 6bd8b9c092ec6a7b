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

# The array is 6 x 6, so the top 16 bits of each 64-bit vector port carry nothing
[[allow]]
what = "constant_output"
names = ["out_data[48]", "out_data[49]", "out_data[50]", "out_data[51]", "out_data[52]", "out_data[53]", "out_data[54]", "out_data[55]", "out_data[56]", "out_data[57]", "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]"]
reason = "y[c] occupies bits 8c+7:8c for c < COLS (6), and the bits above are 0 by the block's definition"

[[allow]]
what = "unread_input"
names = ["in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]"]
reason = "x[r] occupies bits 8r+7:8r for r < ROWS (6), and the bits above are ignored by the block's definition"
