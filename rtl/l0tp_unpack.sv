// L0TP primitive unpack

module l0tp_unpack
  import l0tp_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst,

  // SOB decision terms, each from a register
  input  logic        sob,
  input  logic        ttc_lost,
  input  logic        cfg_loaded,
  input  logic        sob_ready_run,
  input  logic        sob_ready_idle,
  input  logic        queue_ready,
  input  logic [15:0] offset,

  // time base registers, compared with the local copy in simulation
  input  logic        running,
  input  logic        sob_accepted,

  input  logic        rd_valid,
  input  logic [47:0] rd_data,
  input  logic        rd_last,
  output logic        rd_en,
  input  logic        rd_cut,

  output logic        out_valid,
  input  logic        out_ready,
  output primitive_t  out_prim,

  output logic        sequence_gap,
  output logic        primitive_received,
  output logic        primitive_null
);

  typedef enum logic [1:0] {
    HEADER0 = 2'd0,
    HEADER1 = 2'd1,
    BODY    = 2'd2
  } word_t;

  word_t       word;
  logic        frame_used;
  logic [31:0] base;
  logic [15:0] expected [16];
  logic [15:0] known;

  // header and primitive fields, big-endian from the high end
  logic [7:0]  board;
  logic [15:0] sequence_number;
  logic [31:0] base_time;
  logic [15:0] prim_offset;
  logic [7:0]  prim_fine;
  logic [15:0] prim_id;

  assign board           = rd_data[39:32];
  assign sequence_number = rd_data[31:16];
  assign base_time       = rd_data[31:0];
  assign prim_offset     = rd_data[47:32];
  assign prim_fine       = rd_data[31:24];
  assign prim_id         = rd_data[23:8];

  // release the reset beside the unpack and keep a copy of the time base
  logic unit_rst, running_local, sob_local;

  l0tp_reset_sync u_rst (.clk(clk), .rst_in(rst), .rst_out(unit_rst));

  /* verilator lint_off PINCONNECTEMPTY */
  l0tp_sob_copy u_sob (
    .clk(clk), .rst(unit_rst), .sob(sob), .ttc_lost(ttc_lost), .cfg_loaded(cfg_loaded),
    .sob_ready_run(sob_ready_run), .sob_ready_idle(sob_ready_idle), .queue_ready(queue_ready),
    .sob_take(), .sob_accepted(sob_local), .running(running_local));
  /* verilator lint_on PINCONNECTEMPTY */

  logic alive, forward, read;

  // hold a primitive word until the output register is free, and read
  // nothing before the first cycle after reset
  assign forward = frame_used && running_local;
  always_comb begin
    rd_en = 1'b0;
    if (rd_valid && alive)
      rd_en = !rd_cut && (word != BODY || !forward || !out_valid || out_ready);
  end
  assign read = rd_valid && rd_en;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      alive              <= 1'b0;
      word               <= HEADER0;
      frame_used         <= 1'b0;
      base               <= '0;
      known              <= '0;
      out_valid          <= 1'b0;
      out_prim           <= '0;
      sequence_gap       <= 1'b0;
      primitive_received <= 1'b0;
      primitive_null     <= 1'b0;
    end else begin
      alive              <= 1'b1;
      sequence_gap       <= 1'b0;
      primitive_received <= 1'b0;
      primitive_null     <= 1'b0;

      if (out_ready || !running_local)
        out_valid <= 1'b0;

      // forget the expected numbers at SOB
      if (sob_local)
        known <= '0;

      if (read) begin
        case (word)
          HEADER0: begin
            word       <= HEADER1;
            frame_used <= running_local;
            // check the sequence of boards 0 to 15
            if (running_local && board < 8'd16) begin
              if (known[board[3:0]] && !sob_local &&
                  sequence_number != expected[board[3:0]])
                sequence_gap <= 1'b1;
              known[board[3:0]] <= 1'b1;
            end
          end
          HEADER1: begin
            word <= BODY;
            base <= base_time + {{16{offset[15]}}, offset};
          end
          default: begin
            primitive_received <= 1'b1;
            if (forward && prim_id == '0)
              primitive_null <= 1'b1;
            else if (forward) begin
              out_valid     <= 1'b1;
              out_prim.t    <= base + {16'd0, prim_offset};
              out_prim.fine <= prim_fine;
              out_prim.id   <= prim_id;
            end
          end
        endcase
        if (rd_last)
          word <= HEADER0;
      end

      // A receive reset empties the FIFO under a frame being read, so the
      // rest of that frame is gone and the next word is a stream header.
      if (rd_cut)
        word <= HEADER0;
    end

  // keep the expected number of every board
  always_ff @(posedge clk)
    if (read && word == HEADER0 && running_local && board < 8'd16)
      expected[board[3:0]] <= sequence_number + 16'd1;

`ifndef SYNTHESIS
  // the local copy must follow the time base
  always @(posedge clk or posedge unit_rst)
    if (!unit_rst && {running_local, sob_local} !== {running, sob_accepted})
      $error("unpack %0d: local time base differs from the time base", STREAM);

  // flag a header of another stream, which the MAC should have dropped
  always @(posedge clk)
    if (read && word == HEADER0 && rd_data[47:40] != 8'(STREAM))
      $error("unpack %0d: header of stream %0d", STREAM, rd_data[47:40]);

`ifdef L0TP_TRACE
  // count primitives received since the last SOB, as the scaler does
  localparam logic [2:0] STREAM_ID = 3'(STREAM);
  logic [31:0] trace_received;

  initial trace_received = '0;

  always @(posedge clk)
    if (sob_accepted)
      trace_received <= '0;
    else if (primitive_received)
      trace_received <= trace_received + 32'd1;

  // print the count on the reset's own edge, as the store prints the reset
  logic trace_in_reset;

  initial trace_in_reset = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst) begin
      if (!trace_in_reset)
        $display("RECV %h %h", STREAM_ID, trace_received);
      trace_in_reset <= 1'b1;
    end else begin
      trace_in_reset <= 1'b0;
    end
`endif
`endif

endmodule
