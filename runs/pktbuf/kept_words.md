# pktbuf: FIFO words kept across a reset of one domain

With the link state of `6c4f5d5`, a core reset in the line cycle of packet A's last word lost the packet B
right behind it. The line side keeps taking words until it sees the core's link state leave RUN (it may only
change `rx_ready` on its own edges), B's first words went into the ingress FIFO meanwhile, and both FIFO
pointers were cleared as the link stepped through CLEAR. The port then threw the rest of B away as a cut
packet. A reset before the edge of A's first word instead could send a 3-word packet stitched from A's tail.

## Change

The FIFO pointers and their synchronizers are now cleared only at power-up, with all three reset pins low.
Each FIFO word carries first and cut bits. A receive port marks the first word of each packet and, after its
own reset, writes one cut mark; the core drops a packet when it meets a cut mark and, after its own reset,
throws away words up to the next first word. The egress side works the same way, the transmit port closing a
packet with an abort word at a cut mark. Each domain's reset now asserts on its second clock edge instead of
at once, the core's through a stage of 22 registered copies (kept in synthesis), so that no enable of a
pointer moves between edges. The register crossing keeps its request up while the core side is down, so an
access accepted before a core reset is carried out once the crossing is up again. The document gives the
stop and bring-up tables again (`doc/pktbuf.rst`, *Resets of one domain*), and the minimum reset width is now
nine cycles of the slowest clock. The change was reviewed before the RTL was settled; the review's rows are
X1 to X9 in `doc/design_review.rst`.

## Bench

The reset cases were rewritten from the design, without reading the new RTL, and two were added
(`reset_core_egress`, `reset_line_fifos`, each also with the slow core clock). The torn-write sweep of
`reset_reg` no longer asks that some write in the sweep be left undone: with the register reset asserted on
register edges, a write that the port has taken always reaches the core at the bench's clocks (95 and 96 of
96 done). The check that each write is done whole or not at all stays.

| RTL | Runs passed, all four configurations | Failed |
|---|---|---|
| `6c4f5d5` | 23 of 63 | Every reset run: B never left, whole packets in a FIFO lost, `TX_CUT` 1, outputs moving between edges during a line or register reset |
| This change | 63 of 63 | none |

Beside these, 832 more runs of the reset cases (seeds 101 to 112, four clock settings) passed on the new RTL.
A scratch bench, not kept in the tree, ran the case above at offsets of 20 to 280 ps before A's last and
first word with core periods of 880, 930 and 1300 ps: B and C always left whole, and A was lost exactly when
the core had taken its first word. The link bound bench (`tests/cases/pktbuf_link/run.sh`, 20 seeds, 300
resets each and 21 power-ups) passed every seed; the worst shares of a bound were 1.00 for a domain's own
ports (the bound is reached when the pin settles late), 0.89 for the line and register ports after a core
reset, and 0.63 for a bring-up. Two planted faults of the link state, a deadlock and a core side that sees its
own reset six cycles late, fail it on every seed they run.

A last case, `reset_core_access`, sweeps core resets over a write to `QUANTUM` and the access after it
(452 trials at full size, 537 with the slow core clock). Every access gets exactly one `reg_done`, and those
still in flight when the register port stops are carried out after the reset. With the register bridge of
`6c4f5d5` both of its runs fail in all four configurations (about 55 errors each; the first at full size is a
write taken 8.8 ns after the fall, before the port stopped at 10.8 ns, that never got `reg_done` and was
lost), while every earlier run passed on that bridge. With it the four configurations run 71 runs, all pass.

Not covered: oversize packets across a core reset (no reset run sends one), and sign-off's gate-level,
coverage and mutant checks with the new bench, which run with the layouts.
