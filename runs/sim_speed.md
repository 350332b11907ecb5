# Simulation speed of the top-level testbench

The Verilator model of each variant was run on `tests/cases/long/sim_speed.yaml`,
which carries 1 ms of traffic at the table's full rates on all five streams
after the configuration and SOB, 58,000 primitives in all. The model was built by `tb/Makefile` with `-O2`, no
coverage and no waveform, and run on one core of the 15-core build machine
while other jobs kept its load average between 5 and 7.

Two changes were needed to get traffic into the design at this stage, and
both were made in a scratch copy under `build/tb/` only. The PHY hold after
the local PLL locks (`PHY_HOLD_CYCLES`, 10 ms) was cut to 100 cycles,
because the testbench passes no frame to a PHY held in reset. The
configuration writes on PHY6 were moved 40 µs later, behind the 32.8 µs
that a receive port needs to see its clock before it leaves reset. Neither
change alters the amount of logic that is evaluated.

The rate was taken from the testbench's progress lines between 123.4 µs and
1110.6 µs of simulated time, which lie inside the traffic:

```
A tb: at 123.4 us in 0.8 s, 44 frames in, 4 frames out, 15 TTC messages
A tb: at 1110.6 us in 6.3 s, 1052 frames in, 85 frames out, 1766 TTC messages
A tb: 174 us simulated a second, 2.67 us of wall time an evaluation
B tb: at 123.4 us in 0.8 s, 44 frames in, 4 frames out, 6 TTC messages
B tb: at 1110.6 us in 7.8 s, 1052 frames in, 76 frames out, 1091 TTC messages
B tb: 145 us simulated a second, 3.21 us of wall time an evaluation
```

| Variant | Wall time for 1 ms of traffic | Full burst of 4.3 s, extrapolated |
|---|---|---|
| A | 5.6 s | 24,000 s (6.7 h) |
| B | 7.1 s | 30,500 s (8.5 h) |

The testbench evaluates the model about 2,150 times per simulated
microsecond, because seven receive clocks are driven on both edges. The
rate hardly depends on the traffic: the first 62 µs, before any detector
frame, ran at 130 to 150 µs a second.

Not checked: the runs were made while the RTL was still being integrated,
so both runs end in FAIL on trace-format findings and the figures must be
taken again on the released RTL. A full burst also writes about 250 million
trace lines (over 10 GB) at this rate, which the full-burst run has to
handle, and it needs Verilator save and restore to span sessions, which the
testbench does not provide yet.
