# local_clk and B's core placement after the spy

## make full of 0741a82

`make full FULL_JOBS=6` was started on 2026-12-23 at 23:40 on a fresh clone
of commit 0741a82 with an empty build folder, beside the two full bursts.
It used the floorplan, settings and LPF of that commit (the spy RTL with
its shortened take and interval logic and the I/O settings). The run was
stopped at 00:48 with B seed 1 still routing, so no coverage, netlist
smoke case, shell comparison, crossing or interface timing check ran.

Clocks in MHz (`flow/timing_summary.py`), hold met on every routed run:

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 96.01 | 97.57 | 90.74 | 91.63 | not routed | 87.90 | 97.35 | 86.43 |
| local_clk | 125 | 126.66 | 125.02 | 127.57 | 125.41 | not routed | 124.24 (fail) | 124.77 (fail) | 125.83 |
| ttc_clk | 40 | 70.18 | 70.86 | 70.30 | 79.33 | not routed | 70.96 | 74.40 | 71.67 |

core_clk now meets with 8 to 22 % margin, where the trial of the first spy
RTL reached 79 to 84 MHz (runs/spy_trial.md). local_clk kept 0.02 % on A
seed 2 and missed on B seeds 2 and 3, so the shell change took its margin.

### Worst local_clk paths

Read from the critical path report of each routed run's `nextpnr.log`:

| Run | Path | Logic, routing |
|---|---|---|
| A s1 | scaler bank of local events: `local_clear` into one restart LUT, which drives the synchronous reset of every live counter; the LUT at (46,81), counters at (25,52) | 0.86, 7.03 ns (5.14 ns one net) |
| A s2, B s4 | transmit MAC of port 6: header state into the next-state logic through the 16-bit compares of `payload_length`, five LUT levels | 1.29, 6.70 ns |
| A s3 | `unit_rst[4]`, the one reset copy of both MDIO masters, from (123,59) to the master at (11,77) | 0.68, 7.16 ns (one net) |
| A s4 | PHY hold counter of the domain resets: the compare of all 21 bits enables the count, five LUT levels | 1.29, 6.68 ns |
| B s2, B s3 | scaler bank of local events: the sweep position `pos[1]` at (76,81) into the group selects at (23,47) and (25,52) | 0.94, 7.11 and 7.08 ns (5.63 and 5.86 ns one net) |

The local scaler bank's counters sit beside the ports whose events they
count, around the shell, while its sweep control sits in one place, so
every signal of the control that fans out to the counters crosses the
shell.

### Fixes

- Scaler bank: each group of eight counters takes its restart from kept
  flip-flops of its own, one per class, loaded with the class's next clear
  (new inputs `clear_sob_next` and `clear_eob_next`) and set by the domain
  reset, so that each equals the old `rst_q || clear` in every cycle. Each
  group selects its held value and pending flag with a kept copy of the
  sweep position, which counts as `pos` does. The pending flag is selected
  per group like the held value, with the choice between groups after
  stage 1, as before for the held value. No output changes in any cycle.
- Transmit MAC: `payload_none` and `payload_one` are registered from
  `payload_length`, which holds from the last idle cycle through the eight
  preamble cycles, and replace the two compares in the header state.
- Control: each MDIO master has its own reset synchronizer.
- Domain resets: the PHY hold count ends in a flag set with its last step,
  which enables the count.

Each replaced signal is held to what it replaces by a simulation
assertion (`$error` under `ifndef SYNTHESIS`). Each assertion was seen to
fire on a bad copy of the RTL, made by hand in a scratch copy of the tree
and run on the case `trigger_outcomes` in A:

| Planted fault | Message |
|---|---|
| position copy wraps at COUNT - 2 | `l0tp_control_scaler_bank.sv:286: ... position copy ... differs from the sweep position` |
| restart copy of the SOB class loaded with 0 | `l0tp_control_scaler_bank.sv:284: ... restart copy ... differs from reset or clear` |
| PHY hold flag set one step early | `l0tp_control_resets.sv:94: ... PHY hold flag differs from the end of its count` |
| `payload_one` inverted | `l0tp_mac_tx.sv:381: ... payload length flags differ from the length in the header` |
| `payload_none` inverted | the same message |

With the fixes, `python3 tb/run_case.py --all --jobs 10` passed 127 of 129
runs, the other two being the listed miss `sob_without_eob_beam`, and the
control unit bench passed.

## B seed 1: a packed core placement again

B seed 1 stalled in router2 as in the runs of runs/spy_floorplan.md
(overused wires 13,589 at iteration 5, 4,610 at 10, 2,371 at 20, 2,224 at
30, 3,637 at 40, climbing with timing failures). Its core placement was
packed, the other three were not (`flow/core_packing.py`, tiles with seven
or eight core LUTs):

| Core placement | Tiles with 7 or 8 core LUTs | Core LUTs in y 2 to 9 | B routed |
|---|---|---|---|
| s1 | 1,539 | 253 | no, stalled |
| s2 | 1,389 | 3,099 | yes |
| s3 | 1,374 | 3,279 | yes |
| s4 | 1,431 | 3,077 | yes |

With the runs of runs/spy_floorplan.md this makes ten placements above
1,530 full tiles that stalled and none below 1,440 that did. The core
placement step (`make core-place`, `flow/core_place.sh`) now sets a
placement with more than 1,490 full tiles aside and places again with the
seed plus 10 and then plus 20, keeping the first placement under the limit,
or the least packed with a plain message when all three are packed. The
run of B itself keeps its seed. `tests/flow/test_core_packing.py` shows
the packed verdict, the new attempt and the fallback with a stand-in
nextpnr.
