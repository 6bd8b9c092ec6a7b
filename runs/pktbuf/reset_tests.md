# pktbuf: bench cases for the last reserve, a core reset at a line edge and a torn register write

Three faults were found in the RTL of the last commit (e212d2f), and the bench now has a case for each. All
three cases sit inside existing runs, so every configuration keeps its twelve runs (eleven for
`pktbuf_small`) and no plusargs changed. The RTL was taken from that commit into a build outside the
repository, since the working tree was being changed at the same time.

## How the bench sees the ports

The SDC leaves the far side 300 ps of each 1000 ps line period and 600 ps of each 2000 ps register period
(30% where a run's register clock is faster). The bench now decides every handshake from the value that an
outside register with that budget captures, which is the output 300 ps (600 ps) before the edge, rather
than from the value at the edge. It also samples every line and register output 1 ps after each edge of its
clock and 1 ps before the next, and fails if the two differ, unless the domain's own reset fell in between.
`tx_data`, `tx_last`, `tx_queue` and `tx_abort` are compared only while `tx_valid` is high.

A core reset may reach the line and register ports only through synchronizers on their own clocks. The
monitors therefore allow a port to go on until the fourth edge of its own clock after the first core edge
that sees the reset, as the pktbuf specification (Resets of one domain) now gives, and require it to stay
stopped after that until the core side has been out of reset for two core edges. A port must still be
stopped at once by its own reset. Words that a receive port takes in that time belong to packets the reset
cuts: every packet with a word taken then is lost, and `RX_CUT` must lie between the number of packets the
port is inside once it has stopped (found on the fifth line edge) and that plus those it finished in
between. A packet whose last word leaves a transmit port by its fourth edge counts as sent.

The sender now drives `rx_dest` and `rx_queue` with another port and queue on every word but the first.

## The cases

| Case | Runs | What the bench does |
|---|---|---|
| Last reserve | backpressure | After the run's own drain, `QUANTUM` of queue 0 is set to 0, and receive port 0 sends `CELLS - RESERVE` one-word packets to it (250 at full size), after which `FREE` must read `RESERVE` and the queue's `DEPTH` 250. Port 0 then sends one packet of `MAX_WORDS` words to the last queue of the last port (queue 11, or 15 in `pktbuf_v2`). It must leave whole within 20,000 line cycles. The quantum is then restored and the run's end checks follow |
| Core reset at a line edge | reset_core, reset_core_slow_core | Port 0 sends A (4 words to port 0, queue 0), B (4 words to the last queue of the last port) and C (4 words to port 0, last queue) back to back, with every sink ready. `rst_core_n` falls 20, 85, 150, 215 or 280 ps before the line edge that takes A's last word, and in a second set before the edge of A's first word, and is released after 8 core cycles or five cycles of the slowest clock, whichever is later. A must be lost, B and C must leave unless a word of theirs was taken before the port stopped, and `RX_CUT`, `RX_PACKETS` and `FREE` are read back. Ten cases per run |
| Torn register write | reset_reg, reset_reg_slow_core | `QUANTUM` of queue 7 (0x138) is set to 50, that of queue 5 (0x128) to 37 and `CONTROL` to 0xA. A write of 64 to 0x138, or of 0xF to `CONTROL`, is started, and `rst_reg_n` falls 10, 40, 80, 120, 160, 190, 260 or 400 ps before each of the first five core edges after the register port takes it (80 rounds). After each release the written register must read its old or its new value, and 0x128 and the other register must be unchanged. At the end every `QUANTUM`, `CONTROL` and `SCRATCH` is read back, and the sweep must have seen the write both done and not done |

In the smaller configurations the last reserve case runs the same way and must pass, because `MAX_WORDS` is a
multiple of `BANKS - 1` there. The torn write uses queues 3 and 1 in `pktbuf_mini` and queues 1 and 0 in
`pktbuf_small`.

## Cause of each fault

The last reserve: the core asked for a spare cell before granting the write of a packet's last cell,
although that write takes none. A packet of `MAX_WORDS` words needs exactly `RESERVE` cells when
`MAX_WORDS` is not a multiple of `BANKS - 1`, so with only its own reservation left the last write waited
for a cell that only another packet's departure could free.

The core reset: in the last commit, the crossing resets were asserted asynchronously on both sides, so
`rx_ready`, `tx_valid` and `reg_ready` fell as soon as `rst_core_n` fell, between edges. An outside register
that had already captured `rx_ready` high took A's last word as sent, while the port never took it. After
the reset the port threw away B as the rest of A and counted it in `RX_CUT`. With the reset before A's first
word, the port took word 2 as the start of a packet and stored words 2 to 4 with the port and queue that
word 2 carried.

The torn write: the held address, write flag and data were cleared by the register reset while the core
could still be taking them. In a zero-delay simulation the core side's request synchronizer is cleared in
the same time step, so the fault shows only with a delay between the clears, as below.

## Delays used to show the torn write

Two copies of the last commit's RTL were built, with changes in no other file.

Copy A delays the clear of the core side of every crossing by 200 ps, in `pktbuf_link_reset.sv`:

```systemverilog
logic both_late_n;
assign #200ps both_late_n = both_n;
pktbuf_reset_sync reset_b (.clk(clk_b), .arst_n(both_late_n), .rst_n(link_b_rst_n));
```

Copy A passes. The core does take the access inside the 200 ps (a print added to a third copy showed
`write 0 addr 000 data 00000000` at each hit), but the write flag and address have already been cleared,
so the access becomes a read of `INFO` and changes nothing.

Copy B is copy A with `access_write` and `access_addr` moved in `pktbuf_reg_bridge.sv` to a register block
of their own, whose clear is also 200 ps late, while `access_wdata` keeps the undelayed clear:

```systemverilog
logic reg_rst_late_n;
assign #200ps reg_rst_late_n = reg_rst_n;

always_ff @(posedge clk_reg or negedge reg_rst_late_n)
  if (!reg_rst_late_n) begin
    access_write <= 1'b0;
    access_addr  <= '0;
  end else if (state == IDLE && reg_valid && reg_ready) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
  end
```

This stands for clock and reset skew across the 43 held flops. The core then writes cleared data to the
intended register.

## Results

Each run was built as the sign-off step builds it, with Verilator 5.046 (`--binary --timing`), and run
from the repository root with `+period_ns` last. Every configuration's twelve runs take under 1.5 s in all.

| Case | Configuration | Last commit | Working tree |
|---|---|---|---|
| Last reserve | pktbuf, pktbuf_v2 | Fails: `64-word packet into the last 6 cells not sent in 20000 line cycles (FREE 0, DEPTH 0, IN_PACKETS 0 of queue 11)`, queue 15 in `pktbuf_v2` | Passes |
| Last reserve | pktbuf_mini, pktbuf_small | Passes | Passes |
| Core reset at A's last word | all four, both runs | Fails at every offset: `core reset 20 ps before the edge of word 4 of A: B never left` | Passes. In the 40 cases A is lost and C leaves. B leaves in 19 with `RX_CUT` 0, and is lost in 21 with `RX_CUT` 1 (0 in three) |
| Core reset at A's first word | all four, both runs | Fails at every offset: `tx 1 unknown packet a8dd4dfa, 3 words`, `RX_CUT reads 0, expected 1 to 1`, `RX_PACKETS reads 3 with 2 of B and C sent` | Passes. In the 40 cases A is lost and B and C leave. `RX_CUT` reads 0 in 37 and 1 in three |
| Outputs between edges | all four, both reset_core runs | Fails at the run's own core reset: `changed between line edges: rx_ready[0] tx_valid[0] rx_ready[1] tx_valid[1] rx_ready[2] rx_ready[3]` and `register port outputs changed between register edges (ready 1 to 0, done 0 to 0)` | Passes |
| Torn write, zero delay | all four, both runs | Passes, 32 of 80 writes done | Passes, 64 of 80 writes done |
| Torn write, copy A | pktbuf, both runs | Passes | Not built |
| Torn write, copy B | pktbuf, both runs | Fails 12 rounds per run, at 10 to 190 ps before the third core edge: `register reset 10 ps before core edge 3 after the write of 'h40 to 'h138 was taken: it reads 'h0, neither 'h32 nor 'h40` and `... of 'hf to 'h3 ...: it reads 'h0, neither 'ha nor 'hf` | Not built |

On the last commit the runs that none of the three faults touches (workload, stalls, stats, drr, the
reset_line and reset_reg runs and stats_near_clocks, and backpressure in the two small configurations)
pass with the new bench in all four configurations. The per-case summary line `core resets at a line
edge: 10 of 10 cases failed` is printed on the last commit and `0 of 10` on the working tree.

In the working tree, A's last word and often the first words of B are taken in the cycles before the line
side stops, and B is then lost with A. In three cases B was taken whole in those cycles and nothing was
counted in `RX_CUT`. When the reset falls before A's first word, A is usually taken whole before the port
stops and is lost without a count. Both outcomes follow the rule that words taken before the port stops
belong to the packets the reset cuts, but a lost packet that `RX_CUT` does not count may deserve a line in
the specification.

## Still failing

On the working tree, reset_core fails in `pktbuf` and `pktbuf_small` with `register 002 never done` and
`first access after core reset lost`. The run's second core reset lasts 6 core cycles (5.1 ns at full size),
which ends before the register side has seen it, since that takes a core edge and three register edges
(about 6.9 ns). The bench offers its read of `SCRATCH` in the first register cycle after the release. The
register port, still up, takes it at 3400.7 ns, 1.4 ns after the release, then steps through HALT and CLEAR
and is ready again at 3410.7 ns without giving `reg_done`. That breaks the rule that a request held from the
first cycle after a reset ends completes normally. `pktbuf_v2`, `pktbuf_mini` and every slow core run pass
only because their clock phases let the register side see the reset before the release. The fault needs
either a change to the RTL or a minimum width for each reset in the specification, which the bench would
then follow.

The gate-level, coverage and mutant checks of the sign-off step were not run with the new bench.

## Reset width and the monitors, after the first runs on the new RTL

The first runs of this bench on the new RTL failed `reset_core` in `pktbuf` and `pktbuf_small`: the run's
idle core reset lasted 6 core cycles (5.1 ns) and ended before the register side had seen it, so the read
offered right after the release was accepted by a register port that was still up and was then lost when the
port stopped. A port can learn of another domain's reset only through its synchronizer, so the specification
now asks each reset to be held for five cycles of the slowest clock, and every reset of the bench is held at
least that long. The monitor that keeps a port stopped until the core side is clear then counted core edges
from the release of both resets of a crossing; after a register reset alone, with the core side waiting in
CLEAR, the register port is up again on its fourth edge, before two core edges, so the count now starts from
the core reset's release alone, which is when the core side leaves STOP. With both changes every run of the
four configurations passes on the new RTL, and the previous RTL still fails backpressure and both reset_core
runs of the full size as listed above.

## Stop and bring-up times of the crossings

These are the bounds of `6c4f5d5`. The crossings were changed after it (`runs/pktbuf/kept_words.md`), with
new bounds.

The specification gives, for each crossing, the latest edge at which a port stops after another domain's reset
and the longest time from a release until the crossing is up on both sides (9 cycles of each of its two clocks).
Both follow from the link state: a step of one side is seen by the other at its third edge, or its fourth when
the first synchronizer stage settles late, and after the shortest reset the core side goes through HALT, STOP,
CLEAR and RUN while waiting each time on the other side (1 + 4 + 4 core edges and 4 + 4 line edges on the longest
chain). `tests/cases/pktbuf_link/run.sh` checks them on pktbuf_small with 20 seeds, each with its own random
clock periods (0.5 to 2.0 ns) and 300 resets of random domain, moment and width (10 ps to 12 ns). Every seed
passed; the worst share of a bound was 0.93 for the stop and 0.79 for a bring-up. The simulation has no
settling time, so the late-settling cycle in each bound is not exercised. With the CLEAR to RUN step made to
wait for the other side in RUN, the same bench stops with `LINK FAIL: a crossing never came up`.
