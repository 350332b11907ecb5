# Full-size runs with the core in a band across the die

Runs of 2026-12-21 with nextpnr-ecp5 0.11, HeAP at beta 0.7 without the
parallel refinement (`--threads 2`, timing weight 10 for A and 3 for B),
router2 and no `--timing-allow-fail`. Netlists of commit c201144 (shell
folder `shell-89564e19e9d7`, cores `core-A-85b642852ce7` and
`core-B-e30491c062e4`).

## Cause of the change

In the floorplan with the core at the bottom of the die, HeAP did not
finish its first iteration on three of four seeds of A
(`runs/full_first.md`). The shell region there was every logic tile
outside the core rectangle, so its bounding box was the whole die. HeAP
clamps a cell's solved position to the bounding box of its region and its
legaliser searches up to half that box, so shell cells that the spreader
had pushed into the core rectangle were walked back over long distances.

Both regions are now single rectangles that together cover the fabric: the
core takes the full width above the DSP row at y 34 (x 2 to 124, y 2 to
33, 3,690 tiles) and the shell everything below it (y 34 to 93, 6,765
tiles). `tests/flow/test_shell_lock.py` checks that the two are disjoint
and cover every logic tile; the check was seen to fail with the shell
rectangle starting at y 30.

## A, four seeds, unlocked

Seed 1 to 4 of A in the band, `make pnr-run VARIANT=A SEED=n`, four runs
side by side with simulations on the machine.

HeAP finished on every seed, with iterations of 100 to 270 s, except the
first iteration of seed 3 (391 s) and one of seed 2 (1,052 s). The legal
wire length after each iteration was 545,000 to 860,000, against 373,000
to 400,000 without a floorplan: the spreader ignores regions, so the
legaliser moves cells back over the boundary and about doubles the wire
length from the spread solution.

| Seed | Estimate core_clk | Estimate local_clk | Router2 overused wires, iterations 1 to 5 | Result |
|---|---|---|---|---|
| 1 | | | 64,670, 47,701, 41,518 | stopped |
| 2 | | | | stopped in HeAP |
| 3 | 81.51 MHz | 99.87 MHz | 65,230, 46,802, 39,787, 37,019, 36,799 | stopped, stalling |
| 4 | 88.33 MHz | 80.37 MHz | 52,994, 32,687, 23,348, 18,273 | stopped while converging |

For comparison, A without a floorplan began router2 at 43,398 overused
wires and halved them at each iteration (`runs/pnr_third.md`). All four
runs ended when the machine they ran on was replaced; their folders were
lost with it.

## B, unlocked, in the band

B was placed without the shell lock in the band to see whether its core
fits the region (tiles at 62.6 % LUT fill). The first try stopped in HeAP:

    ERROR: Unable to find legal placement for cell 'u_control.u_config.image[4]...'

nextpnr 0.11 sets HeAP's limit of placement attempts per cell to the
square of the cell count over 8, computed in a 32-bit int. For B's 89,721
cells the product overflows and the limit falls back to 10,000 attempts.
With `--placer-heap-cell-placement-timeout 0`, which removes the limit, B
placed: estimate 77.29 MHz on core_clk and 70.72 MHz on local_clk, and
router2 began at 77,160 overused wires. The run ended with the machine.

The flow now passes `--placer-heap-cell-placement-timeout 0` for both
variants. In the nextpnr source the limit is only compared with the count
of attempts for a cell, to raise that error, and does not steer the search,
so a placement that stayed under it is unchanged (read, not run).

Seed 4 of A became the committed seed, the seed whose shell B takes,
because it converged fastest.

## The configuration copies move into the core

The floorplan script's fill table for A showed where the shell's density
comes from:

      region  tiles   LUTs    FFs  EBR  LUT %  FF %
      shell    6765  25482  33709  106   47.1  62.3

The shell held four copies of the 3,107-bit wide configuration: the
committed image in the control block, the staged copy captured on
core_clk, the copy delayed by one cycle and the active copy in the time
base. The last two fed only the core, and 275 bits of the active copy in
A (323 in B) went from these shell flip-flops straight into the core's
LUTs and carry chains (review row D17). Both copies now sit in the core
(`l0tp_config_take`), and the time base sends only its 25 take enables.
The logic is unchanged, so the move was checked by running every
top-level case on the commit before it (e9f85b2) and after it and
comparing the output files:

| Check | Result |
|---|---|
| `python3 tb/run_case.py --all`, before and after | 74 passed, 0 failed, each |
| `cmp` of every file in each run's `out/` (trace, TTC messages, results, seven transmit ports) | 814 files, 0 differ |
| the same comparison of A's outputs before against B's after, as a check that differs | 123 of 407 differ |
| store unit bench (`tb/unit/store/run.py`), with `l0tp_config_take` beside the time base | every test and planted fault passes |
| `flow/boundary_check.py`, joined netlists before the move | A 275 and B 323 bits not registered on both sides, FAIL |
| `flow/boundary_check.py`, after | A 0 of 4,058 and B 0 of 4,221 crossing bits, PASS |

The full bursts of `make bursts` were started on e9f85b2 before the move,
and they were not run again after it; the comparison above is what
carries them over.

The core band was then moved down to y 38 (x 2 to 124, y 2 to 38, 4,182
tiles), so that both regions end near the device's mean fill in B:

| Region | Before: tiles, LUT %, FF % (A) | After: tiles, LUT %, FF % (A) | After, B core |
|---|---|---|---|
| shell | 6,765, 47.1, 62.3 | 6,273, 50.8, 54.8 | |
| core | 3,690, 20.4, 24.8 | 4,182, 17.9, 40.1 | 55.3 % LUT, 53.3 % FF |

B's core figures are its packed totals from `make pack VARIANT=B`
(43,969 TRELLIS_COMB, 45,328 TRELLIS_FF) less the shell's.

## A in the enlarged band, commit 83f44bc

`make full FULL_JOBS=4` on commit 83f44bc (shell folder
`shell-bd78600f40b0`, cores `core-A-5b56702f4b1a` and
`core-B-dd9f560aabfb`). The floorplan script printed for A:

      region  tiles   LUTs    FFs  EBR  LUT %  FF %
      shell    6273  25482  27495  106   50.8  54.8
      core     4182   6003  13422    0   17.9  40.1

HeAP finished on all four seeds. Router2 began near the same overuse as
before the move and came down more slowly than A without a floorplan:

| Seed | Overused wires, router2 iterations 1 to 10 |
|---|---|
| 1 | 52,433, 31,013, 21,018, 15,207, 12,240, 10,729, 9,887, 9,431 |
| 2 | 50,231, 28,689, 18,787, 13,179, 10,754, 9,181, 8,413, 8,224, 8,000, 7,638 |
| 3 | 53,073, 31,696, 22,568, 17,813, 15,705, 14,670, 14,215, 14,357 |
| 4 | 52,535, 30,894, 20,814, 16,072, 13,499, 12,544, 11,999, 12,066 |

### Where the router is congested

Seed 4 was placed again in `/var/cache/l0tp/exp/diag2-A-s4` with the same
netlist and settings and `--router2-heatmap heat`. Its overuse repeated that
of the `make full` run iteration by iteration (52,535, 30,894, 20,814,
16,072), so the placement is the same. At iteration 4 the congestion map
by coordinate holds 32,833 overused wire-uses, 28,179 of them in the shell
rows (y 39 and below) and 4,654 in the core band. They peak in rows y 42 to
57, just below the boundary, over x 24 to 90:

    by y: 38:290 39:213 40:358 41:532 42:819 43:988 44:1219 45:1723
          46:1725 47:1900 48:1658 49:1572 50:1512 51:1445 52:1379 53:1115
          54:990 55:867 56:755 57:645 58:201

The map by net, grouped by unit, names the cause. Of 34,974 overused
wire-uses, 7,636 belong to nets of the configuration block
(`u_control.u_config`: the committed image, the core_clk capture, its take
enables and the copy walk's data copies) and 5,963 to `cfg_data`, the
staged configuration on its way from the capture into the core, together
38.9 %. The single worst net is `u_control.u_config.g_slice.take` (468),
the enables of the capture slices. The stores (4,685), the receive MACs
(1,991) and the scalers (1,315) follow. By wire type the overuse is mostly
in the short vertical wires (4,539 V02 wires with two users), which
carry the configuration across the boundary rows.

The configuration is moved as four parallel copies of 3,107 bits, two of
them in the shell and two in the core, and all of it crosses from the
control block in the shell into the core band through the rows under the
boundary. A transfer that does not move the whole configuration in
parallel is the fix at the cause: for example the committed image in a
dual-clock block RAM with two banks, read word by word into the core's
active copy after an accepted SOB, which would also remove the image, the
capture and the delayed copy (about 9,500 flip-flops). It changes the
cycle at which the core has its settings and needs the model to follow,
and it was not made in this run.

### Timing weight 3 for A

B routes without a floorplan only at HeAP timing weight 3
(`runs/pnr_third.md`), and the congested rows hold the control block,
whose local_clk paths the placer pulls together at weight 10. Seed 2 of A
was placed once more with `--placer-heap-timingweight 3` in
`/var/cache/l0tp/exp/tw3-A-s2` (HeAP 1,233 s, estimate 83.62 MHz on
core_clk and 90.82 MHz on local_clk). Router2 stalled in the same way:

| Run | Overused wires, router2 iterations 1 to 13 |
|---|---|
| seed 2, weight 10 (`make full`) | 50,231, 28,689, 18,787, 13,179, 10,754, 9,181, 8,413, 8,224, 8,000, 7,638, 7,933, 8,031, 8,144 |
| seed 2, weight 3 | 50,712, 28,683, 18,804, 12,995, 10,326, 8,916, 7,982, 7,603, 7,377, 7,356, 7,424, 7,608, 7,859 |

At its eighth iteration the configuration's nets held 45.7 % of the
overuse (7,227 of 15,816 wire-uses: 4,028 in `u_control.u_config`, 3,199
on `cfg_data`), more than at weight 10, because the rest had come down
further. Both runs were stopped. The placement estimates of the four
`make full` seeds were 85.4 to 90.2 MHz on core_clk and 79.2 to 88.7 MHz
on local_clk; no run routed, so there are no routed timing figures in the
band.

### A netlist with the configuration moved word by word

To see whether the configuration is what keeps router2 from converging,
before the transfer is designed, an experiment netlist was built in a
separate work tree from commit 407210a and is not part of the project. It
keeps in the control block only the committed words that the shell
itself uses (farm address, TTC settings, horizon, offsets and grace
time), sends every other word of a commit's copy walk to the core as a
32-bit word with its address and a valid flag through two core_clk
registers, and lets the core write its staged copy word by word before
the delayed and active copies. It has no handshake for that transfer and
no word of it is checked, so it stands only for the wiring of such a
design. Its joined netlist has 1,056 crossing bits instead of 4,058; the
boundary check fails on 9 of them, the word address and valid flag that
the core decodes without a register first. The floorplan script printed:

      region  tiles   LUTs    FFs  EBR  LUT %  FF %
      shell    6273  25581  21128  106   51.0  42.1
      core     4182   6140  16465    0   18.4  49.2

With the settings of `make full` (`/var/cache/l0tp/exp/serial-A-s<n>`,
with `--router2-heatmap`), seed 2 placed in 583 s of HeAP and routed in
327 s of router2:

| Run | Overused wires, router2 iterations 1 to 12 | Routed |
|---|---|---|
| seed 2, commit 83f44bc | 50,231, 28,689, 18,787, 13,179, 10,754, 9,181, 8,413, 8,224, 8,000, 7,638, 7,933, 8,031 | no, stopped at 13 |
| seed 2, experiment | 42,916, 23,242, 13,146, 7,352, 4,509, 2,978, 2,126, 1,563, 1,216, 989, 770, 592 | at iteration 104 |

The other three seeds routed too, each in under 300 s of router2
(83 to 96 iterations, HeAP 816 to 874 s):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 MHz | 81.99 MHz | 79.21 MHz | 70.81 MHz | 79.14 MHz |
| local_clk | 125 MHz | 101.04 MHz | 93.45 MHz | 98.14 MHz | 111.15 MHz |
| rx_clk 0 to 6, slowest and fastest | 125 MHz | 129.35 to 157.26 MHz | 126.81 to 146.01 MHz | 120.31 to 150.38 MHz | 127.13 to 143.12 MHz |
| ttc_clk | 40 MHz | 74.48 MHz | 85.38 MHz | 94.40 MHz | 98.37 MHz |

The worst core_clk path is the record builder's word selection, from the
trigger queue's word index through eight LUT levels into the write port
of the farm crossing (10.61 ns of routing in 12.62 ns). The worst
local_clk path is the control block's PHY hold, which crosses the die to
the transmit MAC of port 3:

    routing  6.09  9.39 Net g_tx[0].held_TRELLIS_FF_Q_DI_LUT4_Z_C[1] (113,44) -> (5,75)

So the transfer of the configuration is what stops router2 in the band;
with it made word by word A routes on every seed, and the next limits are
these two paths.

B of the same experiment was placed without the shell lock, at HeAP
timing weight 3 as for B in `make full`, to see whether its core fits the
band once it also holds the staged copy. The floorplan script printed:

      region  tiles   LUTs    FFs  EBR  LUT %  FF %
      core     4182  18664  20940    0   55.8  62.6

Router2 stalled on both seeds tried (seed 1: 66,454, 41,813, 29,147,
22,268, 18,816, 16,610, 15,908 overused wires at iterations 1 to 7; seed
2: down to 15,224 at iteration 8, then up to 19,529 at 14), and both were
stopped. With three copies of the wide configuration in the core, B's core
fills 62.6 % of its flip-flops while the shell fills 42.1 %, so the
transfer design must also move the boundary down, and B's own wiring
(review row D16) remains to be reduced.
