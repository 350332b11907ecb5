// Configuration shadow, commit and transfer

module l0tp_control_config
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // register access, word index from REG_HORIZON
  input  logic        reg_rd_committed,
  input  logic [7:0]  reg_rd_word,
  input  logic        reg_wr,
  input  logic [7:0]  reg_wr_word,
  input  logic [31:0] reg_wr_data,

  // request buffer
  input  logic        buffer_wr,
  input  logic [5:0]  buffer_wr_addr,
  input  logic [31:0] buffer_wr_data,
  input  logic        buffer_rd,
  input  logic [5:0]  buffer_rd_addr,
  output logic [31:0] mem_q,

  // commit
  input  logic        commit,
  input  logic        clear_error,
  output logic        busy,
  output logic        config_error,
  output logic [15:0] error_address,
  output logic [31:0] commit_count,
  output logic        config_pending,

  // committed values that stay in local_clk
  output logic [47:0] farm_mac,
  output logic [31:0] farm_ip,
  output logic [15:0] farm_port,
  output logic [15:0] farm_flush,

  // core_clk
  input  logic        core_clk,
  input  logic        core_side_rst,
  input  logic        cfg_reload_request,
  input  logic        cfg_taken,
  output core_cfg_t   cfg_data,
  output logic        cfg_strobe,

  // ttc_clk
  input  logic        ttc_clk,
  input  logic        ttc_side_rst,
  output logic [31:0] ttc_max_age,
  output logic        ttc_max_age_strobe
);

  localparam int WORDS = 192;

  localparam int HORIZON_LAST = HORIZON_MAX;

  // number the registers of the block
  localparam int W_HORIZON      = 'h00;
  localparam int W_CONTROL_CFG  = 'h01;
  localparam int W_MERGE_WINDOW = 'h02;
  localparam int W_EOB_GRACE    = 'h03;
  localparam int W_TTC_MAX_AGE  = 'h04;
  localparam int W_FARM_FLUSH   = 'h05;
  localparam int W_STREAM_CFG   = 'h08;
  localparam int W_FARM_MAC_HI  = 'h10;
  localparam int W_FARM_MAC_LO  = 'h11;
  localparam int W_FARM_IP      = 'h12;
  localparam int W_FARM_PORT    = 'h13;
  localparam int W_MASK         = 'h40;

  function automatic logic [31:0] field_mask(int w);
    if (w >= W_MASK) begin
      case ((w - W_MASK) % 8)
        0:       return 32'hFFFF_0071;
        1:       return 32'h0000_03FF;
        7:       return 32'h0000_0000;
        default: return 32'hFFFF_FFFF;
      endcase
    end
    if (w >= W_STREAM_CFG && w < W_STREAM_CFG + NUM_STREAMS) return 32'h00FF_FFFF;
    case (w)
      W_HORIZON:      return 32'h0000_FFFF;
      W_CONTROL_CFG:  return 32'hFFFF_0007;
      W_MERGE_WINDOW: return 32'h0000_00FF;
      W_EOB_GRACE:    return 32'h000F_FFFF;
      W_TTC_MAX_AGE:  return 32'hFFFF_FFFF;
      W_FARM_FLUSH:   return 32'h0000_FFFF;
      W_FARM_MAC_HI:  return 32'h0000_FFFF;
      W_FARM_MAC_LO:  return 32'hFFFF_FFFF;
      W_FARM_IP:      return 32'hFFFF_FFFF;
      W_FARM_PORT:    return 32'h0000_FFFF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // Reset values give no physics trigger and the lowest control-trigger rate,
  // so an image that is committed unchanged cannot flood the farm link.
  function automatic logic [31:0] default_word(int w);
    if (w >= W_MASK)
      return ((w - W_MASK) % 8 == 0) ? 32'h0001_0000 : 32'h0;
    if (w >= W_STREAM_CFG && w < W_STREAM_CFG + NUM_STREAMS) return 32'h0040_0000;
    case (w)
      W_HORIZON:      return 32'd1200;
      W_CONTROL_CFG:  return 32'hFFFF_0002;
      W_MERGE_WINDOW: return 32'd64;
      W_EOB_GRACE:    return 32'd4000;
      W_TTC_MAX_AGE:  return 32'd39997;
      W_FARM_FLUSH:   return 32'd800;
      W_FARM_MAC_HI:  return 32'h0000_024C;
      W_FARM_MAC_LO:  return 32'h3000_0100;
      W_FARM_IP:      return 32'h0A30_0101;
      W_FARM_PORT:    return 32'(UDP_PORT_DATA);
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic word_ok(int w, logic [31:0] d);
    if (w >= W_MASK && (w - W_MASK) % 8 == 0)
      return 32'(d[6:4]) < NUM_STREAMS && d[31:16] != 0;
    case (w)
      W_HORIZON:     return 32'(d[15:0]) >= HORIZON_MIN && 32'(d[15:0]) <= HORIZON_LAST;
      W_CONTROL_CFG: return 32'(d[2:0]) < NUM_STREAMS && d[31:16] != 0;
      default:       return 1'b1;
    endcase
  endfunction

  // place the shadow at 0, the committed copy at 256 and the request buffer at 448
  logic [31:0] mem [512];
  logic [8:0]  rd_addr, wr_addr, wr_addr_q;
  logic        wr_en, wr_en_q;
  logic [31:0] wr_data, wr_data_q;

  typedef enum logic [2:0] {
    INIT_SHADOW, INIT_COMMITTED, IDLE, CHECK, COPY, SETTLE, FINISH
  } walk_t;

  walk_t       walk;
  logic        copying, initializing;
  logic [7:0]  walk_word;
  logic        refused;
  logic [7:0]  refused_word;
  logic [31:0] image [WORDS];
  logic [WORDS-1:0] copy_slot;
  logic [15:0] commit_seq;

  logic [4:0]  transfer_quiet;

  // pipeline the walk, one stage for the RAM and one for its output register
  logic        read_1, read_2, copy_1, copy_2;
  logic [7:0]  word_1, word_2;
  logic [31:0] data_2;

  // register busy, set by the commit itself and cleared a cycle after the walk
  always_ff @(posedge clk or posedge rst)
    if (rst) busy <= 1'b1;
    else     busy <= walk != IDLE || commit;

  // Register the endpoint's writes before the write port, so that a write
  // reaches the RAM two cycles late. Every read of a written word comes later.
  logic        reg_wr_q, buffer_wr_q;
  logic [7:0]  reg_wr_word_q;
  logic [31:0] reg_wr_data_q, buffer_wr_data_q;
  logic [5:0]  buffer_wr_addr_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_wr_q    <= 1'b0;
      buffer_wr_q <= 1'b0;
    end else begin
      reg_wr_q    <= reg_wr;
      buffer_wr_q <= buffer_wr;
    end

  always_ff @(posedge clk) begin
    reg_wr_word_q    <= reg_wr_word;
    reg_wr_data_q    <= reg_wr_data;
    buffer_wr_addr_q <= buffer_wr_addr;
    buffer_wr_data_q <= buffer_wr_data;
  end

  // select the RAM ports
  always_comb begin
    rd_addr = {reg_rd_committed, reg_rd_word};
    if (walk == CHECK || walk == COPY) rd_addr = {1'b0, walk_word};
    else if (buffer_rd)                rd_addr = {3'b111, buffer_rd_addr};

    wr_en   = 1'b0;
    wr_addr = {1'b0, reg_wr_word_q};
    wr_data = reg_wr_data_q & field_mask(int'(reg_wr_word_q));
    if (walk == INIT_SHADOW || walk == INIT_COMMITTED) begin
      wr_en   = 1'b1;
      wr_addr = {walk == INIT_COMMITTED, walk_word};
      wr_data = default_word(int'(walk_word));
    end else if (read_2 && copy_2) begin
      wr_en   = 1'b1;
      wr_addr = {1'b1, word_2};
      wr_data = data_2;
    end else if (buffer_wr_q) begin
      wr_en   = 1'b1;
      wr_addr = {3'b111, buffer_wr_addr_q};
      wr_data = buffer_wr_data_q;
    end else if (reg_wr_q) begin
      wr_en = 1'b1;
    end
  end

  // land writes one more cycle late
  always_ff @(posedge clk) begin
    wr_en_q   <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    if (wr_en_q) mem[wr_addr_q] <= wr_data_q;
    mem_q <= mem[rd_addr];
  end

  // walk to check and to copy
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk          <= INIT_SHADOW;
      copying       <= 1'b0;
      initializing  <= 1'b1;
      walk_word     <= '0;
      read_1        <= 1'b0;
      read_2        <= 1'b0;
      copy_1        <= 1'b0;
      copy_2        <= 1'b0;
      refused       <= 1'b0;
      refused_word  <= '0;
      config_error  <= 1'b0;
      error_address <= '0;
      commit_count  <= '0;
    end else begin
      read_1 <= (walk == CHECK || walk == COPY) && walk_word < 8'(WORDS);
      copy_1 <= walk == COPY;
      read_2 <= read_1;
      copy_2 <= copy_1;
      if (clear_error) config_error <= 1'b0;

      if (read_2 && !copy_2 && !refused && !word_ok(int'(word_2), data_2)) begin
        refused      <= 1'b1;
        refused_word <= word_2;
      end

      case (walk)
        INIT_SHADOW, INIT_COMMITTED: begin
          walk_word <= walk_word + 1'b1;
          if (walk_word == 8'(WORDS - 1)) begin
            walk_word <= '0;
            if (walk == INIT_SHADOW) begin
              walk <= INIT_COMMITTED;
            end else begin
              walk    <= COPY;
              copying <= 1'b1;
            end
          end
        end

        IDLE:
          if (commit) begin
            walk      <= CHECK;
            copying   <= 1'b0;
            walk_word <= '0;
            refused   <= 1'b0;
          end

        CHECK, COPY:
          if (walk_word == 8'(WORDS)) walk <= SETTLE;
          else                        walk_word <= walk_word + 1'b1;

        // wait for the last word to leave the pipeline, and before a copy
        // for the core to have taken the image
        SETTLE:
          if (!read_1 && !read_2 && !copy_slot[WORDS-1]) begin
            walk_word <= '0;
            if (copying || refused) begin
              walk <= FINISH;
            end else if (transfer_quiet == 5'd16) begin
              walk    <= COPY;
              copying <= 1'b1;
            end
          end

        FINISH: begin
          walk         <= IDLE;
          initializing <= 1'b0;
          if (initializing) begin
            config_error <= 1'b0;
          end else if (refused) begin
            config_error  <= 1'b1;
            error_address <= REG_HORIZON + 16'(refused_word);
          end else begin
            config_error <= 1'b0;
            commit_count <= commit_count + 1'b1;
          end
        end

        default: walk <= IDLE;
      endcase
    end

  assign commit_seq = commit_count[15:0];

  // Keep the walk's data path and its one-hot slot out of reset, to spare
  // the reset net some 220 loads. Zeros fill the slot from the reset of
  // read_2 on, long before the copy walk after the reset begins.
  always_ff @(posedge clk) begin
    word_1    <= walk_word;
    word_2    <= word_1;
    data_2    <= mem_q;
    copy_slot <= {copy_slot[WORDS-2:0], read_2 && copy_2 && word_2 == 8'd0};
  end

  // The committed image has no reset. The copy walk that follows the reset
  // loads it with the defaults, so that local_rst need not reach its 3,400
  // flip-flops. Masking each word here lets synthesis drop every reserved bit.
  // Copy data_2 once for every 16 words, kept apart in synthesis, so that no
  // bit of it has to reach all 192 words.
  localparam int GROUP  = 16;
  localparam int GROUPS = WORDS / GROUP;

  logic [31:0] data_copy [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_data
    logic [31:0] held;

    (* keep *)
    always_ff @(posedge clk) held <= data_2;

    assign data_copy[g] = held;
  end

  always_ff @(posedge clk)
    for (int w = 0; w < WORDS; w++)
      if (copy_slot[w]) image[w] <= data_copy[w / GROUP] & field_mask(w);

  // concatenate committed fields in the order of the package structs
  core_cfg_t                    image_core;
  mask_cfg_t [NUM_MASKS-1:0]    image_mask;
  logic [NUM_STREAMS-1:0][7:0]  image_half_window;
  logic [NUM_STREAMS-1:0][15:0] image_offset;

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_stream
    assign image_offset[j]      = image[W_STREAM_CFG + j][15:0];
    assign image_half_window[j] = image[W_STREAM_CFG + j][23:16];
  end

  for (genvar m = 0; m < NUM_MASKS; m++) begin : g_mask
    localparam int W = W_MASK + 8 * m;
    logic [NUM_STREAMS-1:0][15:0] require, forbid;
    for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_stream
      assign require[j] = image[W + 2 + j][15:0];
      assign forbid[j]  = image[W + 2 + j][31:16];
    end
    assign image_mask[m] = {image[W][0], image[W][6:4], image[W][31:16],
                            image[W + 1][2*NUM_STREAMS-1:0], require, forbid};
  end

  assign image_core = {image[W_HORIZON][10:0], image[W_CONTROL_CFG][2:0],
                       image[W_CONTROL_CFG][31:16], image[W_MERGE_WINDOW][7:0],
                       image[W_EOB_GRACE][19:0], image_half_window, image_offset, image_mask};

  assign farm_mac   = {image[W_FARM_MAC_HI][15:0], image[W_FARM_MAC_LO]};
  assign farm_ip    = image[W_FARM_IP];
  assign farm_port  = image[W_FARM_PORT][15:0];
  assign farm_flush = image[W_FARM_FLUSH][15:0];

  // repeat transfers after reset, after every commit and on reload
  logic core_load_pending, ttc_load_pending, core_busy_sync, ttc_busy_sync, image_stable;
  logic reload_local, commit_done;
  logic [15:0] cfg_seq, seq_arrived, taken_seq_core, taken_seq_sent, taken_seq_local;
  logic        taken_busy, seq_strobe;

  assign commit_done  = walk == FINISH && !refused;
  assign image_stable = !(walk == COPY || (walk == SETTLE && copying));

  l0tp_pulse_sync u_reload (
    .src_clk(core_clk), .src_rst(core_side_rst), .src_pulse(cfg_reload_request),
    .dst_clk(clk), .dst_rst(rst), .dst_pulse(reload_local));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      core_load_pending <= 1'b0;
      ttc_load_pending  <= 1'b0;
    end else begin
      if (commit_done || reload_local)                core_load_pending <= 1'b1;
      else if (image_stable && !core_busy_sync)       core_load_pending <= 1'b0;
      if (commit_done)                                ttc_load_pending  <= 1'b1;
      else if (image_stable && !ttc_busy_sync)        ttc_load_pending  <= 1'b0;
    end

  // Only the sequence number crosses in l0tp_bus_sync. core_clk then takes the
  // committed image, which is quasi-static, through one kept enable per 128
  // bits, because one enable for all 3,234 flip-flops misses timing. A copy
  // walk starts only after the transfer has been idle for 16 local cycles.
  l0tp_bus_sync #(.WIDTH(16)) u_core_seq (
    .src_clk(clk), .src_rst(rst),
    .src_load(core_load_pending && image_stable),
    .src_data(commit_seq), .src_busy(core_busy_sync),
    .dst_clk(core_clk), .dst_rst(core_side_rst),
    .dst_strobe(seq_strobe), .dst_data(seq_arrived));

  always_ff @(posedge clk or posedge rst)
    if (rst)                                        transfer_quiet <= '0;
    else if (core_busy_sync || core_load_pending)   transfer_quiet <= '0;
    else if (transfer_quiet != 5'd16)               transfer_quiet <= transfer_quiet + 1'b1;

  localparam int CAPTURE_BITS = $bits(core_cfg_t) + 16;
  localparam int SLICE        = 128;
  localparam int SLICES       = (CAPTURE_BITS + SLICE - 1) / SLICE;

  wire [CAPTURE_BITS-1:0] captured;
  logic [CAPTURE_BITS-1:0] offered;

  assign offered = {seq_arrived, image_core};

  // Fan the strobe out through one kept register per group of slices, so
  // that no single core_clk net reaches every slice. Every slice still takes
  // its part at the same edge, so the core never samples a torn image.
  localparam int GROUP_SLICES = 7;
  localparam int BRANCHES     = (SLICES + GROUP_SLICES - 1) / GROUP_SLICES;

  logic [BRANCHES-1:0] branch_strobe;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    (* keep *)
    always_ff @(posedge core_clk or posedge core_side_rst)
      if (core_side_rst) branch_strobe[b] <= 1'b0;
      else               branch_strobe[b] <= seq_strobe;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW   = k * SLICE;
    localparam int WIDTH = (CAPTURE_BITS - LOW < SLICE) ? CAPTURE_BITS - LOW : SLICE;
    logic             take;
    logic [WIDTH-1:0] part;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_side_rst)
      if (core_side_rst) take <= 1'b0;
      else               take <= branch_strobe[k / GROUP_SLICES];

    // no reset, because every reset is followed by a transfer
    always_ff @(posedge core_clk)
      if (take) part <= offered[LOW +: WIDTH];

    assign captured[LOW +: WIDTH] = part;
  end

  assign {cfg_seq, cfg_data} = captured;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) cfg_strobe <= 1'b0;
    else               cfg_strobe <= g_slice[0].take;

  l0tp_bus_sync #(.WIDTH(32)) u_ttc_cfg (
    .src_clk(clk), .src_rst(rst),
    .src_load(ttc_load_pending && image_stable),
    .src_data(image[W_TTC_MAX_AGE]), .src_busy(ttc_busy_sync),
    .dst_clk(ttc_clk), .dst_rst(ttc_side_rst),
    .dst_strobe(ttc_max_age_strobe), .dst_data(ttc_max_age));

  // The core pulses cfg_taken one cycle after it samples cfg_data, so the
  // sequence number of the cycle before names the copy that it took.
  logic [15:0] cfg_seq_q;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      cfg_seq_q      <= '0;
      taken_seq_core <= '0;
      taken_seq_sent <= '0;
    end else begin
      cfg_seq_q <= cfg_seq;
      if (cfg_taken) taken_seq_core <= cfg_seq_q;
      if (!taken_busy) taken_seq_sent <= taken_seq_core;
    end

  // leave the strobe unused, because the held level is enough
  /* verilator lint_off UNUSEDSIGNAL */
  logic taken_strobe_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  l0tp_bus_sync #(.WIDTH(16)) u_taken (
    .src_clk(core_clk), .src_rst(core_side_rst),
    .src_load(taken_seq_core != taken_seq_sent), .src_data(taken_seq_core),
    .src_busy(taken_busy),
    .dst_clk(clk), .dst_rst(rst),
    .dst_strobe(taken_strobe_unused), .dst_data(taken_seq_local));

  assign config_pending = commit_seq != taken_seq_local;

endmodule
