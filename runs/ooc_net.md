# Network modules out of context

The receive MAC and the frame FIFO were synthesized alone and placed and routed out of context on the LFE5U-85F, speed 8, CABGA554. The receive side was timed at 166.7 MHz (125 MHz plus a third, as margin for the shell placement) and the FIFO read side at 107 MHz (core_clk plus a third). One port with both PLLs and its I/O cells was also placed on its pins with the project's LPF. The script runs every step and exits non-zero on any failure:

```
SEED=1 tb/unit/net/ooc_net.sh
SEED=2 tb/unit/net/ooc_net.sh
```

Synthesis is `synth_ecp5 -nowidelut` after `read_slang -DL0TP_ECP5`. Place and route is `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed N`, with the clocks set by a pre-pack script (`ctx.addClock("rx_clk", 166.7)` and so on).

## First run

Two paths failed on seed 1.

```
ERROR: Max frequency for clock    'rx_clk': 164.04 MHz (FAIL at 166.72 MHz)
Info: Max frequency for clock 'wr_clk': 155.13 MHz (FAIL at 166.72 MHz)
Info: Max frequency for clock 'rd_clk': 110.74 MHz (PASS at 107.01 MHz)
```

In the receive MAC, the expected UDP length of a detector frame (20 + 6 N) was written as a product, and Yosys mapped it to a MULT18X18D, which put 3.07 ns of DSP delay on the path from the count byte. The product is now two shifted copies of N added at byte 46, and the constant 20 is added at byte 47. The device budget has no multipliers, so this was a fault in its own right.

In the FIFO write side, the full compare fed the write enable, which then fed the carry chain that computes the frame start for a commit in the same cycle. Full is now a register raised at 511 words in use, so the one write that it can miss still fits. The next write pointer is kept in a register, and a commit selects it instead of adding.

The read side passed with little margin because the EBR output without its output register has 4.10 ns of clock-to-out, and the last flag of the head word then goes through LUTs to the RAM clock enable. The refill term, which needs no RAM output, was taken out of that cone. ABC still maps the rest to three LUT levels, so the EBR output remains the limit of the read side.

The placed port showed a fault of a different kind. Its bitstream had `DELAY.DEL_VALUE 0000000` on the five receive pins, because nextpnr takes a numeric DEL_VALUE in place of the tap count of DEL_MODE, and the DELAYG wrapper always passed one. The wrapper now passes DEL_VALUE only in USER_DEFINED mode, and the black-box default is a DELAYn name, which nextpnr ignores. The five pins now carry 59 taps (`0111011`), and the script checks for them.

## Results

| Path | Target | First run, seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| l0tp_mac_rx, port 0, rx_clk | 166.7 MHz | 164.04 MHz | 189.21 MHz | 190.62 MHz |
| l0tp_mac_rx, port 6, rx_clk | 166.7 MHz | 185.67 MHz | 182.38 MHz | 182.95 MHz |
| l0tp_frame_fifo, wr_clk | 166.7 MHz | 155.13 MHz | 265.60 MHz | 250.69 MHz |
| l0tp_frame_fifo, rd_clk | 107 MHz | 110.74 MHz | 117.10 MHz | 123.47 MHz |
| l0tp_mac_tx, port 5, local_clk | 125 MHz | not run | 176.80 MHz | 172.18 MHz |
| one port on its pins, RXC | 125 MHz | not run | 188.32 MHz | 189.72 MHz |
| one port on its pins, local_clk | 125 MHz | not run | 177.53 MHz | 173.25 MHz |
| one port on its pins, core_clk | 80 MHz | not run | 114.90 MHz | 132.01 MHz |

The remaining read-side path after the fix, seed 1:

```
Info:   clk-to-q  4.10  4.10 Source mem.0.1.DOA12
Info:    routing  1.46  5.55 Net rd_last (58,22) -> (62,3)
...
Info:      setup  0.26  8.54 Source mem.0.1.CEB
Info: 4.89 ns logic, 3.64 ns routing
```

The clock crossings inside the modules are short: at most 1.27 ns between rx_clk and local_clk in the receive MAC, 1.23 ns between the FIFO clocks, and 3.22 ns between RXC and core_clk in the placed port.

Cells after synthesis:

| Module | LUT4 | CCU2C | FF | EBR | Other |
|---|---|---|---|---|---|
| l0tp_mac_rx, port 0 | 405 | 97 | 703 | 0 | |
| l0tp_mac_rx, port 5 | 386 | 83 | 692 | 0 | |
| l0tp_mac_rx, port 6 | 565 | 83 | 789 | 0 | |
| l0tp_frame_fifo | 111 | 40 | 168 | 2 (DP16KD) | no LUT RAM |
| l0tp_mac_tx, port 0 | 457 | 44 | 304 | 0 | |
| l0tp_mac_tx, port 5 or 6 | 658 | 58 | 381 | 0 | |
| l0tp_rgmii_rx | 1 | 0 | 10 | 0 | 5 IDDRX1F, 5 DELAYG |
| l0tp_rgmii_tx | 1 | 0 | 10 | 0 | 6 ODDRX1F |
| l0tp_pll_ttc, l0tp_pll_local | 0 | 0 | 0 | 0 | 1 EHXPLLL each |

A CCU2C takes two LUT4 sites. Counted that way, a detector port (receive MAC, FIFO and an ARP-only transmit MAC) takes about 1,340 LUT4 sites and 2 EBRs, and the placed port reports 1,514 TRELLIS_COMB with its test glue. Port 6 takes about 1,690 and port 5, which needs no FIFO, about 1,330. All are within the 1,900 LUTs and 3 EBRs a port that the device budget allows.

## Transmit side and request FIFO at 166.7 MHz

The PHY6 request FIFO is read in local_clk, and both transmit MACs that send datagrams run in local_clk, so each must reach 166.7 MHz out of context. The script now places a second copy of the FIFO netlist with its read clock at 166.7 MHz (`request_fifo`) and the MACs of ports 5 and 6 at 166.7 MHz instead of 125 MHz. On the tree before the change below the request FIFO missed the target by far, and the core_clk FIFO missed its own 107 MHz on seed 1:

```
ooc: frame_fifo Max frequency for clock 'rd_clk': 103.93 MHz (FAIL at 107.01 MHz)
ooc: request_fifo Max frequency for clock 'rd_clk': 103.93 MHz (FAIL at 166.72 MHz)
```

The read side decided each fetch from the last flag of the head word, which comes straight from the block RAM output, and fed that decision back to the RAM's clock enable:

```
Info:   clk-to-q  4.10  4.10 Source mem.0.1.DOA12
Info:    routing  2.03  6.13 Net head[48] (69,22) -> (56,5)
...
Info:    routing  1.49  9.37 Net fetch (57,7) -> (69,22)
Info:      setup  0.26  9.62 Source mem.0.1.CEB
```

The write side now publishes a committed word pointer instead of a frame count. The pointer follows the start of the open frame by one word per wr_clk cycle, so its Gray code still changes in one bit between two samples, and the reader fetches whenever its address differs from the pointer and the head register is free. No fetch decision starts at the RAM output any more, and the read side is limited by the RAM's clock-to-out into the output register (5.07 ns). The first word of a frame becomes readable one wr_clk cycle later than before, and the later words follow at one per wr_clk cycle instead of all at once. Both readers (`l0tp_unpack` and the control endpoint) take words on rd_valid and accept gaps within a frame.

The transmit MAC looked up each header byte from its byte count in front of emit_byte, seven LUT levels on seed 1. It now looks the byte up one cycle ahead, loads the addresses in every idle cycle so that the source's start request only moves the state, compares only the count bits that each state uses, flags the last payload byte and the need for padding a cycle ahead, and drives udp_data_ready from a flip-flop of its own. The frames on the wire are unchanged to the cycle.

| Path | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|
| l0tp_frame_fifo, rd_clk | 107 MHz | 103.93 MHz | 113.57 MHz | 197.08 MHz | 195.12 MHz |
| request FIFO, rd_clk | 166.7 MHz | 103.93 MHz | 113.57 MHz | 197.08 MHz | 195.12 MHz |
| l0tp_frame_fifo, wr_clk | 166.7 MHz | 257.14 MHz | 261.71 MHz | 243.49 MHz | 257.60 MHz |
| l0tp_mac_tx, port 5 | 166.7 MHz | 176.80 MHz | 172.18 MHz | 179.95 MHz | 181.36 MHz |
| l0tp_mac_tx, port 6 | 166.7 MHz | 182.55 MHz | 172.68 MHz | 196.39 MHz | 177.78 MHz |
| one port on its pins, local_clk | 125 MHz | 172.06 MHz | 170.77 MHz | 188.96 MHz | 184.98 MHz |
| one port on its pins, core_clk | 80 MHz | 135.54 MHz | 129.92 MHz | 195.92 MHz | 195.85 MHz |

Both columns come from `SEED=1 tb/unit/net/ooc_net.sh` and `SEED=2 tb/unit/net/ooc_net.sh`, the "before" columns run on a copy of the earlier RTL with the new script. The receive MACs are unchanged and gave the same figures in both. The FIFO is 110 LUT4, 40 CCU2C and 218 flip-flops before and 111 LUT4, 35 CCU2C and 198 flip-flops after, and the MAC of port 5 658 LUT4, 58 CCU2C and 381 flip-flops before and 671, 62 and 398 after. The failing rows of the "before" runs also show that the new request FIFO row fails the script when its read side is too slow.

## Not checked

The nextpnr logs of this flow contain no hold analysis, so hold was not checked. The RGMII pin timing (DELAYG in SCLK_ZEROHOLD mode against the PHY's internal delay) is not analysed by nextpnr and needs its own budget. The out-of-context runs drive rd_en from a port, so a reader that builds rd_en from its own state adds that logic to the read-side path. Only seeds 1 and 2 were run.

The script's checks were each seen to fail on a spoiled copy of the tree: an asynchronous FIFO read gave "frame FIFO in 0 block RAMs and 416 LUT RAMs: FAIL", a 200 MHz read clock gave "161.03 MHz (FAIL at 200.00 MHz)", a pin placed on a site that does not exist gave "nextpnr did not finish for io_check: FAIL", and the old DELAYG default gave "receive pin delays set on 0 pins, not 5: FAIL".
