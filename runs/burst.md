# Full-burst run: speed and stop and resume

Runs of 2026-12-21 on the tree of commit 90b7ee1 with the resumable
testbench added (`tb/burst.py`, `make burst`). The stop and resume tests
and the short case were run again once the testbench had been carried over
to commit bb80666, which adds the bound reset checks and the runner's
latency and farm checks. The machine was shared at a load average of 15 to
29 on 15 cores. The 4.3 s bursts themselves were not
started, because the RTL was about to change; this record holds the short
runs that decided the settings and showed that a stopped run resumes
exactly.

## Cause and fix

At 5.2 to 6.8 hours a burst outlasts a working session, and a session can
end without warning. The testbench also read the whole of `frames.txt`
before it started, which for a burst would be 3.4 GB of text and about
2 GB of frames in memory (estimated from the 4,486,128 frames of the burst
at about 440 bytes each with their containers, not measured).

The testbench now reads its frames one at a time, from `frames.txt` or from
the pieces in `frames/`, and hands each frame to its port 1 ms ahead of its
start. Built with `SAVABLE=1`, it saves the Verilated model and all of its
own state at fixed points of simulated time and resumes from the last save
(the Full-burst run section of the verification guide). `make burst` builds
the model, writes the stimulus once for both variants in pieces of 100 ms,
runs or resumes the simulation with a save every 10 ms, and ends with the
conservation check, the model compare and a summary.

The receive clocks of neighbouring ports are placed 4000 ps apart in this
run, so that every receive edge of every port falls on one of the same
instants (`runs/sim_speed.md`, section Settings for the full burst):

| Figure, 1 ms case, 1254 µs simulated | Before | After |
|---|---|---|
| Evaluations | 2,696,120 | 815,109 |
| Wall time, A, four interleaved runs | 5.1 to 7.3 s | 3.2 to 5.3 s |
| Wall time, B, four interleaved runs | 5.9 to 9.2 s | 3.6 to 5.9 s |
| Full burst of 4.3 s, A, extrapolated | 17,500 to 25,000 s | 11,000 to 18,200 s (3.0 to 5.0 h) |
| Full burst of 4.3 s, B, extrapolated | 20,200 to 31,500 s | 12,300 to 20,200 s (3.4 to 5.6 h) |
| Save of the whole state | none | 0.76 MB in 0.02 to 0.21 s |

The first version of the save wrote a second save right after a resume,
at the time of the save it had resumed from, because the time of the next
save was advanced only after a save was written. The outputs were still
identical. The time is now advanced first, and the test checks that the
save after a resume is the next one in time.

Threads, `-O3` and the Verilator X options did not help
(`runs/sim_speed.md`). A save every 10 ms of simulated time adds about
430 saves to a burst, under 1 % of its run time.

## Stop and resume

`make burst-test` (`python3 -m pytest -q tb/test_burst.py`) runs
`tests/cases/burst/burst_short.yaml`, 3 ms of traffic at the table's rates,
through `make burst VARIANT=A` with pieces of 1 ms and a save every
500 µs:

| Run | Result |
|---|---|
| straight through | PASS, compare 0 differences, 1,396 TTC messages |
| planted stop at 1700 µs, between saves 3 and 4, then resumed | every output identical to the straight run |
| planted stop half-way through save 3, then resumed from save 2 | every output identical |
| whole process group killed after save 2, then resumed | every output identical |
| one byte of the save flipped | FAIL, "seal does not match its contents" |
| save removed after the stop | FAIL, "the run saved before, but ... is missing" |

The outputs compared byte for byte are `ttc.txt`, `trace.txt`,
`messages.txt`, `result.txt` and `tx0.txt` to `tx6.txt`. On commit
bb80666 the ten tests passed in 137 s, with the build of the model. From
the run with the planted stop between two saves (on 90b7ee1):

```
tb: save 3 at 1500.0 us, 761940 bytes in 0.025 s, 3.9 s into the session
tb: planted stop at 1700.0 us
tb: resumed at 1500.0 us from save 3, END at 3254.0 us
tb: save 4 at 2000.0 us, 760752 bytes in 0.024 s, 1.5 s into the session
```

The short case passed in both variants through the same target on commit
bb80666:

```
burst A: simulate: PASS (3254.0 us in 11.7 s, 3146 frames in, 151 frames out, 1396 TTC messages, 12 s in this session)
burst A: latency: largest of 1396: 30.64 us (ttc.txt:1216, timestamp 1974e), limit 1000 us
burst A: farm: 1396 trigger records in 140 frames, 1396 TTC messages over 2994.9 us, 0.466 MHz
burst A: compare: PASS (0 differences, 0 adopted decisions, 2 s)
burst B: simulate: PASS (3254.0 us in 19.3 s, 3146 frames in, 149 frames out, 1173 TTC messages, 19 s in this session)
burst B: latency: largest of 1173: 30.59 us (ttc.txt:242, timestamp 60f4), limit 1000 us
burst B: farm: 1173 trigger records in 138 frames, 1173 TTC messages over 2994.9 us, 0.391 MHz
burst B: compare: PASS (0 differences, 0 adopted decisions, 2 s)
```

## The first 20 ms of the real burst

To check the target on the real case without running the burst, variant A
was started on commit 90b7ee1 with two planted stops:

```
make burst VARIANT=A BURST_OPTIONS="--root build/burst-full --stop-at-us 10500"
make burst VARIANT=A BURST_OPTIONS="--root build/burst-full --stop-at-us 20500"
```

The generator wrote 4,486,128 frames with 248,091,092 primitives, 3.4 GB
in pieces of 100 ms, in 336 s at low priority. The testbench checked every frame
line in about 35 s before it started. At a load average of 15 to 20:

```
tb: 4486128 frames, 3 events, END at 4300254.0 us
tb: save 1 at 10000.0 us, 763577 bytes in 0.153 s, 24.5 s into the session
tb: planted stop at 10500.0 us
tb: resumed at 10000.0 us from save 1, END at 4300254.0 us
tb: save 2 at 20000.0 us, 764263 bytes in 0.183 s, 26.2 s into the session
tb: planted stop at 20500.0 us
```

At 24.5 to 26.2 s for each 10 ms, a burst of A takes 10,500 to 11,300 s
(2.9 to 3.1 hours) at this load, under the extrapolation from the 1 ms
case above, which ran at a higher load. The trace grew by 55 MB in 20.5 ms, about 11.6 GB for a burst.
The folder was then removed.

## Checks seen to fail

Each check was also seen to fail on a bad input. A copy of the testbench
that did not cut the outputs back on resume failed the resume tests (the
compare could not parse the trace, which held a line cut by the stop and
11,283 primitives twice). A finished run with one trigger word changed in
`ttc.txt` failed the compare ("ttc.txt:100: ff ce 0000217a, model 80 ce
0000217a"), and one with `trace.txt` removed failed before the compare.
A copy of the finished short run with its last TTC message moved 1 ms
later fails the latency check of the run (a test of `tb/test_burst.py`).

## Not checked

The two 4.3 s runs have not been started. The model compare of a full
burst needs about 32 GB (`runs/model_speed.md`); the run checks the free
memory before it starts the compare and fails when it is short, so the
compare of a burst may have to wait for a quiet machine. Only variant A
went through the stop and resume tests; B ran the short case straight
through. The extrapolations assume that a burst runs at the rate of its
first milliseconds, on a machine as loaded as this one.

## The 4.3 s bursts

`make bursts` was started on commit e9f85b2 for both variants side by
side, at low priority, on a machine that also ran four place-and-route
runs. The model of the bursts is built without the bound reset checks
(`CHECKS=0` in `tb/Makefile`): the burst resets nothing after its start,
so the checks have nothing to watch there, and the model without them ran
36 s instead of 45 s per 10 ms of simulated time in an earlier measurement
on the same machine. Every top-level case still runs with the checks.

The run folders are named after the content of their inputs. Recomputed
from the files, the names `burst-A-e4acca6cd0e1` and `burst-B-c205376516d0`
belong to the RTL of commit e9f85b2 with the testbench, model and case of
commit 83f44bc. Commit 83f44bc then moved two configuration copies from
the time base into the core without changing the logic; every output file
of the 74 top-level case runs is the same before and after that move
(`runs/full_band.md`), and the bursts were not run again on it.

### Variant A

    burst A: simulate: PASS (4300254.0 us in 16821.4 s, 4486128 frames in, 198586 frames out, 2026383 TTC messages, 16881 s in this session)
    burst A: compare: PASS (0 differences, 0 adopted decisions, 2468 s)
    burst A: latency: largest of 2026383: 31.21 us (ttc.txt:1018205, timestamp 5266f5d), limit 1000 us
    burst A: farm: 2026383 trigger records in 198575 frames, 2026383 TTC messages over 4299994.3 us, 0.471 MHz

The simulation took 4.7 hours, at 33 to 44 s for each 10 ms as the load
of the other runs changed, and the compare 41 minutes. Conservation held
on every stream, both in the scalers read back over the control port and
in the farm's end-of-burst scaler records. From the model's report of the
burst:

| Stream | Received | Late | Collided | Swept | Collision rate | Stored (swept of received) | Age p50 / p99 / max |
|---|---|---|---|---|---|---|---|
| 0 | 55,900,003 | 0 | 837,874 | 55,062,129 | 1.50 % | 98.50 % | 8.70 / 13.70 / 16.45 us |
| 1 | 59,332,516 | 0 | 995,656 | 58,336,860 | 1.68 % | 98.32 % | 8.95 / 14.02 / 16.57 us |
| 2 | 59,332,243 | 0 | 994,978 | 58,337,265 | 1.68 % | 98.32 % | 8.95 / 14.02 / 16.62 us |
| 3 | 59,336,586 | 0 | 993,120 | 58,343,466 | 1.67 % | 98.33 % | 8.95 / 14.00 / 16.77 us |
| 4 | 14,189,744 | 0 | 15,347 | 14,174,397 | 0.11 % | 99.89 % | 12.17 / 19.52 / 21.10 us |

| Mask | Evaluated | Fired | Triggered |
|---|---|---|---|
| 0 | 55,062,129 | 8,731,136 (15.86 %) | 545,696 |
| 1 | 55,062,129 | 46,331,219 (84.14 %) | 926,624 |
| 2 | 55,062,129 | 55,062,129 (100.00 %) | 275,310 |
| 3 | 55,062,129 | 8,731,136 (15.86 %) | 174,622 |

The model counts 145,843 control triggers and 2,026,383 candidates,
triggers, TTC messages and farm records, which the testbench matched one
for one. No primitive arrived later than the horizon, because the burst's
network reordering stays within it.

### Variant B

    burst B: simulate: PASS (4300254.0 us in 18195.2 s, 4486128 frames in, 196793 frames out, 1696051 TTC messages, 18250 s in this session)
    burst B: compare: PASS (0 differences, 0 adopted decisions, 2281 s)
    burst B: latency: largest of 1696051: 31.14 us (ttc.txt:1003654, timestamp 610cda7), limit 1000 us
    burst B: farm: 1696051 trigger records in 196782 frames, 1696051 TTC messages over 4299994.3 us, 0.394 MHz

The simulation took 5.1 hours and the compare 38 minutes. The streams
carry the same primitives as in A, so the per-stream counts of the model
and of the scalers read back are those of the table above, and
conservation held on every stream. B's masks take their references from
the configuration, so masks 2 and 3 see streams 3 and 4:

| Mask | Reference | Evaluated | Fired | Triggered |
|---|---|---|---|---|
| 0 | 0 | 55,062,129 | 8,731,136 (15.86 %) | 545,696 |
| 1 | 0 | 55,062,129 | 46,331,219 (84.14 %) | 926,624 |
| 2 | 3 | 58,343,466 | 8,765,473 (15.02 %) | 43,827 |
| 3 | 4 | 14,174,397 | 2,246,948 (15.85 %) | 44,938 |

The model counts 145,843 control triggers and 1,697,657 candidates, of
which the merge joined 1,606 duplicate pairs into one trigger each, which
leaves 1,696,051 triggers, TTC messages and farm records, matched one for
one by the testbench.

### Summary

| Variant | Triggers sent and recorded | Farm frames | Largest latency | Differences from the model | Simulation | Compare |
|---|---|---|---|---|---|---|
| A | 2,026,383 | 198,575 | 31.21 us | 0 | 4.7 h | 41 min |
| B | 1,696,051 | 196,782 | 31.14 us | 0 | 5.1 h | 38 min |

Not checked: the peak memory of the compares was not recorded (9.0 GB
was seen during B's, well under the 32 GB that the run reserves), and the
saves of these two runs were not stopped and resumed; the stop-and-resume
behaviour rests on the short runs above.

## Bursts on the RTL of 3627e3a

Runs of 2026-12-23 through `make bursts` in a checkout of commit 3627e3a,
whose RTL is that of release 1.0: TTC outputs from ODDRX1F cells on the
falling edge of ttc_clk, the TTC PLL fed back from CLKOS, the MDIO
master's default divider of 52. The testbench, model and case are those of
3627e3a (run folders `burst-A-a1d1083ff33d` and `burst-B-9c72e1f00f7e`);
the later commits add cases, the MDIO, snapshot, after-copy, backlog and
age-limit modelling and the farm frame timing check to the model and
testbench, none of which the burst's stimulus exercises, and the bursts
were not run again on them. The two simulations ran side by side, beside
place-and-route runs that loaded the machine to 15 to 25.

### Variant A

    burst A: simulate: PASS (4300254.0 us in 8022.8 s, 4486128 frames in, 198586 frames out, 2026383 TTC messages, 8047 s in this session)
    burst A: compare: PASS (0 differences, 0 adopted decisions, 956 s)
    burst A: latency: largest of 2026383: 31.21 us (ttc.txt:1018205, timestamp 5266f5d), limit 1000 us
    burst A: farm: 2026383 trigger records in 198575 frames, 2026383 TTC messages over 4299994.3 us, 0.471 MHz

Conservation held on every stream in the scalers read back and in the
farm's end-of-burst scaler records. The model's report of the burst gives
the same counts as the run on e9f85b2 above, stream for stream and mask
for mask: no late primitive, collision rates of 0.11 % (stream 4) to
1.68 % (streams 1 and 2), so that 98.32 to 99.89 % of the received
primitives of each stream were stored and swept, 145,843 control triggers
and 2,026,383 candidates, triggers, TTC messages and farm records.

### Variant B

    burst B: simulate: PASS (4300254.0 us in 9467.9 s, 4486128 frames in, 196793 frames out, 1696051 TTC messages, 9492 s in this session)
    burst B: compare: PASS (0 differences, 0 adopted decisions, 919 s)
    burst B: latency: largest of 1696051: 31.14 us (ttc.txt:1003654, timestamp 610cda7), limit 1000 us
    burst B: farm: 1696051 trigger records in 196782 frames, 1696051 TTC messages over 4299994.3 us, 0.394 MHz

Conservation held on every stream. The model counts 1,697,657 candidates,
of which the merge joined 1,606 duplicate pairs, leaving 1,696,051
triggers, TTC messages and farm records, and the masks' figures are those
of the run on e9f85b2 above.

### Summary

| Variant | Triggers sent and recorded | Farm frames | Largest latency | Differences from the model | Simulation | Compare |
|---|---|---|---|---|---|---|
| A | 2,026,383 | 198,575 | 31.21 us | 0 | 2.2 h | 16 min |
| B | 1,696,051 | 196,782 | 31.14 us | 0 | 2.6 h | 15 min |

Every count of the outputs is the one of the run on e9f85b2. The moved
TTC launch does not change when the TTC system samples each beat, so the
trigger timing and the records are unchanged; the outputs were compared
with the model, not byte for byte with the earlier run's. The runs took
about half the time of the earlier ones, on a less loaded machine. Not
checked: the peak memory of the compares was not recorded, and no save of
these runs was stopped and resumed.

## The same outputs compared with the release model

The model of commit 56b566a, which follows the ordering buffer, traces
COVF lines and checks commit response times, compared the outputs of the
two runs above again (`python3 -m l0tp compare`, one after the other,
beside `make full`). The runs predate the testbench's MDIO record, so each
compare read a copy of the output folder, made of links to the files and
an empty `mdio.txt`. The burst writes no MDIO_CMD, and the MDIO master
starts a frame only on such a write, so the empty file is what the
testbench of today would write.

    A: agreed: COVF 0, TQ 2026383, commit response 1
    A: compare: 0 differences, 1 adopted decisions
    B: agreed: COVF 0, TQ 1696051, commit response 1
    B: compare: 0 differences, 1 adopted decisions

The adopted decision is the first commit's response, which waited behind
the configuration writes and is timed from their last response. No tick
lost its candidates, as the model predicts for both variants at the
table's rates. Each compare took 42 minutes, against 16 before, with
`make full` running beside it; what the time went to was not measured.
