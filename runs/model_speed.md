# Model speed

The in-memory burst of the bit-exact model was timed on 10 ms of beam and then
run over a full 4.3 s burst for each variant. Each run used one core of the
15-core build machine (`OMP_NUM_THREADS=1`), which other jobs shared at a load
average of 5 to 12, so single timings scatter by up to 40 %. Python 3.11.7 and
numpy 2.4.6 were used. The streams are uncorrelated Poisson arrivals at the
table's rates, and the configuration is the model's default burst configuration
(five masks, control stream 2 downscaled by 400).

```
PYTHONPATH=model OMP_NUM_THREADS=1 python3 -m l0tp burst --variant A --seconds 0.01
PYTHONPATH=model OMP_NUM_THREADS=1 python3 -m l0tp burst --variant A --seconds 4.3
```

## Results

| Variant | 10 ms, three runs | Extrapolated to 4.3 s | Full 4.3 s burst | Peak memory |
|---|---|---|---|---|
| A | 0.34, 0.42, 0.55 s | 147 to 235 s | 186 s | 55 MB |
| B | 0.61, 0.62, 0.76 s | 264 to 328 s | 339 s | 57 MB |

A full burst has 248,109,608 primitives. The extrapolation from 10 ms holds
within the scatter, because the work is processed in chunks of 1 ms and the
drain after the last primitive adds only a few chunks.

## Cause and fix

The first version searched every lane with `searchsorted` on slot ticks and
picked the best of the six window entries with one `where` per entry, and it
cut frames out of each board's arrivals in a Python loop. Lanes took two
thirds of the time in variant B. Each lane now searches the entries of the
searched stream as one sorted array of full times (tick times 256 plus fine
time), so the nearest entries lie on either side of the reference time, and an
equal time resolves to the lower entry. The frame gather, the link
serialization and the one-primitive-a-tick unpack are max-plus scans over
whole arrays.

| Step | A, 10 ms | B, 10 ms |
|---|---|---|
| First version | 0.58 s | 1.64 s |
| Dense window arrays for the lanes | | 1.17 s |
| Sorted full times for the lanes | 0.61 s | 0.72 s |
| Vectorized frame gather and slot entries | 0.41 s | 0.76 s |
| Equal-time rule without a second search | 0.39 s | 0.67 s |

A cross-check against the scalar rules (slot insert, lane search, masks,
downscaler and merge applied slot by slot) gave identical triggers on eight
short cases of both variants, and failed as expected when a downscaler
off-by-one or swapped slot entries were planted.

## Burst statistics

Collision loss and age at insert, variant A full burst (B is identical up to
the masks):

```
stream  rate MHz  bytes/prim  received    late %     collision %  expected %  swept
     0     13.00        7.47   55890258    0.0000         1.500       1.500   55052033
     1     13.80        7.39   59339050    0.0000         1.676       1.674   58344552
     4      3.30        7.45   14195072    0.0000         0.107       0.109   14179872
age at insert in microseconds, percentiles 50 / 90 / 99 / 99.9 / 100
     1    8.85   11.67   13.92   14.88   16.62
     4   12.07   18.07   19.45   19.90   21.15
```

No primitive was late at the default horizon of 30 µs. The oldest primitive
of streams 0 to 3 was 16.7 µs old at insert and the oldest LKr primitive
21.2 µs, slightly above the 16 µs and 20.5 µs sums in the specification
because two frames of the other board can queue ahead on the link. Variant B
merged 64,390 of 3,812,874 candidates and sent 872 kHz of triggers.

## Generator and compare

The generator and the compare step were timed on a 100 ms case at full rate
(5.8 million primitives, 104,356 frames) in variant B, again on one core.

| Step | 100 ms | Peak memory | Full burst, extrapolated |
|---|---|---|---|
| `generate` | 7.7 s | 66 MB | 5.5 min, 3.6 GB of `frames.txt` |
| `compare` | 114 s | 743 MB | 82 min, about 32 GB |

The generator writes 5 ms of traffic at a time, so its memory does not grow
with the case. The compare step keeps every primitive of a burst in compact
arrays (about 128 bytes a primitive with the trace at its peak) and builds
the store and runs the sweep in blocks of 2^20 ticks. An earlier version held
a Python dictionary per primitive and per trigger and peaked at 1.54 GB on the
same case. Blocks of 7 ticks gave the same outputs as blocks of 2^20 ticks on
eight cases.

## Not checked

The burst path assumes an ideal trigger queue and TTC sender, so it gives no
drop or discard counts. A full-burst compare has not been run, because its
memory estimate is too large for a shared machine. It needs a compare that
works through the burst in time windows. Timings were taken on a shared
machine and are not repeatable to better than about 40 %. Correlated physics events are not
generated, so mask efficiencies are those of accidental coincidences.
