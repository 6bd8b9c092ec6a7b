# macarray: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# The block's share of the chip's drop: 36 mV of 1.20 V
[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 7.55

[[timing.clock]]
name = "*"
period_ns = 7.55
uncertainty_ns = [0.05, 0.1]

[[timing.port]]
name = "*"
input_ns = [0.2, 2.265]
output_ns = [0.0, 2.265]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through two flops on clk"
