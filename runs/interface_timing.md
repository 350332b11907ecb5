# Interface timing from routed figures

Runs of 2026-12-23. The interface budgets of the clock and reset plan
carried the offset of ttc_clk against TTC_CLK as ±3 ns assumed, the TTC
output and input routes and the RGMII transmit skew as open until routed,
and MDC at the clause 22 limit.

## Cause and fix

The TTC PLL fed back from CLKOP (80 MHz) through a divider of 2. The phase
of ttc_clk (CLKOS, 40 MHz) against TTC_CLK then depended on how the two
output dividers of ratio 7 and 14 count the same coarse phase setting, and
on which CLKOP edge the divided feedback compared, neither of which any
source on this machine gives; the two conventions in use put ttc_clk either
in phase with TTC_CLK or half a period away. The TTC outputs left fabric
flip-flops on the rising edge, so their hold margin at the TTC system was
the route from the flip-flop to the pad, which the placer sets anew for
each seed.

Commit e93c15b feeds the PLL back from CLKOS, so the loop holds ttc_clk in
phase with TTC_CLK, and launches TRIG_VALID and TRIG_DATA from ODDRX1F cells
that show each value from the falling edge (`l0tp_falling_out`). The TTC
system samples the same values on the same edges as before; the trigger
path unit bench and all 78 case runs pass on the change. MDC is local_clk
divided by 52 (the control block already set it; the MDIO master's default,
the documents and both MDIO benches now agree).

`flow/io_timing.py` loads a routed run into nextpnr for the delay of every
net on an interface path, adds the cell delays of the Trellis timing data
for speed grade 8 and checks the budgets. `make full` runs it on every run.

## Results

B seed 1 of commit 3627e3a (run folder
`B-s1-5e4a86c3b607-75500960c301-5d15864705c4`):

    io_timing: ttc_clk: PLL feedback from CLKOS, TTC_CLK pad 0.921-0.970, pad to CLKI 0.250, CLKOS to CLKFB 0.696, CLKOS to global buffer 0.150 ns; offset at the global network 0.625 to 0.674 ns before the global network delay
    io_timing:   ttc_trig_valid        2.658- 3.036  15.483- 16.510   2.490  12.483
    io_timing:   worst setup margin 2.49 ns (ttc_trig_valid), met
    io_timing:   worst hold margin 12.48 ns (ttc_trig_valid), met
    io_timing:   ttc_sob  to ttc_sob_TRELLIS_FF_DI.M: t_in 4.321-4.370 ns, setup margin 5.45 ns, hold margin 12.62 ns
    io_timing:   port 0: RXC pad 0.826-0.876, pad to global buffer 0.250 ns; device setup at the pin 0.552 ns, margin 0.45 ns; hold margin 1.00 ns
    io_timing:   port 0: clock-to-pin 2.575-2.609 ns, skew +0.000 to +0.000 ns
    io_timing: PASS

| Budget | Before | After (B seed 1 of 3627e3a) |
|---|---|---|
| ttc_clk at the flip-flop against TTC_CLK | ±3.0 ns assumed, phase convention unknown | 0.63 to 0.67 ns ± 0.3 ns plus the global network |
| TTC output setup margin | not read | 2.49 ns (required 1.0) |
| TTC output hold margin | not read, "the side to watch" | 12.48 ns (required 1.0) |
| TTC input margins | not read | 5.45 ns setup, 12.46 ns hold |
| RGMII transmit skew in a port | ±0.3 ns assumed | 0.000 ns in the timing data |
| MDC with the oscillator 100 ppm fast | 2.50025 MHz | 2.4042 MHz |

The figures of every run of the final `make full` are in the clock and
reset plan, section Routed interface figures.

## Failures seen

- On the routed run of 24089f7 (CLKOP feedback, fabric outputs) the check
  fails: `FAIL: the TTC PLL feeds back from CLKOP on net core_clk, not from
  CLKOS (ttc_clk)`.
- Its first run on 3627e3a failed with `ttc_trig_valid is not launched from
  an output cell`: the TTC pins lie in a top bank, whose I/O logic is
  SIOLOGIC, which the check did not take. It now takes both types, which
  the timing data time alike.
- With the receiver setup set to 8.0 ns
  (`--budget ttc_out_rx_setup=8.0`) on the same run:
  `FAIL: TTC output setup, ttc_trig_valid: margin -0.51 ns, at least 1.0 ns
  required`.
- `tests/flow/test_io_timing.py` fails a tighter receiver setup, an output
  from a fabric flip-flop, CLKOP feedback and an unrouted input net on a
  small design written by the test.

## Not checked

The timing data give the global clock network no delay and have no figure
for the PLL's static phase offset (taken as ±0.3 ns, assumed) or for a
DELAYG tap; the RGMII receive margins assume that SCLK_ZEROHOLD's 59 taps
cancel the clock path, as the mode is meant to. The global network's
insertion delay shrinks the TTC output setup margin by its own amount, so
the 2.49 ns hold for an insertion delay up to about 1.5 ns. None of these
was measured on hardware.
