# A reference register that flips under the straps (pktbuf start of the reset mends)

The tool's release run on the start of the reset mends (`build/pktbuf/tool/run.log`, recorded in
`runs/release.md`) kept its first two rounds and lost every batch of rounds 3 to 6 to one finding:

    gridpatch: the round's extraction times worse than the start's: slow: hold_worst_ps fell from 45.240 to
    45.220 ps (worst endpoint g_port[2].in_fifo.store[6][30]$_DFFE_PP_/D)

The endpoint takes `rx_data` from a port, so its hold counts from the register that sign-off's SDC picks
as clk_line's reference, the one nearest the mean arrival. A session on the start's slow SPEF lists them:

| Register (clk_line, slow) | Arrival (ps) | From the mean (ps) |
|---|---|---|
| `g_port[2].in_fifo.store[5][23]` (reference) | 244.4937 | 0.0004 |
| `g_port[2].in_fifo.store[0][17]` | 244.5005 | 0.0064 |
| `g_port[2].in_fifo.store[6][25]` | 244.5118 | 0.0177 |
| `g_port[2].in_fifo.wr_full` | 244.4756 | 0.0185 |

Every register within 0.06 ps of the mean sits in port 2's ingress FIFO, under the hot spots at
y = 112 um. The straps there load that FIFO's clock leaves by a few thousandths of a fF, the reference's
own branch moves by more than the 0.003 ps that separate it from the next register, and the next one takes
its place. The naming named one strap a round by its share of the estimated move (0.0004 to 0.0011 ps), the
other batches came back at their size, and the same three batches failed four times.

Two changes followed. Protection now keeps whole the clock paths of the eight registers nearest each
clock's mean on a protected port path, as it did the reference's, and a batch that comes back at its size
and fails again is halved. A development run of the changed tool on the same start (`/usr/bin/time -v
bin/gridpatch run` with the stage's own arguments, 20 min 33 s, 7.1 GB) passed rounds 3, 4 and 5. The
SDC's core period had already been raised to 930 ps for the next layout, so that run timed setup at 930 ps
in the start and in every round alike, and its figures are not the frozen start's.

| Tool's own solve | VDD (mV) | VSS (mV) | Rounds kept |
|---|---|---|---|
| Start | 16.070 | 14.693 | |
| Release run | 14.031 | 12.570 | 1, 2 |
| Development run | 11.784 | 12.277 | 1 to 5 |

Round 6 failed on the same flip, now from a strap at the VSS hot spot at 18.240, 112.290 um, and that hot
spot stayed the rail's worst: its candidates were turned down for no free track (1,526), a dead end (742)
or no gain (550), and the one strap a batch that it kept took 0.1 mV off. VSS is therefore still 16.4%
under the start by the tool's own solve, short of the 20% cut. That run was not judged by sign-off.

## Taken back

Both rules were taken back, so the rounds are again those of `3f60445`. On the layouts that stand now they
gained nothing and cost one bar. The tool of `3f60445` was run on the starts of the kept-words change with the
tool stage's own inputs, each from a work tree of its own (`/usr/bin/time -v bin/gridpatch run` as the stage
runs it):

| Start | Tool of `5c16957` (the stage) | Tool of `3f60445` |
|---|---|---|
| pktbuf | 315 shapes, own solve 12.930 / 12.820 mV | 308 shapes, own solve 12.930 / 12.820 mV: the same batches, less batch 17 (7 shapes, 0.015 mV at a hot spot that is not the rail's worst) |
| pktbuf_v2 | 1,372 shapes | the same list byte for byte (sha256 `bd0476a7...`) |
| hdrparse | 699 shapes, 1.623 / 1.542 mV, the VSS cut missed (-19.4%) | 761 shapes, own solve 1.609 / 1.527 mV, release 3.0's count and figures, the VSS cut met |

On pktbuf the reference flip of the start of the reset mends no longer binds: rounds 3 to 6 fail on a hold fall
at `g_port[1].tx.tx_abort` with either tool, after both cuts were met by the second round. The layouts made with
the tool as it now stands are recorded in `runs/release.md`.
