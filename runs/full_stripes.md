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

## make full on commit 79c99bb

`make full FULL_JOBS=6 PNR_TIMEOUT=5400` (shell `shell-374795617b1a`, the
same cores as above). A met every clock but the listed local_clk on all
four seeds:

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 |
|---|---|---|---|---|---|---|
| core_clk | 80 | 93.09 | 98.49 | 97.28 | 96.41 | 81.89 |
| local_clk (listed) | 125 | 119.45 | 119.12 | 110.68 | 116.14 | 117.74 |
| rx_clk, slowest | 125 | 132.54 (5) | 128.21 (3) | 137.38 (3) | 139.06 (0) | 123.20 (2) |
| ttc_clk | 40 | 95.44 | 86.54 | 82.28 | 79.94 | 91.49 |

    timing: met on 9 of 10 clocks, 1 listed miss, hold met

for each A seed. The local_clk path of seed 1 now runs from the
endpoint's header through the response length into the transmit MAC's
data valid (8.37 ns, 5.65 ns of it routing).

B's core placements, made without any shell cell locked, met A's new
shell worse than before: seed 1 routed in 154 router2 iterations and
missed rx_clk[2] (123.20 MHz), and seeds 2 to 4 stalled and were stopped
by hand:

| Seed | Overused wires, router2 iterations 1 to 14, then the last |
|---|---|
| 2 | 63,472, 38,206, 24,339, 16,826, 12,584, 9,543, 7,939, 6,949, 6,288, 5,926, 5,709, 5,504, 5,269, 5,187, ... 7,993 at 23 |
| 3 | 62,217, 37,527, 24,113, 15,673, 11,178, 8,228, 6,683, 5,542, 4,811, 4,320, 4,015, 3,629, 3,543, 3,779, ... 6,414 at 27 |
| 4 | 62,336, 37,185, 23,431, 15,662, 10,713, 7,897, 6,109, 4,959, 4,191, 3,425, 2,880, 2,626, 2,470, 2,203, ... 4,436 at 35 |

The core's netlist was the same as in the run of cbc5c9c, where every seed
routed; what changed was the shell, and so the places where A's shell and
B's own shell put the ends of the boundary. A core placed against its own
shell meets A's at other places, and the window and result bits then
cross the band to reach them.

## Attempts to place B's core against A's boundary

Both were run with the B core placement of `make core-place` changed by an
extra pre-place script and were given up; neither is committed.

1. Boundary locked. Every shell flip-flop that drives a core cell or takes
   a core cell's output (1,139) was locked to its site in A seed 1 of
   79c99bb, with every shell cell that A had in their slices and every
   carry chain, distributed RAM and LUT-flip-flop pair reaching into one
   (2,594 cells in 723 sites); the rest of the shell was free. A first
   form that locked single members of LUT-flip-flop pairs aborted nextpnr
   after the constrained cells were placed (`terminate called after
   throwing an instance of 'std::out_of_range'`). HeAP then ran 14 to 20
   iterations, but the placement again left the core band's rows above
   y 10 nearly empty, and router2 stalled on all four seeds:

   | Seed | Overused wires, router2 iterations 1 to the last |
   |---|---|
   | 1 | 64,307, 40,516, 27,552, 19,450, 14,629, 11,863, 10,620, 9,626, 9,187, 8,531, 8,639, 8,788, 8,700 |
   | 2 | 63,808, 39,394, 26,446, 18,503, 14,286, 11,117, 9,648, 8,654, 7,940, 7,827, 7,503, 7,619, 7,699, 7,783 |
   | 3 | 63,975, 40,073, 26,744, 18,535, 14,372, 11,342, 9,680, 8,762, 8,241, 7,947, 7,980, 8,193, 8,510 |
   | 4 | 63,183, 38,562, 25,074, 16,584, 11,488, 8,675, 7,257, 5,937, 5,126, 4,424, 3,950 (stopped) |

2. Boundary kept near A's sites. The same flip-flops, with their pairs and
   chains, stayed movable but were each confined to a region two tiles
   around their sites in A (1,930 cells in 1,109 regions). HeAP had not
   finished its first iteration after 16 minutes on any seed, and the runs
   were stopped.

A router2 heat map of the final run of seed 2 with the core placed without
the lock (the stalled run above, repeated with `--router2-heatmap`)
reproduced its overuse (63,472 to 6,949 at iteration 8) and put 24.0 % of
the overused wire-uses at iteration 8 on the masks' stream parts, 22.7 % on
the ordering buffers' payload, 10.2 % on the core's configuration groups
and 6.0 % on the lanes, and only 2 % on the window registers at the
boundary, nearly all of it in the core band at x 24 to 56 and y 16 to 31.
The stall is thus in the core's own wiring where A's shell of 79c99bb
meets it, not on the boundary nets themselves; why the same core routes
with the shell of cbc5c9c and not with this one has not been found.

## B of 79c99bb without any lock, and with router2's other weights

Two more runs of seed 2 on the netlists of 79c99bb, to find where the
stall comes from:

| Run | Overused wires, router2 iterations 1 to the last |
|---|---|
| whole of B placed and routed without the lock (the core placement run, routed) | 61,371, 36,517, 22,991, 15,287, 10,713, 8,470, 6,904, 5,906, 5,093, 4,572, 4,120, 4,030, 4,037, 3,984, 3,870, 3,739, 3,869, 3,983 |
| final run of seed 2 (A's shell and that core locked) with `--router2-alt-weights` | 38,874, 29,138, 23,968, 19,993, 17,469, ... 6,041 at 42, 5,080 at 50 |

B without any lock stalls near 3,700 overused wires as well, so on this
shell the stall is not made by the swap to A's shell: the core placed by
HeAP for seed 2 is hard to route wherever the shell lies, and the margin of
B's core wiring is thin. The other router2 weights came down more slowly
than the default and were stopped. The next attempt is therefore less
wiring in the core rather than another way of locking.

## Trial: the read response's length registered (not committed)

On a work tree of b1b28b6, the endpoint registered the read response's
length and last index with the header (`read_bytes`, `read_last`,
`read_op`) so that `udp_last` no longer adds the word count to the
header's count. The control unit bench and all 78 case runs passed. A seed
1 alone (`make pnr-run VARIANT=A SEED=1` in a build folder of its own):

| Clock | Target | A s1 of 79c99bb | Trial |
|---|---|---|---|
| core_clk | 80 | 93.09 | 94.69 |
| local_clk | 125 | 119.45 | 124.49 |
| rx_clk, slowest | 125 | 132.54 (5) | 116.18 (6) |
| ttc_clk | 40 | 95.44 | 95.27 |

local_clk came within 0.3 % of its target; its path then ran from the
TTC-loss state synchronizer into a control register (8.03 ns, 5.84 ns of
it routing). The shell placed differently, and port 6 missed on the MAC's
EtherType decision (8.61 ns, 6.59 ns of it routing). The change was not
committed, because no `make full` ran on it; it is a candidate for the
next one, together with a cut of that MAC decision.
