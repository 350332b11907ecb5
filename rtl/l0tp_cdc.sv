// Clock-domain crossing cells

// Two-stage level synchronizer
module l0tp_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* keep *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
endmodule

// Reset asserted at once, released after two edges of the destination clock
module l0tp_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  (* keep *) logic [1:0] stage;

  // Kept, so that synthesis does not merge the synchronizers of one clock
  // that share an input: each one is to sit next to the logic it resets.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= 2'b11;
    else        stage <= {stage[0], 1'b0};

  assign rst_out = stage[1];
endmodule

// Event crossing by toggle. Events must be at least three destination
// cycles apart, which every user of this cell guarantees by construction.
module l0tp_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic toggle;
  logic toggle_dst, toggle_last;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  l0tp_sync u_sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_dst));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) toggle_last <= 1'b0;
    else         toggle_last <= toggle_dst;

  assign dst_pulse = toggle_dst ^ toggle_last;
endmodule

// Quasi-static bus transfer with a request and acknowledge pair. The
// destination samples the bus only after the request has crossed, and the
// source holds it until the acknowledge returns, so no bit is sampled while
// it changes.
module l0tp_bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_strobe,
  output logic [WIDTH-1:0] dst_data
);
  logic [WIDTH-1:0] hold;
  logic req, ack_src, req_dst, req_dst_last;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      req  <= 1'b0;
      hold <= '0;
    end else if (src_load && !src_busy) begin
      req  <= ~req;
      hold <= src_data;
    end

  l0tp_sync u_ack (.clk(src_clk), .rst(src_rst), .d(req_dst), .q(ack_src));
  assign src_busy = req ^ ack_src;

  l0tp_sync u_req (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_dst));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      req_dst_last <= 1'b0;
      dst_data     <= '0;
    end else begin
      req_dst_last <= req_dst;
      if (req_dst ^ req_dst_last) dst_data <= hold;
    end

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_strobe <= 1'b0;
    else         dst_strobe <= req_dst ^ req_dst_last;
endmodule

// Gray-pointer FIFO between two clocks. Both sides are reset by the OR of
// the two domain resets, each released through its own synchronizer, so a
// pointer is never cleared on one side while the other still samples it.
module l0tp_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_domain_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_domain_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_ready
);
  localparam int DEPTH = 1 << DEPTH_BITS;

  logic any_rst;
  logic wr_rst, rd_rst;
  assign any_rst = wr_domain_rst | rd_domain_rst;

  l0tp_reset_sync u_wr_rst (.clk(wr_clk), .rst_in(any_rst), .rst_out(wr_rst));
  l0tp_reset_sync u_rd_rst (.clk(rd_clk), .rst_in(any_rst), .rst_out(rd_rst));

  // each side accepts a transfer only once the other has left reset
  logic rd_alive_at_wr, wr_alive_at_rd;
  l0tp_sync u_wr_alive (.clk(wr_clk), .rst(wr_rst), .d(~rd_rst), .q(rd_alive_at_wr));
  l0tp_sync u_rd_alive (.clk(rd_clk), .rst(rd_rst), .d(~wr_rst), .q(wr_alive_at_rd));
  assign wr_ready = rd_alive_at_wr;
  assign rd_ready = wr_alive_at_rd;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [DEPTH_BITS:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_BITS:0] rd_gray_at_wr, wr_gray_at_rd;

  function automatic logic [DEPTH_BITS:0] to_gray(logic [DEPTH_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  // write side
  logic [DEPTH_BITS:0] wr_bin_next;
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_full = !wr_ready ||
                   (wr_gray == {~rd_gray_at_wr[DEPTH_BITS:DEPTH_BITS-1],
                                rd_gray_at_wr[DEPTH_BITS-2:0]});

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_full) mem[wr_bin[DEPTH_BITS-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end

  l0tp_sync #(.WIDTH(DEPTH_BITS + 1)) u_rd_ptr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  // read side
  logic [DEPTH_BITS:0] rd_bin_next;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_empty = !rd_ready || (rd_gray == wr_gray_at_rd);
  assign rd_data = mem[rd_bin[DEPTH_BITS-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end

  l0tp_sync #(.WIDTH(DEPTH_BITS + 1)) u_wr_ptr (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));
endmodule
