# Defects of release 1.1 and their cases

Eight defects were found in simulation at the top-level ports of release
1.1. Each was mended at its cause, and each has a top-level case that fails
on the RTL of release 1.1 and passes on the mended RTL. The fail runs used
the testbench, model and cases of the mended tree with `rtl/` of 3e692d2
checked out over it; the pass runs are those of `python3 tb/run_case.py
--all` on the mended tree (see the end of this record).

## Causes and mends

| Defect | Cause | Mend |
|---|---|---|
| PHY_RESET_N falls in the last byte of a frame | `phy_off` followed the MAC's own `tx_en`, two registers before the pin (`en_q` and the DDR output cell) | `l0tp_rgmii_tx` keeps a copy of the output cell's register and gives `quiet`, set after three cycles without TX_EN on the pins; the hold counts five cycles and then waits for `quiet`, on all seven ports |
| TTC domain reset cuts a message and loses records | the reset cleared `held_wr`/`held_rd`, the sender's state and `trig_valid` in mid-message | DOMAIN_RESET bit 8 first raises `ttc_stop`; the sender takes no new trigger, finishes its message, returns its held outcomes and answers `ttc_quiet`, and only then does the pulse start (at once during a TTC loss) |
| SOB 4096 ticks after the last splits the TTC and core timestamps | the TTC block accepts at a distance of 4096 ticks, the core's `lap_done` only from 8193 cycles after its own SOB while the crossing delivers at 8191 to 8193 | `LOCKOUT_END` one tick earlier, so `lap_done` holds from cycle 8190 and the core takes every SOB that the TTC block passes |
| Staged spy entries leave after the scaler series | the builder drained `spy_count`, the spy FIFO alone | the collector counts every entry queued and not taken (`queued`); the builder cuts the spy at the boundary and drains that count, and the round-robin serves the staged streams from before the cut first |
| B candidate scalers lose counts | 6-bit backlogs spread at three a cycle and wrapped above six a tick for about 16 ticks; the core bank's 8-bit live counters could wrap twice between visits | backlogs of 4 bits drained at up to seven a cycle, 3-bit increments and 10-bit live counters in the core bank (7 x 106 counters = 742 < 1024) |
| Farm frame behind a marker takes the next burst's records | the packetizer closed a frame only at 15 records, a marker or FARM_FLUSH | the builder flags the first record after each SOB boundary, the crossing carries the flag, and the packetizer's scan stops there, so the open frame closes |
| Default age limit after a TTC reset | `max_age_pending` was reset with the domain, and the committed value crosses only at a commit | `max_age_pending` is reset by the base reset only, so the first SOB after a TTC reset takes the committed value |
| PHY6 receive loss while the endpoint reads a request | the request FIFO was reset under the endpoint, which had no cut input | a synchronizer of the FIFO's reset gives the endpoint `rd_cut`; a request not yet taken whole is dropped without a response |

## Cases on the RTL of release 1.1

| Case | Variants | Failing lines on the RTL of 3e692d2 |
|---|---|---|
| `reset_phy5_in_frame` | A, B | `phy5 at 189747300 ps: PHY_RESET_N fell while TX_EN is high on the pins` |
| `reset_phy6_in_frame` | A, B | `phy6 at 145675300 ps: PHY_RESET_N fell while TX_EN is high on the pins` |
| `ttc_reset_messages` | A, B | `ttc at 140775000 ps: message of 2 beats`; `ttc records: FAIL, 56 TTC messages, 1 without a record` |
| `sob_lockout_edge` | A, B | 1,135 differences, from `TSOB A fff` with no core SOB (`PRIM: ... 4100 ticks from the estimate`) |
| `spy_staging_at_eob` | A, B | `entries ahead of the scaler series [108, 106, 125, 122, 51], ... queued [140, 138, 157, 154, 51]` |
| `candidates_dense` | B | `candidates = triggers + joins + lost candidates broken, 2054 and 2246` |
| `farm_frame_next_burst` | A, B | `tx5.txt:4: frame of burst 1 holds records of burst 2` |
| `ttc_reset_max_age` | A, B | `TTC: trigger c8/de got S at 255075000 ps (ts 578), which the inputs and the age do not allow` (11 such) |
| `rx6_clock_loss_request` | A, B | `request 5 (write of 64 words at 0140): 0 responses, 1 expected`; `14 of 64 words differ: 0140 reads 11110011, not 22220020` |

The existing cases `reset_phy5` and `reset_ttc` also fail on the release
RTL with the new checks: the PHY reset monitor on the pins and the check
that every TTC message has its record. `reset_ttc`'s SOB was moved from
91.075 to 91.675 µs to stay in the first ttc_clk cycle after the later
release of the TTC domain.

## Checks added

- A monitor of the seven transmit ports on the pins fails a run when
  PHY_RESET_N falls less than three local_clk cycles after TX_EN.
- The TTC pin monitor fails a message of more than three beats as well
  as fewer; the runner requires a trigger record for every message on
  the pins and a message for every record, except in cases with a core
  reset, an oscillator stop or a TTC clock stop.
- Every case checks candidates = triggers + joins + lost candidates (0x82
  = 0x84 + 0x83 + 0x8F), and the farm check fails a frame that holds a
  record of a burst other than its header's.
- The spy check `queued_before_scalers` requires the entries of each
  stream ahead of the scaler series to equal its SPY_QUEUED.
- A register request in a case can carry the status and words it expects.
- RTL assertions (simulation only) for each new register copy and count:
  the copy of the output cell's TX_EN, the PHY hold against a frame start,
  the candidate backlogs, the core counter width, the endpoint's cut, the
  sender being quiet when the TTC pulse starts, the core taking every SOB
  that the TTC block passes, the spy drain share and staged order, and the
  first-of-burst flag in the record crossing. Each was seen to fire once
  on a fault planted by hand.

## Out-of-context timing of the changed units

`tb/unit/*/ooc.sh`, Fmax in MHz, against a third faster than the clock:

| Unit, clock | Target | Before | After |
|---|---|---|---|
| trigger path, core_clk (TTC changes, seeds 1 to 4) | 107 | 125.3 / 125.6 / 127.3 / 131.3 | 125.3 / 122.7 / 120.5 / 131.6 |
| trigger path, ttc_clk (TTC changes) | 54 | 112.0 / 112.4 / 116.1 / 115.2 | 98.1 / 108.8 / 110.6 / 110.9 |
| trigger path, core_clk (spy and farm changes, seeds 1 to 3) | 107 | 125.3 / 125.6 / 127.3 | 127.7 / 124.4 / 119.0 |
| trigger path, local_clk (spy and farm changes) | 167 | 190.8 / 187.9 / 180.6 | 184.8 / 170.9 / 179.2 |
| spy collector | 107 | 142.1 / 151.6 / 153.4 | 126.9 / 131.9 / 134.0 |
| control, core_clk (seed 1) | 107 | 132.6 | 162.6 |
| control, local_clk (seed 1) | 167 | 126.4 (miss) | 142.5 (miss) |

The control block misses its local_clk target of a third faster before and
after, with a run-to-run spread of 126 to 142 MHz; it meets 125 MHz in the
full device runs. Its area grows by 226 LUT4, 103 CCU2C and 449 flip-flops,
mostly from the wider core counters. No out-of-context script covers the
PHY hold logic in `l0tp_top`. The first version of the packetizer's stop
compared the scan with the head slot in the scan's enable and missed
local_clk at 152.5 to 163.7 MHz; the stop was rewritten without it.

## Not checked

- The hold check of the PHY reset fires only when the MAC ignores the hold
  altogether; a hold released one cycle early is not caught, because the
  inter-frame gap gives three quiet cycles anyway.
- The PHY reset monitor has no exception for a base reset; no case has a
  local PLL loss during a frame.
- No case has a TTC domain reset during a TTC loss, where the pulse starts
  at once.
- The cut register request's partial effect is not predicted by the
  model; the case checks only the responses and the read-back of the next
  write.
