// Coincidence search lane

module l0tp_lane
  import l0tp_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                    clk,
  input  logic                    reference_live,
  input  logic [7:0]              reference_fine,
  input  window_t                 window,
  input  window_t                 window_late,
  input  logic [7:0]              half_window,
  output lane_result_t            result,
  // found bit and ID again, for the masks
  output logic [COPIES-1:0][16:0] copies
);

  // Entry k is window[k / 2][k % 2], slot offset k / 2 - 1. The store keeps
  // each slot in fine-time order, so the live entries are sorted by d and
  // the nearest one lies next to the sign change. Only the last negative and
  // the first non-negative entry are compared.
  localparam int ENTRIES = 6;

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int s = 0; s < 3; s++)
      if (window[s][0].live && window[s][1].live && window[s][1].fine < window[s][0].fine)
        $error("slot entries out of fine-time order");
`endif

  logic [ENTRIES-1:0]      negative_a, positive_a;
  logic [ENTRIES-1:0][8:0] magnitude_a;

  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic       live, negative, shadowed;
    logic [8:0] magnitude;
    logic [7:0] fine;

    assign fine = window[k / 2][k % 2].fine;
    assign live = window[k / 2][k % 2].live & reference_live;

    // take |d| and the sign of d for the slot offset
    if (k / 2 == 0) begin : earlier_slot
      assign magnitude = {1'b1, reference_fine} - {1'b0, fine};
      assign negative  = 1'b1;
    end else if (k / 2 == 1) begin : centre_slot
      logic [7:0] up, down;
      logic       borrow;

      assign {borrow, up} = {1'b0, fine} - {1'b0, reference_fine};
      assign down         = reference_fine - fine;
      assign magnitude    = {1'b0, borrow ? down : up};
      assign negative     = borrow;
    end else begin : later_slot
      assign magnitude = {1'b1, fine} - {1'b0, reference_fine};
      assign negative  = 1'b0;
    end

    // hide entry 1 behind an equal entry 0, the lower entry wins a tie
    if (k % 2 == 1) begin : second
      assign shadowed = window[k / 2][0].live && window[k / 2][0].fine == fine;
    end else begin : first
      assign shadowed = 1'b0;
    end

    always_ff @(posedge clk) begin
      magnitude_a[k] <= magnitude;
      negative_a[k]  <= live & negative & ~shadowed;
      positive_a[k]  <= live & ~negative;
    end
  end

  // find the last negative and the first non-negative entry
  logic [ENTRIES-1:0] last_negative, first_positive;
  logic [8:0]         negative_magnitude, positive_magnitude;

  logic [ENTRIES:0][8:0] negative_sum, positive_sum;

  assign negative_sum[0] = '0;
  assign positive_sum[0] = '0;

  for (genvar k = 0; k < ENTRIES; k++) begin : nearest
    assign last_negative[k]  = negative_a[k] && (negative_a >> (k + 1)) == '0;
    assign first_positive[k] = positive_a[k] && (positive_a << (ENTRIES - k)) == '0;
    assign negative_sum[k + 1] = negative_sum[k] | (last_negative[k] ? magnitude_a[k] : 9'd0);
    assign positive_sum[k + 1] = positive_sum[k] | (first_positive[k] ? magnitude_a[k] : 9'd0);
  end

  assign negative_magnitude = negative_sum[ENTRIES];
  assign positive_magnitude = positive_sum[ENTRIES];

  // test both against the half-window and against each other
  logic [ENTRIES-1:0] negative_b, positive_b;
  logic [8:0]         negative_magnitude_b, positive_magnitude_b;
  logic               negative_inside_b, positive_inside_b, negative_closer_b;

  always_ff @(posedge clk) begin
    negative_b           <= last_negative;
    positive_b           <= first_positive;
    negative_magnitude_b <= negative_magnitude;
    positive_magnitude_b <= positive_magnitude;
    negative_inside_b    <= |negative_a && negative_magnitude <= {1'b0, half_window};
    positive_inside_b    <= |positive_a && positive_magnitude <= {1'b0, half_window};
    negative_closer_b    <= negative_magnitude <= positive_magnitude;
  end

  // prefer the negative side on equal |d|
  logic               take_negative;
  logic [ENTRIES-1:0] best;
  logic [ENTRIES:0][23:0] pick;

  assign take_negative = negative_inside_b && (!positive_inside_b || negative_closer_b);
  assign best = take_negative ? negative_b : positive_inside_b ? positive_b : '0;

  assign pick[0] = '0;
  for (genvar k = 0; k < ENTRIES; k++) begin : gather
    assign pick[k + 1] = pick[k] | (best[k] ? {window_late[k / 2][k % 2].fine,
                                                window_late[k / 2][k % 2].id} : 24'd0);
  end

  // Give every four masks their own copy of the found bit and ID, kept
  // apart in synthesis, so that no result bit has to reach all sixteen.
  for (genvar q = 0; q < COPIES; q++) begin : copy
    (* keep *)
    always_ff @(posedge clk)
      copies[q] <= {negative_inside_b | positive_inside_b, pick[ENTRIES][15:0]};
  end

  always_ff @(posedge clk) begin
    result.found <= negative_inside_b | positive_inside_b;
    result.fine  <= pick[ENTRIES][23:16];
    result.id    <= pick[ENTRIES][15:0];
    result.diff  <= take_negative ? -{1'b0, negative_magnitude_b}
                  : positive_inside_b ? {1'b0, positive_magnitude_b} : 10'd0;
  end

endmodule
