# First top-level case runs

All fifteen cases of `tests/cases/` were run in both variants with
`python3 tb/run_case.py --all` (part of `make ci`), on Verilator 5.046 with
the trace on. Each run generates its stimulus, plays it on the pins of
`l0tp_top`, checks the pin protocol and the per-stream conservation of
primitives, and compares every TTC message, farm record, scaler and register
response with the model, adopting the RTL's timing-dependent decisions
inside their bands.

## Result

18 of 30 runs pass with zero unexplained differences.

| Case | A | B | What it shows |
|---|---|---|---|
| full_rate | pass | pass | 200 µs at the table's rates on all five streams |
| late_edge | pass | pass | primitives around the late edge, 4 decisions adopted |
| same_slot | pass | pass | consecutive primitives to one slot, 243 with one timestamp |
| control_partner | pass | pass | control primitive with a RICH partner |
| bad_frames | pass | pass | bad FCS, truncated and RX_ER frames |
| choke | pass | pass | CHOKE raised with triggers in flight |
| busy | pass | pass | BUSY held past a short TTC_MAX_AGE |
| drift | pass | pass | receive clocks at up to ±100 ppm with drift |
| arp | pass | pass | an ARP request on every port |
| rx_reset | fail | fail | 2 differences, one scaler read two ways: a sequence gap after a frame lost in the reset |
| core_reset | fail | fail | core reset not modelled |
| ttc_reset | fail | fail | ttc_clk reset not modelled |
| osc_stop | fail | fail | oscillator stop not modelled |
| ttc_stop | fail | fail | TTC-loss sequence not modelled |
| sob_without_eob | fail | fail | 29 differences after the unannounced SOB, cause open |

The failing runs are listed in `tests/known_misses.txt` with these reasons.
In every failing run the testbench's own checks (pin protocol, conservation)
pass; the differences are reported by the model compare.

## Fixes that came out of the runs

| Finding | Fix |
|---|---|
| every frame dropped: the PHYs were held in reset for 10 ms | hold cut to 200 cycles under `L0TP_SIM` |
| configuration written before the receive ports left reset | generator writes it from 45 µs |
| BURST_TICKS one higher in the RTL than in the model | model counts SOB to EOB inclusive, now in the specification |
| end-of-burst frame closed early, flagged by the model | model allows it, now in the specification |
| full-rate case produced about 2 MHz of triggers, so the farm link delayed the copy past the bank reads | the case's downscale factors keep it under 1 MHz |
| trace lines with their own time | removed from the RTL |

## Not run

Line coverage, the gate-level smoke test and the Icarus four-state run of
the top level were not run. No case yet commits a configuration in
mid-burst at the top level.
