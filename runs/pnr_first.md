# First full-size place and route, variant A

The joined netlist of variant A (shell synthesized once with the core as a
black box, core with VARIANT = 0) was placed and routed at full size with
nextpnr-ecp5 0.11 on the real pins of `flow/l0tp.lpf`, seed 1,
`--placer static --timing-allow-fail`. Variant B was not routed in this run.

## Router

The first run used the default router. After 1,765 s of routing it still
had about 160,000 arcs to route and the count had stopped falling, so it was
stopped.

    Info:      74000 |    31917      42082 |  617   383 |    160255|     110.94    1765.24|

The same placement routed with `--router router2` converged in 72
iterations:

    Info:     iter=72 wires=733768 overused=0 overuse=0 archfail=0
    Info: Router2 time 333.14s

The flow now uses router2 for every full-size run.

| Router | Placement | Routing | Result |
|---|---|---|---|
| default | 535 s (static, then annealing) | stopped at 1,765 s | 160,255 arcs left |
| router2 | 535 s | 333 s | routed |

## Utilisation

    Info:           TRELLIS_IO:     130/    365    35%
    Info:               DP16KD:     106/    208    50%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_FF:   38863/  83640    46%
    Info:         TRELLIS_COMB:   29796/  83640    35%

## Timing after routing

| Clock | Target | Achieved |
|---|---|---|
| core_clk | 80 MHz | 66.65 MHz |
| local_clk | 125 MHz | 62.71 MHz |
| ttc_clk | 40 MHz | 88.93 MHz |
| rx_clk 0 to 6 | 125 MHz | 112.6, 116.0, 137.9, 140.0, 113.7, 137.1, 124.7 MHz |

Timing is not met. Hold was not reported by this nextpnr; the log has no
hold section, so hold is unchecked.

## Causes

The two slowest clocks fail on the load enable of a wide configuration
register, not on logic depth:

    Info:    routing  8.06  15.00 Net u_timebase.sob_take (91,41) -> (23,78)
    Info:                          Sink u_timebase.cfg_TRELLIS_FF_Q_2198.CE

The time base holds the 3,328-bit active configuration and loads it on one
enable at an accepted SOB, and the control block's committed copy in
local_clk has the same shape (`u_control.config_q2` to
`u_control.u_config.image`, 15.95 ns in three steps). Out of context both
units met their clocks because the flip-flops sat together; in the full
device they spread across the die.

The receive clocks fail on the fan-out of each port's frame FIFO reset
(`g_frame_fifo[0].u_fifo.wr_domain_rst` to the MAC's ARP registers,
8.88 ns in three steps).

## Next

- Load the configuration over several cycles from a replicated, registered
  enable, or keep one copy in the core and drive the shell's few fields from
  it. The SOB leaves time for this, because the core needs the new
  configuration only one tick later.
- Replicate the receive-side reset per group of flip-flops.
- Route variant B, then run seeds 1 to 4 of both.

## Second run of A, first run of B

Both variants were run again through `make ci-bit-A ci-bit-B` after the
variant core and the trigger-path fixes were integrated (shell netlist
folder `shell-3bfd4e920fb6`), seed 1, router2.

| | A | B |
|---|---|---|
| TRELLIS_COMB | 29,499 (35 %) | 42,856 (51 %) |
| TRELLIS_FF | 35,742 | 40,214 |
| DP16KD | 106 | 106 |
| Router2 | 465 s, routed | stopped after 21 iterations with 6,098 overused wires, rising since iteration 15 (5,260) |
| core_clk | 63.17 MHz | 53.4 MHz (placement estimate) |
| local_clk | 64.32 MHz | 94.9 MHz (placement estimate) |
| rx_clk, slowest | 105.3 MHz (port 0) | 96.7 MHz (port 1, placement estimate) |
| ttc_clk | 95.11 MHz | 113.1 MHz (placement estimate) |

The A run packed with ecppack (1.1 MB compressed bitstream, not kept). Its
placement picture is `placement_A.png`: red is the variant core, blue the
stores, yellow the receive side, brown the transmit side, purple the trigger
path, green the control block and scalers, cyan the time base. With no
floorplan yet the core is spread through the shell, and the control block's
configuration and scaler registers cover most of the die, which is where
the long load-enable nets of the first run come from.

B did not route. Its overuse fell to about 5,300 wires by iteration 15 and
then grew again, so the run was stopped; B fills 51 % of the logic against
A's 35 %, with the same spread-out shell around it. Fixing the configuration
fan-out, which also takes routing resources across the die, and placing the
B core in a region of its own are the next steps before it is run again.

## CI run of commit 550fa05

`.ci/run` from a clean clone with an empty HOME passed in 1,529 s. Its
variant A run (seed 1, `--timing-allow-fail`) placed in 630 s and routed in
287 s:

    $glbnet$core_clk       63.44 MHz  target   80.00  FAIL
    $glbnet$local_clk      95.67 MHz  target  125.00  FAIL
    $glbnet$phy_rxc[0]    105.22 MHz  target  125.00  FAIL
    $glbnet$ttc_clk        93.99 MHz  target   40.00  PASS
    TRELLIS_COMB 29951, TRELLIS_FF 36151, DP16KD 106

Three receive clocks (ports 0, 2 and 6) miss 125 MHz in this run.
