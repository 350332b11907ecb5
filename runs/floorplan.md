# Repeatable placement, floorplan and shell lock

Runs of 2026-12-21 with nextpnr-ecp5 0.11, router2 and HeAP at
`--placer-heap-beta 0.7`. Up to eight place-and-route runs of several
worktrees shared the machine (load average 15 to 26 on 15 cores), so the
wall times are high.

## Repeatable placement

The parallel refinement gave other placements on the same netlist, settings
and seed (runs/pnr_third.md). Two runs of A were made side by side without
it, on the netlist of commit 451c6ce (`A-d4adea6b850e-fccc75ee7ffd`), with
HeAP at timing weight 10, `--threads 3`, seed 1 and
`--timing-allow-fail`. HeAP is then followed by the annealing refinement.

| Run | HeAP iterations | HeAP | Router2 | Wall | core_clk | local_clk |
|---|---|---|---|---|---|---|
| rep1 | 22 | 1,031 s | 309 s | 35:01 | 77.83 MHz | 54.48 MHz |
| rep2 | 22 | 1,021 s | 349 s | 34:15 | 77.83 MHz | 54.48 MHz |

The two routed netlists and the two JSON reports are byte for byte
identical, and `flow/shell_lock.py compare --every-cell --routing` agrees
(an earlier version of the script, before it counted data inputs):

    shell_lock: /var/cache/l0tp/exp/rep2/routed.json: 69440 cells, 0 moved, 0 missing, 0 extra, PASS
    shell_lock: /var/cache/l0tp/exp/rep2/routed.json: 81556 nets, 0 routed differently

The logs differ only in the times they print. The flow therefore drops
`--parallel-refine`. Without it nextpnr 0.11 reads `--threads` nowhere in
HeAP, the annealing or router2 (router2 splits the die into the same
partitions whatever the setting), as read in the nextpnr source, so the
flow passes `--threads 2`. That the setting leaves the result unchanged was
read, not run.

## Regions for single shell units

The first floorplan gave each shell unit a rectangle of its own: each
network port with its frame FIFO against the pins of its bank, the stores
and the time base along the two lower block RAM rows, the TTC logic at the
top left, the trigger path, the control block and the scalers in strips
around the core, and the core in the middle. Top-level shell cells without
a unit in their name took the region of most of their neighbours. The
largest fill was 75.1 % of the LUTs (port 0) and 74.9 % of the flip-flops
(control block). A was placed with the settings above, seed 1, on the
netlist of commit a698941 (`A-ae1320e2506a-fccc75ee7ffd`).

| Try | Region bounding boxes | Result |
|---|---|---|
| u1 | the rectangles | first HeAP iteration unfinished after 9 minutes, stopped |
| u2 | the rectangles, at most 10,000 attempts per cell (`--placer-heap-cell-placement-timeout`), beta 0.7 and 0.9 | both: `Unable to find legal placement for cell '$nextpnr_CCU2C_1150$CCU2_COMB0'` (the feed-in of a frame FIFO counter of port 0) |
| u3 | stretched over the die by two multiplier sites | same error with 10,000 attempts, and without the limit the first iteration was unfinished after 12 minutes |
| u4 | stretched by at least 12 tiles on each side | first iteration unfinished after 12 minutes, stopped |
| t1 | two regions, the core and the rest of the die | first iteration in 240 s, stopped there to free the machine |

HeAP clamps each cell's solved position to the bounding box of its region
but spreads cells without regard to regions, and its legaliser then
searches for a site no farther from the cell than half that box. A cell
spread out of a narrow region, like this carry chain of five tiles out of
port 0's strip of 13 columns, is never placed. With a wider box every cell
has to be walked back over a long distance one radius step at a time. The
rectangles for single units were therefore dropped, and the flow
constrains the core to its rectangle and every shell cell to the rest of
the die (doc/floorplan.rst).

## Runs in the two regions

`make full FULL_JOBS=3` was started on the netlists of commit a698941
(shell folder `shell-ae1320e2506a`, cores `core-A-fccc75ee7ffd` and
`core-B-cd5666187c92`), without `--timing-allow-fail`. Seeds 1 to 3 of A
placed in the two regions, but router2 converged on one of them only:

| Run | HeAP | Router2 overuse at iteration 10, 20, 30 | Result |
|---|---|---|---|
| A seed 1 | 1,483 s, 32 iterations | 2,897, 1,599, 1,395 (1,530 at 34) | stopped at iteration 34 |
| A seed 2 | 1,063 s, 23 iterations | 1,012, 158, 45 | routed at iteration 67 (739 s), 49 minutes in all |
| A seed 3 | 1,612 s, 22 iterations | 2,683, 983, 837 (984 at 46) | stopped at iteration 46 |
| A seed 4 | | | stopped in HeAP to free the machine for B |

Seed 1 was the committed seed. It converged too slowly to give B its shell
before the end of the session, so `make full` was stopped, seed 2 became
the committed seed (`COMMITTED_SEED` in the Makefile) and the B runs were
started by hand with `make pnr-run VARIANT=B SEED=n`.

A's worst paths show the cost of the ring. The core_clk path of seed 2 is
the core scaler bank, whose cells lie above, left of and right of the core
(13.5 ns of routing in 15.0 ns):

    routing  3.92  4.32 Net u_control.u_scalers.u_core_bank.pos[1] (97,47) -> (59,21)
    routing  5.30  9.80 Net u_control.u_scalers.u_core_bank.group_held_TRELLIS_FF_Q_12_DI_LUT4_Z_1_D[1] (59,21) -> (15,24)

and the receive MAC of port 0 is drawn out from its bank to the top of the
die (`g_rx[0].u_mac_rx.field[1] (20,35) -> (26,7)`, 4.5 ns).

### The first locked B run

B seed 1 took the shell of A seed 2. HeAP bound all 56,165 shell cells
that were not yet placed (`Placed 56165 cells based on constraints`) and
placed the 20,344 core cells and clusters in the core region in a few
minutes. Router2 then stopped at once:

    ERROR: Failed to route arc 26.0 of net 'u_timebase.sob_take', from X40/Y21/F0_SLICE to X47/Y72/DI4_SLICE.

The packer pairs a flip-flop with the LUT that drives it only for the first
of that LUT's flip-flops it meets. A paired `u_timebase.g_wide[2].take`
with the LUT `u_timebase.sob_take`, B paired `u_timebase.g_wide[10].take`,
which the lock then held 51 rows away from the LUT at a site whose DI input
only the local LUT can drive. B seed 2, started the same way, was stopped
before routing. `flow/shell_pairing.py` now gives every shell flip-flop of
B the data input it had in A. It rewired 104 flip-flops, and the shell
comparison checks the data inputs too.

### A before and after

Before: seed 1 of the same netlist without a floorplan, with the parallel
refinement (the A run of runs/pnr_third.md, section Three timing changes).
After: seed 2 in the two regions.

| Clock | Target | Before | After |
|---|---|---|---|
| core_clk | 80 MHz | 77.27 MHz | 66.64 MHz |
| local_clk | 125 MHz | 104.82 MHz | 96.31 MHz |
| rx_clk 0 | 125 MHz | 147.65 MHz | 118.06 MHz |
| rx_clk 1 | 125 MHz | 135.15 MHz | 131.15 MHz |
| rx_clk 2 | 125 MHz | 136.57 MHz | 143.91 MHz |
| rx_clk 3 | 125 MHz | 161.29 MHz | 154.92 MHz |
| rx_clk 4 | 125 MHz | 142.82 MHz | 132.77 MHz |
| rx_clk 5 | 125 MHz | 153.40 MHz | 123.69 MHz |
| rx_clk 6 | 125 MHz | 124.16 MHz | 119.16 MHz |
| ttc_clk | 40 MHz | 90.62 MHz | 90.37 MHz |

`flow/crossing_delays.py` on seed 2: `12 of 12 rows with paths, 0 unlisted
crossings, 0 failures`. Utilisation is unchanged by the floorplan: 29,525
TRELLIS_COMB, 39,704 TRELLIS_FF, 241 TRELLIS_RAMW, 106 DP16KD.

### B with the shell locked

With the pairing fixed, B seeds 1 and 2 placed with the shell of A seed 2
locked (HeAP 62 s for the 20,344 core cells and clusters, then the
annealing refinement of the core) and went into router2:

| Router2 iteration | 1 | 3 | 5 | 7 | 10 | 11 |
|---|---|---|---|---|---|---|
| B seed 1, overused wires | 69,406 | 28,991 | 17,186 | 14,414 | 13,388 | 13,244 |
| B seed 2, overused wires | 69,143 | 29,000 | 17,360 | 14,309 | 12,376 | 12,967 |
| B seed 1 of runs/pnr_third.md (e2, no floorplan) | | | 8,484 | | 1,837 | |

Both runs fell below 15,000 overused wires by iteration 7 and then hardly
moved, about seven times the overuse of the unconfined B at iteration 10,
and were stopped. B's core fills 78.9 % of the LUTs of the core region, and
router2 cannot wire it there. In the routed B run of runs/pnr_third.md
(seed 3, no floorplan) HeAP had spread the core's named LUTs over 3,896
tiles at 4.7 LUTs a tile, 863 of them shared with the shell. Nothing else
was tried in the session. The ways on are a larger core region, which the
shell can afford (it fills 39.8 % of its LUTs and 54.7 % of its
flip-flops), or less wiring in the B core.

## Shell comparison

B seed 3 was placed with the same command and `--no-route --write
placed.json`, so that a B netlist existed before the end of the session.
Its core lies wholly in the core region (31,650 core cells, none outside,
and no shell cell inside), and the comparison with A seed 2 passes:

    shell_lock: /var/cache/l0tp/wt-floor/place-B-s3/placed.json: 56175 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS

The check was seen to fail on bad input. A copy of A seed 2's routed
netlist with `u_trigger_path.u_ttc.eob_q_TRELLIS_FF_Q` moved two rows gave

    moved: u_trigger_path.u_ttc.eob_q_TRELLIS_FF_Q X9/Y6/SLICEA.FF1 -> X9/Y8/SLICEA.FF1
    shell_lock: /var/cache/l0tp/wt-floor/moved.json: 56175 shell cells, 1 moved, 0 missing, 0 extra, FAIL

(this line predates the data input count), and a shell placement file
without that cell stopped B in the floorplan script:

    RuntimeError: floorplan: shell placement does not fit this netlist: 0 locked cells not found (first []), 1 shell cells not locked (first ['u_trigger_path.u_ttc.eob_q_TRELLIS_FF_Q'])

The tests in `tests/flow/test_shell_lock.py` cover a moved cell, a missing
cell, an unplaced cell, a missing netlist, another data input, a carry feed
cell under another counter and a shell cell inside the core region. With
the moved-cell comparison planted out of `flow/shell_lock.py`, two of them
failed.

## Repeatability of the final settings

B seed 3 was placed a second time with the same command, the shell locked
and `--threads 2`. The two placed netlists are byte for byte identical:

    shell_lock: /var/cache/l0tp/wt-floor/place-B-s3-again/placed.json: 87825 cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS

A seed 2 was started a second time in its own folder with the command of
`make pnr-run`. Every HeAP and annealing iteration, the placement timing
estimate (core_clk 59.58 MHz) and router2's overuse up to iteration 7
printed the same figures as in the first run. The run was stopped there at
the end of the session, so its routed netlist was not compared.

## Placement pictures

`flow/placement_png.py` now outlines the core region in black.
`runs/placement_A.png` is drawn from the routed netlist of A seed 2 and
`runs/placement_B.png` from the placed netlist of B seed 3. The shell is the
same in both, and B's core fills its rectangle. Red is the variant core,
blue the stores, yellow the receive side, brown the transmit side, purple
the trigger path, green the control block and scalers, cyan the time base.

## Not done

`make full` was not run to its end. Seeds 1, 3 and 4 of A and every seed
of B stopped as above, so the timing summaries with `--require-met`, the
crossing checks and the comparison of routed B netlists were run by hand on
what existed. A seed 2 fails `--require-met` (five clocks) and packs into a
1,208,174-byte bitstream (not kept). No B image routed, so none was packed
or timed. The routing of shell nets, the shell LUT input order and the
clock trees of the two images were not compared, because no B run routed.
The assignment digest of the floorplan script was the same in every run of
one variant (e33671713f4b for A, 5fa7d18fcd94 for B).
