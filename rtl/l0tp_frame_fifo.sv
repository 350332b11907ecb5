// Frame FIFO with commit

module l0tp_frame_fifo #(
  parameter int DEPTH_WORDS = 512,
  parameter int ROOM_WORDS  = 1
) (
  // write side
  input  logic        wr_clk,
  input  logic        wr_domain_rst,
  input  logic [47:0] wr_data,
  input  logic        wr_en,
  input  logic        wr_last,
  input  logic        commit,
  // the C++ model renames this symbol, so the interface name stays
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        wr_ready,
  output logic        wr_full,
  output logic        wr_room,

  // read side
  input  logic        rd_clk,
  input  logic        rd_domain_rst,
  output logic        rd_valid,
  output logic [47:0] rd_data,
  output logic        rd_last,
  input  logic        rd_en
);
  localparam int ADDR_BITS = $clog2(DEPTH_WORDS);

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Gray to binary in two halves: the upper half of the bits first, with
  // the lower half passed on as they are, then the lower half from the
  // upper half's last bit. The write side converts the free pointer in two
  // register steps: as one step, ABC mapped the conversion to a chain of
  // eight LUTs, which missed 125 MHz on the write side of port 2
  // (runs/full_closure.md). The free space then shows one cycle later,
  // which only holds back writes. The read side keeps one step, so that
  // committed words reach the reader in the same cycle as before.
  localparam int SPLIT = (ADDR_BITS + 1) / 2;

  function automatic pointer_t from_gray_upper(pointer_t value);
    pointer_t result = value;
    for (int i = ADDR_BITS - 1; i >= SPLIT; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  function automatic pointer_t from_gray_lower(pointer_t value);
    pointer_t result = value;
    for (int i = SPLIT - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // reset both sides together, each released in its own clock
  logic any_rst, wr_rst, rd_rst;
  assign any_rst = wr_domain_rst | rd_domain_rst;

  l0tp_reset_sync u_wr_rst (.clk(wr_clk), .rst_in(any_rst), .rst_out(wr_rst));
  l0tp_reset_sync u_rd_rst (.clk(rd_clk), .rst_in(any_rst), .rst_out(rd_rst));

  // transfer only once the other side has left reset
  logic rd_alive_at_wr, wr_alive_at_rd;
  l0tp_sync u_wr_alive (.clk(wr_clk), .rst(wr_rst), .d(~rd_rst), .q(rd_alive_at_wr));
  l0tp_sync u_rd_alive (.clk(rd_clk), .rst(rd_rst), .d(~wr_rst), .q(wr_alive_at_rd));
  assign wr_ready = rd_alive_at_wr;

  logic [48:0] mem [DEPTH_WORDS];

  // write side state
  pointer_t wr_ptr, wr_ptr_next, frame_start, freed_at_wr, freed_gray_at_wr;
  pointer_t published, published_gray;
  pointer_t freed_gray, used;
  logic     write_word, frame_open;

  // Full is registered and so one cycle late. It is raised at 511 words in
  // use, which leaves room for the one write it can miss.
  assign used       = wr_ptr - freed_at_wr;
  assign write_word = wr_en && wr_ready && !wr_full;
  assign frame_open = (wr_ptr != frame_start) || write_word;

  always_ff @(posedge wr_clk)
    if (write_word) mem[wr_ptr[ADDR_BITS-1:0]] <= {wr_last, wr_data};

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr      <= '0;
      wr_ptr_next <= pointer_t'(1);
      frame_start <= '0;
      wr_full     <= 1'b1;
      wr_room     <= 1'b0;
    end else begin
      wr_full <= used >= pointer_t'(DEPTH_WORDS - 1);
      wr_room <= used <= pointer_t'(DEPTH_WORDS - ROOM_WORDS);

      if (wr_ready) begin
        if (abort) begin
          wr_ptr      <= frame_start;
          wr_ptr_next <= frame_start + 1'b1;
        end else begin
          if (write_word) begin
            wr_ptr      <= wr_ptr_next;
            wr_ptr_next <= wr_ptr_next + 1'b1;
          end

          if (commit && frame_open) frame_start <= write_word ? wr_ptr_next : wr_ptr;
        end
      end
    end

  // Publish committed words one per cycle, so that the Gray-coded pointer
  // never moves by more than one step between two samples of the reader.
  // The reader then decides a fetch from this pointer alone, not from the
  // last flag at the block RAM output.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      published      <= '0;
      published_gray <= '0;
    end else if (published != frame_start) begin
      published      <= published + 1'b1;
      published_gray <= to_gray(published + 1'b1);
    end

  // free space comes back as the read pointer
  l0tp_sync #(.WIDTH(ADDR_BITS + 1)) u_freed (
    .clk(wr_clk), .rst(wr_rst), .d(freed_gray), .q(freed_gray_at_wr));

  pointer_t freed_half_at_wr;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      freed_half_at_wr <= '0;
      freed_at_wr      <= '0;
    end else begin
      freed_half_at_wr <= from_gray_upper(freed_gray_at_wr);
      freed_at_wr      <= from_gray_lower(freed_half_at_wr);
    end

  // read side state
  pointer_t published_gray_at_rd, committed, rd_addr, freed;
  logic     head_valid, take, fetch;
  logic [48:0] head;

  l0tp_sync #(.WIDTH(ADDR_BITS + 1)) u_published (
    .clk(rd_clk), .rst(rd_rst), .d(published_gray), .q(published_gray_at_rd));

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) committed <= '0;
    else        committed <= from_gray_lower(from_gray_upper(published_gray_at_rd));

  // The block RAM output register holds the head word, which moves on into
  // the output register whenever that is empty or being read.
  logic        out_valid;
  logic [48:0] out_word;

  assign take  = head_valid && (!out_valid || rd_en);
  assign fetch = wr_alive_at_rd && rd_addr != committed && (!head_valid || take);

  always_ff @(posedge rd_clk)
    if (fetch) head <= mem[rd_addr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      head_valid <= 1'b0;
      rd_addr    <= '0;
      freed      <= '0;
      freed_gray <= '0;
    end else begin
      if (fetch) begin
        head_valid <= 1'b1;
        rd_addr    <= rd_addr + 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end

      if (take) begin
        freed      <= freed + 1'b1;
        freed_gray <= to_gray(freed + 1'b1);
      end
    end

  // Output register: the reader sees flip-flops, not the block RAM output,
  // whose clock-to-out and route to the reader took most of a core_clk cycle.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)                   out_valid <= 1'b0;
    else if (!out_valid || rd_en) out_valid <= head_valid;

  always_ff @(posedge rd_clk)
    if (take) out_word <= head;

  assign rd_valid = out_valid;
  assign rd_data  = out_word[47:0];
  assign rd_last  = out_word[48];
endmodule
