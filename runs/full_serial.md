# Full-size runs with the configuration moved word by word

Runs of 2026-12-21 with nextpnr-ecp5 0.11, HeAP at beta 0.7 without the
parallel refinement (`--threads 2`, timing weight 10 for A and 3 for B),
router2 and no `--timing-allow-fail`, in the band floorplan with the
boundary at y 40/41 unless noted.

## Cause and fix

In the band floorplan of commit 83f44bc, A did not route on four seeds and
39 to 46 % of router2's overuse lay on the configuration's parallel copies
(`runs/full_band.md`). Commit 1e188a2 moves the configuration word by word
through a frame FIFO into an incoming and a staged copy (review row D18).
The floorplan script printed for B on commit 67690a5:

      region  tiles   LUTs    FFs  EBR  LUT %  FF %
      shell    6273  25770  20978  108   51.4  41.8
      core     4182  18693  17931    0   55.9  53.6

against 50.8 % and 54.8 % for the shell of 83f44bc. Two more rows in the
core band (y 2 to 40, 4,428 tiles) gave 52.8 % LUT fill in B's core and
53.4 % in the shell.

## A in the band, first runs

Seeds 1 and 4 of A on the working tree after 1e188a2, with the first form
of the record builder cut (each word selected a cycle ahead), not
committed. Both routed, seed 4 in 221 router2 iterations:

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| core_clk | 80 MHz | 85.32 MHz | 66.59 MHz |
| local_clk | 125 MHz | 99.71 MHz | 103.33 MHz |
| rx_clk, slowest | 125 MHz | 120.34 MHz (port 6) | 112.32 MHz (port 5), 117.81 MHz (port 2) |
| ttc_clk | 40 MHz | 76.78 MHz | 88.93 MHz |

The core_clk path of seed 4 ran from the record builder's state through
nine LUT levels into the word register (15.02 ns, 13.00 ns of it routing):
selecting the word a cycle ahead had kept the selection's depth. Commit
67690a5 loads the whole record into a shift register while it waits
instead. The receive paths of ports 2, 5 and 6 were the MAC's field
decisions, each starting from a compare of the byte index (8.3 to 8.9 ns,
about 7 ns of it routing); the same commit decodes the index a stage
early. The local_clk path of seed 1 was the transmit MAC's header byte
lookup (10.03 ns, 8.55 ns routing, with 3.27 ns on one net between
neighbouring tiles), and of seed 4 a path of the control block (9.68 ns).

## B in the band

B was placed with the shell locked from seed 4 above (47,208 shell cells),
seeds 1 and 2, with `--router2-heatmap`. Router2 stalled on both:

| Run | Overused wires, router2 iterations 1 to 11 |
|---|---|
| seed 1, locked | 66,313, 42,686, 30,667, 23,666, 19,766, 17,498, 16,582, 16,092, 16,280, 15,996 |
| seed 2, locked | 65,855, 42,469, 30,335, 22,514, 18,612, 16,800, 15,913, 15,587, 15,264, 15,542, 15,677 |

The map by net at iteration 9 of seed 2 (31,598 overused wire-uses) put
24.0 % on the masks, 18.9 % on the core's configuration copies, 15.9 % on
the ordering buffers' payload and 6.7 % on the lanes. The configuration's
single worst nets were `u_core.u_config.g_group[0].take` and
`g_group[0].data`: synthesis had merged the eighteen kept group registers
into one, so one swap net reached every staged flip-flop. Commit a2bf6a9
keeps them apart (36 drivers for the group swaps and data in the joined
netlist of B, against 2) and takes the conditions and factors of the masks
off the reset net.

B of a2bf6a9's core was then placed without the lock, to see the core
alone, in the band and in a band four rows taller (y 2 to 44, core 47.3 %
LUT and shell 58.3 %):

| Run | Overused wires, router2 iterations 1 to 21 |
|---|---|
| y 2 to 40 | 60,933, 35,607, 22,206, 14,183, 10,334, 7,676, 6,380, 5,183, 4,647, 4,185, 3,926, 3,854, 3,656, 3,566, 3,468, 3,499, 3,615, 3,860, 4,122, 4,501, 4,806 |
| y 2 to 44 | 64,365, 37,830, 23,771, 15,856, 12,067, 9,993, 8,412, 7,748, 7,256, 6,680, 6,702, 6,556, 6,615, 6,698, 7,086, 7,427, 7,795, 8,185, 8,513 |

Both turned back up and were stopped. The same core placed with the
shell locked (`make full` below) stalls near 16,000 overused wires again,
so the difference from the locked runs above comes from the lock, not from
the configuration groups. At iteration 16 of the unlocked run the map put
32.7 % of the overuse on the masks, 28.6 % on the configuration copies and
23.1 % on the payload, nearly all of it in the core band between x 46 and
80. The taller band did not help, so the boundary stays at y 40/41.

The unlocked run in the band was repeated with `--placer-heap-beta 0.5`,
to spread the core over more of the band. HeAP reported the same wire
lengths at every iteration as with 0.7 and router2 the same overuse, so in
nextpnr 0.11 the setting does not change this placement; the run was
stopped.

## make full on commit cae84d9

`make full FULL_JOBS=4 PNR_TIMEOUT=3600` (shell folder
`shell-cd655b2b40c6`, cores `core-A-4ce986fbbd55` and
`core-B-6bde3e0da314`). A's four seeds ran side by side with the netlist
smoke cases and the coverage run; HeAP took 477 to 548 s and each seed
routed. The summaries with `--require-met --known-misses
flow/timing_misses.txt`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 MHz | 90.44 MHz | 83.54 MHz | 84.80 MHz | 84.77 MHz |
| local_clk (listed) | 125 MHz | 118.47 MHz | 115.34 MHz | 107.89 MHz | 118.36 MHz |
| rx_clk 0 to 6, slowest | 125 MHz | 132.61 MHz | 119.37 MHz (port 2) | 127.52 MHz | 123.43 MHz (port 2) |
| ttc_clk | 40 MHz | 82.17 MHz | 87.83 MHz | 87.49 MHz | 83.43 MHz |
| hold | | no violation | no violation | no violation | no violation |
| summary | | met on 9 of 10, 1 listed | not met | met on 9 of 10, 1 listed | not met |

Against the first runs in the band, the shift register took the record
builder off the core_clk critical path on every seed. The receive miss on
seed 4 is the reset of port 2, routed from its synchronizer in the control
block to the MAC's flip-flops across the die:

    routing  7.42  7.82 Net rx_rst[2] (44,77) -> (17,54)
    setup    0.29  8.10 Source g_rx[2].u_mac_rx.arp_sha_TRELLIS_FF_Q_6.LSR

and on seed 2 the MAC's EtherType decision (8.38 ns, 6.72 ns of it
routing). The run was first started with seed 4 as the committed seed;
because seed 4 misses rx_clk[2] and seed 1 meets every clock but the
listed local_clk, the committed seed became 1 and `make full` was started
again. A's runs were kept, and B's locked runs began afresh from seed 1's
shell (47,764 shell cells).

Every crossing of seed 1 is within its bound (`flow/crossing_delays.py`,
14 of 14 rows with paths, 0 unlisted crossings); the configuration
transfer's pointers reach 1.73 ns against 8.0 ns and its data 6.57 ns
against 12.5 ns. Line coverage is 94.2 % for A, 94.3 % for B and 94.4 %
merged, and the netlist smoke case passes for A (1,161 s) and B
(1,534 s).

B's four seeds, placed with seed 1's shell locked (HeAP 54 to 58 s),
stalled like the locked runs before:

| Seed | Overused wires, router2 iterations 1 to 16 |
|---|---|
| 1 | 65,688, 41,462, 30,181, 23,538, 20,037, 18,178, 17,132, 16,606, 15,998, 15,632, 15,819, 16,199, 16,326, 16,256, 16,938 |
| 2 | 64,985, 41,145, 28,981, 22,637, 19,635, 17,867, 16,763, 16,191, 15,525, 15,193, 15,341, 15,699, 16,029, 15,990, 16,910 |
| 3 | 65,830, 42,061, 30,199, 23,340, 19,803, 17,759, 16,646, 15,798, 15,433, 14,892, 14,915, 14,885, 15,091, 15,958, 16,448 |
| 4 | 64,890, 40,771, 28,788, 22,137, 18,637, 16,821, 15,718, 14,888, 14,532, 14,124, 14,045, 14,061, 14,183, 14,353, 14,461, 14,834 |

They were stopped by hand after the overuse had risen for three to five
iterations, about 25 minutes before the one-hour limit of the run; a run
made with `PNR_TIMEOUT=5` was seen to fail with exit 124 and keep no
routed configuration. `make full` then ran its remaining steps and failed:
the shell comparison found no routed netlist of B
(`shell_lock: missing .../B-s1-.../routed.json`), the timing summaries of
A seeds 2 and 4 report rx_clk[2] and those of B no routing, and ecppack
packed A seed 1 (1,162,498 bytes) but not B.

`runs/placement_B.png` is B seed 1 with the shell locked, placed again
with `--no-route` (HeAP only, same settings). The core fills the band
densely from the DSP row at y 10 down to the boundary and leaves the rows
above y 10 nearly empty, where A's core is spread over the whole band
(`runs/placement_A.png`, A seed 1). The placer thus packs B's core tighter
than the band's fill of 52.6 % suggests, which is a lead for the next
attempt beside the wiring of the masks and the payload.

Seed 1 of B was placed once more with the same lock, netlist and settings
and `--router2-heatmap` in a scratch folder, and repeated the overuse of
the `make full` run iteration by iteration (65,688 to 15,632 at iteration
10), so the placement is the same. At iteration 10 the map holds 32,476
overused wire-uses, 30,293 of them in the core band and 1,272 in the shell
rows, none above y 8, with the peak in rows 23 to 30. By net: masks 30.0 %,
configuration copies 21.1 %, payload 20.2 %, lanes 10.3 %, the core's
window registers 5.5 %, other core nets 9.5 % and shell nets 3.3 %. The
locked B's congestion is therefore the core's own wiring in the part of
the band that the placer uses.

HeAP's timing weight does not change this. With weight 1 instead of 3,
seed 1 of B locked came down to 15,494 overused wires at iteration 10 and
rose to 16,778 by iteration 14, and unlocked to 7,484 at iteration 10,
against 4,185 at weight 3; both runs were stopped.

Nothing in this record was run for the bursts: the 4.3 s bursts of
`make bursts` were not repeated on these commits.
