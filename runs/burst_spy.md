# Full bursts with the spy and late frames

`make bursts` ran on 2026-12-24 from 00:49 in the same fresh clone of
commit 121fe78 as `make full` (runs/release11_full.md), beside it, so the
RTL is that of release 1.1 (run folders `burst-A-d1163b61363d` and
`burst-B-c16e74d27529`). The case is `tests/cases/burst/burst.yaml`: one
burst of 4.3 s at the table's rates with network reordering, the spy on
for every stream, about 0.1 % of each stream's frames delayed past the
horizon by 100 to 500 ticks, and, from 2.0 s to 2.0003 s, every CHOD frame
delayed 300 ticks past it, which overfills the spy FIFO. A first start of
the same case on 0741a82 was stopped after about 20 minutes, when the
local_clk fixes changed the RTL.

## Stimulus

From the generator's log (`D - G - 1` is the late edge):

| Stream | Frames | Primitives | Frames delayed | Primitives delayed | Delay, ticks | Delayed past the late edge |
|---|---|---|---|---|---|---|
| 0 RICH | 1,054,735 | 55,900,003 | 1,109 (0.105 %) | 59,106 | 1,300 to 1,699 | all |
| 1 CHOD | 1,055,871 | 59,332,516 | 1,158 (0.110 %, 74 of them in the spell) | 65,367 | 1,300 to 1,699 | all |
| 2 | 1,055,897 | 59,332,243 | 1,025 (0.097 %) | 57,366 | 1,300 to 1,698 | all |
| 3 | 1,055,859 | 59,336,586 | 1,041 (0.099 %) | 58,423 | 1,300 to 1,700 | all |
| 4 | 263,755 | 14,189,744 | 229 (0.087 %) | 12,271 | 1,304 to 1,699 | all |

The spell's frame count is estimated from the stream's frame rate
(300 µs of about 245,500 frames a second).

## Variant A

    burst A: simulate: PASS (4300254.0 us in 8771.9 s, 4486128 frames in, 198752 frames out, 2023772 TTC messages, 8794 s in this session)
    burst A: conservation: PASS
    burst A: latency: PASS
    burst A: farm: PASS
    burst A: spy conservation: PASS
    burst A: spy entries: PASS
    burst A: compare: PASS (0 differences, 6 adopted decisions, 3535 s)

From `summary.txt`:

    latency: largest of 2023772: 31.21 us (ttc.txt:1421696, timestamp 73385c2), limit 1000 us
    farm: 2023772 trigger records in 198741 frames, 2023772 TTC messages over 4299992.8 us, 0.471 MHz, 8753 spy records, 249635 spy entries
    spy conservation: farm scaler records of burst 1: 59106=59106+0 65741=62469+3272 57366=57366+0 58423=58423+0 12271=12271+0
    spy entries: burst 1: entries sent [59106, 62469, 57366, 58423, 12271], queued [59106, 62469, 57366, 58423, 12271]

Per stream, with the late, queued and refused counts from the scalers of
the end-of-burst series (the same in the register read-back), the entries
forwarded from the trigger and spy records on the farm port, and the
model's report of the burst:

| Stream | Received | Late | Queued | Refused | Forwarded | Collisions | Swept | Collision rate | Late rate | Swept of received |
|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 55,900,003 | 59,106 | 59,106 | 0 | 59,106 | 836,366 | 55,004,531 | 1.50 % | 0.106 % | 98.40 % |
| 1 | 59,332,516 | 65,741 | 62,469 | 3,272 | 62,469 | 993,750 | 58,273,025 | 1.68 % | 0.111 % | 98.21 % |
| 2 | 59,332,243 | 57,366 | 57,366 | 0 | 57,366 | 993,213 | 58,281,664 | 1.68 % | 0.097 % | 98.23 % |
| 3 | 59,336,586 | 58,423 | 58,423 | 0 | 58,423 | 991,465 | 58,286,698 | 1.67 % | 0.098 % | 98.23 % |
| 4 | 14,189,744 | 12,271 | 12,271 | 0 | 12,271 | 15,329 | 14,162,144 | 0.11 % | 0.086 % | 99.81 % |

| Mask | Evaluated | Fired | Triggered |
|---|---|---|---|
| 0 | 55,004,531 | 8,712,670 (15.84 %) | 544,541 |
| 1 | 55,004,531 | 46,290,825 (84.16 %) | 925,816 |
| 2 | 55,004,531 | 55,004,531 (100.00 %) | 275,022 |
| 3 | 55,004,531 | 8,712,670 (15.84 %) | 174,253 |

The model counts 145,704 control triggers and 2,023,772 candidates,
triggers, TTC messages and farm records. 249,635 spy entries reached the
farm, 8,753 spy records among them carrying some; the rest rode in
trigger records. The compare agreed on 252,907 SPY lines (every late
primitive) and 71,754 spy takes.

CHOD's late count exceeds the primitives that the generator delayed by
374. The likely cause, read from the times in the adopted lines and not
followed frame by frame: the spell's delayed frames arrive together
37.5 µs after their time and hold up the frames of the same ports behind
them, so some undelayed CHOD primitives reach the store just past the
late edge. Five of them are the adopted decisions: the RTL classified them late four
ticks after the model's estimate of their arrival, within the band, and
the rule at the logged tick gives late, for example

    adopted: PRIM: stream 1 t 4c4e8dc fine a6: L at now 4c4ed89, estimate A at 4c4ed85

The sixth is the first commit's response, timed from the response before
it, as in the bursts of release 1.0 (runs/burst.md). The model's largest
age per stream is 59 to 73 µs, against 16 to 21 µs in release 1.0's
burst without late frames; how the model counts the age of late
primitives in that figure was not examined.

## Variant B

    burst B: simulate: PASS (4300254.0 us in 10565.6 s, 4486128 frames in, 196998 frames out, 1693879 TTC messages, 10588 s in this session)
    burst B: conservation: PASS
    burst B: latency: PASS
    burst B: farm: PASS
    burst B: spy conservation: PASS
    burst B: spy entries: PASS

The runner's checks of B's outputs, run again by hand with the same
functions while the compare waited for its turn:

    largest of 1693879: 31.16 us (ttc.txt:134764, timestamp d0a7e6), limit 1000 us
    1693879 trigger records in 196987 frames, 1693879 TTC messages over 4299992.8 us, 0.394 MHz, 10679 spy records, 249578 spy entries
    farm scaler records of burst 1: 59106=59106+0 65741=62412+3329 57366=57366+0 58423=58423+0 12271=12271+0
    burst 1: entries sent [59106, 62412, 57366, 58423, 12271], queued [59106, 62412, 57366, 58423, 12271]

The streams carry the same primitives as in A, so received, late,
collided and swept counts are those of the table above. CHOD refused 3,329
late primitives and queued 62,412 in B, against 3,272 and 62,469 in A,
because B's 1,693,879 trigger records take fewer entries than A's
2,023,772 while the spy FIFO is full.

The model compare of B was started by hand at 03:56 with the runner's
command (`python3 -m l0tp compare --variant B --stim ... --out ...`,
with the model on PYTHONPATH), while the runner's own compare waited for
A's to finish, and ended at 04:52:

    compare: 0 differences, 6 adopted decisions
    agreed: SPY 252907
    agreed: SPYTAKE 68566
    agreed: TTC 1693879
    agreed: tx5.txt 196987

The six adopted decisions are the same as A's: the five late-edge CHOD
primitives behind the spell and the first commit's response. The model
counts 145,704 control triggers and 1,695,469 candidates, of which the
merge joined 1,590 duplicate pairs, leaving 1,693,879 triggers, TTC
messages and farm records. B's masks 2 and 3 take streams 3 and 4 as
reference:

| Mask | Reference | Evaluated | Fired | Triggered |
|---|---|---|---|---|
| 0 | 0 | 55,004,531 | 8,712,670 (15.84 %) | 544,541 |
| 1 | 0 | 55,004,531 | 46,290,825 (84.16 %) | 925,816 |
| 2 | 3 | 58,286,698 | 8,748,125 (15.01 %) | 43,740 |
| 3 | 4 | 14,162,144 | 2,242,618 (15.84 %) | 44,852 |

The runner's own compare of B then ran after A's and passed too, and
the runner wrote B's `summary.txt`:

    burst B: compare: PASS (0 differences, 6 adopted decisions, 3570 s)
    burst B: PASS

## Summary

| Variant | Triggers sent and recorded | Spy entries forwarded | Refused | Farm frames | Largest latency | Differences from the model | Simulation | Compare |
|---|---|---|---|---|---|---|---|---|
| A | 2,023,772 | 249,635 | 3,272 | 198,741 | 31.21 us | 0 | 2.4 h | 59 min |
| B | 1,693,879 | 249,578 | 3,329 | 196,987 | 31.16 us | 0 | 2.9 h | 60 min |

The simulations ran beside `make full` and CI, and the compare of A beside
the compare of B and a short profiling run, so the times are not figures
of the runs alone. Not checked: the saves of these runs were not stopped
and resumed (the short case's tests cover that), and the compares' peak
memory was not recorded (14 GB resident was seen for each).
