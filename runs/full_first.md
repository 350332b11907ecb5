# First full-size runs in the floorplan with the shell locked

Runs of 2026-12-21 with nextpnr-ecp5 0.11, HeAP at beta 0.7 without the
parallel refinement (`--threads 2`, timing weight 10 for A and 3 for B),
router2 and no `--timing-allow-fail`. The sources are those of commit
c201144 (RTL, netlists, LPF) with the floorplan and Makefile of the commit
that adds this record; the runs were made from a worktree whose flow files
matched it, into the shared build folder. Shell folder `shell-89564e19e9d7`,
cores `core-A-85b642852ce7` and `core-B-e30491c062e4`. Up to four
place-and-route runs shared the machine with simulations, so wall times are
high.

## Core region in the middle, 3,916 tiles

`make full FULL_JOBS=4` was first started with the core rectangle at x 18
to 106, y 23 to 69 (3,916 tiles), enlarged from the 3,080 tiles in which B
had not routed (runs/floorplan.md). HeAP's legaliser slowed from one
iteration to the next, where the first region had sped up:

| Run | Iteration 1 | Iteration 2 | Iteration 3 |
|---|---|---|---|
| A seed 2, first region (runs/floorplan.md) | 146.5 s | 62.1 s | 54.0 s |
| A seed 3, x 18 to 106 | 175.0 s | 371.2 s | 799.2 s |

Seeds 1, 2 and 4 had not finished their first iteration when the four runs
were stopped, 27 minutes after they started.
The shell region had become a ring 16 to 21 tiles wide, at 64 % flip-flop
fill.

## Core region at the bottom of the die

The core rectangle was moved to x 20 to 106, y 47 to 93, the 44 logic rows
below the block RAM row at y 46, so that the shell keeps the whole upper
half of the die as one area. The floorplan script printed, for A:

      region  tiles   LUTs    FFs  EBR  LUT %  FF %
      shell    6627  25467  33709  106   48.0  63.6
      core     3828   6017   7334    0   19.6  23.9

HeAP finished on seed 3 (1,663 s, then 910 s of annealing refinement).
Seeds 1, 2 and 4 had not finished their first HeAP iteration after about
19 minutes, against 318 s for seed 3, and were stopped; HeAP repeats a
seed exactly, so they would stall again. Seed 3 became the committed seed
(`COMMITTED_SEED := 3`), since B takes its shell placement from A's
committed seed.

Router2 on A seed 3 began with 60,545 overused wires and came down slowly,
each iteration taking 8 to 25 minutes on one core of an otherwise lightly
loaded machine; the run had not routed at the stop:

    Info:     iter=1 wires=756660 overused=60545 overuse=72323 archfail=NA
    Info:     iter=2 wires=795437 overused=41148 overuse=45632 archfail=NA
    Info:     iter=3 wires=812991 overused=31849 overuse=34364 archfail=NA

The first region's A seed 2 routed at iteration 67 in 739 s
(runs/floorplan.md), so the shell is far more congested in the upper half
of the die than in the ring. The shell's 33,709 flip-flops fill 63.6 % of
its sites, and the stores, MACs, control block and trigger path now share
the upper half with the TTC logic.

The placement estimate before routing was 59.74 MHz on core_clk and
50.64 MHz on local_clk, with every receive clock above 125 MHz.

## Not run or not finished

- A seeds 1, 2 and 4 in the current region (HeAP stalled, see above).
- B's four seeds with the shell of A seed 3 locked, the shell comparison
  of the routed images, the timing summaries with `--require-met`, the
  routed crossing checks and ecppack: they wait for A seed 3 to route
  (`make full` runs them in that order).
- Hold and setup figures of the floorplan runs: none routed yet.
