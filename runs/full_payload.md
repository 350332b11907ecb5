# B's core wiring: block RAM payload and result copies

Runs of 2026-12-22 with nextpnr-ecp5 0.11, B's options of the Makefile
(HeAP at beta 0.7 and timing weight 3, `--threads 2`, router2, no
`--timing-allow-fail`) and the band floorplan. The trial runs place and
route the whole of B without any lock, as `make core-place` places it,
with `--router2-heatmap`, beside the shell of commit 79c99bb
(`shell-374795617b1a`). A script stopped each trial after a set number
of router2 iterations unless it finished, and some were stopped by hand
once their overuse had risen for twenty iterations.

## Cause

In the `make full` run of 79c99bb only B seed 1 routed, and the seed 2
run of B without any lock stalled near 3,700 overused wires
(`runs/full_stripes.md`). In that run's heat map at iteration 19, 2,025 of
8,394 overused wire-uses lay on the lane results (`u_core.load_payload[]`,
the nets from each lane's result register to the sixteen masks of its
stream part and to the ordering payload), 837 on the masks' reference
choices, 808 on the masks' selection of the ID, and 414 on the payload's
distributed RAMs and their read and write addresses. Each source's
138-bit payload sat in 35 distributed RAMs of 16 words.

## Fixes

1. Commit a0a759f: each source's payload moves into four DP16KD (20 in B,
   8 in A) in the block RAM row at y 22 inside the core band, read one
   cycle ahead at the entry the select stage takes next, so the output
   cycle is unchanged. A first synthesis without `no_rw_check` added
   Yosys's read-first emulation (441 flip-flops in A); with the attribute
   there is none. A simulation assertion checks that a read never meets a
   write to its own address.
2. Commit 74dc41d: every lane, and the core for a reference's own entry,
   keeps four copies of the result's found bit and ID, one per group of
   four masks, so that a result bit reaches four masks instead of
   sixteen. B's core gains 1,700 flip-flops.

## Trial runs

Overused wires after router2 iterations 5, 10, 15, 20 and 30, then the
outcome.

| Core | Seed | 5 | 10 | 15 | 20 | 30 | Outcome |
|---|---|---|---|---|---|---|---|
| 79c99bb | 2 | 10,713 | 4,572 | 3,870 | | | rising from 3,739 at 16, stopped at 19 |
| block RAM payload | 1 | 8,762 | 2,129 | 861 | 479 | 313 | lowest 305 at 29, 656 at 47, stopped |
| block RAM payload | 2 | 6,859 | 1,168 | 262 | 177 | 29 | routed at iteration 51 |
| block RAM payload | 3 | 8,596 | 1,956 | 841 | 493 | 401 | lowest 341 at 28, 5,537 at 79, stopped |
| block RAM payload | 4 | 10,489 | 4,176 | | | | 3,956 at 14, stopped |
| payload and result copies | 3 | 7,050 | 1,427 | 457 | 188 | 74 | routed at iteration 173 |
| payload and result copies | 4 | 7,692 | 1,937 | 1,013 | 622 | 367 | lowest 345 at 32, 2,031 at 70, stopped |

Seed 2 of the block RAM payload met every clock but local_clk (core_clk
90.13, local_clk 115.93, slowest receive clock 130.98 MHz on port 2,
ttc_clk 80.08 MHz). Seed 3 of the payload and copies met core_clk at
87.50 MHz and missed rx_clk[5] at 109.36 MHz on a shell placed without
the lock, which `make full` does not use.

At the stall of seed 4 with the copies, iteration 64, the overuse lay on
the copies' nets to the masks (508 of 2,542), the masks' reference
choices (214), the payload's block RAM outputs into the source select
(180), the masks' ID selection (251) and the configuration groups' word
registers (120), in the tiles x 48 to 79, y 16 to 31, around the block
RAM row.

## Attempts not kept

- Stripes. Each stream's four lanes and mask part were held in one fifth
  of the core band's width (x 2 to 25, 26 to 50, 51 to 75, 76 to 100,
  101 to 124) by an extra region in a copy of `flow/floorplan.py`, with
  the block RAM payload. Seed 1 stayed between 317 and 438 overused wires
  from iteration 20 to 72 and seed 3 reached 1,603 at iteration 20 (841
  at 15 without stripes). The overuse moved to the stripe edges and to
  the configuration copies, whose groups were not in the stripes.
- HeAP timing weight 1 instead of 3, block RAM payload, seed 3: 1,383 at
  iteration 10 and 2 at 91, then between 3 and 30 up to iteration 188,
  stopped.

## Shell changes tried with these cores and taken out

Three shell changes went into the `make full` runs of commits 362fd2e and
74dc41d and were reverted (commits ddab387, 256480b and 73d7489):

- The receive MAC judged each byte against its rules as the byte entered
  its first stage, so that the keep flag and the EtherType started from
  flip-flops. A seed 1 of 362fd2e then missed rx_clk[2] at 116.54 MHz and
  rx_clk[6] at 124.29 MHz. The rx_clk[2] path ran from the byte counter
  through ten LUT levels into that stage:

      Info:   clk-to-q  0.40  0.40 Source g_rx[2].u_mac_rx.count_TRELLIS_FF_Q_4.Q
      Info: 2.02 ns logic, 6.57 ns routing

  With the MAC of 79c99bb every seed of A met every receive clock.
- The endpoint registered the read response's length with the header
  (the trial of `runs/full_stripes.md`), and the control block registered
  its small registers' values before the read select, whose status bits
  had taken nine LUT levels into `small_q2`. A seed 1 of 362fd2e reached
  local_clk 121.82 MHz, and its worst local_clk path then ran from the
  register address through the configuration range compare (8.21 ns,
  5.88 ns of routing). With these two changes, HeAP did not finish its
  first iteration in B's core placement on any of the four seeds of
  either run in 25 minutes of CPU time each, where the same cores beside
  the shell of 79c99bb finished it in about 95 s. A's placements were not
  affected. Which of the two sets it off was not found.

The A runs of 362fd2e (A seed 1: core_clk 84.75, local_clk 121.82,
ttc_clk 90.13 MHz, hold met) and the B core placements of both runs are
not used further.
