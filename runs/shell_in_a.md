# Shell placed in A's run, third attempt

Runs of 2026-12-23 on the RTL of 3627e3a, floorplan of 24089f7 (core band
to y 45, B's stream stripes, shell mapped for least average depth).

## Cause

The requirements ask that B's lanes, masks and merge fit beside a shell
placed for the other variant. Two earlier attempts placed the shell in A's
run: e795b4a (B locked to it routed on three of four seeds, missing the
receive clocks and local_clk) and e5ae4ec (B routed on none; its locked
runs had 82 % more wire on the nets crossing the boundary than B placed
whole, runs/full_closure.md). Placed free in A's run, the shell's window
registers, the shell side of the 750 window bits into the core, follow A's
small core, and B's lanes in their stripes then reach them across the band.

## Fix

`SHELL_WINDOWS=1` keeps each stream's 150 window registers of the shell
(nets `window[150s..150s+149]`) in a region of the shell with the columns
of that stream's stripe, in every run of both variants, so that A's shell
placement leaves them above the lanes that read them in B.

First try, regions of the shell rows 47 to 57 only (264 to 275 tiles, 150
flip-flops each): HeAP did not finish its first iteration in any run that
had them, A seed 1 and B's core placements of seeds 1 to 3, in 28 to 32
minutes each (a first iteration takes under a minute); they were stopped.
This repeats the stall of small regions in runs/b_band.md.

Second try, the same columns over the full height of the shell (y 46 to
93): every run placed, in 383 to 695 s of HeAP for A and 415 to 518 s for
B's core placements. The runs also route with router2's timing-driven
rip-up (runs/ripup.md).

## Results

Commit 775d6c7 with `SHELL_VARIANT=A LOCKED_VARIANT=B SHELL_WINDOWS=1`, in
MHz, hold met on every clock of every run (`flow/timing_summary.py
--require-met`):

| Run | core_clk | local_clk | slowest rx_clk | ttc_clk | router2 iterations |
|---|---|---|---|---|---|
| A s1 (places the shell) | 102.15 | 129.94 | 155.84 (6) | 78.29 | 64 |
| A s2 | 100.39 | 136.18 | 167.87 (6) | 76.44 | 91 |
| A s3 | 107.47 | 127.71 | 163.59 (2) | 76.61 | 66 |
| A s4 | 90.33 | 129.63 | 168.63 (6) | 75.54 | 69 |
| B s1, A's shell locked | 100.02 | 126.15 | 156.23 (6) | 79.53 | 47 |
| B s2, A's shell locked | 95.41 | 127.24 | 151.65 (6) | 79.47 | 90 |
| B s3, A's shell locked | 92.51 | 126.33 | 150.26 (5) | 81.02 | 56 |
| B s4, A's shell locked | 90.38 | 132.03 | 154.61 (6) | 74.64 | 79 |

B locked to A's shell met every clock on all four seeds. The Makefile now
places the shell in A's run of the committed seed 1 and locks B to it
(commit 2797be8), and `make full` reuses these run folders.

The window nets still take more wire than in B placed whole, but the
design as a whole does not:

| Run | pips, all nets | pips, the 750 window nets |
|---|---|---|
| B s1 locked to A's shell | 863,499 | 17,294 |
| B s1 placed whole (B's own shell, no window regions) | 855,674 | 8,518 |
| B s2 locked to A's shell | 864,766 | 17,253 |
| B s2 placed whole | 850,106 | 8,648 |

## Not checked

Which of the two changes, the window regions or the rip-up, let B route
and meet with A's shell was not separated: no run of B locked to a shell of
A without the window regions was made with the rip-up. The runs of B placed
whole with the rip-up (seeds 1 and 2 above, B seed 4 in runs/ripup.md)
were made for comparison and stopped once the locked runs had met; B seed
3 placed whole did not finish.
