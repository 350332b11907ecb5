# B's routing: window registers in their stripes and a taller core band

Runs of 2026-12-23 with nextpnr-ecp5 0.11.1 on a 15-core machine. Unless a
row says otherwise, B was placed and routed whole with the Makefile's B
options (HeAP, timing weight 3, `--threads 2`, router2, no
`--timing-allow-fail`) on the joined B netlist of commit 31d5d1b (shell
`shell-1409c8e72a7f`, core `core-B-75500960c301`). Trial runs were made by
hand in a scratch folder with a copy of the floorplan script and stopped
once their course was clear.

## Cause

The first `make full` run of 31d5d1b, whose only change from 44e8de0 was
the control endpoint's registered response length, routed B on seed 4
only. Seeds 1 to 3, the committed seed 2 among them, came down to 464 to
1,441 overused wires and then rose (9,803, 4,901 and 7,106 when the run was
stopped), so A could not be locked and the run was ended. On 44e8de0 seeds
2 to 4 had routed and seed 1 had not, so the change of a few shell cells
moved B from three routed seeds to one: B's core was on the edge of what
the band can route.

The routed B seed 4 of that run showed where. Per stripe of the band the
LUT fill was 38.3, 37.7, 53.0, 60.6 and 42.9 %, because 1,153 and 1,854
LUTs of the core's free cells (ordering buffer, masks' combination, merge)
lay in the stripes of streams 2 and 3. The 2,250 window registers
(`window_q`, `window_d1`, `window_d2`, 150 bits a stream), also free, sat at
a median x of 49 to 51, beside the stores in the shell, while the lanes
they feed lie at a median x of 18 to 112, so the windows of the outer
streams crossed half the band to reach their lanes. Counted over the
routed netlist, the window registers' nets took 32,000 of the core's
351,000 pips.

## Settings checked first

`--placer-heap-beta` has no effect on this architecture: the ECP5 place
step sets HeAP's beta to 0.75 and its criticality exponent to 4 after the
options are read (nextpnr source, `ecp5/arch.cc`, `Arch::place`). B seed 2
without the option printed the same HeAP iterations and the same router2
overuse at iterations 10, 20 and 30 (3,072, 1,549, 1,441) as the `make
full` run with `--placer-heap-beta 0.7`. The option was taken out of the
Makefile.

## Trial runs

Router2's overused wires at iteration 30 and the outcome:

| Run | Floorplan and settings | s1 | s2 | s3 | s4 | s5 |
|---|---|---|---|---|---|---|
| base | band y 2 to 40, timing weight 3 | 512, rose | 1,441, rose | 853, rose | 66, routed | |
| w | window registers in their stripes | 221, stalled at 39 to 124 | 129, came to 1 at iteration 224, rose to 323 | 546, rose | | |
| t1 | timing weight 1 | 100, routed | 117, routed | 48, routed | | |
| W2 | windows in stripes, timing weight 2 | 2,966 at 28, rose | 567, rose | 112, routed | 760, rose | |
| c | windows in stripes, a sixth stripe of 28 columns for the free cells, streams 19 wide | HeAP stopped | HeAP stopped | HeAP stopped | HeAP stopped | |
| H | windows in stripes, free cells in y 31 to 40, streams above | HeAP stopped | HeAP stopped | HeAP stopped | HeAP stopped | |
| E | windows in stripes, band y 2 to 44 | 83, routed | 22, routed | 800, rose | 25, routed | 441, rose |
| Et2 | as E, timing weight 2 | | | 32, routed | | |
| F | windows in stripes, band y 2 to 45 | 32, routed | 25, routed | 26, routed | 26, routed | |

An older netlist (44e8de0's) was also tried with the slices D of the core
band left out of its regions, which caps a logic tile at six LUTs, carry
chains excepted: seed 1 stood at 157 to 184 overused wires at iteration 52
to 54, as without the cap, and seed 4, which routes without it, stood at
3,096 at iteration 19, so the cap was dropped.

Timing weight 1 routed every seed tried, but router2 then detoured
critical lane nets (5.13 ns of routing over three tiles on seed 2) and
core_clk missed on seeds 1 and 2 (78.49 and 75.82 MHz). HeAP did not finish
its first iteration with the narrower stream stripes of c or the ten-row
strip of H; with a finite attempt limit, c stopped with `Unable to find
legal placement for cell
'u_core.u_masks.stream_part[4].quad[3].mask[3].holds_now_LUT4_Z'`, a cell
of the narrowest stripe at the die's edge. So the free cells stay free.

Clocks of the routed trial runs in MHz, hold not read:

| Run | core_clk | local_clk | slowest rx_clk | ttc_clk | router2 iterations |
|---|---|---|---|---|---|
| base s4 | 95.77 | 119.92 | 156.94 (2) | 84.65 | 143 |
| t1 s1 | 78.49 | 102.04 | 145.10 (4) | 79.96 | 130 |
| t1 s2 | 75.82 | 116.32 | 154.66 (0) | 85.59 | 223 |
| t1 s3 | 97.89 | 121.29 | 144.53 (4) | 89.05 | 91 |
| W2 s3 | 91.55 | 130.16 | 134.68 (4) | 85.39 | 173 |
| E s1 | 99.54 | 123.55 | 157.43 (6) | 88.87 | 130 |
| E s2 | 102.06 | 116.52 | 159.95 (2) | 84.98 | 52 |
| E s4 | 96.02 | 117.86 | 156.86 (2) | 87.70 | 60 |
| F s1 | 97.12 | 133.08 | 161.37 (2) | 87.77 | 112 |
| F s2 | 97.73 | 115.87 | 118.15 (6) | 88.51 | 68 |
| F s3 | 95.86 | 128.93 | 147.75 (6) | 84.31 | 53 |
| F s4 | 96.26 | 118.32 | 132.49 (6) | 90.22 | 59 |

## Fix

Commit 24089f7 keeps every window register in the stripe of its stream
(the stream is the output net's bit index over 150, or over 8 for the
half-window) and moves the boundary between core and shell from y 40/41 to
y 45/46. The band then has 5,043 logic tiles and the shell 5,412; B's core
fills 44.1 % of the band's LUTs and 50.9 % of its flip-flops, each stream
stripe 32.9 to 34.3 % of its LUTs, and the shell 65.4 and 51.7 % (floorplan
script, F seed 1). Port 6's receive clock missed 125 MHz on F seed 2 with a
receive MAC path of five LUTs and 7.17 ns of routing in the fuller shell, and
A is placed with the shell of B's committed seed, so the committed seed
became 1, whose placement met every clock in the trial, local_clk too.

Not checked in the trial runs: hold, the crossing bounds, and whether the
shell at 65 % LUT fill keeps the receive clocks met on A's four seeds. The
`make full` run below answers these.

## make full of commit 24089f7

`make full FULL_JOBS=8 PNR_TIMEOUT=2400` in a clean checkout of 24089f7
with the shared `build/` cache (shell `shell-1409c8e72a7f`, cores
`core-A-4245c6eea581` and `core-B-75500960c301`). All eight runs were
placed and routed in 17 minutes. B seed 1 repeated its trial run figure
for figure (assignment digest `72cf7813eafb` in both), and B seeds 2 to 4
did too. A's locked runs took 103 to 114 s of router2.

Clocks in MHz, hold met on every clock of every run:

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 98.16 | 96.26 | 95.45 | 98.48 | 97.12 | 97.73 | 95.86 | 96.26 |
| local_clk | 125 | 129.75 | 129.94 | 125.36 | 115.26 | 133.08 | 115.87 | 128.93 | 118.32 |
| rx_clk, slowest | 125 | 145.58 (6) | 144.40 (6) | 158.28 (6) | 159.82 (2) | 161.37 (2) | 118.15 (6) | 147.75 (6) | 132.49 (6) |
| ttc_clk | 40 | 86.69 | 84.25 | 81.95 | 91.79 | 87.77 | 88.51 | 84.31 | 90.22 |
| router2 iterations | | 58 | 48 | 68 | 57 | 112 | 68 | 53 | 59 |

Against the `make full` run of 44e8de0 (band to y 40, committed seed 2),
B routed on four seeds instead of three, and local_clk, until then a
listed miss at 108.5 to 129.8 MHz, met on A seeds 1 to 3 and B seeds 1
and 3, with the control endpoint's response length and last flag now from
registers (commit 31d5d1b). Both entries were taken off
`flow/timing_misses.txt`.

Report lines (`flow/timing_summary.py`, `flow/shell_lock.py compare`,
`flow/crossing_delays.py`):

    timing: met on 10 of 10 clocks, 0 listed misses, hold met        (A s1 to s3, B s1 and s3)
    $glbnet$local_clk                                  115.26 MHz  target  125.00  FAIL   (A s4)
    $glbnet$phy_rxc[6]$TRELLIS_IO_IN                   118.15 MHz  target  125.00  FAIL   (B s2)
    shell_lock: .../A-s4-.../routed.json: 51166 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 0 failures, 6 s

The shell comparison passed on all four A seeds and the crossing check on
all eight runs. The misses are routing: local_clk on A seed 4 runs inside
port 6's transmit MAC (1.30 ns of logic, 7.39 ns of routing), on B seed 2
from a unit reset synchronizer to a reset input (0.69 and 7.95 ns) and on
B seed 4 in the trigger path's crossing (1.30 and 7.15 ns); port 6's
receive clock on B seed 2 is the MAC path of the trial run.

This `make full` was stopped in its netlist smoke step, after every
place-and-route run, because a second invocation of the smoke cases was
started beside one already running on the same folder. The smoke cases,
coverage, the shell comparison, the timing summaries and the crossing
checks were then run on their own on the same results (A smoke 1,228 s,
coverage A 94.4 %, B 94.4 %, merged 94.5 %), and `make full` was run
again on the commit that carries these records, reusing every result.

`make full` of commit 47c8a66 (the misses list emptied) exited with
success in 81 s, reusing every result:

    closure: A met on seeds 1, 2, 3, not met on 4 (committed seed 1): closed
    closure: B met on seeds 1, 3, not met on 2, 4 (committed seed 1): closed
    closure: PASS

and wrote bitstreams of 1,195,606 bytes (A) and 1,392,395 bytes (B) for
seed 1. Commit e97dc8e made the coverage check fail on an uncovered line
without a reason; its `make full` ran the coverage cases again (A 94.4 %,
B 94.4 %, merged 94.5 %, PASS) and exited with success with the same
verdicts.

