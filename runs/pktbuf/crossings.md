# pktbuf: the crossing entries of sign-off

Each FIFO's binary pointer crosses to the other clock in one bit only, bit `AW`, which synthesis merges with
the top Gray bit because the two are equal (`wr_gray[AW]` is `wr_bin[AW]` in `pktbuf_async_fifo.sv`). The
synchroniser entry of the four configurations therefore names that bit alone: `wr_bin[3]` and the like at
full size and in `pktbuf_v2`, `wr_bin[2]` in `pktbuf_mini` and `pktbuf_small`. Sign-off does not judge Gray
coding, so an entry that named every bit of a binary pointer would have accepted a binary count synchronized
bit by bit. The same change lists the link state of each crossing (two Gray-coded bits a side) as a
synchroniser, and the link state as what gates the pointer and handshake synchronizers, which are held at 0
outside RUN.

`signoff run signoff/CONFIG.toml --only crossings --out build/signoff/CONFIG-crossings` on the start of each
small configuration, and the sign-off of the full-size starts with every check, all built from the RTL of the
reset mends:

| Configuration | Result | Pointer crossings | Link-state crossings | Handshake crossings |
|---|---|---|---|---|
| pktbuf_small | PASS, 8 of 8 items, 1,592 crossings | 12 | 8 | 2 |
| pktbuf_mini | PASS, 8 of 8 items | 24 | 8 | 2 |
| pktbuf | PASS, 8 of 8 items, 33,424 crossings (sign-off of the start with every check) | 64 | 8 | 2 |
| pktbuf_v2 | PASS, 8 of 8 items, 24,784 crossings (sign-off of the start with every check) | 64 | 8 | 2 |

The check takes a single bit. With the entries moved to bit 2's neighbour, `wr_bin[1]` and the like, on
`pktbuf_small`, it failed as it should:

    FAIL  crossings    6 of 8 items passed, 15 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: buffer.g_port[0].in_fifo.rd_bin[2] (clk_core) to buffer.g_port[0].in_fifo.rd_gray_w1[2] (clk_line), ...
            fail synchroniser/buffer.g_port[*].in_fifo.wr_gray: buffer.g_port[*].in_fifo.wr_bin[1], ...: matches no crossing that an earlier entry has not taken
