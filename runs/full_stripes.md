# B routed: stream parts in the masks and B's core placed without the lock

Runs of 2026-12-22 with nextpnr-ecp5 0.11, HeAP at beta 0.7 without the
parallel refinement (`--threads 2`, timing weight 3 for B and 10 for A),
router2 and no `--timing-allow-fail`, in the band floorplan (core y 2 to
40, shell y 41 to 93). The trial runs below used B's options of the
Makefile, `--router2-heatmap`, and were stopped by a script after a set
number of router2 iterations unless they finished; their shell was the
shell of commit cae84d9 (`shell-cd655b2b40c6`) and, where locked, the shell
placement of A seed 1 of that commit's `make full` run.

## Cause

In the `make full` run of commit cae84d9, B with A's shell locked stalled
between 14,045 and 15,632 overused wires on four seeds
(`runs/full_serial.md`). Two causes were found.

1. Wiring of the masks. Every one of the 16 masks selected, for every
   stream, the found bit and ID of its reference's result out of five
   (85 bits each), so each of the 425 result bits fanned out to all 16
   masks, and each mask's one-hot reference choice and configuration words
   reached all five streams. The variant core was one block in which every
   mask reached every lane.
2. The lock. nextpnr's HeAP ends its main loop once the unspread
   wirelength exceeds 80 % of the legalised one. With A's shell locked, the
   shell's own nets add the same large amount to both, and HeAP ended after
   four iterations in every locked run, against 17 to 19 without the lock:

       Info:     at iteration #4, type ALL: wirelen solved = 331962, spread = 378644, legal = 399882; time = 3.10s

   Its spreader also counts the free sites of the shell region as room for
   core cells, which the region then clamps back to the boundary, which
   fits the placement picture of B in `runs/full_serial.md`: the core packed
   between y 10 and the boundary and the rows above y 10 nearly empty.

## Fix of the masks (commit 6d934c2)

Each stream's part of the masks now holds, for all 16 masks, a copy of the
mask's reference choice, the mask's conditions on that stream and the
selection of that stream's result, and only one bit per mask and stream
(the condition held) leaves the part. The configuration copies in the core
group the required and forbidden ID bits by stream, four masks a group. The
B core gained 400 flip-flops (19,231 against 18,831) and 26 LUTs. The first
form of the change left the copies of the reference choice without
`(* keep *)`, and synthesis merged them back into one per mask: in that
run's heat map at iteration 10, 3,003 of 23,912 overused wire-uses lay on
`u_core.u_masks.mask[].selected[]`. The committed form keeps them apart.

| Run | Overused wires, router2 iterations 1 to 14 (and on) |
|---|---|
| stream parts, copies merged, locked, seed 1 | 64,076, 39,845, 27,102, 20,411, 16,166, 13,915, 12,640, 12,122, 11,914, 11,693, 11,346, 11,774, 11,836, 12,152 |
| stream parts, copies merged, locked, seed 2 | 64,261, 40,470, 27,680, 20,755, 16,892, 14,859, 13,598, 13,430, 12,864, 12,497, 12,362, 12,699, 13,073, 13,386 |
| stream parts, copies kept, locked, seed 1 | 63,852, 39,144, 26,651, 19,073, 15,097, 12,323, 10,889, 9,895, 9,563, 9,229, 9,393, 9,684, 9,798, 10,053 |
| stream parts, copies merged, not locked, seed 1 | 61,029, 35,878, 22,352, 13,828, 8,900, 5,645, 3,818, 2,703, 1,833, 1,337, 981, 739, 544, 404, ... 62 at iteration 24, then stopped |
| stream parts, copies kept, not locked, seed 1 | 59,388, 33,153, 19,644, 11,276, 6,895, 4,479, 3,019, 2,083, 1,433, 1,011, 723, 515, 376, 292, ... 0 at iteration 55, routed |

With the lock, the stream parts lowered the plateau from about 15,000 to
about 9,200, and router2 still stalled. Without the lock the same netlist
routed, where the earlier core had reached 3,468 and risen again. The
unlocked run of seed 1 reached 87.70 MHz on core_clk and 110.24 MHz on
local_clk, with every receive clock above 125 MHz.

## Fix of the placement (commit 8b9b27e)

B is now placed in two runs of the same netlist, settings and seed. The
first places the whole of B in the two regions without the lock
(`make core-place`, `--no-route`), and `flow/shell_lock.py extract-core`
writes the site of every core cell, refusing one outside the core region.
The second places and routes B with A's shell and that core both locked;
HeAP then places nothing (`Placed 85854 cells based on constraints`) and
router2 routes. The shell is A's, cell for cell, and the core is confined
to the core region, as before; only the core's sites come from a run in
which the shell was free.

A trial of this on the stream-part netlist, seed 1, with the shell of
commit cae84d9:

    Info:     iter=72 wires=911560 overused=0 overuse=0 archfail=0
    ERROR: Max frequency for clock                '$glbnet$local_clk': 112.08 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                 '$glbnet$core_clk': 82.55 MHz (PASS at 80.00 MHz)

Every receive clock was above 130 MHz and ttc_clk at 85.66 MHz. Its
core_clk path was a shell path, the trigger queue's read address into its
block RAM 50 columns away (11.94 ns, 4.29 ns on the last net).

## make full on commit cbc5c9c

`make full FULL_JOBS=6 PNR_TIMEOUT=5400` (shell `shell-ee838d9ab907`, cores
`core-A-1b7fdf1b9ed0` and `core-B-0f6228d68967`). B's four core placements
ran beside A's seeds 1 and 2 (HeAP 17 to 28 iterations, 18 to 23 minutes
each with the annealing refinement), and B's four routed runs started as
soon as A's seed 1 had written the shell placement. Every B seed routed,
in 55 to 73 router2 iterations. `make full` was stopped after the eight
place-and-route runs, before coverage, the netlist smoke cases and the
summaries, because the A figures below led to the fixes of the next
section; the summaries were then run by hand on the kept folders
(`flow/timing_summary.py --require-met --known-misses
flow/timing_misses.txt` and `flow/shell_lock.py compare`).

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 87.89 | 76.75 | 86.90 | 80.74 | 91.79 | 85.95 | 84.29 | 81.41 |
| local_clk (listed) | 125 | 121.86 | 107.42 | 111.32 | 113.64 | 114.90 | 104.80 | 116.97 | 122.31 |
| rx_clk, slowest | 125 | 114.12 (2) | 123.46 (1) | 119.93 (4) | 130.12 (6) | 133.92 (0) | 134.46 (0) | 131.11 (4) | 135.24 (0) |
| ttc_clk | 40 | 72.87 | 72.33 | 76.70 | 85.82 | 71.19 | 72.57 | 71.62 | 70.95 |

Figures in MHz, the receive port in brackets. Hold was met on every clock
of every run. All four B seeds report `timing: met on 9 of 10 clocks, 1
listed miss, hold met`. The shell comparison passed on all four:

    shell_lock: build/pnr/B-s2-ee838d9ab907-0f6228d68967-b21a9472f091/routed.json: 47839 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS

`flow/shell_lock.py compare --shell-routing` of A seed 1 against B seed 1:

    shell_lock: build/pnr/B-s1-ee838d9ab907-0f6228d68967-4f8942e8fed9/routed.json: 30958 of 56015 shell nets routed alike
      $glbnet$core_clk: no routing in either netlist
      $glbnet$local_clk: no routing in either netlist
      $glbnet$phy_rxc[0]$TRELLIS_IO_IN: 1178 pips in both, 0 only in the reference, 0 only here
      ...
      $glbnet$phy_rxc[6]$TRELLIS_IO_IN: 1402 pips in both, 0 only in the reference, 0 only here
      $glbnet$ttc_clk: 561 pips in both, 0 only in the reference, 0 only here

Every receive clock tree and the ttc_clk tree had no pip in one netlist
only.

A met every clock but the listed local_clk on seed 4 only. Its misses,
each read from the critical path of the run:

- rx_clk[2], seed 1: the port's reset, now synchronized beside the MAC,
  still ran from one flip-flop at (37,78) to the far corner of the MAC's
  554 flip-flops at (13,59) (`routing 8.08 8.48 Net rx_rst[2]`).
- rx_clk[1] and [4], seeds 2 and 3: the MAC's check of the UDP length
  against the IPv4 length, an adder and a 16-bit compare in one cycle
  into the frame's keep flag (8.0 to 8.3 ns).
- core_clk, seed 2: the trigger queue's forward decision into the read
  address of its block RAMs (`routing 3.66 12.86 Net
  u_trigger_path.u_queue.u_ram.read_address[7]`, 13.03 ns in all).
- local_clk, seeds 1 and 2: the control endpoint's header decode into its
  state register (8.21 and 9.31 ns).

## Fixes after cbc5c9c

- Commit 1f5903f: the MAC synchronizes its reset request itself, with
  four kept copies of the last stage, one per group of flip-flops, all
  releasing in the cycle of the old synchronizer; the UDP length is
  compared when it arrives, against the IPv4 length less 20 taken at byte
  18.
- Commit 742d42f: the trigger queue's sender reads its own 48-bit copy of
  the queue at send_ptr, and the builder the full copy at build_ptr, each
  every cycle (two more block RAMs).
- Commit 79c99bb: the endpoint registers the opcode's direction and the
  last word's index when it measures a request.

The net, trigger and control unit benches and all 78 top-level case runs
pass on these commits.
