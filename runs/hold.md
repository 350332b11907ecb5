# Hold analysis in nextpnr 0.11

Runs of 2026-12-21 with nextpnr-ecp5 0.11.1 and Yosys 0.69 on the small
designs in `tests/cases/hold`, placed on the LFE5U-85F, speed 8, CABGA554,
with real pins (`hold.lpf`, clock on A2 at 40 MHz), seed 1 and
`--timing-allow-fail`. Each run takes 1 to 8 s.

## Cause

The timing summary printed "hold: not analysed" for every run, because it
looked for a hold section that nextpnr never writes. In the nextpnr source,
the analysis that follows routing also computes the earliest arrival and the
hold slack of every register input, from the minimum cell and wire delays
and the hold times of the ECP5 speed-grade database, and keeps every path
whose slack is zero or less. The report that prints the setup paths then
prints a count line and the ten worst of those paths, but only when the
count is above zero:

    Info: 5 Hold/min time violations (showing 10 worst paths):
    Warning: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
    Info:   clk-skew -0.59 -0.59 Net clk$TRELLIS_IO_IN (6,6) -> (6,6)
    Info:   clk-to-q  0.33 -0.26 Source stage_TRELLIS_FF_Q_70.Q
    Info:    routing  0.31  0.05 Net stage[69] (6,6) -> (6,6)
    Info:       hold -0.23 -0.18 Source stage_TRELLIS_FF_Q_71.M

Without `--timing-allow-fail` each violation header is an error and
nextpnr exits with status 1. The analysis after placement prints no path report, so
hold is read only after routing. `report.json` carries no hold figures:
its sections are the utilization, the Fmax per clock, the worst setup path
per clock pair and, with `--detailed-timing-report`, the net arrival times.

The check covers register-to-register paths within one clock edge, and
paths between clocks that nextpnr relates because they have one common
driver through combinational cells. It leaves out the following:

- paths between unrelated clocks (the PLL outputs and the receive clocks)
  and from or to I/O pins, which nextpnr treats as asynchronous,
- paths between the two edges of one clock,
- the skew of the global clock network, because nextpnr gives every sink of
  a global net a routing delay of zero. `route_delays.py` read 0.000 ns at
  all 512 clock pins of the global-clock run below.

## Fix

`flow/timing_summary.py` now reads the analysis that follows routing and
gives hold per capture clock:

| Status | Meaning |
|---|---|
| met | the check ran and lists no violating path into this clock |
| violated | at least one listed path ends on this clock, with the worst slack as printed |
| not known | more than ten violations, none of the ten listed ends on this clock |
| not analysed | the log has no path report after routing, or the clock is related to another one by a clock-to-clock delay (below) |

A path report after routing is the sign that the check ran, since the count
line is absent when there is nothing to count. A count that disagrees with
the listed paths, a hold line or path segment that does not parse, a log
in which routing did not complete and an unknown `report.json` section
each stop the summary.
With `--require-met` every status other than met fails the step, and so
does any violation.

## Runs

| Design | Options | Hold expected | nextpnr | Summary, `--require-met` |
|---|---|---|---|---|
| shift, 512 stages | | met, one global clock | no violation | met, exit 0 |
| shift, 512 stages | `--no-promote-globals` | violated, clock pins at 0.68 to 2.13 ns | 5 violations, worst -0.18 ns | violated, exit 1 |
| shift, 2048 stages | `--no-promote-globals` | violated | 11 violations, 10 listed, worst -0.33 ns | violated, exit 1 |
| related, capture clock late | | violated, about -4.0 ns | no violation | not analysed, exit 1 |
| related, launch clock late | | met | 1 violation, -1.51 ns | violated, exit 1 |

The fabric-clock runs keep the clock off the global network, so its routed
delay differs from one clock pin to the next and the shift register gets
real hold violations. You can print the routed delay of every arc of a run
by adding `--post-route tests/cases/hold/route_delays.py` to its nextpnr
command.

## Related clocks

In `hold_related.sv` one register of a pair is clocked through eight buffer
LUTs. In the run with the late capture clock, the delays of nextpnr's own
model (maximum wire delays, read with `route_delays.py`) put the capture
clock pin at 5.54 ns (0.93 ns to the first LUT, 1.44 ns in the eight LUTs,
2.82 ns of wire between them and 0.36 ns to the register) and the launch
clock pin at 0.84 ns. The data needs 0.91 ns (0.33 ns clock-to-out and 0.58
ns routing) against a 0.23 ns hold time, so the slack is about -4.0 ns.
nextpnr reports no violation:

    Info: clk-to-clk  1.44  1.44 Net  (6,2) -> (9,2)
    Info: Clock to clock delay posedge clk$TRELLIS_IO_IN -> posedge capture_clk      : 1.44 ns

In the nextpnr source the delay from the common driver to the capture clock
less that to the launch clock is added to the data path, which makes a late
capture clock look like a late launch clock. The mirror run, with the
launch clock late, then gets a violation of -1.51 ns that the design does
not have. The summary therefore marks the capture clock of every clock pair
with a clock-to-clock delay as not analysed. No full-size log has such a
delay.

## Full-size runs

Read with the new summary from the kept run folders:

| Run | Record | Hold |
|---|---|---|
| A static, seed 1 (`A-s1-d4adea6b850e-fccc75ee7ffd-09aca9714819`) | `runs/pnr_second.md` | no violation, 10 clocks met |
| A static, `--threads 4` (`...-c142d4cc5c69`) | `runs/pnr_second.md` | no violation, 10 clocks met |
| B heap (`B-s1-d4adea6b850e-cd5666187c92-044eeb9f63b9`) | `runs/pnr_second.md` | no violation, 10 clocks met |
| A heap, refinement (`A-s1-d4adea6b850e-fccc75ee7ffd-bd7737a9bc85`) | `runs/pnr_second.md` | no violation, 10 clocks met |
| B heap, refinement (`B-s1-d4adea6b850e-cd5666187c92-bd7737a9bc85`) | `runs/pnr_second.md` | no violation, 10 clocks met |
| m1 (`B-s1-e2b7b6753e77-cd5666187c92-5fdf27ae8d70`) | `runs/pnr_third.md` | no violation, 10 clocks met |

Before and after, for the same logs, with `--require-met` (the old
summary failed every run for hold, whatever its log held):

| Run | Before | After |
|---|---|---|
| shift, global clock | hold not analysed | met |
| shift, fabric clock | hold not analysed | violated, 5 paths, worst -0.18 ns |
| related, capture clock late | hold not analysed | not analysed, clock-to-clock delay of 1.44 ns |
| A heap, refinement | hold not analysed | 10 clocks met |

## Tests

`python3 -m pytest -q tests/flow/test_timing_summary.py` runs 18 tests in
13 to 16 s. Fifteen read log excerpts from `tests/cases/hold`, among them
inputs that must fail. Three synthesize, place and route the global-clock
shift register, the fabric-clock shift register and the late capture
clock, and check the summary's verdict and exit status (about 15 s).

The excerpts hold the first Fmax line and the part after routing of the
logs of the runs above, without the source-location lines (`met.log` from
the global-clock run, `violated.log` and `over_ten.log` from the two
fabric-clock runs, `late_capture.log` and `late_launch.log` from the two
related-clock runs). `over_ten.log` has a second clock's Fmax line added
by hand, so that one clock has no listed path, and `report.json` is
written by hand.

## Not checked

- The logs of the CI runs of commits 491f238 and 0ac9b0f were not kept, so
  their hold was not read. The next CI run prints it.
- The skew of the global clock network is not in nextpnr's model, and no
  margin for it has been set against the data sheet.
- Hold at the device pins is not in nextpnr's check. The interface budgets
  in `doc/clocks.rst` treat it, some with figures still pending.
- The slack shown for a violation is the path total as nextpnr prints it,
  rounded to 0.01 ns, not a figure that the summary recomputes.
