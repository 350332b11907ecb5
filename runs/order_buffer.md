# Ordering buffer in the model

Runs of 2026-12-23 on the RTL of commit 3627e3a, with the testbench and
model of commits 9cf93cd and 3cba561. No place and route was run for this
record.

## Cause

The probe fault at line 174 of `l0tp_order` writes a tick's candidate
flags into slot 0 when the tick finds every slot busy. Slot 0 can then
still hold candidates, which leave with the wrong flags. Every earlier scan
that filled the buffer also failed on the unchanged RTL, because the model
took the candidates of a full buffer as sent and had no wait behind a busy
sender in its trigger times. A case that catches the probe therefore needed
a model that follows the buffer.

## Fix

`model/l0tp/order.py` loads every swept tick, two cycles apart, into eight
slots by the rule of the specification (section Ordering buffer): an empty
tick frees its slot seven cycles after its load, a tick with candidates
once the sender, one candidate a cycle, has sent its last one, and a tick
that finds eight busy slots loses its candidates. Empty ticks are loaded
one by one only while four or more ticks with candidates hold slots, since
no tick can be lost below that, so a 4.3 s burst costs one step per tick
with candidates. The buffer carries over an SOB without EOB, where the new
burst's first tick follows the old burst's last one after four cycles in
every run below. The testbench now traces COVF lines, and the compare
checks them against the model's lost ticks.

A scratch copy of the RTL printed every slot claim, every commit of a tick
and every load of the sender. A script compared them with the model's
buffer:

| Run (variant B unless named) | Ticks | Lost ticks with candidates | Claims and losses | Sender loads |
|---|---|---|---|---|
| `merge_dense`, seed 5, 100 % | 12,152 | 17 | all agree | all agree |
| `merge_dense`, seed 5, 150 % | 12,152 | 322 | all agree | all agree |
| `merge_dense` at 150 %, variant A | 12,152 | 0 | all agree | all agree |
| `sob_lockout` (its second SOB is ignored) | 10,952 | 0 | all agree | all agree |
| `sob_without_eob`, four more cases and one run of it with the SOB 12.5 ns later, two or three bursts each | 14,165 to 18,150 | 0 | all agree | not compared, the script matched ticks by number, which repeats in the next burst |

Trigger times at the queue against the model's estimate, in ticks after it
(the band allows 8):

| Run | Without the buffer model | With it |
|---|---|---|
| `merge_dense`, seed 5, 100 % | FAIL, triggers 9 ticks after | 6 or 7 |
| `merge_dense`, seed 5, 150 % | FAIL, triggers missing, others 9 ticks after | 6 or 7, 322 COVF lines agree |
| `merge_dense` (seed 31, 40 %) | PASS | 6 or 7 |
| `full_rate`, A and B | PASS | 6 |

A first version that added only the wait behind the sender, and not a
candidate's place in its tick, still gave 8 differences at 100 %.

Two further counts needed the buffer at an SOB without EOB. A join of the
merge is counted 17 cycles after its centre's window strobe plus the
candidate's wait, and candidates and lost candidates are counted at most
three a cycle, so with a full buffer some of them pass the freeze of the
old burst. A first version of `order_full_sob` failed on both (merged and
candidate counts of the first burst off by 4 and by 1) and passes with
both followed.

## Case and probes

`order_full_sob` has every stream as a mask reference with factor 1, the
control counter passing every primitive, and runs of twelve ticks with two
entries of stream 0 and of stream 1 each (fault kind `dense`), one of them
ending at the first burst's last swept tick before an SOB without EOB. A
commit before that SOB moves the control stream and every mask reference.

| RTL | A | B |
|---|---|---|
| 3627e3a | PASS, 7 COVF lines | PASS, 193 COVF lines |
| probe, line 174 `tap_valid \|\| tap_has` | FAIL, trigger words at the queue | FAIL, trigger words at the queue |
| line 178 `tap_valid \|\| tap_phase && tap_has` | PASS | FAIL, triggers and merges |

The full case list passed with the new model, 101 of 109 runs, the other
eight being the listed misses.

## Not checked

The buffer at a core reset is not followed: a reset empties it, and the
model still takes the candidates up to its cut as sent
(`reset_core_in_flight` stays a listed miss). An SOB without EOB taken in
phase 0 was not seen, so its three-cycle gap comes from the RTL alone. The
line 178 fault was not caught in A, where slot 0 did not hold a candidate
of the control stream when the new burst's first tick found the buffer
full.
