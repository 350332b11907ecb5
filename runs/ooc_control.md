# Out-of-context run of the control unit

The control unit (`l0tp_control` with its endpoint, configuration, scalers,
MDIO masters, resets and clock monitor) was synthesized with Yosys 0.69
(`read_slang`, `synth_ecp5`) and placed and routed with

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 --router router2

by `tb/unit/control/ooc.sh`, which takes the top module as its argument.
local_clk and the seven rx clocks are constrained to 166.67 MHz (125 MHz plus
a third), core_clk to 106.67 MHz and ttc_clk to 53.33 MHz. The placement is
kept in the rectangle from tile (40, 8) to (95, 58), 56 by 51 tiles, as the
shell floorplan will keep the unit in a region of its own. Every figure below
is from seed 1.

## Results

| Run | LUT4 | FF | EBR | local_clk Fmax | core_clk Fmax |
|---|---|---|---|---|---|
| `l0tp_control`, whole unit | 5,837 | 12,452 | 5 | 119.46 MHz | 129.00 MHz |
| `l0tp_control`, after the second pass below | 5,830 | 12,453 | 5 | 124.38 MHz | 111.57 MHz |

LUT4 counts logic, carry and distributed-RAM LUTs as nextpnr reports them
before packing. The unit uses 5 of its 6 EBRs: the shadow, committed copy and
request buffer share one, the request bank (two halves) takes one, the
end-of-burst bank takes two (one for the trigger path's read port, one for
register reads) and the core scaler counts take one. The local scaler counts
and the copy FIFO are in distributed RAM.

## Scaler bank size

The first synthesis of the whole unit gave 8,865 LUT4 (6,651 logic, 1,962
carry, 252 RAM) against the 3,500 estimated for the unit. The core scaler bank
alone was 3,599 LUT4 and 416 carry cells for its 93 counters:

    416   CCU2C
   3599   LUT4
    506   PFUMX
    321   L6MUX21

Each live counter had a multiplexer in front of its flip-flops for the restart
at its visit, and the sweep read every counter and every captured value
through a 93-way multiplexer of eight bits, which Yosys maps at six LUT4 per
bit and eight inputs. A count is now RAM units of 2^8 plus a free-running
8-bit live counter with one wrap flag. The sweep reads only the wrap flag, the
wide read is left to the captured values and split into a registered 8-way
stage and a group select, and the live counters clear through the synchronous
reset of their flip-flops. The local bank uses the same structure with 7-bit
live counters, because its round now runs right after its freeze and its
sweep never pauses.

| | LUT4 | CCU2C | FF |
|---|---|---|---|
| core bank, first version | 3,599 | 416 | 1,755 |
| core bank, wrap flags and split read | 1,001 | 501 | 2,090 |

## Timing

The first placement of the whole unit estimated 87.65 MHz for local_clk and
95.30 MHz for core_clk, and routing with `router1` had not converged after
30 minutes. The causes were then found one at a time, each from a routed
report.

The scalers alone, placed without the rectangle, routed at 143.39 MHz for
local_clk. The copy engine decided
its local freeze combinationally and sent it across the bank:

    Info:    routing  1.70  4.17 Net eob_copy_request_LUT4_D_A_LUT4_A_Z_TRELLIS_FF_DI_Q[4] (69,13) -> (34,13)
    Info:      logic  0.18  4.35 Source u_local_bank.freeze_LUT4_Z.F
    Info:    routing  1.87  6.21 Net eob_copy_request_LUT4_D_A[3] (34,13) -> (68,15)

The engine now decides from a registered FIFO head, registers its bank
writes, and hands freeze and clear to each bank one cycle after its decision,
in core_clk as well as in local_clk. The scalers alone then routed at
203.29 MHz for local_clk and 155.57 MHz for core_clk (4,195 LUT4, 3,443 FF,
4 EBR).

The whole unit then routed at 78.57 MHz for local_clk and 83.95 MHz for
core_clk. The configuration went to core_clk through one 3,234-bit
`l0tp_bus_sync`, whose hold register is loaded by a single enable:

    Info:      logic  0.18  3.58 Source u_config.u_core_cfg.req_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_A.F
    Info:    routing  9.14  12.73 Net u_config.u_core_cfg.req_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_A_Z (71,25) -> (37,16)

The same cell alone routes at 248.20 MHz and 271.59 MHz, so the enable is
only slow once its 3,234 flip-flops spread over the unit. Only the commit
sequence number now crosses in `l0tp_bus_sync`. core_clk takes the committed
image, which changes only in a commit's copy walk, through 26 enable registers
kept apart in synthesis, one per 128 bits, and the copy walk starts only
after the transfer has been idle for 16 local cycles. This also removes the
3,234 flip-flops of the hold register.

The next run reached 121.33 MHz for core_clk and 106.94 MHz for local_clk.
Its local path ended in the clock enables of the register writes, behind the
write-ready flag that compares the address with MDIO_CMD and selects an MDIO
busy flag. That flag is registered now. The endpoint's length compare and
address decode moved into states of their own for the same reason.

The remaining paths were nets of one register to thousands of flip-flops,
each fixed in its own run:

    Info:    routing  8.84  9.23 Net core_side_rst (37,38) -> (95,11)
    Info:    routing  8.75  9.14 Net local_rst (19,38) -> (63,12)
    Info:    routing  8.65  9.05 Net u_config.data_2[4] (71,15) -> (47,40)

The 3,234 flip-flops that hold the configuration in core_clk lost their reset,
because a transfer follows every reset and the copy then also survives a core
reset by construction. The committed image in local_clk lost its reset too,
and a copy walk after each reset loads it with the defaults. Each unit takes
its own copy of local_rst, kept apart in synthesis and released in the same
cycle, and the copy walk feeds the image through 12 copies of its data
register, one for every 16 words.

Unconstrained, the placer spread the unit toward its 4,000 out-of-context
ports, so that most failing paths were routing. With the placement kept in
the rectangle, local_clk rose from 107.26 MHz to 123.21 MHz in the same
design. Two more local paths were then shortened. The register read now
decodes the address while the RAMs read and selects in the next cycle, and the
configuration registers the endpoint's writes before its RAM port.

The last run gives core_clk 129.00 MHz, which meets 106.67 MHz, and local_clk
119.46 MHz, which misses 166.67 MHz and also 125 MHz. The run before reached
123.96 MHz with one change fewer, so seed and placement now move the figure
by more than a single change does. About 200 local endpoints fail, the worst
by 1.76 ns, and the longest path is again mostly routing:

    Info:   clk-to-q  0.40  0.40 Source u_scalers.u_sob_news.dst_strobe_TRELLIS_FF_Q.Q
    Info:    routing  2.79  3.18 Net eob_records_sent_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_D[1] (87,9) -> (70,14)
    Info:      logic  0.18  3.37 Source u_scalers.forced_now_LUT4_Z.F
    Info:    routing  2.89  8.37 Net u_scalers.fifo_rd (71,18) -> (77,18)
    Info: 0.94 ns logic, 7.44 ns routing

The local_clk target of the unit is not met. What is left are short decisions
whose nets cross the rectangle: the forced-copy strobe into the FIFO head, the
endpoint's state into the register file, and the copy engine's state. Each
needs one more register stage, as the steps above did, and a smaller region
would shorten all of them.

| Whole unit, routed | LUT4 | FF | local_clk | core_clk |
|---|---|---|---|---|
| first version, placement estimate only | 8,865 | 14,342 | 87.65 MHz | 95.30 MHz |
| scaler banks reworked, local copy engine registered | 5,795 | 15,050 | 78.57 MHz | 83.95 MHz |
| image taken through sliced enables, core freeze registered | 5,742 | 11,920 | 106.94 MHz | 121.33 MHz |
| write-ready flag registered | 5,714 | 11,946 | 112.88 MHz | 105.06 MHz |
| configuration copies without reset | 5,830 | 11,947 | 106.07 MHz | 134.19 MHz |
| local_rst copied per unit | 5,832 | 11,985 | 110.55 MHz | 118.20 MHz |
| data register copied per 16 words | 5,840 | 12,369 | 107.26 MHz | 140.04 MHz |
| busy registered, placement in the rectangle | 5,804 | 12,370 | 123.21 MHz | 131.82 MHz |
| register read decoded a cycle early | 5,860 | 12,367 | 123.96 MHz | 129.94 MHz |
| configuration writes registered | 5,837 | 12,452 | 119.46 MHz | 129.00 MHz |

## Second pass on local_clk

The pass began with a new run of the committed unit, because the reset
synchronizers had become kept cells since the last row above. It gave
122.93 MHz for local_clk and 122.04 MHz for core_clk. Its worst local_clk
path was the endpoint's copy of local_rst, one kept register that the
central synchronizer reset and that in turn reset every register of the
endpoint:

    Info:   clk-to-q  0.40  0.40 Source g_unit_rst[0].held_TRELLIS_FF_Q.Q
    Info:    routing  7.45  7.85 Net unit_rst[0] (66,39) -> (82,38)
    Info:      setup  0.29  8.14 Source udp_ready_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_C_Z_LUT4_Z_9_C_TRELLIS_FF_Q.LSR

Each unit of the block now takes the base reset (the local PLL's loss of
lock) through an `l0tp_reset_sync` of its own, which is placed next to the
unit. The same step registered the endpoint's response byte one byte ahead,
so that the transmit MAC of port 6 sees a flip-flop, and fanned the core_clk
strobe of the configuration capture out through four kept branch registers,
so that no single core_clk net reaches all 26 slices. The capture now takes
place one core_clk cycle later, which the interface document allows. The
next run reached 133.44 MHz, with an MDIO master's half-period compare as
its worst path.

The reset nets were then made smaller. The endpoint resets only its state
and strobes, synchronously, and loads every data register before the state
that reads it. The configuration walk's data path and one-hot copy slot and
the register read pipeline have no reset. The MDIO master flags the last
cycle of each half period a cycle ahead. That run gave 126.60 MHz, with the
endpoint's remaining-byte compare in front of the request buffer address as
its worst path, so the endpoint now keeps that compare and the two
received-byte compares in flags a byte ahead:

    Info:   clk-to-q  0.40  0.40 Source u_endpoint.remaining_TRELLIS_FF_Q_10.Q
    ...
    Info:      setup  0.00  7.90 Source u_endpoint.buffer_wr_addr_TRELLIS_FF_Q_5.M
    Info: 1.50 ns logic, 6.40 ns routing

The last run gave 124.38 MHz. Its worst path runs from the scaler copy
FIFO's head word through the head match and the forced-copy decision across
the rectangle and back, 6.57 ns of its 8.04 ns in routing:

    Info:   clk-to-q  0.40  0.40 Source u_scalers.head_word_TRELLIS_FF_Q_25.Q
    ...
    Info:    routing  1.53  4.42 Net u_scalers.forced_now_LUT4_Z_B_LUT4_A_D_LUT4_Z_C[3] (47,12) -> (72,12)
    ...
    Info: 1.48 ns logic, 6.57 ns routing

| Second pass, `tb/unit/control/ooc.sh`, seed 1 | LUT4 | FF | local_clk | core_clk |
|---|---|---|---|---|
| committed unit, synchronizers kept | 5,884 | 12,470 | 122.93 MHz | 122.04 MHz |
| unit resets synchronized per unit, response byte and capture strobe registered | 5,820 | 12,480 | 133.44 MHz | 116.08 MHz |
| data registers out of reset, MDIO phase flag | 5,793 | 12,450 | 126.60 MHz | 133.30 MHz |
| endpoint byte counts flagged a byte ahead | 5,830 | 12,453 | 124.38 MHz | 111.57 MHz |

Each step removed the path that it aimed at, but the figure moved by up to
9 MHz between runs of one seed, so the table does not rank the later two
steps. core_clk stays above its 106.67 MHz in every run. local_clk misses
166.67 MHz and also 125 MHz. The remaining paths are decisions of one or two
LUT levels whose nets cross the 56 by 51 tile rectangle, as before, so a
smaller region for the unit or further registers in the scaler copy engine
are the next steps.

## Full-size run of variant A

Variant A was then placed and routed at full size from this tree with
`make pnr VARIANT=A SEED=1` and two placer threads instead of three (run
folder `A-s1-0a088a689485-fccc75ee7ffd-109fa47060bf`, 31 minutes beside other
runs). Every crossing met its bound (12 of 12 rows, 0 failures).

    $glbnet$core_clk        79.43 MHz  target  80.00  FAIL
    $glbnet$local_clk       97.41 MHz  target 125.00  FAIL
    $glbnet$phy_rxc[6]     111.81 MHz  target 125.00  FAIL
    $glbnet$ttc_clk         94.99 MHz  target  40.00  PASS

The other six receive clocks met 125 MHz. The two CI runs of the committed
netlist gave 99.87 and 110.10 MHz for local_clk (runs/pnr_third.md), so this
single run shows no gain at full size. Its worst local_clk path was none of
the paths addressed above. It ran from the endpoint's register address
through the MDIO_CMD decode into the command register of MDIO bus 0, which
the placer had put beside that bus's pins on the far side of the die:

    Info:   clk-to-q  0.40  0.40 Source u_control.u_endpoint.reg_address_TRELLIS_FF_Q_11.Q
    ...
    Info:    routing  5.20  9.97 Net u_control.select_q_TRELLIS_FF_Q_6_DI_LUT4_D_1_Z[1] (109,30) -> (55,80)
    ...
    Info: 2.03 ns logic, 8.23 ns routing

The register file now decodes a write of MDIO_CMD into a registered strobe
next to itself, and the command register takes it one cycle later. Busy rises
one cycle later as well, still several cycles before the endpoint can issue
its next word. The control unit bench and the top-level cases were run on
this change; neither the out-of-context nor the full-size run was repeated.

## What failed or was not checked

- Out-of-context mode puts no clock on a global network (DCCA 0/56). A
  wrapper with a DCCA on each clock was tried, and both routers stopped on it:
  `router1` with `Assertion failure: it->second.pip != PipId()
  (router1.cc:445)` and `router2` with `Failed to route arc 0.0 of net 'clk',
  from X0/Y0/G_CLKO_LDCC5`. Every clock is therefore routed on general
  fabric, so these figures do not show the full design's clock trees.
- In the first syntheses, yosys-abc stopped in its `&mfs` step
  (`Assertion 'Lit >= 0' failed`, return code 134) after it had written its
  mapped netlist, and Yosys went on with that netlist. The new run of the
  committed unit that starts the second pass stopped the same way, and the
  three later runs of that pass did not.
- Only seed 1 was run, hold was not reported, and crossings between clocks
  are shown by nextpnr as unconstrained maximum delays, not checked against
  a bound.
- The unit stays above its estimate of 3,500 LUTs.
