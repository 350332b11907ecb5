// Hold test shift register

module hold_shift #(
  parameter int STAGES = 512
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) stage <= {stage[STAGES-2:0], data_in};

  assign data_out = stage[STAGES-1];

endmodule
