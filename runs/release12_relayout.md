# Second layout of release 1.2: the packetizer scan and the header bytes

The first layout of release 1.2 (7785fea, `runs/release12_full.md`) closed
A and missed local_clk on B seeds 1 and 4. Commit c6f6ecd changes the two
paths that missed:

- The farm packetizer's scan enable took `scan != written`, the slot's
  marker and first-of-burst flags and the compare of `scan` with `pointer`
  through six LUTs (B seed 1). The flags and both compares are now
  registered, and the scan acts on them only in a cycle after one in which
  it held, so it steps at most every other cycle. A simulation assertion
  holds each registered value to the live one whenever the scan acts on it.
- The transmit MAC's header byte selection took five LUTs (B seed 4, and
  the worst path of A seed 1). It now picks a byte in each group of eight
  from the three low index bits, and the group from the three high bits a
  cycle later, with the index started a cycle earlier. The bytes on the
  wire are unchanged.

## Out-of-context timing

Fmax in MHz against a third faster than the clock, seed 1 unless noted.

| Unit, clock | Script | Target | Before | After |
|---|---|---|---|---|
| trigger path, local_clk | `tb/unit/trigger/ooc.sh 1 2` | 167 | 184.8 / 170.9 (seeds 1, 2, `runs/release12_defects.md`) | 183.32 / 196.54 |
| trigger path, core_clk | same | 107 | 127.7 / 124.4 | 115.37 / 123.78 |
| trigger path, ttc_clk | same | 54 | not recorded for that RTL | 115.55 / 117.95 |
| spy collector | same | 107 | 126.9 / 131.9 | 126.90 / 131.86 |
| mac_tx port 5, local_clk | `SEED=1 tb/unit/net/ooc_net.sh` | 166.7 | 190.15 | 231.05 |
| mac_tx port 6, local_clk | same | 166.7 | 193.95 | 242.25 |

The "before" figures of the MAC come from the same script run on a
worktree of 45611cd, the commit ahead of the change. The MAC of port 5
takes 593 LUT4 and 449 flip-flops after, 673 and 400 before. The worst
local_clk path of the trigger path on seed 1 is now five LUTs and a wide
multiplexer into a clock enable (1.49 ns logic, 3.97 ns routing); the
net names that synthesis left do not name the register. The trigger
path's core_clk figure on seed 1 is lower than before with no change in
core_clk logic; it is the spread of a new placement.

## Cases

`python3 tb/run_case.py --all --jobs 10` on the change: 142 of 146 passed.
Besides the listed miss `sob_without_eob_beam` (A and B),
`sob_without_eob_busy` failed in A and B on one timing difference:
"scaler 8d counts a farm event -3.2 ticks from the local freeze at the SOB
without EOB". A record now joins its frame a cycle later, so the farm
frames moved (the fifth frame of burst 1 in A started 816 ns later and
the fourth took one record more), and one record's count fell 1.2 ticks
before the SOB trace line, inside the model's band of four ticks around
the freeze. The local freeze and clear follow the core's acceptance of the
SOB through a bus synchronizer, so the model's band now starts at the SOB
line; both runs of the case pass again, and the model tests pass (849).
