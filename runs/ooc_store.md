# Out-of-context timing of the store, unpack and time base

The three core_clk units of one stream were synthesized and placed on their
own, without the rest of the design, to check that each closes with margin
before the top level exists. The target is 107 MHz, which is the 80 MHz
core clock plus a third. Every seed met it.

## Commands

Run from the repository root, one module at a time (`l0tp_slot_store`,
`l0tp_unpack`, `l0tp_timebase`), with two seeds side by side:

```
yosys -p "read_slang -DSYNTHESIS rtl/l0tp_pkg.sv rtl/l0tp_slot_store.sv --top l0tp_slot_store; \
          synth_ecp5 -nowidelut -top l0tp_slot_store -json build/store/ooc/l0tp_slot_store.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 \
             --json build/store/ooc/l0tp_slot_store.json --seed 1 --threads 1
```

Tools were Yosys 0.69 and nextpnr-0.11.1. Seeds 1 to 4 were run for each
module.

## Results

| Module | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | Other |
|---|---|---|---|---|---|---|
| l0tp_slot_store | 596 | 108 | 860 | 601 | 16 DP16KD | |
| l0tp_unpack | 90 | 40 | 208 | 112 | 0 | 4 TRELLIS_DPR16X4 |
| l0tp_timebase | 122 | 64 | 268 | 3,328 | 0 | |

LUT4, CCU2C and FF are from the Yosys statistics, TRELLIS_COMB from the
nextpnr utilisation report. Both copies of the slot ring map to DP16KD, eight
blocks each, as the log shows:

```
mapping memory l0tp_slot_store.copy_s via $__DP16KD_
mapping memory l0tp_slot_store.copy_w via $__DP16KD_
```

| Module | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| l0tp_slot_store | 144.36 MHz | 152.04 MHz | 153.94 MHz | 146.82 MHz |
| l0tp_unpack | 282.09 MHz | 287.19 MHz | 288.77 MHz | 273.97 MHz |
| l0tp_timebase | 222.82 MHz | 193.69 MHz | 204.58 MHz | 220.95 MHz |

The slowest store path runs from the staged primitive through the 32-bit
subtraction against `now` and the signed late comparison into the `accepted`
register:

```
Info:   clk-to-q  0.40  0.40 Source s1_prim_TRELLIS_FF_Q_25.Q
Info:      setup  0.00  6.93 Source accepted_TRELLIS_FF_Q.DI
Info: 3.55 ns logic, 3.37 ns routing
Info: Max frequency for clock 'clk': 144.36 MHz (PASS at 107.00 MHz)
```

The time base is almost entirely the active configuration register
(`core_cfg_t`, 3,040 bits of masks alone), which is loaded only at an accepted
SOB.

## SOB lock-out in the load enable

In the first run of the time base, the 32-bit compare of `now` against the end
of the 4096-tick lock-out fed the SOB decision directly, and that decision is
the clock enable of all 3,328 configuration flip-flops:

```
Info:   clk-to-q  0.40  0.40 Source now_TRELLIS_FF_Q_31.Q
Info:      setup  0.00  7.26 Source cfg_TRELLIS_FF_Q_862.CE
```

The lock-out flag is now set in the cycle in which `now` steps to the end of
the lock-out, so the enable depends only on registers. An SOB in the first
cycle after the lock-out is still accepted, which the unit testbench checks.
The slowest path is now the EOB target compare.

| l0tp_timebase | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| compare in the enable | 137.78 MHz | 137.84 MHz | 165.65 MHz | 145.96 MHz |
| registered lock-out flag | 222.82 MHz | 193.69 MHz | 204.58 MHz | 220.95 MHz |

## Read-during-write attribute

The first synthesis without an attribute on the two slot arrays built
read-during-write logic for each copy, although the store never reads a slot
in the cycle that writes it. The arrays now carry `(* no_rw_check *)`, which
Yosys honours through read_slang.

| Slot arrays | LUT4 | FF | DP16KD |
|---|---|---|---|
| without `no_rw_check` | 688 | 759 | 16 |
| with `no_rw_check` | 596 | 601 | 16 |

## Guard margin

The unit testbench checks every stored primitive in copy S at the moment the
sweep reads its slot. With G = 4 the shortest time from the write of a
stored primitive to the sweep read of its slot is 8 cycles (4 ticks), seen
in the late-edge, horizon 64, horizon 1525 and random cases. With the guard
cut to 0 in a copy of the design, the check fails for the two primitives that
land exactly one slot past the last slot read, and the conservation check
reports 25 accepted against 23 swept. With the guard set to 1 the check
passes with a margin of 2 cycles. The pipeline therefore needs G of at least
1 tick, and G = 4 leaves 3 ticks in hand.

## Local time base and registered RAM ports

In the full-size runs the worst core_clk paths ran from the time base into
the stores: the sweep and clear address, formed from `now` and the horizon,
into a block RAM 54 columns away, and the SOB decision into the window
registers of every store. Each store now keeps its own copy of `now`, phase,
running, epoch and the horizon, which equals the time base's registers in
every cycle, and takes the SOB decision itself from registered flags. The
copies are kept, so that synthesis does not merge those of the five stores.
The write port and the sweep address are registered in four groups of
18 bits, one per pair of block RAMs (copy W and copy S), and the next state
of the port is formed a cycle ahead. A sweep clear is written two cycles
after its slot time, still in phase 1. Each unit releases core_rst through a
synchronizer of its own.

The runs use `tb/unit/store/ooc.sh <module> <seed> <free|row>`, which
synthesizes the module with the time base file (for the local copy of the
decision) and the crossing cells, and places it at 107 MHz. With `row` the
store is held in a strip of 38 columns around the lowest block RAM row,
with exactly sixteen block RAM sites, as a store will sit in the shell. The
earlier figures came from a copy of commit a698941 and the same script.

| Module, placement, seed 1 | Before | After |
|---|---|---|
| l0tp_slot_store, free | 144.36 MHz | 143.66 MHz |
| l0tp_slot_store, row | 138.29 MHz | 140.02 MHz |
| l0tp_timebase, free | 200.64 MHz | 197.24 MHz |
| l0tp_unpack, free | 282.09 MHz | 277.78 MHz |

| Module | TRELLIS_COMB before | after | FF before | after |
|---|---|---|---|---|
| l0tp_slot_store | 860 | 1,049 | 601 | 848 |
| l0tp_timebase | 275 | 282 | 6,459 | 6,465 |
| l0tp_unpack | 208 | 210 | 112 | 116 |

The store's slowest path is still the late check, now with the copy of the
horizon in front of it:

```
Info:   clk-to-q  0.40  0.40 Source sob_take_TRELLIS_FF_DI.Q
Info:    routing  0.64  1.04 Net horizon_local_LUT4_Z_10_C[2] (55,5) -> (55,7)
Info:      setup  0.00  6.96 Source late_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 143.66 MHz (PASS at 107.01 MHz)
```

The source is the store's copy of the SOB flag, which selects the horizon of
the new burst.

Every unit keeps a third of margin. The five stores together gain about
950 logic cells and 1,240 flip-flops. Only seed 1 was run.

## Spread placement of the time base and five streams

Out of context the paths between the time base and the stores start or end
at ports, so `tb/unit/store/ooc_spread.sh <seed>` places the time base, the
five unpack and store pairs and stand-ins for the TTC side and the control
block in separate regions, as the shell floorplan will: the time base in
the middle of the die, three stores along the block RAM row at y = 22 and
two along the row at y = 70, the SOB crossing and the trigger queue's flags
at the top and the loss flag and the staged horizon on the right. The
state, the carry chains and the block RAMs are held in their regions and
the other logic is placed freely. core_clk is constrained to its own
80 MHz. The script synthesizes with `synth_ecp5 -nowidelut`, not with the
`-abc9` of the shell flow. The earlier figure came from a copy of commit
a698941 with the wrapper wired to the old ports and the queue's ready term
registered among the stand-ins, as the old queue had it.

| Seed 1 | Before | After |
|---|---|---|
| core_clk | 96.79 MHz | 121.85 MHz |

Before the change the worst path ran from `now` through the slot address
adder, which synthesis had shared between all five stores because the
address of every store is the same function of `now` and the horizon, to a
block RAM of another store:

```
Info:    routing  3.14  7.43 Net g_stream[0].u_store.sweep_raddr_CCU2C_S1_3_B1_CCU2C_A0_S0[2] (52,27) -> (33,69)
Info:      setup  0.20  10.33 Source g_stream[3].u_store.copy_s.0.3.ADA10
Info: Max frequency for clock 'clk': 96.79 MHz (PASS at 80.00 MHz)
```

After it, each store computes its addresses from its own kept copy, and the
worst path lies inside one store, from its copy of the SOB flag through the
horizon and the late check, 8.2 ns within x 50 to 60 and y 60 to 67.
The SOB decision no longer appears among the worst paths. Only seed 1 was
run, and the regions are an assumption until the shell floorplan is fixed.

## Not checked

Out of context, nextpnr does not time paths that start or end at a port, so
the paths from the frame FIFO read port into `rd_en`, from the SOB pulse,
the loss flag and the time base's flags into the local copies, and from the
unpack output register into the store, are covered only when the units are
placed in the full design. Hold time was not reported by
this nextpnr version. The figures are for one stream. The full design has
five stores and five unpack units, so 80 DP16KD go to the stores.
