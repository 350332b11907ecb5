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

## Assertions seen to fire

Each of the two new simulation assertions of the packetizer was seen to
fire on a fault planted by hand in a worktree of c6f6ecd, with the case
`farm_frame_next_burst` in A:

| Planted fault | Message |
|---|---|
| `look_ok` held at 1, so the scan acts on flags of the slot before | `l0tp_farm_packetizer.sv:471: ... scan stepped on stale slot flags` (17 times), and the compare finds frames that mix bursts |
| `at_pointer` held at 1 | `l0tp_farm_packetizer.sv:473: ... scan resumed on a stale pointer compare`, and a frame leaves before its flush rule allows |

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

## make full of c6f6ecd

`make full FULL_JOBS=8` started on 2026-12-25 at 03:26 on a fresh clone of
c6f6ecd with an empty build folder. `make coverage-kept` and
`make -j2 netlist-smoke-kept-A netlist-smoke-kept-B` ran by hand in the
same clone at the lowest priority once both variants were synthesized, so
that `make full` keeps their results, and the CI run of c6f6ecd shared the
machine for its first 26 minutes (`runs/ci.md`).

### A

Every A seed met every clock, setup and hold (`flow/timing_summary.py`),
in MHz:

| Clock | Target | A s1 | A s2 | A s3 | A s4 |
|---|---|---|---|---|---|
| core_clk | 80 | 84.05 | 84.87 | 89.84 | 90.32 |
| local_clk | 125 | 127.52 | 132.89 | 129.87 | 136.86 |
| rx_clk 0 to 6, slowest | 125 | 151.42 (port 1) | 138.29 (port 1) | 147.28 (port 4) | 160.93 (port 4) |
| ttc_clk | 40 | 71.99 | 71.80 | 64.65 | 68.72 |
| HeAP, s | | 3,964 | 6,839 | 6,971 | 5,247 |
| router2 iterations | | 92 | 62 | 87 | 67 |

Worst local_clk paths:

| Run | Path | Logic, routing |
|---|---|---|
| A s1 | farm packetizer, `tick_count` through the age subtraction and compare carry chains into the frame choice | 2.17, 5.67 ns |
| A s2 | MDIO master 1, MDC into the core state synchronizer's enable | 0.94, 6.59 ns |
| A s3 | farm port reset into the local scaler bank's reset | 0.68, 7.02 ns |
| A s4 | SOB news strobe into the copy FIFO's read pointer enable | 1.29, 6.01 ns |

Neither the packetizer's scan nor the transmit MAC's header selection is a
worst path on any A seed. The crossing check (16 of 16 rows with paths, 0
unlisted crossings, 0 failures) and the interface timing check (PASS; TTC
outputs 2.49 ns setup and 12.48 ns hold, TTC inputs 5.43 ns setup or more,
RGMII receive setup 0.45 ns) were run by hand on all four A runs with the
commands of `make full`. `ecppack --compress` of A seed 1 gives 1,291,813
bytes, SHA-256 `03f9c18bcc5d0abad4252bde30877d84f0b5dd8d131d9277db40007795746086`.

Resources of A seed 1 (`python3 flow/resources.py`): 39,028 LUT4 sites
(46.7 %), 1,416 of them distributed RAM, 39,948 flip-flops (47.8 %), 122
block RAMs; 451 LUT4 sites fewer and 338 flip-flops more than on 7785fea,
the transmit MACs' header selection. `runs/placement_A.png` is drawn from
this run.

### Coverage and netlist smoke case

`make coverage-kept`: A 96.3 % (3,704 of 3,846 lines), B 96.3 % (3,741 of
3,884), merged 96.4 % (3,751 of 3,892), every uncovered line with its
reason, PASS in 1,485 s. `make netlist-smoke-kept-A netlist-smoke-kept-B`:
netlist and RTL outputs identical, A PASS in 3,124 s and B in 4,031 s.

### B core placements

| Seed | Attempt | Tiles with 7 or 8 core LUTs | Verdict (limit 1,490) |
|---|---|---|---|
| 1 | seed 1 | 1,490 | taken |
| 2 | seed 2 | 1,563 | packed |
| 2 | seed 12 | 1,543 | packed |
| 3 | seed 3 | 1,583 | packed |
| 3 | seed 13 | 1,613 | packed |
| 4 | seed 4 | 1,475 | taken |

### B locked runs stalled

B seeds 1 and 4, with A seed 1's shell and these core placements locked,
stalled in router2. Overused wires by iteration (`iter=` lines):

| Run | 5 | 10 | 20 | Lowest | Last |
|---|---|---|---|---|---|
| B s1 (core 1,490) | 14,497 | 5,721 | 3,404 | 3,404 at 20 | 4,094 at 25 |
| B s4 (core 1,475) | 14,694 | 5,409 | 2,574 | 2,492 at 21 | 4,836 at 32 |
| B s1 of 7785fea (core 1,353), for comparison | 12,121 | 2,770 | 517 | routed | |

Both climbed with timing failures after their lowest point, as every
stalled run of `runs/spy_floorplan.md` and `runs/local_clk.md` did, and
both were stopped by hand at 06:16. With these two, every core placement
of 1,475 or more full tiles stalled, and every one of 1,437 or fewer in
the committed band routed or came close (1,347, 1,353, 1,374, 1,376,
1,381, 1,389, 1,431 and 1,437 routed). The limit of `flow/core_packing.py`
is therefore lowered from 1,490 to 1,450.

### End of make full

`make full` ended at 07:29 with `full: FAILED`. It kept the coverage run
and both netlist smoke cases, found no routed B run for the shell
comparison (which then failed for want of a run to compare), and gave:

    closure: A met on seeds 1, 2, 3, 4, not met on none (committed seed 1): closed
    closure: B met on seeds none, not met on 1, 2, 3, 4 (committed seed 1): not closed
    closure: FAIL

Seeds 2 and 3 of B took their least packed core placements after three
packed attempts each (seed 22: 1,517; seed 23: 1,505), and their locked
runs stalled as well (lowest 5,788 overused wires at iteration 15 and
2,980 at 21, then climbing); both were stopped by hand at 07:27.

## B under the limit of 1,450

The core placements of seeds 11, 14 and 24 were made by hand with the
command that `flow/core_place.sh` runs (the options of `make core-place`,
`L0TP_SHELL_WINDOWS=1`), because `make full` places the seed plus 10 only
after the seed itself is found packed, and copied with the attempts of
`make full` into the core placement folders of fb3fd40, where
`make pnr-run VARIANT=B SEED=1` and `SEED=4` judged them with the new
limit:

    core_packing: 1490 tiles with 7 or 8 core LUTs of 17790 LUTs, limit 1450, PACKED
    core_place: seed 1 packed, placing again
    core_packing: 1413 tiles with 7 or 8 core LUTs of 17790 LUTs, limit 1450, PASS
    core_place: attempt-11 (1413 full tiles) taken for seed 1

| Seed | Attempts (full tiles) | Verdict |
|---|---|---|
| 1 | 1: 1,490; 11: 1,413 | seed 11 taken |
| 4 | 4: 1,475; 14: 1,557; 24: 1,424 | seed 24 taken |

B seed 1 with that core came down to 553 overused wires at iteration 20,
113 at 40 and 22 at 155, as fast as the runs of earlier cores under 1,440
that routed, and then the timing-driven rip-up drove it back up with many
failing arcs: 125 at iteration 185 (1,269 failing arcs), 14 at 275, 82 at
397 (339 failing arcs), the lowest 8 at iteration 323, and then 610 at 428
and 1,189 at 434 (2,150 failing arcs), where it was stopped by hand at
08:15.
The same churn stopped B seed 3 of release 1.1 after 75 wires
(`runs/release11_full.md`); the packing limit does not catch it.

B seed 4 with seed 24's core (1,424 full tiles), started at 08:05 with
`make pnr-run VARIANT=B SEED=4`, had 13,453 overused wires at iteration 5,
5,310 at 10, 3,043 at 15 and 2,634 at 20 at 08:37, the course of the
stalled runs rather than that of seed 1's (553 at 20), and was still
routing when this record was written. A placement under the limit can
therefore still stall, and the count of full tiles alone does not tell
the two apart.

`runs/placement_B.png` is still drawn from B seed 1 of 7785fea; no B run
of c6f6ecd has routed.
