# make full with a closure verdict, and the record marker crossing

Runs of 2026-12-22 with nextpnr-ecp5 0.11 and the Makefile's options
(HeAP at beta 0.7, timing weight 10 for A and 3 for B, `--threads 2`,
router2, no `--timing-allow-fail`), on a 15-core machine that started with
an empty `build/` cache.

## make full of commit ef37e33

`make full FULL_JOBS=8 PNR_TIMEOUT=3600`, shell `shell-df9454527dba`,
cores `core-A-1d791717a0ad` and `core-B-0ad756aec7fb` (the RTL of commit
73d7489). The whole target took 72.6 minutes, 60 of them waiting for B
seed 4 to reach its time limit; A's runs took 9 to 11 minutes each, B's
core placements 7 to 10 and B's locked runs 3.5 minutes.

Clocks in MHz; hold met on every clock of every routed run:

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 94.91 | 87.72 | 86.22 | 93.40 | 87.95 | 88.03 | 84.64 | not routed |
| local_clk (listed) | 125 | 113.29 | 111.30 | 113.06 | 106.93 | 114.55 | 120.11 | 120.71 | not routed |
| rx_clk, slowest | 125 | 127.81 (1) | 132.89 (2) | 135.14 (0) | 129.23 (4) | 127.28 (2) | 125.41 (1) | 132.49 (6) | not routed |
| ttc_clk | 40 | 76.89 | 91.70 | 76.78 | 77.08 | 82.93 | 82.29 | 81.39 | not routed |

Every figure of A seeds 1 and 2 and B seeds 1 and 3 that the earlier
`make full` run of commit 73d7489 on another machine printed is the same
here, so placement and routing repeat across machines from an empty cache.

Report lines:

    closure: A met on seeds 1, 2, 3, 4, not met on none (committed seed 1): closed
    closure: B met on seeds 1, 2, 3, not met on 4 (committed seed 1): closed
    closure: PASS
    shell_lock: .../B-s1-.../routed.json: 48145 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    (the same for B seeds 2 and 3; seed 4 named as not routed)
    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 32 failures, 4 s   (A seed 3)
    crossing_delays: Record words and marker flags                   1024    8.19*    8.0  EXCEEDED
    full: FAILED, see above

The other six routed runs passed the crossing check with 0 failures.
Coverage (A 94.3 %, B 94.3 %, merged 94.4 %) and the netlist smoke case
of both variants (A 959 s, B 1,312 s) passed. Bitstreams of the committed
seed: A 1,168,930 bytes, B 1,375,562 bytes.

So the closure verdict passes, with local_clk as a listed miss, and
`make full` fails on one crossing of A seed 3: the record marker flags,
written on core_clk, are read on local_clk through the 32-to-1 slot
selection and the scan enable (6 LUTs). The check bounds that path by
one local_clk period; the earlier runs did not exceed it.

### B seed 4

Router2 came down to 704 overused wires at iteration 25 and rose to
6,520 at iteration 65 (wires in use 906,417 and 952,029), and the run
reached its time limit. A copy of the run with `--router2-heatmap` put, at
iteration 25, 411 of 1,416 overused wire-uses on the masks' stream parts
(of them, at iteration 22, 139 on the copies of the reference choice
`selected` and 106 on `pick_id`), 243 on the lane result copies, 150 on the
lanes, 112 on the configuration groups and 97 on the payload read; at
iteration 55 the same order held on 6,114. The overuse lay between x 47
and 75 and y 15 and 36 (10th to 90th percentile).

Two router settings were tried on the same four locked placements, each
stopped by hand:

| Setting | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `--router2-alt-weights` | lowest 96, 229 at 286 | lowest 421 at 177 | lowest 294, 466 at 261 | lowest 1,567, 1,707 at 119 |
| `--no-tmdriv` (router only, as every cell is locked) | lowest 102 at 35, 3,778 at 90 | not run | not run | lowest 795 at 20, 4,885 at 45 |

Neither routes seed 4, and both spoil seed 1, which routes at iteration 72
with the Makefile's settings. In the router2 source, a net that fails
three times gets a larger bounding box and the history cost of an overused
wire only grows, so the nets of the dense mask area spread further at each
iteration; the wire count rose with the overuse in every stalled run,
timing-driven or not. The cause is the density of the core placement of
seed 4 around the masks, which no router setting tried here removes.

## Commit 064c419: marker flags copied on local_clk (taken out)

The crossing now copied the 32 marker flags into local_clk flip-flops
every cycle, so that only a flip-flop to flip-flop route crossed and the
slot selection became a local_clk path. A flag is written with its slot's
commit and read only after the slot count has passed both synchronizer
stages, so the copy taken one cycle earlier holds it. Coverage of all 78
case runs passed (A 94.3 %, B 94.4 %).

`make full FULL_JOBS=8 PNR_TIMEOUT=1500`, shell `shell-f40ba5c4c305`:

| Clock | Target | A s1 | A s2 | A s3 | A s4 |
|---|---|---|---|---|---|
| core_clk | 80 | 86.05 | 83.64 | 95.25 | 86.66 |
| local_clk (listed) | 125 | 117.14 | 104.08 | 115.59 | 112.73 |
| rx_clk, slowest | 125 | met | 124.25 (5), missed | met | met |

Every A seed passed the crossing check (0 failures), but B's core
placement did not finish HeAP's first main iteration on any of the four
seeds within the 1,500 s limit (log ends at `Running main analytical
placer.`), as with the shell changes of commit 362fd2e
(`runs/full_payload.md`), where the same placements had taken about 95 s.
Nothing of B was routed and the run failed. The change was reverted
(commit cbf33f4), and the crossing miss of A seed 3 stays open. Why a
small change of the shell stops HeAP's first iteration in B's unlocked
core placement was not found.

## Why B's core placement stopped: the constant drivers

Runs of 2026-12-22 on the shell of commit 064c419 (`shell-f40ba5c4c305`),
B seed 1 without the lock, as in the `core-place` target:

| Run | Result |
|---|---|
| Makefile settings (`--placer-heap-cell-placement-timeout 0`) | log ends at `Running main analytical placer.` |
| same with `--debug` | the last line, for minutes, is `Legalising $PACKER_GND (TRELLIS_COMB) priority=2`, right after the carry chains |
| finite attempt limit | `ERROR: Unable to find legal placement for cell '$PACKER_GND' of type 'TRELLIS_COMB' after 10001 attempts` |
| `$PACKER_GND` and `$PACKER_VCC` left out of the regions, seeds 1 and 2 | HeAP finished (386 s on seed 1); ground landed at X82/Y39, in the core rows |
| fixed BEL attribute on both drivers (commit 5b90cb4), A and B | `terminate called after throwing an instance of 'std::out_of_range' what(): dict::at()` right after `Placed 211 cells based on constraints` |
| ground in a 5 by 5 tile shell box, B | stopped in the first iteration again |
| ground and supply in the core region, A seed 1 and B seeds 1 to 4 | stopped in the first iteration, A as well |

The placed netlist of the free run named the cause. The packer pairs each
constant driver with the first flip-flop whose data is that constant,
through the flip-flop's DI input, which only the LUT of the same slice can
drive. In B with the marker copy, ground was paired with
`u_core.u_config.rst_stage`, a core flip-flop, while the floorplan kept
the driver in the shell, so the pair fitted in no region. In A the
drivers are paired with `u_farm_rst.stage` and a bit of `variant_id`, both
in the shell, which is why A never stopped. The shell changes of 362fd2e
and 064c419 moved the pairing in B; that is why small shell changes
stopped B.

The free placement of commit 704d3ba let B's core placement finish, but
B's locked runs then failed with `ERROR: Failed to route arc 376.0 of net
'$PACKER_GND_NET', from X116/Y44/F0_SLICE to X82/Y39/DI0_SLICE`: ground
takes A's site, and the core flip-flop kept its DI input. Rewiring the
flip-flop to M before the unlocked placement did not help (HeAP still
stopped), as the packer's pairing stays in force.

Commit 4049632 puts a constant driver in the region of the flip-flop it is
paired with (`flow/floorplan.py`), and in B's locked run the core
flip-flops paired with a driver take the constant through M, as
`flow/shell_pairing.py` already does for the shell's flip-flops. B's log
then shows `floorplan: 1 core flip-flops paired with a constant driver take
it through M: u_core.u_config.rst_stage_TRELLIS_FF_Q`.

## make full of commit 4049632

`make full FULL_JOBS=8 PNR_TIMEOUT=1500`, shell `shell-f40ba5c4c305` (the
RTL of 064c419, marker copy in), cores `core-A-1d791717a0ad` and
`core-B-0ad756aec7fb`. B's four core placements finished HeAP (20 to 28
iterations).

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 86.05 | 83.64 | 95.25 | 86.66 | 78.55, missed | 73.23, missed | not routed | 86.68 |
| local_clk (listed) | 125 | 117.14 | 104.08 | 115.59 | 112.73 | 112.87 | 112.47 | not routed | 110.73 |
| rx_clk, slowest | 125 | 127.53 (4) | 124.25 (5), missed | 126.50 (1) | 126.77 (1) | 133.00 (4) | 124.98 (4), missed | not routed | 127.05 (4) |
| ttc_clk | 40 | 80.91 | 86.39 | 88.39 | 83.42 | 78.72 | 75.83 | not routed | 80.22 |

A's figures are those of the run of 064c419: A's drivers are paired in the
shell, so A's regions and placement did not change.

    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 0 failures, 5 s   (each of the 7 routed runs)
    shell_lock: ...B-s1-...: 48119 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS  (also B seeds 2 and 4)
    closure: A met on seeds 1, 3, 4, not met on 2 (committed seed 1): closed
    closure: B met on seeds 4, not met on 1, 2, 3 (committed seed 1): not closed
    closure: FAIL

The marker crossing now passes on every routed run, and B seed 4 routes
for the first time (71 overused wires at iteration 21). B seed 3 stalled
(203 overused wires at iteration 40, 2,068 at iteration 107 when the time
limit stopped it). B seed 1's core_clk path ran from the store's accepted
SOB flag through the horizon selection (2.88 ns of routing) and the late
limit subtraction (3.08 ns) into the late test, 12.73 ns; the same path is
A seed 1's critical path (11.62 ns, 7.92 ns of it routing). B seed 2's
ran from `u_core.second` through the one selection of a reference's centre
entry that four lanes shared, 3.20 ns and then 8.32 ns of routing across
the core, 13.66 ns.

## make full of commit ed8a648: store limit registers and per-lane centre selection

Shell `shell-7f722f03173c`, cores `core-A-4245c6eea581` and
`core-B-75500960c301`, `make full FULL_JOBS=8 PNR_TIMEOUT=1500`.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 97.52 | 84.93 | 95.32 | 89.26 | not routed | 101.07 | not routed | 97.37 |
| local_clk (listed) | 125 | 118.74 | 111.31 | 115.73 | 103.08 | not routed | 113.56 | not routed | 112.51 |
| rx_clk, slowest | 125 | 124.94 (4), missed | 128.82 (2) | 140.73 (3) | 129.89 (1) | not routed | 136.76 (2) | not routed | 128.80 (4) |
| ttc_clk | 40 | 88.14 | 91.32 | 85.82 | 81.66 | not routed | 81.02 | not routed | 83.33 |

core_clk rose on every routed run: A seed 1 from 86.05 to 97.52 MHz and
B's routed seeds to 97 to 101 MHz, against 73 to 87 MHz on 4049632. A
seed 1 missed rx_clk[4] by 0.06 ns: the receive MAC's byte strobe
`s1_valid` lay 4.13 ns of routing from the decode logic it fed, the path
that missed rx_clk[5] on A seed 2 of 064c419. B seeds 1 and 3 did not
route: router2 came down to 258 overused wires (seed 1, iteration 36) and
283 (seed 3, iteration 49) and then rose to 7,650 and 6,779 before the time
limit. Coverage passed (A 94.3 %, B 94.4 %, merged 94.5 %), and so did the
netlist smoke case of A.

B's core placements of seeds 1 and 3 were made again at HeAP beta 0.5
instead of 0.7 and routed with A seed 1's shell: router2 printed the same
overuse at every iteration as with 0.7 (300 at iteration 50 on seed 1, 568
at iteration 60 on seed 3), so the setting did not change these placements
and was left at 0.7.

## make full of commit 34af078: copies of the receive MAC's byte strobe

Shell `shell-d8f1a3655239`, cores `core-A-4245c6eea581` and
`core-B-75500960c301` (the cores of ed8a648), `make full FULL_JOBS=8
PNR_TIMEOUT=1500`.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 96.13 | 103.38 | 96.63 | 90.99 | not routed | not routed | 70.78, missed | 89.37 |
| local_clk (listed) | 125 | 111.67 | 119.08 | 122.62 | 115.86 | not routed | not routed | 111.71 | 110.08 |
| rx_clk, slowest | 125 | 124.19 (6), missed | 135.67 (2) | 133.39 (3) | 115.25 (4), missed | not routed | not routed | 135.24 (6) | 127.11 (3) |
| ttc_clk | 40 | 80.70 | 83.78 | 79.88 | 82.58 | not routed | not routed | 75.00 | 78.48 |

    closure: A met on seeds 2, 3, not met on 1, 4 (committed seed 1): not closed
    closure: B met on seeds 4, not met on 1, 2, 3 (committed seed 1): not closed
    closure: FAIL
    shell_lock: ...B-s3-...: 48830 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS  (also B seed 4)
    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 0 failures   (A seeds 1 to 4, B seed 3)
    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 8 failures, 6 s   (B seed 4)
    crossing_delays: FAIL: row 'Scaler copy FIFO pointers and data': 8.39 ns exceeds 8.0 ns, u_control.u_scalers.u_copy_fifo.mem.0.0$DPRAM_COMB3 -> u_control.u_scalers.head_word_TRELLIS_FF_Q_7.DI (core_clk to local_clk, 1 LUTs)

The s1_valid path of ed8a648 did not come back, but A's receive clocks
missed on other paths of the same MAC: on A seed 1 (port 6) and A seed 4
(port 4, 3.69 ns of routing from `s1_data` and then seven LUTs) the path
runs from the byte register of the first stage (`rtl/l0tp_mac_rx.sv`, the
framer's block) into the field decision block, six to eight LUT levels. B
seeds 1 and 2 stalled in router2 (seed 1 rose to 6,975 overused wires at
iteration 36) and B seed 3 routed with core_clk at 70.78 MHz, its path
one route of 13.44 ns from a reference entry copy at (21,35) to a mask's
selection at (67,28). B seed 4's failing crossing row is an upper bound
(the distributed RAM's output is also reached from its local_clk read
address); the write-data part of it was not separated. Coverage (A
94.4 %, B 94.4 %, merged 94.5 %) and the netlist smoke case of both
variants passed; A seed 1 packed into a bitstream of 1,182,677 bytes,
and B seed 1 had none to pack. `runs/placement_A.png` (A seed 1) and
`runs/placement_B.png` (B seed 4) are drawn from this run.

Over the three `make full` runs of this session no commit closed both
variants: each RTL change moved every placement, and the seeds that
missed moved with it.

## B's core in stream stripes (commit e795b4a)

Runs of 2026-12-22 with the Makefile's settings for B (HeAP, timing weight
3, router2), the whole of B placed and routed without any lock, on the
joined netlist of commit 34af078 (`B-d8f1a3655239-75500960c301`), in a
scratch folder. The floorplan script of e795b4a keeps each searched
stream's four lanes, the masks' stream part and the configuration groups
of that stream's conditions in one fifth of the core band; its fill table
for seed 1:

      region        tiles   LUTs    FFs  EBR  LUT %  FF %
      shell          6027  26366  22002  110   54.7  45.6
      core           4428  17790  20525   20   50.2  57.9
      core_stream0    864   2694   2764    0   39.0  40.0
      core_stream1    900   2696   2764    0   37.4  38.4
      core_stream2    864   2699   2764    0   39.0  40.0
      core_stream3    900   2702   2764    0   37.5  38.4
      core_stream4    900   2698   2764    0   37.5  38.4

| Seed | HeAP | router2 | Iterations | core_clk | local_clk | slowest rx_clk | ttc_clk |
|---|---|---|---|---|---|---|---|
| 1 | 226 s | 167 s | 84 | 92.93 | 109.58 | 129.08 (4) | 73.52 |
| 2 | 232 s | 206 s | 141 | 76.84, missed | 104.76 | 129.05 (2) | 85.30 |
| 3 | 266 s | 165 s | 91 | 85.28 | 107.57 | 119.03 (3), missed | 82.86 |
| 4 | 225 s | 189 s | 125 | 90.16 | 101.63 | 132.01 (1) | 80.06 |

Every seed routed, where the runs of the same netlist without stripes
stalled on two of four seeds (B seeds 1 and 2 of 34af078 above). Seed 2's
core_clk path ran inside one lane, from `positive_inside_b` through the
choice of the entry (three LUTs, 3.52 ns of routing) into a copy register
beside the masks (5.78 ns of routing), 13.01 ns; seed 3's rx_clk[3] path
ran from the MAC's byte register `s1_data` (2.76 ns of routing) through
seven LUTs. These led to commits 6189167 and fcac2c3.

The same four seeds at HeAP timing weight 10 (the setting of A) were
stopped after 25 minutes: seed 3 routed in 263 iterations with core_clk at
73.34 MHz, and seeds 1, 2 and 4 stood at 3,412 (iteration 27), 2,772
(iteration 33) and 935 (iteration 60) overused wires. Weight 3 stays.

## make full of commit e795b4a: receive MAC tests a stage early, stream stripes

`make full FULL_JOBS=8 PNR_TIMEOUT=1500`, shell `shell-8c361556a42f`,
cores `core-A-4245c6eea581` and `core-B-75500960c301`.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 94.38 | 97.18 | 102.07 | 99.94 | 95.71 | 91.87 | not routed | 83.51 |
| local_clk (listed) | 125 | 111.27 | 109.35 | 116.09 | 121.64 | 108.21 | 112.60 | not routed | 106.76 |
| rx_clk, slowest | 125 | 124.75 (2), missed | 123.32 (4), missed | 127.42 (2) | 120.42 (4), missed | 106.54 (2), missed | 117.92 (2), missed | not routed | 123.87 (5), missed |
| ttc_clk | 40 | 88.88 | 89.98 | 88.67 | 87.86 | 80.65 | 82.46 | not routed | 83.47 |

    shell_lock: ...B-s1-...: 49134 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS  (also B seeds 2 and 4)
    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 0 failures   (each of the 7 routed runs)
    closure: A met on seeds 3, not met on 1, 2, 4 (committed seed 1): not closed
    closure: B met on seeds none, not met on 1, 2, 3, 4 (committed seed 1): not closed

B's locked runs routed on seeds 1, 2 and 4 (router2 167 to 210 s); seed 3
stood at 3,504 overused wires at iteration 18 and 7,612 at iteration 35
when the time limit stopped it. core_clk met on every routed run. Every
receive miss now ran from the MAC's byte count `count` through ten LUT
levels into a framer flip-flop: one function of `count` and `rx_data`, the
IPv4 and ARP rule test moved a stage early, which ABC mapped to 38 LUTs
ten levels deep (commit 9517b9b). The coverage and netlist smoke steps of
this run failed before any case ran: their model folders in the shared
build/ had been built from a checkout that no longer existed, and
Verilator's object makefiles named its sources (commit 366506b).

## make full of commit 9517b9b: lane candidates a stage ahead, MAC rule registers

Shell `shell-821348d6e7f7`, cores `core-A-6a58488fbd1b` and
`core-B-9c22c41f93ad`. The run was stopped once A's four seeds and B's
seed 1 had routed and B's seeds 2 to 4 stood at 2,550 to 2,992 overused
wires (iterations 46 to 86), rising.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 |
|---|---|---|---|---|---|---|
| core_clk | 80 | 92.15 | 99.01 | 96.50 | 91.07 | 96.63 |
| local_clk (listed) | 125 | 104.88 | 103.84 | 118.13 | 118.48 | 109.45 |
| rx_clk, slowest | 125 | 105.46 (2), missed | 134.54 (6) | 124.64 (2), missed | 142.84 (4) | 106.67 (2), missed |
| ttc_clk | 40 | 91.66 | 79.10 | 85.83 | 86.70 | 87.22 |

A seed 1's rx_clk[2] path ran from the frame FIFO's synchronized free
pointer through the Gray-to-binary conversion, eight LUTs in a chain with
0.5 to 1.0 ns of routing between each (9.48 ns); A seed 3's ran from
`count` through the adder of the next rule's index and six LUTs (8.32 ns).
Both led to commit a75dbfe. The conversion is four LUTs deep when the
frame FIFO is synthesized alone, and the rule test five, which pointed to
ABC: in the flat shell its area recovery lets every cone grow to the depth
of the deepest one. Counted with a script over the shell netlist, 386
flip-flop inputs had nine or more LUT levels, 11 of them in the receive
MACs and frame FIFOs. ABC's delay target (`-D 2000` and `-D 3000`) gave
byte-identical netlists, as ABC raises a target below the achievable
largest depth to that depth. Mapping without area recovery (`&if -F 0 -A
0`) left receive cones of eight levels for 1,007 more LUT4; mapping for the
least average depth (`&if -t`) left at most six in the receive MACs and
frame FIFOs and at most nine in the control block and transmit MACs, for
1,688 more LUT4 (16,983 to 18,671). Commit e5ae4ec maps the shell with
`&if -t`.

## make full of commit e5ae4ec: shell mapped for the least average depth

Shell `shell-aef364a281b9` (18,671 LUT4 against 16,983 for the same RTL
with ABC's default mapping), cores `core-A-6a58488fbd1b` and
`core-B-9c22c41f93ad`. The run was stopped after B's four locked runs had
stalled for 15 to 20 minutes.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 to s4 |
|---|---|---|---|---|---|---|
| core_clk | 80 | 97.70 | 97.90 | 98.49 | 102.91 | not routed |
| local_clk (listed) | 125 | 116.48 | 123.49 | 124.04 | 126.12 | not routed |
| rx_clk, slowest | 125 | 152.09 (6) | 168.15 (6) | 144.59 (6) | 147.54 (6) | not routed |
| ttc_clk | 40 | 80.88 | 85.68 | 79.59 | 93.97 | not routed |

Every receive clock of A rose by 20 to 45 MHz over 9517b9b, and local_clk
met 125 MHz on A seed 4, the first run to do so. A's routes took 93 to
118 s of router2. B's locked runs came down to 864, 6, 415 and 1,615
overused wires (seeds 1 to 4) and rose again to 6,177 (iteration 62),
3,274 (iteration 374), 3,852 (iteration 82) and 4,950 (iteration 45).

A router2 heat map of B seed 4 of 9517b9b locked in the same way
(`--router2-heatmap`, scratch folder) put, at iteration 63, 1,156 of 1,186
overused wire-uses in the core band, 1,060 of them in stream 3's stripe (x
75 to 99, rows 19 to 33): the masks' stream parts 400, the lane result
copies 225, the lanes 131, the configuration groups 113. The free core
cells had gathered in the middle stripes there (2,288 cells of the
ordering buffer in stripe 3, 1,444 of the masks' combination in stripe
2). Giving the ordering buffer, merge, unpacking and masks' combination
the rows above the first DSP row (x 2 to 124, y 2 to 9, 48.6 % LUT fill)
made B placed whole worse: three of four seeds stood at 3,960 to 4,717
overused wires at iteration 22 to 24, against all four routed without it;
it was taken out.

Over B's own placement of seed 2 (its unlocked core placement), the
locked combination with A's shell had 10 % more half-perimeter wire length
in the shell's nets (212,943 against 192,682 tile steps) and 82 % more in
the nets that cross the boundary (39,095 against 21,482), counted with a
script over `placed.json` and `shell_placement.json`; the core's own nets
are the same placement. router2 used about 1,000,000 wires in the locked
runs against 902,000 to 907,000 in B placed whole. nextpnr's static placer
with A's shell locked and B's core free (`--placer static`, four seeds)
routed no better: 1,228 to 3,247 overused wires at iteration 15 to 20,
rising to 1,634 to 2,336 by iteration 37 to 38, stopped.

The roles were then swapped in a scratch folder: the shell of B's
placement of seed 1 locked (`shell_lock.py extract` of B's `placed.json`),
and A's core locked to its sites in A's runs above.

| Clock | Target | A s1 | A s2 | A s3 | A s4 |
|---|---|---|---|---|---|
| core_clk | 80 | 101.83 | 103.91 | 100.85 | 95.29 |
| local_clk (listed) | 125 | 120.95 | 116.05 | 115.33 | 107.26 |
| rx_clk, slowest | 125 | 146.05 (6) | 150.24 (4) | 157.65 (6) | 150.99 (6) |
| ttc_clk | 40 | 87.33 | 88.57 | 85.65 | 89.40 |
| router2 | | 113 s, 72 iterations | 81 s, 30 | 105 s, 56 | 98 s, 52 |

A routed on all four seeds with B's shell, with about 731,000 wires.
`shell_pairing.py` rewired 1,714 shell flip-flops to the input of B's
run. The Makefile now places the shell in B's run of the committed seed.

## make full of commits b39cc7f and d94f5f7: shell placed in B's run

Shell `shell-aef364a281b9`, cores `core-A-6a58488fbd1b` and
`core-B-9c22c41f93ad`. b39cc7f placed the shell in B's run of seed 1; the
run was stopped when B seed 1 had reached the 1,500 s limit without
routing, so A had no shell to lock to. d94f5f7 commits seed 2, whose B run
of b39cc7f had routed; its `make full` (`PNR_TIMEOUT=3000`) reused that
run and A's core placements and was stopped once A's four locked runs had
routed and B's seeds 1, 3 and 4 had stalled again.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s2 |
|---|---|---|---|---|---|---|
| core_clk | 80 | 94.30 | 95.17 | 105.92 | 100.91 | 90.56 |
| local_clk (listed) | 125 | 109.99 | 115.42 | 114.81 | 111.50 | 111.28 |
| rx_clk, slowest | 125 | 174.40 (0) | 154.27 (6) | 172.44 (6) | 157.16 (1) | 142.76 (6) |
| ttc_clk | 40 | 87.18 | 86.45 | 87.73 | 85.38 | 83.16 |
| router2 | | 86 s, 38 iterations | 91 s, 57 | 81 s, 35 | 87 s, 44 | 287 s, 177 |

    timing: met on 9 of 10 clocks, 1 listed miss, hold met   (each of the five runs above)
    shell_pairing: 1714 shell flip-flops rewired to the data input of the locked run   (each A run)

B placed and routed whole on this shell routed on seed 2 only. Seed 1
came down to 34 overused wires and stood at 1,051 at iteration 232,
seed 3 came down to 14 and stood at 418 at iteration 453, and seed 4 came
down to 655 and stood at 2,706 at iteration 67, with 965,000 to 995,000
wires, against 902,000 to 907,000 for the routed B runs of 34af078 in
stripes. The coverage run on the RTL of b39cc7f passed (A 94.4 %, B
94.5 %, merged 94.5 %, 433 s) and so did A's netlist smoke case (1,302
s); B's smoke run ended in a failure because its checkout was removed
while it ran, and was not counted.

## Lane of e795b4a on the shell of e5ae4ec

B's core of commit e795b4a (12,978 LUT4, against 14,239 with the lane
candidates registered in the second stage) joined with `shell-aef364a281b9`
and placed and routed whole with the Makefile's B settings in a scratch
folder: seed 2 routed in 70 router2 iterations with 934,940 wires, seed 4
stood at 7 overused wires at iteration 101, seed 1 at 3,022 at iteration 7
and seed 3 was still placing when commit 44e8de0 took the lane back.

## make full of commit 44e8de0: shell from B seed 2, lane of e795b4a

`make full FULL_JOBS=8 PNR_TIMEOUT=2400` from a clean checkout of
44e8de0, shell `shell-35664e88ed62` (byte-identical to
`shell-aef364a281b9`: the shell's inputs differ only in the core's body),
cores `core-A-4245c6eea581` and `core-B-75500960c301` (the cores of
e795b4a). The coverage run and the netlist smoke cases were started from
the same checkout beside it, and `make full` took their passes.

| Clock | Target | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 80 | 90.96 | 88.39 | 105.11 | 90.20 | not routed | 95.77 | 102.55 | 88.10 |
| local_clk (listed) | 125 | 122.38 | 122.38 | 111.82 | 108.46 | not routed | 114.51 | 113.61 | 129.80 |
| rx_clk, slowest | 125 | 126.31 (6) | 141.10 (6) | 156.64 (6) | 143.51 (6) | not routed | 148.59 (6) | 153.68 (6) | 146.74 (6) |
| ttc_clk | 40 | 77.45 | 85.78 | 83.98 | 84.32 | not routed | 81.24 | 91.46 | 84.91 |
| router2 | | 89 s, 58 iterations | 88 s, 55 | 78 s, 41 | 89 s, 56 | stopped at iteration 231 | 145 s, 70 | 162 s, 86 | 269 s, 202 |

    coverage: variant A 94.4 % (3091 of 3273 lines), variant B 94.5 % (3128 of 3311 lines), merged 94.5 % (3138 of 3319 lines), PASS
    netlist: variant A PASS (netlist build 549 s, netlist simulation 497 s, 1142 s in all)
    netlist: variant B PASS (netlist build 746 s, netlist simulation 653 s, 1508 s in all)
    shell_lock: ...A-s1-...: 51107 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS  (also A seeds 2 to 4)
    crossing_delays: 14 of 14 rows with paths, 0 unlisted crossings, 0 failures   (each of the 7 routed runs)
    timing: met on 9 of 10 clocks, 1 listed miss, hold met   (A seeds 1 to 4, B seeds 2 and 3)
    timing: NOT MET (setup fails on 0 of 10 clocks besides 0 listed, 1 list entries wrong, hold is not met on 0 of 10)   (B seed 4)
    closure: A met on seeds 1, 2, 3, 4, not met on none (committed seed 2): closed
    closure: B met on seeds 2, 3, not met on 1, 4 (committed seed 2): closed
    closure: PASS
    build/pnr/A-s2-...: l0tp.bit 1199161 bytes; build/pnr/B-s2-...: l0tp.bit 1395606 bytes

`make full` exited with success. B seed 4 met every clock, local_clk at
129.80 MHz too; its timing summary fails only because local_clk is listed
as a known miss for B, so the closure verdict counts it as not met. B
seed 1 came down to 109 overused wires and stood at 1,788 at iteration 231
when the 2,400 s limit stopped it. The B runs match the scratch runs of
the lane of e795b4a on the shell of e5ae4ec figure for figure.
local_clk's worst paths ran from the control endpoint's header into the
transmit MAC of port 6 (A seed 4, 2.90 ns logic, 6.32 ns routing) and
inside the farm packetizer (B seed 3, 1.29 ns logic, 7.51 ns routing).
`runs/placement_A.png` and `runs/placement_B.png` are drawn from seed 2 of
this run, the core band outlined and B's stream stripes dotted.
