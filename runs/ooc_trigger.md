# Trigger path out of context

The trigger path (`l0tp_trigger_path` with the TTC interface, record FIFO,
record crossing and farm packetizer) was synthesized alone with Yosys
(`read_slang`, `synth_ecp5`) and placed and routed with nextpnr-ecp5 0.11 for
the LFE5U-85F, speed grade 8, CABGA554, with `--out-of-context`. Each clock is
constrained a third above its working frequency: core_clk at 107 MHz,
local_clk at 167 MHz and ttc_clk at 54 MHz. You can repeat a run with

    tb/unit/trigger/ooc.sh <seed>

which writes its netlist, logs and reports to `build/trigger/ooc/` and prints
PASS or FAIL for every clock.

## Result

All four seeds meet every clock.

| Seed | core_clk (107) | local_clk (167) | ttc_clk (54) |
|---|---|---|---|
| 1 | 124.63 MHz | 177.97 MHz | 117.38 MHz |
| 2 | 122.32 MHz | 192.49 MHz | 111.54 MHz |
| 3 | 128.34 MHz | 187.55 MHz | 110.11 MHz |
| 4 | 132.10 MHz | 186.22 MHz | 113.86 MHz |

Utilisation is the same on every seed:

    DP16KD:          9/   208     4%
    TRELLIS_FF:   2137/ 83640     2%
    TRELLIS_COMB: 2690/ 83640     3%
    TRELLIS_RAMW:   71/ 10455     0%

Eight of the nine block RAMs hold the record FIFO (512 slots of the 270-bit
trigger), and one holds the record crossing to local_clk (32 slots of 16
words). That is one block RAM more than the estimate of eight for the TTC
interface and record builder. The 2,690 logic cells are close to the estimate
of 2,600 LUTs.

## First runs on local_clk

The first run on seed 1 missed local_clk. The farm packetizer read the record
crossing RAM straight into its word multiplexer, and a DP16KD without its
output register has a slow clock-to-output:

    clk-to-q  4.26  4.26 Source u_crossing.mem.0.0.DOB8
    routing   1.28  5.54 Net read_data[26]
    ...
    ERROR: Max frequency for clock 'local_clk': 157.95 MHz (FAIL at 167.00 MHz)

Yosys does not place a fabric register into the DP16KD output register, so the
RAM and scaler-bank outputs are now registered in fabric and the word prefetch
takes one more cycle, which still fits in the four cycles of a word. The next
two runs failed on the flush test, where the read of the oldest arrival time
from LUT RAM fed a 24-bit subtraction and compare, and then on the count of
waiting records, which fed the frame decision. Both values are now registered,
and the packetizer chooses a frame only three cycles after the last change of
any slot, so the registered values are never stale when they are used.

| Run, seed 1 | core_clk | local_clk | ttc_clk |
|---|---|---|---|
| RAM read into logic | 125.13 MHz | 157.95 MHz, FAIL | 119.70 MHz |
| RAM output registered | 122.23 MHz | 163.45 MHz, FAIL | 119.18 MHz |
| oldest arrival registered | 122.35 MHz | 166.11 MHz, FAIL | 114.34 MHz |
| waiting count registered | 123.05 MHz | 197.90 MHz | 116.24 MHz |

## Byte output to the transmit MAC

At full size the farm packetizer sits in the trigger path's region and the
transmit MAC of port 5 beside its bank, so the byte interface between them
crosses the die. The packetizer selected its output byte from the current
word by the byte index, decoded word_done from its state and the MAC's ready
flag, and added the record number to the frame's first slot for every fetch
address. It now registers the byte that follows the one being sent, takes
word_done from two flip-flops and the ready flag, and keeps the fetch slot in
a counter of its own. The bytes on the wire are unchanged to the cycle. Runs
of `tb/unit/trigger/ooc.sh 1` and `tb/unit/trigger/ooc.sh 2`, the "before"
columns on a copy of the earlier RTL:

| Seed | core_clk before | local_clk before | core_clk after | local_clk after |
|---|---|---|---|---|
| 1 | 127.06 MHz | 180.44 MHz | 132.12 MHz | 189.21 MHz |
| 2 | 128.07 MHz | 181.42 MHz | 117.01 MHz | 186.74 MHz |

The worst local_clk path on seed 1 is now the record crossing RAM's output
into the packetizer's read register (5.28 ns, 4.26 ns of it clock-to-out).
The unit takes 2,783 logic cells and 2,095 flip-flops on seed 1, against
2,802 and 2,080 before. The out-of-context run does not include the MAC, so
the gain on the interface itself shows only at full size, which was not run.

## Crossings in the routed design

nextpnr reports the worst path of every pair of clocks. All of them end on a
synchronizer stage, a reset synchronizer or a register that is sampled only
after a gray pointer or a toggle has crossed, except one. The per-slot marker
flags of the record crossing are written in core_clk and read by the
local_clk scan, like the memory of a gray-pointer FIFO. Their worst routed
path is 4.84, 4.67, 4.42 and 4.45 ns on seeds 1 to 4, well inside the two
local_clk cycles (16 ns) that the write pointer takes to cross.

## Ready-for-SOB term unregistered

The trigger queue's ready-for-SOB term is now registered in the time base,
beside the SOB decision, and the loss is added there from the time base's
own input. The queue gives the term without a register. One run of
`tb/unit/trigger/ooc.sh 1` before the change (a copy of commit a698941)
and one after:

| Clock | Before | After |
|---|---|---|
| core_clk (107) | 127.06 MHz | 126.86 MHz |
| local_clk (167) | 180.44 MHz | 186.92 MHz |
| ttc_clk (54) | 113.25 MHz | 119.92 MHz |

The change takes one flip-flop out of the trigger path, so the differences
are those of a new placement.

## Not checked

nextpnr 0.11 reports setup only, so hold was not checked here. The run has no
I/O, so the TTC pins and their input and output timing are not covered. The
cross-domain paths are reported but not constrained, and their bound above was
read from the report by hand.
