# Growth of the record builder and scalers with the spy

`make unit-growth` (`python3 flow/unit_growth.py 9fc5af5 work`) on commit
dddc301 synthesized each unit alone with the shell's synthesis settings,
release 1.0 (9fc5af5) against the spy RTL after its timing changes
(runs/spy_timing.md). The requirements estimate the growth of the record
builder and of the scalers at under a tenth each. No function was cut to
approach it.

| Unit | Module | LUT4, 1.0 | LUT4, spy | Growth | Flip-flops, 1.0 | Flip-flops, spy | Growth | DPR16X4 | EBR |
|---|---|---|---|---|---|---|---|---|---|
| Trigger queue and record builder | `l0tp_trigger_queue` | 684 | 1,220 | +78.4 % | 850 | 1,015 | +19.4 % | 40 to 60 | 10 |
| Farm packetizer | `l0tp_farm_packetizer` | 514 | 509 | -1.0 % | 504 | 506 | +0.4 % | 12 | 0 |
| Scalers and snapshot banks | `l0tp_scalers` | 1,957 | 2,094 | +7.0 % | 3,333 | 3,579 | +7.4 % | 38 | 4 |
| Spy collector | `l0tp_spy_collector` | new | 1,081 | | new | 442 | | 180 | 3 |
| TTC interface and record path, all of the above but the scalers | `l0tp_trigger_path` | 1,485 | 3,108 | +109.3 % | 2,025 | 2,634 | +30.1 % | 75 to 274 | 11 to 15 |

The scalers stay within the estimate. The record builder does not: its
logic grows by 78 % and the whole record path, counting the new collector
and the crossing's extra block RAM, more than doubles. Most of the
builder's growth is the spy record's header, the take and drain logic and
the registered flags that the timing changes added, and the read-ahead of
the entries from five small distributed RAMs (which replaced a 640-bit
register bank of the first version, 1,591 LUT4 and 1,574 flip-flops). The
collector's 180 DPR16X4 are the five staging FIFOs of 32 entries of 72 bits.
The estimate of under a tenth is not met, and the figure stands as
measured.

Not measured: the units after placement. The joined netlists and the
device figures are in runs/spy_synthesis.md and runs/spy_trial.md.

## After the local_clk copies

`make unit-growth` on commit c42243e, which adds per-group copies of the
restart and the sweep position to the scaler bank (runs/local_clk.md),
against the same base 9fc5af5:

| Unit | Module | LUT4, 1.0 | LUT4, c42243e | Growth | Flip-flops, 1.0 | Flip-flops, c42243e | Growth |
|---|---|---|---|---|---|---|---|
| Scalers and snapshot banks | `l0tp_scalers` | 1,957 | 2,081 | +6.3 % | 3,333 | 3,747 | +12.4 % |

The other units are as in the table above (trigger path 3,108 LUT4 and
2,634 flip-flops, trigger queue 1,220 and 1,015, packetizer 509 and 506,
collector 1,081 and 442). The scalers' flip-flops grew by 168 over dddc301,
the kept restart and position copies and the group pending flags of both
banks. The core bank, on core_clk, takes the copies too, because both
banks are one module; it did not need them for timing. With them the
scalers' flip-flops exceed the estimate of under a tenth, and the figure
stands as measured.
