// Hold test with a clock delayed in fabric

(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule

module hold_related #(
  parameter int DELAY_LUTS   = 8,
  parameter bit LATE_CAPTURE = 1
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [DELAY_LUTS:0] tap;
  logic                launch_clk, capture_clk;
  logic [1:0]          launch, capture;

  // delay the clock through buffer LUTs
  assign tap[0] = clk;
  for (genvar i = 0; i < DELAY_LUTS; i++) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
  end

  assign launch_clk  = LATE_CAPTURE ? clk : tap[DELAY_LUTS];
  assign capture_clk = LATE_CAPTURE ? tap[DELAY_LUTS] : clk;

  // two stages in each domain, so both have interior paths
  always_ff @(posedge launch_clk) launch <= {launch[0], data_in};
  always_ff @(posedge capture_clk) capture <= {capture[0], launch[1]};

  assign data_out = capture[1];

endmodule
