# Write side of the distributed-RAM crossings

Runs of 2026-12-23 of `flow/crossing_delays.py` on the routed seed 1 of A
and B from the `make full` run of commit 24089f7 (`runs/b_band.md`), run
folders `A-s1-1409c8e72a7f-4245c6eea581-69d3e697f9d4` and
`B-s1-1409c8e72a7f-75500960c301-de247446318d`, with their joined netlists.
No place and route was run for this record.

## Cause

The crossing check bounded the read side of a RAM written on one clock and
read on another, from the read address through the RAM output to the read
register. The write side, from the writing flip-flops through the RAM to
the same register, had no check. nextpnr 0.11 gives a distributed RAM cell
no timing arc from WCK to its output, so its report carries no arrival
under the write clock at any register behind the scaler copy, trigger or
outcome FIFO. The runs confirm it, since every arrival at `head_word`,
`ttc_trig_data` and `sent_flag` is launched by the read clock.

## Fix

The clock and reset plan derives, in section RAM write side, how long the
write pointer keeps a word from being used: more than two read periods in
`l0tp_async_fifo`, more than one write and three read periods in
`l0tp_frame_fifo`, more than seven local_clk periods in
`l0tp_farm_crossing`. The check now adds, for every distributed RAM cell
written and read on different clocks, the latest arrival at its write
inputs, the SDPRAME delay from WCK to F of the Trellis timing data
(0.717 ns), and the read arrival at every register behind the output. Two
rows bound that sum by two read periods. The block RAM FIFOs get no row,
since no routed path lies between their write and read.

    crossing_delays: 15 block RAMs keep the word inside the block, 43 distributed RAMs have 6166 write-side paths to registers of the read clock
    crossing_delays: Scaler copy FIFO write side                       90   14.84*   16.0  met
    crossing_delays:     u_control.u_scalers.u_copy_fifo.mem.0.9$DPRAM_COMB2 -> u_control.u_scalers.head_word_TRELLIS_FF_Q_23.DI (core_clk to local_clk, 1 LUTs; write inputs 7.91 + RAM 0.72 + read 6.22 ns)
    crossing_delays: 16 of 16 rows with paths, 0 unlisted crossings, 0 failures, 5 s   (A)

| Row | Bound | A seed 1 | B seed 1 |
|---|---|---|---|
| Scaler copy FIFO write side | 16.0 ns | 14.84 ns | 12.89 ns |
| Trigger FIFO write side (core_clk to ttc_clk) | 50.0 ns | 17.79 ns | 17.56 ns |
| Outcome FIFO write side (ttc_clk to core_clk) | 25.0 ns | 14.54 ns | 13.92 ns |

Before this change the same runs passed with 14 rows and no write-side
figure. With the bound of the scaler copy FIFO set to 14.0 ns in a copy of
the clock and reset plan, the check failed on A:

    crossing_delays: Scaler copy FIFO write side                       90   14.84*   14.0  EXCEEDED
    crossing_delays: 16 of 16 rows with paths, 0 unlisted crossings, 8 failures, 5 s

## Not checked

The sum is pessimistic: the write inputs settle before the write edge, and
the read arrival includes the route from the read address to the RAM. Of
the copy FIFO's 16.0 ns, 7.91 ns is the write enable, which passes through
the full flag. Clock insertion and the setup time of the read register are
left out, as in every row of the check. The block RAMs' margin rests on the
cycle count alone. These runs are of 24089f7, older than the RTL of this
record's commit, and the figures are to be taken again from the release
runs.

## Later change

The first version of the sum also added the latest arrival at the RAM's
write inputs. The RAM takes them on the write edge from which the write
pointer's time is counted, and nextpnr times them to that edge in the
write clock, so they are now reported and not added (commit 7d0af49). In
the `make full` run of 2797be8 the write-side figures are 4.43 to 5.39 ns
for the scaler copy FIFO (bound 16.0 ns), 12.96 to 14.02 ns for the trigger
FIFO (50.0 ns) and 8.05 to 8.97 ns for the outcome FIFO (25.0 ns) over the
eight runs.
