// Record crossing from core_clk to local_clk

module l0tp_farm_crossing #(
  parameter int FARM_SLOT_BITS = 5
) (
  // core side
  input  logic                     wr_clk,
  input  logic                     wr_domain_rst,
  input  logic                     write,
  input  logic [4:0]               write_index,
  input  logic [31:0]              write_word,
  input  logic                     commit,
  input  logic                     marker,
  input  logic                     first,
  output logic                     wr_full,
  output logic                     wr_ready,

  // local side
  input  logic                     rd_clk,
  input  logic                     rd_domain_rst,
  output logic                     rd_ready,
  output logic [FARM_SLOT_BITS:0]       rd_written,
  output logic [FARM_SLOT_BITS:0]       rd_pointer,
  input  logic                     rd_free,
  input  logic [FARM_SLOT_BITS+4:0]     read_address,
  output logic [31:0]              read_data,
  output logic [(1<<FARM_SLOT_BITS)-1:0] rd_marker,
  output logic [(1<<FARM_SLOT_BITS)-1:0] rd_first
);
  localparam int FARM_SLOTS = 1 << FARM_SLOT_BITS;

  function automatic logic [FARM_SLOT_BITS:0] to_gray(logic [FARM_SLOT_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [FARM_SLOT_BITS:0] from_gray(logic [FARM_SLOT_BITS:0] g);
    logic [FARM_SLOT_BITS:0] b;
    b[FARM_SLOT_BITS] = g[FARM_SLOT_BITS];
    for (int i = FARM_SLOT_BITS - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // reset both sides together
  logic any_rst, wr_rst, rd_rst;
  assign any_rst = wr_domain_rst | rd_domain_rst;

  l0tp_reset_sync u_wr_rst (.clk(wr_clk), .rst_in(any_rst), .rst_out(wr_rst));
  l0tp_reset_sync u_rd_rst (.clk(rd_clk), .rst_in(any_rst), .rst_out(rd_rst));

  l0tp_sync u_wr_alive (.clk(wr_clk), .rst(wr_rst), .d(~rd_rst), .q(wr_ready));
  l0tp_sync u_rd_alive (.clk(rd_clk), .rst(rd_rst), .d(~wr_rst), .q(rd_ready));

  // keep 32 words in each slot
  logic [31:0] mem [FARM_SLOTS * 32];
  logic [FARM_SLOT_BITS:0] wr_slot, wr_gray, rd_gray, rd_gray_at_wr, wr_gray_at_rd;

  always_ff @(posedge wr_clk)
    if (write) mem[{wr_slot[FARM_SLOT_BITS-1:0], write_index}] <= write_word;

  always_ff @(posedge rd_clk)
    read_data <= mem[read_address];

  // Test for a full ring on the gray codes, which differ exactly in their two
  // top bits when the write slot is a whole ring ahead, so that the builder's
  // take waits for one comparison rather than a conversion and a subtraction.
  localparam logic [FARM_SLOT_BITS:0] RING_AHEAD = {2'b11, (FARM_SLOT_BITS-1)'(0)};

  assign wr_full = !wr_ready || wr_gray == (rd_gray_at_wr ^ RING_AHEAD);

  // advance the write slot on commit, with the slot's marker and first-of-
  // burst flags
  logic [FARM_SLOTS-1:0] wr_marker, wr_first;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_slot   <= '0;
      wr_gray   <= '0;
      wr_marker <= '0;
      wr_first  <= '0;
    end else if (commit && !wr_full) begin
      wr_slot   <= wr_slot + 1'b1;
      wr_gray   <= to_gray(wr_slot + 1'b1);
      wr_marker[wr_slot[FARM_SLOT_BITS-1:0]] <= marker;
      wr_first[wr_slot[FARM_SLOT_BITS-1:0]]  <= first;
    end

  // Copy both kinds of flag into local_clk flip-flops, so that the slot
  // selection behind them is timed as a local_clk path and only a bare
  // flip-flop to flip-flop route crosses. A flag is written with the slot's
  // commit and read only once the slot count has passed the two
  // synchronizer stages, so the copy taken one local_clk cycle before that
  // read holds the written flag whenever the route is shorter than one
  // local_clk period (row Record words and marker flags of the routed
  // crossing check).
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_marker <= '0;
      rd_first  <= '0;
    end else begin
      rd_marker <= wr_marker;
      rd_first  <= wr_first;
    end

`ifndef SYNTHESIS
  // check that the copies hold the written flags of every slot that the
  // local side may read
  always @(posedge rd_clk)
    if (!rd_rst && rd_ready)
      for (int k = 0; k < FARM_SLOTS; k++) begin
        logic [FARM_SLOT_BITS:0] slot, held;
        slot = rd_pointer + (FARM_SLOT_BITS+1)'(k);
        held = rd_written - rd_pointer;
        if ((FARM_SLOT_BITS+1)'(k) < held &&
            (rd_marker[slot[FARM_SLOT_BITS-1:0]] != wr_marker[slot[FARM_SLOT_BITS-1:0]] ||
             rd_first[slot[FARM_SLOT_BITS-1:0]] != wr_first[slot[FARM_SLOT_BITS-1:0]]))
          $error("farm crossing: flags of slot %0d copied as %0d %0d, written %0d %0d", slot,
                 rd_marker[slot[FARM_SLOT_BITS-1:0]], rd_first[slot[FARM_SLOT_BITS-1:0]],
                 wr_marker[slot[FARM_SLOT_BITS-1:0]], wr_first[slot[FARM_SLOT_BITS-1:0]]);
      end
`endif

  l0tp_sync #(.WIDTH(FARM_SLOT_BITS + 1), .RESET_VALUE('0)) u_rd_ptr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  // free one slot at a time on the local side
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (rd_free && rd_ready) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray    <= to_gray(rd_pointer + 1'b1);
    end

`ifndef SYNTHESIS
  // check the full test against the distance of the slots
  bit full_reset;

  initial full_reset = 1'b0;

  always @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) full_reset <= 1'b1;

  always @(posedge wr_clk)
    if (!wr_rst && full_reset && wr_ready &&
        (wr_gray == (rd_gray_at_wr ^ RING_AHEAD)) !=
        ((wr_slot - from_gray(rd_gray_at_wr)) == (FARM_SLOT_BITS+1)'(FARM_SLOTS)))
      $error("farm crossing: full test differs at slot %0d", wr_slot);
`endif

  l0tp_sync #(.WIDTH(FARM_SLOT_BITS + 1), .RESET_VALUE('0)) u_wr_ptr (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_written = rd_ready ? from_gray(wr_gray_at_rd) : '0;
endmodule
