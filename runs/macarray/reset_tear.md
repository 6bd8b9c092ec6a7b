# macarray: a reset during a bank write

In the RTL of the last commit, `bank_enable`, `bank_write`, `bank_addr` and `bank_din` all took the block's
synchronized reset asynchronously and drive `A_MEN`, `A_WEN`, `A_ADDR` and `A_DIN` of the macros directly.
After the tree every macro input pin has its own delay cell (`post_cts.tcl`), and the macros need about
0.85 ns of hold at the slow corner. A reset that falls inside that window can therefore reach some address
pins while `A_MEN` and `A_WEN` are still high, and the macro writes at an address made of part of the
intended one's bits. For word 1000 of bank 0 (tile 55) that is 992, 960 or 0 (tiles 55, 53 and 0), and every
later LOAD of the tile gives wrong products. This breaks the rule in the specification (Weight banks and
tiles) that no word other than the one being written changes. The working tree keeps `bank_addr` and
`bank_din` out of the reset, so a reset can still cancel a write but never move it.

## The bench case

The new run `+test=bank_reset` writes every word of bank 0 and tiles 0, 53 and 55 of bank 1, and then repeats
one BANK_DATA write to word 1000 of bank 0 with `rst_n` falling at a different time each round. The times are
measured from the edge at which the registered write reaches `u_bank0`, the second rising edge after the
access is accepted. They run from -1.05 to +0.95 ns in 0.1 ns steps, half a step off the edge so that a
zero-delay simulation has no race. Three more rounds put the reset 0.05 ns before the first, third and fourth
edges after acceptance, the last being the one that would raise `reg_done`. After each release the bench reads
word 1000, which must hold its old or its new value, and then reads back all 1024 words of bank 0 through
BANK_DATA. Any other word that differs fails the run, and the bench writes it back so that the next round
starts clean. At the end each of the three tiles is loaded from both banks, swapped in and checked with 12
vectors. The run takes 130,141 cycles and 0.34 s of processor time, against 4,081 to 7,349 cycles for each of
the other six runs.

The specification allows the word being written to hold an undefined value if the reset falls within the
macro's setup and hold window. The bench accepts only the old or the new value, which is all that the kit's
functional model can give.

## Delays used to show the fault

The kit's functional model (`SRAM_1P_behavioral_bm_bist`, reached through the platform's
`RM_IHPSG13_1P_1024x16_c2_bm_bist.v` with `FUNCTIONAL` defined) samples its pins at the clock edge with
no setup or hold. With zero delay the last commit's RTL clears address and enable in the same time step, so
the write is cancelled or complete and the case passes. We therefore put a delay between the two clears in
two ways, in builds outside the repository.

The first kind is a module with the name and ports of the kit's 1024 × 16 wrapper that puts a delay on each
input pin before the functional core, standing in for the delay cells:

| Pins | Delay |
|---|---|
| `A_MEN`, `A_WEN`, `A_REN` | 0.8 ns |
| `A_DIN[15:0]` | 0.4 ns |
| `A_ADDR[9:6]` | 0.5 ns |
| `A_ADDR[5]`, `A_ADDR[4]`, `A_ADDR[2:0]` | 0.3 ns |
| `A_ADDR[3]` | 0.1 ns |
| `A_CLK` and the rest | none |

Because the core samples at the edge, a pin with a longer delay shows its older value there. The enables are
the slowest, so the address is seen cleared first, which is the order in which a real hold failure lets it
through. The second kind leaves the kit model alone and delays the reset of one register group in a copy of
the RTL by 0.5 ns:

```systemverilog
logic reset_n_late;
assign #0.5 reset_n_late = reset_n;
```

In the copy of the last commit's RTL, the register block was split in two, one with `bank_enable` and
`bank_write` on `reset_n_late` and the other with `bank_addr` and `bank_din` on `reset_n`. In the working
tree, `bank_enable` and `bank_write` were moved to `reset_n_late`, since its address and data registers have
no reset. We also tried the delay the other way round, with the address and data on `reset_n_late`. That copy
passes, because the enable is then always low before the address moves.

## Results

Each entry gives word 1000 after the release and any other word of bank 0 that changed.

| Reset from the write's edge | Last commit, zero delay | Last commit, pin delays | Last commit, enable reset 0.5 ns late | Working tree, pin delays | Working tree, enable reset 0.5 ns late |
|---|---|---|---|---|---|
| -1.05 to -0.85 ns | old | old | old | old | old |
| -0.75 ns | old | old, word 0 | old | new | old |
| -0.65 ns | old | old, word 0 | old | new | old |
| -0.55 ns | old | old, word 0 | old | new | old |
| -0.45 ns | old | old, word 960 | old, word 0 | new | new |
| -0.35 ns | old | old, word 960 | old, word 0 | new | new |
| -0.25 ns | old | old, word 992 | old, word 0 | new | new |
| -0.15 ns | old | old, word 992 | old, word 0 | new | new |
| -0.05 ns | old | new | old, word 0 | new | new |
| +0.05 to +0.95 ns | new | new | new | new | new |
| -7.60 ns (first edge) | old | old | old | old | old |
| +7.50 ns (third edge) | new | new | new | new | new |
| +15.05 ns (fourth edge) | new | new | new | new | new |
| Verdict | BENCH PASS | BENCH FAIL, 7 errors | BENCH FAIL, 5 errors | BENCH PASS | BENCH PASS |

The working tree with zero delay and the last commit with its address reset late gave the same entries as
the first column and passed. With pin delays the last commit reported, among others:

    BENCH FAIL cycle 21011: bank 0 word 0 read 00000000, expected 0000f18d
    BENCH FAIL cycle 41396: bank 0 word 960 read 00000000, expected 0000e7f4
    BENCH FAIL cycle 51936: bank 0 word 992 read 000052d1, expected 0000f5fc

With the pin delays, at -0.75 to -0.45 ns `A_DIN` is cleared as well, so the moved write puts 0 in the
word. From -0.35 ns it carries the new data to the wrong word. In the working tree the late enable lets the
write complete at its own address, which the specification allows.

All seven runs pass on the working tree with the kit's model, and also with the pin delays. The six older
runs pass on the last commit's RTL with and without the pin delays. Sign-off's own build, with
`signoff run signoff/macarray.toml --only design,bench` and then `--only coverage,mutants`, both with
`--out` set to a scratch folder, passed:

| Check | Result |
|---|---|
| design | 14 of 14, 7 bench runs of at most 12 |
| bench | 7 runs BENCH PASS, 0.446 s of simulation in all, bench_max_cycles 130,141 |
| coverage | 100% of lines and branches |
| mutants | 30 of 30, and 19 of 20 in control (survivor: bit 22 of `vectors + 1` stuck at 0) |

The bench was built as sign-off builds it, from the project's root:

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --top-module macarray_tb -o bench --Mdir OBJ \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      MACRO_WRAPPER blocks/macarray/rtl/macarray_element.sv blocks/macarray/rtl/macarray_post.sv \
      MACARRAY_RTL blocks/macarray/tb/macarray_tb.sv
    OBJ/bench +verilator+seed+1 +test=bank_reset +period_ns=7.55

## hdrparse

hdrparse has the same cause. In `blocks/hdrparse/rtl/hdrparse.sv` the register block at line 479 clears
`flow_addr` and `flow_din` (lines 483 and 484) and `count_addr` and `count_din` (lines 487 and 488) on
`reset_n` together with the enables and write strobes (lines 481, 482, 485 and 486). They drive `A_ADDR` and
`A_DIN` of `u_flow_ram` (lines 193 and 194) and `u_count_ram` (lines 213 and 214) directly, and `A_MEN` and
`A_WEN` come from the same block. A reset inside the hold window can move a learning write, a counter
write-back or a software TABLE_CMD write to another row in the same way. By the specification (Clocks and
resets, Flow counters) this should not be visible. Every release is followed by a sweep that writes zeros
into all 256 rows of the flow table, so every flow is learned again, and a learned flow's counter row is
written fresh without a read. A counter row whose flow has not been learned since then reads as undefined.
The specification also says that every flip-flop in hdrparse has the asynchronous reset, data registers
included, so the macarray change could not be copied there without changing that rule. We did not change
or simulate hdrparse.

## Not run

- Gate-level simulation. There is no netlist of the changed RTL yet. The new run is about 18 times as long as
  the workload run, and its cost in sign-off's gatesim, which repeats every run on two netlists from four
  starts, has not been measured.
- Any simulation with the macros' own setup and hold checks or SDF delays. The delays above are ours, chosen
  to put the address and enable clears on either side of the edge. They are not figures from extraction.
- The undefined value that the specification allows for the word being written.
- The rest of sign-off. The frozen-block check (`tests/check_manifest.sh macarray`) fails, because
  `macarray.sv`, the testbench and `design.json` all differ from `blocks/macarray/MANIFEST.sha256`.
