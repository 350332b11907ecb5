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

## Settings for the full burst

The same 1 ms case was run again on 2026-12-21 to choose the settings of
the full-burst run (`runs/burst.md`). The tree was commit 90b7ee1 with the
streamed stimulus, the save and restore and the receive-clock option of
that record added to the testbench, and `tb/Makefile` taking `THREADS`,
`OPT`, `EXTRA` and `SAVABLE`. The machine was shared at a load average of
21 to 29 on 15 cores, about four times the load of the figures above, so
single timings scatter by up to 50 %. Each model was built with

```
make -f tb/Makefile VARIANT=A JOBS=3 BUILD_DIR=build/speed/m_NAME [THREADS=2|4] [OPT=-O3] \
  [EXTRA="--x-assign fast --x-initial fast"] [SAVABLE=1]
build/speed/m_NAME/Vl0tp_top --stim build/speed/stim --out build/speed/out_NAME_REP [--rxc-spacing 4000]
```

where `build/speed/stim` was written by
`PYTHONPATH=model python3 -m l0tp generate tests/cases/long/full_rate_1ms.yaml build/speed/stim`.
The Verilator options were measured on the testbench of commit 90b7ee1 and
the receive-clock spacing on the new one. Every output was compared with
the first `-O2` run with `cmp`.

| Model, variant A | Runs | Wall time for 1254 µs | Outputs |
|---|---|---|---|
| `-O2`, as in CI | 9 | 5.1 to 9.2 s | reference |
| `--threads 2` | 2 | 23.4, 26.2 s | same lines, order within an instant differs |
| `--threads 4` | 2 | 357, 373 s | same lines, order within an instant differs |
| `-O3` | 5 | 5.2 to 7.1 s | identical |
| `--x-assign fast --x-initial fast` | 5 | 5.1 to 7.8 s | identical |
| `--savable` | 5 | 5.5 to 6.3 s | identical |
| `--savable --threads 2` | 2 | 8.7, 30.3 s | order within an instant differs |
| new testbench, receive clocks 1130 ps apart | 1 | 7.9 s | identical |
| new testbench, receive clocks 0 ps apart | 2 | 4.4, 5.2 s | compare: 0 differences |
| new testbench, `--savable`, 4000 ps apart | 4 | 3.1 to 5.0 s | compare: 0 differences |
| the same with `-O3` | 4 | 3.6 to 5.4 s | identical to `-O2` |

The threaded models spin their worker threads, which on a machine with
every core taken makes them far slower, and their trace lines of one
instant come out in another order. `-O3`, the X options and `--savable`
change nothing beyond the scatter, so the full-burst model keeps `-O2` and
adds `--savable`.

The clock spacing is what helps. Seven receive clocks at 1130 ps apart give
14 edges in every 8 ns that each need their own evaluation, about 2,150
evaluations per simulated microsecond. At 4000 ps apart, half a receive
period, every receive edge of every port falls on one of two instants in
each 8 ns, and the model is evaluated 815,109 times instead of 2,696,120
(650 per microsecond). Each evaluation costs more, because it runs seven
receive domains at once, so the gain in wall time is about 1.6 times.
Four interleaved pairs of runs gave:

| Variant | 1130 ps apart, `-O2` | 4000 ps apart, `--savable` |
|---|---|---|
| A (testbench of 90b7ee1) | 5.1, 5.2, 5.4, 7.3 s | 3.2, 3.4, 3.5, 5.3 s |
| B (new testbench) | 5.9, 6.5, 7.0, 9.2 s | 3.6, 3.7, 3.9, 5.9 s |

Driving RGMII a byte at a time is not possible without an RTL change,
because the simulation model of the DDR input samples on both edges of RXC.
Stopping the receive clocks of the idle ports 5 and 6 was not tried: a
stopped RXC is a fault condition that the model does not cover, and with
the clocks aligned it would save only part of one evaluation.

## Not checked

No full burst was run for this record, and `runs/burst.md` keeps the short
runs of the resumable testbench. At this rate a burst writes about
254 million trace lines (11 GB). The compare took 0.2 to 0.6 s
more for the 1 ms case than for the 200 µs full-rate case, which would give
roughly 1,000 to 3,000 s for a burst if it grew linearly, but a trace of
that size has not been read by the model. Only seed 61 was run, on a shared
machine, and the coverage and waveform builds were not timed.
