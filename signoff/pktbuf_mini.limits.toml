# pktbuf_mini: the specification's limits of the reduced block
kind = "block"
kit = "asap7"
cells = 6000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]
period_ns = 2.0

[[timing.clock]]
name = "clk_core"
period_ns = 0.9

[[timing.clock]]
name = "clk_line"
period_ns = 1.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tx_*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "reg_*"
input_ns = [0.06, 0.6]
output_ns = [0.0, 0.6]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n", "rst_reg_n"]
reason = "each pin is sampled by two flops in its own domain, which assert and release that domain's reset; all three pins low at once clear those flops and, through two flops in each domain, its power-up reset"

[[crossing]]
scheme = "synchroniser"
from = ["buffer.line_link.side_a.phase", "buffer.line_link.side_b.phase", "buffer.reg_link.side_a.phase", "buffer.reg_link.side_b.phase"]
reason = "link state, Gray-coded so that one bit moves a step"

[[crossing]]
scheme = "synchroniser"
from = ["buffer.g_port[*].in_fifo.wr_gray", "buffer.g_port[*].in_fifo.rd_gray", "buffer.g_port[*].out_fifo.wr_gray", "buffer.g_port[*].out_fifo.rd_gray",
        "buffer.g_port[*].in_fifo.wr_bin[2]", "buffer.g_port[*].in_fifo.rd_bin[2]", "buffer.g_port[*].out_fifo.wr_bin[2]", "buffer.g_port[*].out_fifo.rd_bin[2]"]
reason = "Gray-coded FIFO pointers, cleared only at power-up; synthesis shares the top Gray bit with the binary count's, which is that bit alone"

[[crossing]]
scheme = "qualified"
from = ["buffer.g_port[*].in_fifo.store", "buffer.g_port[*].out_fifo.store"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["buffer.bridge.request", "buffer.bridge.acknowledge"]
gated_by = ["buffer.reg_link.side_a.phase", "buffer.reg_link.side_b.phase"]
reason = "four-phase register handshake, watched only while the link is in RUN"

[[crossing]]
scheme = "qualified"
from = ["buffer.bridge.access_write", "buffer.bridge.access_addr", "buffer.bridge.access_wdata", "buffer.core.reg_rdata"]
reason = "held while the request or the acknowledge is high"
