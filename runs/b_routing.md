# B routing: a narrower ordering buffer

The ordering buffer of the variant core now carries less. Each lane result
is stored with the sign of d instead of its 10-bit d, and d is rebuilt when
the candidate leaves the buffer. The mask flags are stored once per phase
instead of once per source and phase, and the settings that split them
among the sources (the reference of every mask, the control stream and, in
B, the merge window) are stored once per tick. Each mask now has its own
copy of the stage's fresh mark to enable its condition registers. The lanes
and the merge are unchanged, and so are the core's ports and its output
timing.

The change takes 76 of the B core's 295 LUT RAMs and about 570 of its LUT4s
out, but at full size it did not change router2's overuse. With HeAP
without the parallel refinement, B routed on seed 1 and stalled on seed 2
at timing weight 10, and routed on all four seeds at weight 3, which
costs 11 to 18 MHz on core_clk.

## Cause

The router2 heat maps of the earlier B runs put most of the overuse on the
core's nets (runs/pnr_second.md, runs/pnr_third.md). A per-net heat map of
run b1 below (`--router2-heatmap`, summed by net name) shows the same three
groups:

| Net group | Iteration 5 | 10 | 20 |
|---|---|---|---|
| mask selection and conditions (`u_masks.mask[]`) | 3,080 | 657 | 87 |
| lane outputs into the masks and the buffer (`load_payload[]`) | 2,698 | 579 | 36 |
| lanes (`reference_stream[].searched_stream[]`) | 1,737 | 292 | 34 |
| every core net | 9,975 | 2,036 | 184 |
| every net | 19,886 | 4,118 | 386 |

The figures count overused wires per net, so a wire shared by two nets
counts twice. The configuration copy (`u_control.u_config`, 657 at
iteration 10) and the stores (415) are the largest shell groups.

## Change

| Buffered per | Before | After |
|---|---|---|
| source and phase | own fine time and five lane results, 183 bits | own fine time and five lane results without d, 138 bits |
| source and phase | merge window, stream, control flag, triggered and fired masks, 44 bits | nothing |
| phase | nothing | control pass, triggered and fired masks, 33 bits |
| tick | nothing | merge window, reference of every mask, control stream, 59 bits (3 in A) |

Every half-window is at most 255, so |d| is at most 255 and d fits in nine
bits. Its low eight bits equal the fine-time difference modulo 256, so the
buffer keeps only the sign and the output rebuilds

    d = found ? {sign, sign, fine - reference fine} : 0

A candidate's own masks are those whose stored reference equals its stream,
and its control flag is the stored control pass when its stream is the
stored control stream. In A, source 1 takes its stream from the stored
control stream. Because the settings are stored per tick, candidates that
are still queued at an SOB keep the settings of their own burst.

The new unit test setting_sob (both variants) moves every mask reference,
the control stream and the merge window at an SOB while candidates of the
old burst are still queued (the last of them leaves 27 cycles in B and 22
in A after the first tick of the new burst is strobed). It fails with
broken stimulus, and it failed in both variants when the core was made to
read the live settings instead of the stored ones.

Two other ideas were judged and not built. Evaluating the mask conditions
per reference and selecting one bit per mask needs 16 x 5 x 5 = 400
REQUIRE/FORBID tests instead of 80. At an estimated 16 to 20 LUTs each,
that is about 6,400 LUTs more, against about 4,000 for the 85-bit selection
it replaces (three LUT4s per selected bit), and it sends the 170 condition
bits of every mask to five evaluators instead of one. Sharing one selection
among the masks that name the same reference comes to the same thing,
because the selection for a reference is that reference's own lane
results. Neither fits the central
region's 24,300 LUT sites.

## Out of context

`tb/unit/variant/ooc.sh` now routes with router2, as the full-size flow
does, and prints router2's overused wires at iterations 1, 5, 10 and 20.
Variant B, static placer, 107 MHz. "Buffer only" is this change without the
masks' copies of the fresh mark, which is the netlist of the full-size runs
below.

| Netlist | Seed | LUT4 | LUT RAM | FF | TRELLIS_COMB | Overused at 1 / 5 / 10 / 20 | Routed at | Fmax |
|---|---|---|---|---|---|---|---|---|
| before | 1 | 13,177 | 295 | 11,920 | 19,437 | 22,373 / 1,784 / 75 / 1 | iteration 47 | 105.13 MHz (FAIL) |
| buffer only | 1 | 12,595 | 219 | 11,602 | 18,459 | 21,649 / 1,061 / 44 / - | iteration 16 | 107.20 MHz |
| buffer only | 2 | 12,595 | 219 | 11,602 | 18,459 | 21,029 / 1,034 / 41 / - | iteration 18 | 98.01 MHz (FAIL) |
| after | 2 | 12,608 | 219 | 11,617 | 18,472 | 21,389 / 1,767 / 87 / 0 | iteration 20 | 115.18 MHz |
| after | 1 | 12,608 | 219 | 11,617 | 18,472 | 21,325 / 1,299 / 52 / - | iteration 18 | 103.63 MHz (FAIL) |

CCU2C is 1,596 before and 1,616 after, the 20 cells of the five 8-bit
subtractions that rebuild d. The before netlist passed 107 MHz on every
seed with the default router (runs/ooc_variant.md). With router2 its slowest
path on seed 1 is inside a lane (9.51 ns). Buffer only, seed 1 ended on the
buffer's read select (`u_order.select_index` across the core to the 5:1
payload selection, 7.24 ns of routing in 9.33 ns), and seed 2 on the masks'
configuration enable:

    Info:    routing  7.48  10.20 Net u_masks.fresh_a_LUT4_C_Z (45,45) -> (37,67)
    Info:                          Sink u_masks.mask[9].require_TRELLIS_FF_Q_4.CE

One LUT enabled the condition registers of all 16 masks, about 2,700
flip-flops. Each mask now registers its own copy of the fresh mark
(kept, so that synthesis does not merge the copies back into one), and
seed 2 then ends in a lane, on the phase bit `second` (8.68 ns). Seed 1
fails on the same bit, which selects the centre entry of every reference
for all twenty lanes (4.41 ns of routing into a lane's magnitude, 9.65 ns in
all). A copy of the phase bit per reference, as for the fresh mark, was not
tried. The check therefore fails on seed 1 of the committed RTL.

    ooc: variant B seed 2 115.18 MHz, TRELLIS_COMB 18472, iterations 20, overused 1:21389 5:1767 10:87 20:0: PASS

## Full size

Every run used one fixed setting, HeAP without the parallel refinement, so
that the annealing refinement runs on one thread and a seed always gives the
same placement:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer heap --placer-heap-beta 0.7 \
      --placer-heap-timingweight <10|3> --threads 1 --router router2 --detailed-timing-report \
      --timing-allow-fail --router2-heatmap heat --seed <n> --json joined.json --lpf flow/l0tp.lpf

The before netlist is that of commit a698941 (shell folder
`shell-ae1320e2506a`, core `core-B-cd5666187c92`). The buffer-only netlist
was synthesized by `make synth VARIANT=B` (shell `shell-c072e6e2ad45`, core
`core-B-c5e747400872`), before the masks' copies of the fresh mark and a
comment edit, so its folder hashes differ from those of the committed
files. The two shell netlists are byte for byte the same. The committed
core was not placed and routed at full size. Up to four runs shared the
machine with other work at a load average above 20, so the times are long.

| Run | Netlist | Weight | Seed | Overused at 5 | 10 | 20 | Result | HeAP, annealing, router2 |
|---|---|---|---|---|---|---|---|---|
| b1 | before | 10 | 1 | 9,746 | 2,046 | 191 | routed at iteration 59 | 1,049 s, 808 s, 1,007 s |
| a1 | buffer only | 10 | 1 | 9,198 | 1,860 | 213 | routed at iteration 112 | 1,102 s, 925 s, 1,832 s |
| a2 | buffer only | 10 | 2 | 13,694 | 6,329 | | stopped at iteration 10 | |
| a3 | buffer only | 10 | 3 | | | | stopped in the annealing refinement | |
| a4 | buffer only | 10 | 4 | | | | stopped in HeAP | |
| c1 | buffer only | 3 | 1 | 8,775 | 1,761 | 172 | routed at iteration 57 | 1,423 s, 652 s, 774 s |
| c2 | buffer only | 3 | 2 | 7,778 | 1,460 | 90 | routed at iteration 37 | 1,137 s, 666 s, 581 s |
| c3 | buffer only | 3 | 3 | 7,864 | 1,255 | 99 | routed at iteration 63 | 922 s, 916 s, 875 s |
| c4 | buffer only | 3 | 4 | 7,289 | 942 | 58 | routed at iteration 33 | 1,255 s, 680 s, 680 s |

a2 fell by about an eighth per iteration (7,746, 6,772 and 6,329 at
iterations 8 to 10). The converging runs had about 2,000 overused wires at
iteration 10, and the stalled runs of runs/pnr_second.md 5,000 to 9,000, so
a2 was stopped before the race's bound at iteration 20 to free the machine.
a3 and a4 were stopped for the same reason once a2 showed that weight 10
does not route every seed. c3 and c4 were first started with c1 and c2,
stopped in HeAP to free the machine for the unit tests, and started again
with the same command once c1 and c2 had routed. At weight 3 every seed
routed.

Clocks after routing (flow/timing_summary.py):

| Clock | Target | b1 | a1 | c1 | c2 | c3 | c4 |
|---|---|---|---|---|---|---|---|
| core_clk | 80 MHz | 66.98 MHz | 72.18 MHz | 57.18 MHz | 54.52 MHz | 61.35 MHz | 59.25 MHz |
| local_clk | 125 MHz | 94.63 MHz | 80.65 MHz | 66.48 MHz | 66.97 MHz | 67.70 MHz | 78.55 MHz |
| rx_clk, slowest port | 125 MHz | 126.09 MHz (3) | 126.14 MHz (5) | 115.74 MHz (0) | 115.90 MHz (1) | 120.38 MHz (1) | 129.18 MHz (6) |
| ttc_clk | 40 MHz | 98.48 MHz | 100.43 MHz | 94.80 MHz | 96.53 MHz | 83.08 MHz | 93.03 MHz |

Utilisation: b1 42,303 TRELLIS_COMB, 43,788 TRELLIS_FF, 371 TRELLIS_RAMW;
the buffer-only netlist 41,922, 43,858 and 348; 106 DP16KD in both. The routed
crossing check (not run on b1) passed in a1, c2 and c3:

    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 0 failures, 17 s

and failed in c1, where the record builder's scan into the record RAM's
write enable takes 8.17 ns against the 8.0 ns bound of its row:

    crossing_delays: FAIL: row 'Record words and marker flags': 8.17 ns exceeds 8.0 ns, u_trigger_path.u_packetizer.scan_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_LUT4_Z_D_LUT4_Z_2_D_TRELLIS_FF_Q -> u_trigger_path.u_packetizer.arrival.0.10$DPRAM_COMB0.WRE (core_clk to local_clk, 4 LUTs)
    crossing_delays: 12 of 12 rows with paths, 0 unlisted crossings, 384 failures, 18 s

It also failed in c4, on the frame FIFO data of port 3 into the unpacker
(14.42 ns against 12.5 ns, 48 failures). Both rows belong to the shell.

Weight 3 routes every seed where weight 10 stalls on seed 2, but costs 11
to 18 MHz on core_clk against a1, as in runs/pnr_third.md.

The heat map of a1 has the same groups at about the same size as b1 (lane
outputs 761, masks 712, lanes 215 at iteration 10), so the narrower buffer
did not move the congestion. With seed 1 both netlists route at weight 10 without
the parallel refinement, which stalled on every seed of an earlier netlist
(runs/pnr_second.md); with seed 2 the buffer-only netlist stalls.

## Not done

Seeds 2 to 4 of the before netlist were not run at this setting, so the
full-size comparison rests on seed 1, and whether the before netlist also
routes every seed at weight 3 without the parallel refinement is not known.
a2 was stopped before the race's bound. The committed core, with the masks'
copies of the fresh mark, was not placed and routed at full size. Its
out-of-context run fails 107 MHz on seed 1 with router2. Hold is not
analysed by this nextpnr.
