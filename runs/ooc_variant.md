# Out-of-context run of the variant core

The variant core (`l0tp_variant_core` with its lanes, masks, ordering buffer
and merger) was synthesized for both variants with Yosys 0.69 (`read_slang`,
`synth_ecp5 -abc9 -nowidelut`, the settings of the project flow) and placed
and routed alone with nextpnr-ecp5 0.11 at 107 MHz, which is 80 MHz plus a
third. Four seeds of each variant ran, two variants and two seeds at a time.
You repeat the run with

    tb/unit/variant/ooc.sh 1 2
    tb/unit/variant/ooc.sh 3 4

which calls, for each variant and seed,

    yosys -p "read_slang -DL0TP_ECP5 --top l0tp_variant_core -G VARIANT=<0|1> <rtl>;
      hierarchy -check -top l0tp_variant_core; synth_ecp5 -abc9 -nowidelut -top l0tp_variant_core"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 \
      --placer static --seed <seed> --json core_<A|B>.json

and fails when a seed misses 107 MHz or leaves no routed figure.

## Results

| Variant | LUT4 | CCU2C | LUT RAM (16 x 4) | FF | EBR | LUT sites used | Fmax, seeds 1 to 4 |
|---|---|---|---|---|---|---|---|
| A | 4,018 | 516 | 112 | 7,448 | 0 | 6,076 | 169.7, 166.3, 161.8, 170.2 MHz |
| B | 13,173 | 1,596 | 295 | 11,920 | 0 | 19,433 | 137.7, 142.2, 127.4, 143.8 MHz |

"LUT sites used" is nextpnr's TRELLIS_COMB count, which takes each carry cell
as two sites and adds the LUT RAM and its route-through sites. Both variants
use no block RAM and no multiplier, so the core's share of the block RAM
budget is free for the shell.

The B core has the following parts, synthesized one by one (LUT4 plus twice
the carry cells):

| Part | Count | LUT sites each | FF each |
|---|---|---|---|
| Lane | 20 | 347 | 124 |
| Masks, downscaling, control counter | 1 | 7,575 | 4,895 |
| Ordering buffer, 8 tick slots | 1 | 2,121 and 305 LUT RAMs | 1,135 |
| Merger | 1 | 90 | 553 |

The masks take more than the 4,500 LUTs of the estimate, because each of the
16 masks selects 85 bits (found and ID of five streams) out of five
references in 4-input LUTs. The lanes take 6,940 LUTs against the estimate of
18,000. The B core as a whole needs 19,433 LUT sites, 295 LUT RAM write ports
and 11,920 flip-flops. At the 80 % fill that the architecture sets, the
central region therefore needs about 24,300 LUT sites, which is close to the
24,000 LUTs of the estimate.

The slowest seed of B, from its routed report:

    Info: Max frequency for clock 'clk': 127.36 MHz (PASS at 107.00 MHz)

## Cause and fix

The first B run reached 95.9 MHz. Its critical path ran from the open
trigger's tick through two 32-bit compares to the merger's join decision,
which then enabled about 270 flip-flops of the held trigger (10.4 ns, 8.6 ns of
it routing). The merger now gets the tick distance from the previous
candidate and from the first tick that may still send one as two bits each,
computed one stage earlier in the ordering buffer, and it compares the
candidate's fine time with the held time plus the window, precomputed when the
trigger opens. The wide fields of the held trigger are loaded one cycle after
the opening candidate, so the decision only drives the narrow fields.

The lanes were next. Each compared all 15 pairs of the six window entries,
which cost 673 LUT sites a lane and a path of a 9-bit compare and four LUT
levels. The store keeps each slot in fine-time order, so the live entries are
sorted by d, and the nearest entry is either the last negative or the first
non-negative one. The lane now compares only those two, with an equal entry 1
hidden behind entry 0 so that the lower entry wins a tie. A random test of
50,000 windows checks the lane against the rule as written (smallest |d|,
negative d, lower slot offset, lower entry). The compare of the two
candidates was then moved one stage earlier.

| Run | Change | A LUT sites | A Fmax | B LUT sites | B Fmax |
|---|---|---|---|---|---|
| 1 | first version | 7,654 | 134.4 | 27,097 | 95.9 (FAIL) |
| 2 | merger on tick steps and a precomputed limit | | | 27,272 | 116.1 |
| 3 | lane compares the two nearest entries only | 6,306 | 144.7, 144.8 | 20,415 | 102.1 (FAIL), 107.6 |
| 4 | narrow join decision, wide fields a cycle later | 6,303 | 143.8, 151.7 | 20,435 | 120.3, 114.3 |
| 5 | lane compares the two candidates a stage earlier | 6,061 | 160.5, 156.5 | 19,448 | 132.0, 134.4 |
| 6 | reset registered at the core's side | 6,076 | 169.7, 166.3 | 19,433 | 137.7, 142.2 |

Runs 1 and 2 used seed 1 only, the others seeds 1 and 2. Run 6 is the
committed RTL, and seeds 3 and 4 were added to it. Run 6 registers the
shell's reset once more before it reaches the core's few thousand reset
inputs. Only the three input registers take the shell's reset directly, so
that a window strobed in the first cycle after reset is still taken.

The remaining B paths are the tick step from the ordering buffer into the
merger's span register (7.9 ns, seed 3) and the candidate decision that feeds
the ordering buffer (7.3 ns, seed 1).

## Not checked

These figures are out of context. The clock is not on a global network, the
ports have no placement, and hold is not reported. The configuration inputs
pass through a compare or a subtraction into registers that load only at
SOB, and no path from the shell's registers into them was timed. Timing inside
the floorplan's central region, next to the fixed shell, remains to be run.
