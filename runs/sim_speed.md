# Simulation speed of the top-level testbench

The Verilator testbench of each variant was run on
`tests/cases/long/full_rate_1ms.yaml`, which carries 1 ms of traffic at the
table's full rates on all five streams (58,018 primitives in 1,048 detector
frames) with the masks of the short full-rate case. The tree at commit 0eda93d was run as it
stands, without a scratch patch, because the shortened PHY hold under
`L0TP_SIM` and the configuration writes from 45 µs are now part of it. The
earlier figures in this record were taken on a copy that carried those two
changes by hand and ended in FAIL, so they are replaced here.

The models were built by `tb/Makefile` with `-O2`, the trace on, no coverage
and no waveform, in 51 s (A) and 56 s (B) on two cores. Each variant was
then run three times, A and B side by side on one core each, on the shared
15-core machine at a load average of 6.1 to 6.4. The commands were:

```
python3 tb/run_case.py tests/cases/long/full_rate_1ms.yaml --variant A
python3 tb/run_case.py tests/cases/long/full_rate_1ms.yaml --variant B
PYTHONPATH=model python3 -m l0tp compare --variant A \
  --stim build/tb/cases/A/full_rate_1ms/stim --out build/tb/cases/A/full_rate_1ms/out
```

The last command, with B in place of A, timed the model compare on its own.

## Result

Every run passed: the testbench's own checks, the per-stream conservation
and the model compare, with zero differences and no adopted decision.

```
full_rate_1ms A: simulate: PASS (1254.0 us in 5.4 s, 5 s)
full_rate_1ms A:   farm scaler records of burst 1: 13252=13067+185 13802=13592+210 13832=13576+256 13760=13522+238 3372=3370+2
full_rate_1ms A: compare: PASS (0 differences, 0 adopted decisions)
full_rate_1ms B: simulate: PASS (1254.0 us in 5.8 s, 6 s)
full_rate_1ms B: compare: PASS (0 differences, 0 adopted decisions)
tb: 2696120 evaluations, 58982 trace lines, 5 other RTL lines
```

A sent 481 TTC messages and farm records, B 402 (one merge). No primitive
was late, and collisions took 1.40 %, 1.52 %, 1.85 %, 1.73 % and 0.06 % of
the five streams.

The simulated time is 1254.0 µs: SOB at 100 µs, traffic to 1100 µs, then
the end-of-burst copy and the bank reads. The rate during the traffic was
taken from the testbench's progress lines at 125.4 µs and 1128.6 µs, and the
full burst of 4.3 s is extrapolated from it.

| Figure | A | B |
|---|---|---|
| Simulation wall time, 1254 µs simulated | 5.4 to 6.2 s | 5.8 to 6.9 s |
| Overall rate | 201 to 234 µs a second | 181 to 217 µs a second |
| Wall time for 1 ms of traffic | 4.4 to 4.9 s | 4.7 to 5.7 s |
| Model compare | 1.1 to 1.3 s | 1.0 to 1.5 s |
| Whole case, generator to compare | 7.5 to 9.1 s | 8.0 to 9.4 s |
| Full burst of 4.3 s, extrapolated | 18,900 to 21,000 s (5.2 to 5.8 h) | 20,100 to 24,400 s (5.6 to 6.8 h) |
| Full burst, earlier record on the patched copy | 24,000 s | 30,500 s |

The testbench still evaluates the model about 2,150 times per simulated
microsecond, because seven receive clocks are driven on both edges, so the
wall time per evaluation (2.0 to 2.6 µs) sets the rate more than the
traffic does.

## Not checked

No full burst was run. It needs Verilator save and restore to span
sessions, which the testbench does not provide yet. At this rate a burst
writes about 254 million trace lines (11 GB). The compare took 0.2 to 0.6 s
more for the 1 ms case than for the 200 µs full-rate case, which would give
roughly 1,000 to 3,000 s for a burst if it grew linearly, but a trace of
that size has not been read by the model. Only seed 61 was run, on a shared
machine, and the coverage and waveform builds were not timed.
