// Masks, downscaling and control counter

module l0tp_masks
  import l0tp_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_fresh_early,
  input  logic                      in_valid,
  // whether each reference has a live entry
  input  logic [NUM_STREAMS-1:0]    own_found,
  // found bit and ID of every lane result once per four masks,
  // [reference][stream][quad], the reference's own entry on the diagonal
  input  logic [NUM_STREAMS-1:0][NUM_STREAMS-1:0][NUM_MASKS/4-1:0][16:0] copies,
  input  mask_cfg_t [NUM_MASKS-1:0] masks,
  input  logic [2:0]                control_stream,
  input  logic [15:0]               control_factor,
  output logic [NUM_MASKS-1:0]      fired,
  output logic [NUM_MASKS-1:0]      triggered,
  output logic                      control_live,
  output logic                      control_pass
);

  localparam bit ANY_REFERENCE = VARIANT != 0;

  // Each stage loads its part of the configuration when the first entry of a
  // window strobed after SOB reaches it, so that windows already in flight
  // finish with the old masks and counters.
  logic valid_a, valid_b, fresh_a, fresh_b, fresh_c;

  always_ff @(posedge clk)
    if (rst) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      fresh_a <= 1'b0;
      fresh_b <= 1'b0;
      fresh_c <= 1'b0;
    end else begin
      valid_a <= in_valid;
      valid_b <= valid_a;
      fresh_a <= in_fresh_early;
      fresh_b <= fresh_a;
      fresh_c <= fresh_b;
    end

  // pick the control stream's own entry
  logic [NUM_STREAMS-1:0] control_selected;
  logic                   control_a, control_b, control_c;
  logic [15:0]            control_limit, control_count;

  always_ff @(posedge clk)
    if (rst || in_fresh_early)
      for (int r = 0; r < NUM_STREAMS; r++)
        control_selected[r] <= control_stream == 3'(r);

  always_ff @(posedge clk)
    if (rst || fresh_c)
      control_limit <= control_factor - 16'd1;

  always_ff @(posedge clk) begin
    control_a <= |(control_selected & own_found);
    control_b <= control_a;
  end

  always_ff @(posedge clk)
    if (rst) control_c <= 1'b0;
    else     control_c <= valid_b & control_b;

  // Test every stream's conditions beside that stream's lanes: each stream
  // part keeps its own copy of the masks' reference choices and conditions,
  // so that only one bit per mask and stream leaves it.
  logic holds [NUM_MASKS][NUM_STREAMS];

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : stream_part
    for (genvar q = 0; q < NUM_MASKS / 4; q++) begin : quad

      // Give every four masks of a stream their own copy of the fresh mark.
      // One shared enable for the condition registers of all masks took
      // 7.5 ns of routing (router2).
      logic fresh_conditions;

      (* keep *)
      always_ff @(posedge clk)
        fresh_conditions <= !rst && in_fresh_early;

      for (genvar k = 0; k < 4; k++) begin : mask
        localparam int M = 4 * q + k;

        // decode the reference, a copy of the mask's own kept apart in synthesis
        logic [NUM_STREAMS-1:0] selected;

        (* keep *)
        always_ff @(posedge clk)
          if (rst || in_fresh_early)
            for (int r = 0; r < NUM_STREAMS; r++)
              selected[r] <= ANY_REFERENCE ? masks[M].reference == 3'(r) : r == 0;

        // pick the reference's result
        logic [NUM_STREAMS-1:0]     found_of;
        logic [NUM_STREAMS:0][15:0] id_of;
        logic                       pick_found;
        logic [15:0]                pick_id;

        assign id_of[0] = '0;
        for (genvar r = 0; r < NUM_STREAMS; r++) begin : reference
          assign found_of[r] = selected[r] & copies[r][j][q][16];
          assign id_of[r + 1] = id_of[r] | (selected[r] ? copies[r][j][q][15:0] : 16'd0);
        end

        always_ff @(posedge clk) begin
          pick_found <= |found_of;
          pick_id    <= id_of[NUM_STREAMS];
        end

        // keep the conditions
        logic [1:0]  presence;
        logic [15:0] require, forbid;

        always_ff @(posedge clk)
          if (rst || fresh_conditions) begin
            presence <= masks[M].presence[j];
            require  <= masks[M].require[j];
            forbid   <= masks[M].forbid[j];
          end

        // test the presence condition
        logic match, holds_now;

        assign match = pick_found && (pick_id & require) == require
                       && (pick_id & forbid) == 16'd0;
        assign holds_now = presence == PRESENCE_REQUIRED ? match
                         : presence == PRESENCE_VETOED   ? !pick_found
                         : 1'b1;

        always_ff @(posedge clk)
          holds[M][j] <= holds_now;
      end
    end
  end

  for (genvar m = 0; m < NUM_MASKS; m++) begin : mask

    // decode the reference for the mask's own entry
    logic [NUM_STREAMS-1:0] selected;
    logic                   live_a, live_b, enable;

    (* keep *)
    always_ff @(posedge clk)
      if (rst || in_fresh_early)
        for (int r = 0; r < NUM_STREAMS; r++)
          selected[r] <= ANY_REFERENCE ? masks[m].reference == 3'(r) : r == 0;

    // the enable joins a stage later, with the conditions
    logic fresh_enable;

    (* keep *)
    always_ff @(posedge clk)
      fresh_enable <= !rst && in_fresh_early;

    always_ff @(posedge clk)
      if (rst || fresh_enable)
        enable <= masks[m].enable;

    always_ff @(posedge clk) begin
      live_a <= |(selected & own_found);
      live_b <= live_a & enable;
    end

    logic [NUM_STREAMS-1:0] holds_all;

    for (genvar j = 0; j < NUM_STREAMS; j++) begin : gather
      assign holds_all[j] = holds[m][j];
    end

    // combine the conditions
    logic fire_c;

    always_ff @(posedge clk)
      if (rst) fire_c <= 1'b0;
      else     fire_c <= valid_b & live_b & (&holds_all);

    // downscale every firing
    logic [15:0] limit, count;

    always_ff @(posedge clk)
      if (rst || fresh_c)
        limit <= masks[m].factor - 16'd1;

    always_ff @(posedge clk)
      if (rst) begin
        fired[m]     <= 1'b0;
        triggered[m] <= 1'b0;
      end else begin
        fired[m]     <= fire_c;
        triggered[m] <= fire_c && count == limit;
      end

    // Clear while the fresh entry waits one stage ahead. A firing in that
    // cycle belongs to the old burst, so dropping its increment is correct.
    always_ff @(posedge clk)
      if (rst || fresh_c)
        count <= '0;
      else if (fire_c)
        count <= count == limit ? 16'd0 : count + 16'd1;
  end

  // downscale the control stream
  always_ff @(posedge clk)
    if (rst) begin
      control_live <= 1'b0;
      control_pass <= 1'b0;
    end else begin
      control_live <= control_c;
      control_pass <= control_c && control_count == control_limit;
    end

  always_ff @(posedge clk)
    if (rst || fresh_c)
      control_count <= '0;
    else if (control_c)
      control_count <= control_count == control_limit ? 16'd0 : control_count + 16'd1;

endmodule
