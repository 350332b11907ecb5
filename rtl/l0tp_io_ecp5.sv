// ECP5 I/O cells and PLLs

`ifdef L0TP_ECP5

// Declare the device primitives as black boxes. Only the ports and
// parameters used below are listed, and synth_ecp5 replaces each with the
// cell from its own library.

// Default DEL_VALUE to a DELAYn name, because nextpnr lets any number
// override the tap count of DEL_MODE.
(* blackbox *)
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = "DELAY0"
) (
  input  A,
  output Z
);
endmodule

(* blackbox *)
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter STDBY_ENABLE     = "DISABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  output CLKOP,
  output CLKOS,
  output LOCK
);
endmodule

`endif

// DDR input with delay on the pad
module l0tp_ddr_in #(
  // the delay exists only in the device cell, the model samples the pad
  /* verilator lint_off UNUSEDPARAM */
  parameter        DELAY_MODE = "SCLK_ZEROHOLD",
  parameter int    DELAY_TAPS = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic pad,
  input  logic clk,
  output logic q_rise,
  output logic q_fall
);
`ifdef L0TP_ECP5
  logic delayed;

  if (DELAY_MODE == "USER_DEFINED") begin : g_taps
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) u_delay (
      .A(pad), .Z(delayed));
  end else begin : g_mode
    DELAYG #(.DEL_MODE(DELAY_MODE)) u_delay (
      .A(pad), .Z(delayed));
  end

  IDDRX1F u_iddr (
    .D(delayed), .SCLK(clk), .RST(1'b0), .Q0(q_rise), .Q1(q_fall));
`else
  logic rise_sample, fall_sample;

  // sample both edges, hand the pair over on the next rising edge
  always_ff @(posedge clk) rise_sample <= pad;
  always_ff @(negedge clk) fall_sample <= pad;

  always_ff @(posedge clk) begin
    q_rise <= rise_sample;
    q_fall <= fall_sample;
  end
`endif
endmodule

// DDR output, d_rise in the high half of the clock
module l0tp_ddr_out (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic pad
);
`ifdef L0TP_ECP5
  ODDRX1F u_oddr (
    .SCLK(clk), .RST(1'b0), .D0(d_rise), .D1(d_fall), .Q(pad));
`else
  logic rise_hold, fall_hold;

  always_ff @(posedge clk) begin
    rise_hold <= d_rise;
    fall_hold <= d_fall;
  end

  // select by clock level, which the device does in the output cell
  assign pad = clk ? rise_hold : fall_hold;
`endif
endmodule

// Output launched on the falling edge of its clock. q is a register on the
// rising edge and d the value that it takes at the next rising edge. The pad
// shows each value of q from the falling edge after the register takes it
// to the next falling edge. In the device an ODDRX1F cell takes both at the
// rising edge and shows d in the low half of the clock and q in the high
// half.
module l0tp_falling_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] q,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);
`ifdef L0TP_ECP5
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F u_oddr (
      .SCLK(clk), .RST(1'b0), .D0(q[i]), .D1(d[i]), .Q(pad[i]));
  end
`else
  // the register again, half a tick later
  always_ff @(negedge clk) pad <= q;

  logic unused;
  assign unused = ^d;
`endif
endmodule

// TTC PLL: 40 MHz in, 80 MHz core_clk and 40 MHz ttc_clk out
module l0tp_pll_ttc (
  input  logic clk_in,
  output logic core_clk,
  output logic ttc_clk,
  output logic lock,
  input  logic sim_core_clk,
  input  logic sim_ttc_clk,
  input  logic sim_lock
);
`ifdef L0TP_ECP5
  // VCO 560 MHz: 40 MHz x 14, CLKOP / 7 and CLKOS / 14. The loop feeds
  // back from CLKOS, so that the rising edge of ttc_clk follows the rising
  // edge of TTC_CLK whatever the phase of CLKOP against CLKOS; core_clk's
  // phase to both is not used (every crossing between core_clk and ttc_clk
  // is synchronized).
  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "80" *)
  (* FREQUENCY_PIN_CLKOS = "40" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOS"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(7),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(14),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0)
  ) u_pll (
    .CLKI(clk_in),
    .CLKFB(ttc_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .CLKOP(core_clk),
    .CLKOS(ttc_clk),
    .LOCK(lock)
  );

  logic unused;
  assign unused = sim_core_clk ^ sim_ttc_clk ^ sim_lock;
`else
  // take the testbench clocks in place of the PLL
  assign core_clk = sim_core_clk;
  assign ttc_clk  = sim_ttc_clk;
  assign lock     = sim_lock;

  logic unused;
  assign unused = clk_in;
`endif
endmodule

// Local PLL: 25 MHz oscillator in, 125 MHz local_clk out
module l0tp_pll_local (
  input  logic clk_in,
  output logic local_clk,
  output logic lock,
  input  logic sim_local_clk,
  input  logic sim_lock
);
`ifdef L0TP_ECP5
  // VCO 625 MHz: 25 MHz x 5 x 5, CLKOP / 5
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0)
  ) u_pll (
    .CLKI(clk_in),
    .CLKFB(local_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .CLKOP(local_clk),
    .CLKOS(),
    .LOCK(lock)
  );

  logic unused;
  assign unused = sim_local_clk ^ sim_lock;
`else
  assign local_clk = sim_local_clk;
  assign lock      = sim_lock;

  logic unused;
  assign unused = clk_in;
`endif
endmodule
