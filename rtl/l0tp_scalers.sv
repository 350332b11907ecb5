// Burst scalers and snapshot banks

module l0tp_scalers
  import l0tp_pkg::*;
#(
  parameter int DRAIN_TIMEOUT = 1024
) (
  input  logic                              local_clk,
  input  logic                              local_rst,
  input  logic                              core_clk,
  input  logic                              core_side_rst,
  input  logic [NUM_PORTS-1:0]              rx_clk,
  input  logic [NUM_PORTS-1:0]              rx_rst,
  input  logic [NUM_PORTS-1:0]              rx_rst_at_local,

  // events
  input  logic [NUM_SCALERS-1:0][2:0]       core_count,
  input  logic [NUM_PORTS-1:0][3:0]         rx_frame_event,
  input  logic                              farm_record_sent,
  input  logic                              farm_frame_sent,
  input  logic                              ttc_loss_event,

  // burst, core_clk
  input  logic                              sob_accepted,
  output logic [31:0]                       burst_number,
  output logic                              sob_forced,

  // register side, local_clk
  input  logic                              snapshot_request,
  output logic                              snapshot_busy,
  output logic                              sob_without_eob,
  output logic                              copy_error,
  output logic [31:0]                       burst_local,
  input  logic                              bank_rd,
  input  logic                              bank_rd_eob,
  input  logic [7:0]                        bank_rd_index,
  output logic [31:0]                       bank_rd_data,

  // end-of-burst bank, local_clk
  input  logic                              eob_copy_request,
  output logic                              eob_copy_done,
  output logic                              eob_copy_forced,
  output logic                              eob_bank_valid,
  input  logic                              eob_records_sent,
  input  logic [7:0]                        eob_bank_addr,
  output logic [31:0]                       eob_bank_data
);

  // build the index tables

  function automatic bit is_local_index(int i);
    if (i < 16 * NUM_STREAMS) return (i % 16) <= SC_FRAMES_REJECTED;
    if (i >= SC_PORT5_BASE && i <= SC_PORT5_BASE + SC_FRAMES_REJECTED) return 1'b1;
    if (i >= SC_PORT6_BASE && i <= SC_PORT6_BASE + SC_FRAMES_REJECTED) return 1'b1;
    return i == SC_FARM_RECORDS || i == SC_FARM_FRAMES || i == SC_TTC_LOSS_EVENTS;
  endfunction

  function automatic bit is_core_index(int i);
    if (i < 16 * NUM_STREAMS)
      return (i % 16) >= SC_SEQUENCE_GAPS && (i % 16) <= SC_SPY_REFUSED;
    if (i >= SC_MASK_BASE && i < SC_MASK_BASE + 2 * NUM_MASKS) return 1'b1;
    if (i >= SC_CONTROL_PRIMITIVES && i <= SC_SPY_DISCARDED) return !is_local_index(i);
    return 1'b0;
  endfunction

  function automatic int count_indices(bit core);
    int n = 0;
    for (int i = 0; i < NUM_SCALERS; i++)
      if (core ? is_core_index(i) : is_local_index(i)) n++;
    return n;
  endfunction

  localparam int CORE_COUNT  = count_indices(1'b1);
  localparam int LOCAL_COUNT = count_indices(1'b0);

  function automatic logic [CORE_COUNT*8-1:0] core_table();
    logic [CORE_COUNT*8-1:0] t = '0;
    int n = 0;
    for (int i = 0; i < NUM_SCALERS; i++)
      if (is_core_index(i)) begin
        t[8*n +: 8] = 8'(i);
        n++;
      end
    return t;
  endfunction

  function automatic logic [LOCAL_COUNT*8-1:0] local_table();
    logic [LOCAL_COUNT*8-1:0] t = '0;
    int n = 0;
    for (int i = 0; i < NUM_SCALERS; i++)
      if (is_local_index(i)) begin
        t[8*n +: 8] = 8'(i);
        n++;
      end
    return t;
  endfunction

  function automatic logic [CORE_COUNT-1:0] after_copy_class();
    logic [CORE_COUNT-1:0] c = '0;
    int n = 0;
    for (int i = 0; i < NUM_SCALERS; i++)
      if (is_core_index(i)) begin
        c[n] = i < 16 * NUM_STREAMS && (i % 16) == SC_PRIM_AFTER_COPY;
        n++;
      end
    return c;
  endfunction

  // Size the core bank's live counters so that none wraps twice between
  // two visits of the sweep, CORE_COUNT cycles apart, even at the largest
  // increment in every cycle.
  localparam int CORE_INC_BITS = 3;
  localparam int CORE_LOW_BITS = $clog2(((1 << CORE_INC_BITS) - 1) * CORE_COUNT);

  localparam logic [CORE_COUNT*8-1:0]  CORE_INDEX  = core_table();
  localparam logic [LOCAL_COUNT*8-1:0] LOCAL_INDEX = local_table();
  localparam logic [CORE_COUNT-1:0]    CORE_CLASS  = after_copy_class();

  // name the round of every copied word
  localparam logic [1:0] ROUND_REQUEST = 2'd0;
  localparam logic [1:0] ROUND_EOB     = 2'd1;
  localparam logic [1:0] ROUND_SOB     = 2'd2;

  // declare the crossings

  logic        launch_core, freeze_req_busy;
  logic [1:0]  launch_type, launch_tag;
  logic        fifo_rd, fifo_empty, fifo_rd_ready, fifo_wr_ready;
  logic [44:0] fifo_rd_data;
  logic        sob_news_strobe;
  logic [32:0] sob_news;
  logic        sob_news_busy;

  // count in core_clk

  logic        freeze_req_strobe;
  logic [11:0] freeze_req_data;
  logic        pending_valid;
  logic [1:0]  pending_type, pending_tag;
  logic [7:0]  pending_burst;
  logic        in_burst_core, eob_frozen, after_copy;
  logic        core_freeze, core_clear_eob, start_forced, start_request, stale_request;
  logic        core_ready, core_busy;
  logic [1:0]  round_type, round_tag;
  logic        core_emit_valid, core_emit_last;
  logic [7:0]  core_emit_index;
  logic [31:0] core_emit_value;
  logic        fifo_wr, fifo_full, fifo_overflow;
  logic [44:0] fifo_wr_data;
  logic        after_gate, forced_q;
  logic        bank_freeze, bank_clear_sob, bank_clear_eob;
  logic [44:0] header_q;
  logic [CORE_COUNT-1:0][CORE_INC_BITS-1:0] core_inc;

  l0tp_bus_sync #(.WIDTH(12)) u_freeze_req (
    .src_clk(local_clk), .src_rst(local_rst),
    .src_load(launch_core), .src_data({launch_type, launch_tag, burst_local[7:0]}),
    .src_busy(freeze_req_busy),
    .dst_clk(core_clk), .dst_rst(core_side_rst),
    .dst_strobe(freeze_req_strobe), .dst_data(freeze_req_data));

  // take a forced copy at an SOB that found no end-of-burst copy in its burst
  assign start_forced  = sob_accepted && in_burst_core && !eob_frozen;
  assign stale_request = pending_valid && pending_type == ROUND_EOB &&
                         pending_burst != burst_number[7:0];
  assign start_request = pending_valid && !stale_request && core_ready && !core_busy &&
                         !start_forced;
  assign sob_forced     = start_forced;
  assign core_freeze    = start_forced || start_request;
  assign core_clear_eob = start_forced || (start_request && pending_type == ROUND_EOB);
  assign after_gate     = after_copy;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      pending_valid <= 1'b0;
      pending_type  <= '0;
      pending_tag   <= '0;
      pending_burst <= '0;
      in_burst_core <= 1'b0;
      eob_frozen    <= 1'b0;
      after_copy    <= 1'b0;
      burst_number  <= '0;
      round_type    <= '0;
      round_tag     <= '0;
      fifo_overflow <= 1'b0;
    end else begin
      if (freeze_req_strobe) begin
        pending_valid <= 1'b1;
        {pending_type, pending_tag, pending_burst} <= freeze_req_data;
      end else if (start_request || stale_request) begin
        pending_valid <= 1'b0;
      end

      if (sob_accepted) begin
        in_burst_core <= 1'b1;
        burst_number  <= burst_number + 1'b1;
      end

      if (sob_accepted)        eob_frozen <= 1'b0;
      else if (core_clear_eob) eob_frozen <= 1'b1;

      if (bank_clear_sob)      after_copy <= 1'b0;
      else if (bank_clear_eob) after_copy <= 1'b1;

      if (start_forced) begin
        round_type <= ROUND_SOB;
        round_tag  <= '0;
      end else if (start_request) begin
        round_type <= pending_type;
        round_tag  <= pending_tag;
      end

      if (fifo_wr && fifo_full) fifo_overflow <= 1'b1;
    end

  // map the event inputs, and derive the after-copy counts
  for (genvar n = 0; n < CORE_COUNT; n++) begin : g_core_inc
    localparam int I = int'(CORE_INDEX[8*n +: 8]);
    if (CORE_CLASS[n]) begin : g_after
      assign core_inc[n] = after_gate ? core_count[I - SC_PRIM_AFTER_COPY + SC_PRIM_RECEIVED]
                                      : 3'd0;
    end else begin : g_plain
      assign core_inc[n] = core_count[I];
    end
  end

  // The bank and the FIFO act one cycle after each decision, so that the wide
  // fan-out of freeze and clear starts at flip-flops. The events of that cycle
  // still belong before the freeze or clear.
  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      bank_freeze    <= 1'b0;
      bank_clear_sob <= 1'b0;
      bank_clear_eob <= 1'b0;
      forced_q       <= 1'b0;
      header_q       <= '0;
    end else begin
      bank_freeze    <= core_freeze;
      bank_clear_sob <= sob_accepted;
      bank_clear_eob <= core_clear_eob;
      forced_q       <= start_forced;
      header_q       <= {1'b0, start_forced ? ROUND_SOB : pending_type,
                         start_forced ? 2'd0 : pending_tag, 8'(SC_SNAPSHOT_BURST), burst_number};
    end

  l0tp_control_scaler_bank #(
    .COUNT(CORE_COUNT), .LOW_BITS(CORE_LOW_BITS), .INC_BITS(CORE_INC_BITS),
    .EOB_CLASS(CORE_CLASS), .INDEX(CORE_INDEX)
  ) u_core_bank (
    .clk(core_clk), .rst(core_side_rst), .advance(1'b1), .inc(core_inc),
    .freeze(bank_freeze), .clear_sob(bank_clear_sob), .clear_eob(bank_clear_eob),
    .clear_sob_next(sob_accepted), .clear_eob_next(core_clear_eob),
    .ready(core_ready), .busy(core_busy),
    .emit_valid(core_emit_valid), .emit_last(core_emit_last),
    .emit_index(core_emit_index), .emit_value(core_emit_value));

  // The burst word leads every round and is written in the freeze cycle. A
  // request freeze waits until the bank pipeline is empty, and a forced freeze
  // drops the last word of the round it abandons.
  assign fifo_wr      = bank_freeze || core_emit_valid;
  assign fifo_wr_data = bank_freeze ? header_q
                                    : {core_emit_last, round_type, round_tag, core_emit_index,
                                       core_emit_value};

`ifndef SYNTHESIS
  // check the counter sizes, which the bank itself checks only as they wrap
  initial begin
    if (((1 << CORE_INC_BITS) - 1) * CORE_COUNT > (1 << CORE_LOW_BITS))
      $error("scalers: core counters of %0d bits can wrap twice between visits", CORE_LOW_BITS);
    if (LOCAL_COUNT > (1 << 7))
      $error("scalers: local counters of 7 bits can wrap twice between visits");
  end

  // check what cannot happen, in reset or not
  always @(posedge core_clk) begin
    if (bank_freeze && core_emit_valid && !forced_q)
      $error("scalers: round header meets an emission");
    if (fifo_wr && !fifo_wr_ready)
      $error("scalers: copy word written while the local side is in reset");
    if (sob_accepted && sob_news_busy)
      $error("scalers: SOB news still in flight at the next SOB");
  end
`endif

  l0tp_async_fifo #(.WIDTH(45), .DEPTH_BITS(5)) u_copy_fifo (
    .wr_clk(core_clk), .wr_domain_rst(core_side_rst),
    .wr_en(fifo_wr), .wr_data(fifo_wr_data),
    .wr_full(fifo_full), .wr_ready(fifo_wr_ready),
    .rd_clk(local_clk), .rd_domain_rst(local_rst),
    .rd_en(fifo_rd), .rd_data(fifo_rd_data), .rd_empty(fifo_empty), .rd_ready(fifo_rd_ready));

  // tell the local side of every SOB
  l0tp_bus_sync #(.WIDTH(33)) u_sob_news (
    .src_clk(core_clk), .src_rst(core_side_rst),
    .src_load(sob_accepted), .src_data({start_forced, burst_number + 1'b1}),
    .src_busy(sob_news_busy),
    .dst_clk(local_clk), .dst_rst(local_rst),
    .dst_strobe(sob_news_strobe), .dst_data(sob_news));

  logic overflow_local;
  l0tp_sync u_overflow (.clk(local_clk), .rst(local_rst), .d(fifo_overflow), .q(overflow_local));

  // count and copy in local_clk

  logic [LOCAL_COUNT-1:0][0:0] local_inc;
  logic [NUM_PORTS-1:0][3:0]   rx_pulse;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx
    for (genvar e = 0; e < 4; e++) begin : g_event
      l0tp_pulse_sync u_event (
        .src_clk(rx_clk[p]), .src_rst(rx_rst[p]), .src_pulse(rx_frame_event[p][e]),
        .dst_clk(local_clk), .dst_rst(rx_rst_at_local[p]), .dst_pulse(rx_pulse[p][e]));
    end
  end

  for (genvar n = 0; n < LOCAL_COUNT; n++) begin : g_local_inc
    localparam int I = int'(LOCAL_INDEX[8*n +: 8]);
    if (I < 16 * NUM_STREAMS) begin : g_stream
      assign local_inc[n] = rx_pulse[I / 16][I % 16];
    end else if (I < SC_PORT6_BASE) begin : g_port5
      assign local_inc[n] = rx_pulse[5][I - SC_PORT5_BASE];
    end else if (I < SC_PORT6_BASE + 4) begin : g_port6
      assign local_inc[n] = rx_pulse[6][I - SC_PORT6_BASE];
    end else if (I == SC_FARM_RECORDS) begin : g_records
      assign local_inc[n] = farm_record_sent;
    end else if (I == SC_FARM_FRAMES) begin : g_frames
      assign local_inc[n] = farm_frame_sent;
    end else begin : g_loss
      assign local_inc[n] = ttc_loss_event;
    end
  end

  typedef enum logic [2:0] {
    IDLE, LOCAL_ROUND, LAUNCH, DRAIN, TRAILER, COMPLETE
  } copy_state_t;

  typedef enum logic [1:0] {
    JOB_NONE, JOB_REQUEST, JOB_EOB, JOB_FORCED
  } job_t;

  copy_state_t state;
  job_t        job;
  logic        local_freeze, local_clear, start_job;
  logic        local_ready, local_busy;
  logic        local_emit_valid, local_emit_last;
  logic [7:0]  local_emit_index;
  logic [31:0] local_emit_value;
  logic        request_pending, eob_pending, eob_held, skip_sob_round;
  logic        active_half;
  logic [1:0]  tag;
  logic [31:0] snapshot_number;
  logic [$clog2(DRAIN_TIMEOUT+1)-1:0] quiet;
  logic        forced_now, skip_now, overflow_seen;

  // register bank writes on their way to the RAMs
  logic        req_we, eob_we, req_we_q, eob_we_q;
  logic [7:0]  bank_wr_index;
  logic [31:0] bank_wr_data, bank_wr_data_q;
  logic [8:0]  req_wr_addr_q;
  logic [7:0]  eob_wr_addr_q;

  // take the FIFO head into a register, so that every decision starts at a flip-flop
  logic        head_valid, head_consume;
  logic [44:0] head_word;
  logic        head_last;
  logic [1:0]  head_type, head_tag;
  logic [7:0]  head_index;
  logic [31:0] head_value;
  logic        head_match, head_sob, head_take;

  assign {head_last, head_type, head_tag, head_index, head_value} = head_word;
  assign head_sob   = head_type == ROUND_SOB;
  assign head_match = job == JOB_FORCED
                    ? head_sob
                    : !head_sob && head_type == launch_type && head_tag == tag;
  assign head_take  = state == DRAIN && head_consume && head_match &&
                      !(head_sob && skip_sob_round);
  // The head loads whenever it is free, from an empty FIFO too, and takes its
  // valid flag from the FIFO, which keeps the empty flag out of the enable.
  // The FIFO ignores a read while it is empty.
  assign fifo_rd = !head_valid || head_consume;

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst)    head_valid <= 1'b0;
    else if (fifo_rd) head_valid <= !fifo_empty && fifo_rd_ready;

  always_ff @(posedge local_clk)
    if (fifo_rd) head_word <= fifo_rd_data;

  assign forced_now = sob_news_strobe && sob_news[32] && !eob_held;
  assign skip_now   = sob_news_strobe && sob_news[32] && eob_held;

  // The local round runs right after its freeze. A forced round from the core
  // waits in the FIFO meanwhile, about 24 words at most.
  assign start_job    = state == IDLE && local_ready && !local_busy &&
                        ((eob_pending && !eob_held) || request_pending);
  // delay freeze and clear by one cycle, both of them, so that their wide
  // fan-out starts at flip-flops
  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      local_freeze <= 1'b0;
      local_clear  <= 1'b0;
    end else begin
      local_freeze <= forced_now || (start_job && !sob_news_strobe);
      local_clear  <= sob_news_strobe;
    end

  l0tp_control_scaler_bank #(
    .COUNT(LOCAL_COUNT), .LOW_BITS(7), .INC_BITS(1),
    .EOB_CLASS('0), .INDEX(LOCAL_INDEX)
  ) u_local_bank (
    .clk(local_clk), .rst(local_rst), .advance(1'b1), .inc(local_inc),
    .freeze(local_freeze), .clear_sob(local_clear), .clear_eob(1'b0),
    .clear_sob_next(sob_news_strobe), .clear_eob_next(1'b0),
    .ready(local_ready), .busy(local_busy),
    .emit_valid(local_emit_valid), .emit_last(local_emit_last),
    .emit_index(local_emit_index), .emit_value(local_emit_value));

  assign launch_core = state == LAUNCH && !freeze_req_busy && !forced_now;
  assign launch_type = job == JOB_EOB ? ROUND_EOB : ROUND_REQUEST;
  assign launch_tag  = tag;

  // take matching words in DRAIN, drop stale words whenever no round is expected
  always_comb begin
    head_consume = 1'b0;
    if (head_valid && !forced_now)
      case (state)
        IDLE:    head_consume = !head_sob || skip_sob_round;
        DRAIN:   head_consume = head_match || !head_sob || skip_sob_round;
        default: head_consume = 1'b0;
      endcase
  end

  always_comb begin
    bank_wr_index = 8'h00;
    bank_wr_data  = 32'h0;
    req_we        = 1'b0;
    eob_we        = 1'b0;
    if (head_take) begin
      bank_wr_index = head_index;
      bank_wr_data  = head_value;
    end else if (state == LOCAL_ROUND && local_emit_valid) begin
      bank_wr_index = local_emit_index;
      bank_wr_data  = local_emit_value;
    end else if (state == TRAILER) begin
      bank_wr_index = 8'(SC_SNAPSHOT_NUMBER);
      bank_wr_data  = snapshot_number + 1'b1;
    end
    if (head_take || (state == LOCAL_ROUND && local_emit_valid) || state == TRAILER) begin
      req_we = job == JOB_REQUEST;
      eob_we = job == JOB_EOB || job == JOB_FORCED;
    end
  end

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      state           <= IDLE;
      job             <= JOB_NONE;
      request_pending <= 1'b0;
      eob_pending     <= 1'b0;
      eob_held        <= 1'b0;
      eob_bank_valid  <= 1'b0;
      eob_copy_forced <= 1'b0;
      eob_copy_done   <= 1'b0;
      skip_sob_round  <= 1'b0;
      active_half     <= 1'b0;
      tag             <= '0;
      snapshot_number <= '0;
      burst_local     <= '0;
      quiet           <= '0;
      sob_without_eob <= 1'b0;
      copy_error      <= 1'b0;
      overflow_seen   <= 1'b0;
    end else begin
      eob_copy_done   <= 1'b0;
      sob_without_eob <= 1'b0;
      overflow_seen   <= overflow_local;
      copy_error      <= overflow_local && !overflow_seen;

      if (snapshot_request) request_pending <= 1'b1;
      // drop a request that meets a forced copy, which already serves it
      if (eob_copy_request && job != JOB_FORCED) eob_pending <= 1'b1;
      if (eob_records_sent) eob_held        <= 1'b0;

      if (sob_news_strobe) burst_local <= sob_news[31:0];
      if (skip_now) skip_sob_round <= 1'b1;
      if (head_consume && head_sob && head_last && skip_sob_round) skip_sob_round <= 1'b0;

      if (forced_now) begin
        // serve a pending end-of-burst copy and restart a request copy
        sob_without_eob <= 1'b1;
        eob_pending     <= 1'b0;
        if (job == JOB_REQUEST) request_pending <= 1'b1;
        job            <= JOB_FORCED;
        state          <= LOCAL_ROUND;
        eob_bank_valid <= 1'b0;
      end else begin
        case (state)
          IDLE:
            if (start_job && !sob_news_strobe) begin
              tag   <= tag + 1'b1;
              state <= LOCAL_ROUND;
              if (eob_pending && !eob_held) begin
                job            <= JOB_EOB;
                eob_pending    <= 1'b0;
                eob_bank_valid <= 1'b0;
              end else begin
                job             <= JOB_REQUEST;
                request_pending <= snapshot_request;
              end
            end

          LOCAL_ROUND:
            if (local_emit_valid && local_emit_last) begin
              quiet <= '0;
              if (job == JOB_FORCED) state <= DRAIN;
              else                   state <= LAUNCH;
            end

          LAUNCH:
            if (!freeze_req_busy) begin
              state <= DRAIN;
              quiet <= '0;
            end

          DRAIN:
            if (head_take) begin
              quiet <= '0;
              if (head_last) state <= TRAILER;
            end else if (quiet == DRAIN_TIMEOUT[$bits(quiet)-1:0]) begin
              copy_error <= 1'b1;
              state      <= TRAILER;
            end else begin
              quiet <= quiet + 1'b1;
            end

          TRAILER:
            state <= COMPLETE;

          COMPLETE: begin
            snapshot_number <= snapshot_number + 1'b1;
            if (job == JOB_REQUEST) begin
              active_half <= ~active_half;
            end else begin
              eob_held        <= 1'b1;
              eob_bank_valid  <= 1'b1;
              eob_copy_forced <= job == JOB_FORCED;
              eob_copy_done   <= 1'b1;
            end
            job   <= JOB_NONE;
            state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end

  assign snapshot_busy = request_pending || job == JOB_REQUEST;

  // store the snapshot banks

  logic [31:0] request_bank [512];
  logic [31:0] eob_bank     [256];
  logic [31:0] eob_bank_copy[256];
  logic [31:0] request_q, eob_copy_q;
  logic        rd_eob_q;

  initial begin
    for (int i = 0; i < 512; i++) request_bank[i] = '0;
    for (int i = 0; i < 256; i++) begin
      eob_bank[i]      = '0;
      eob_bank_copy[i] = '0;
    end
  end

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      req_we_q <= 1'b0;
      eob_we_q <= 1'b0;
    end else begin
      req_we_q <= req_we;
      eob_we_q <= eob_we;
    end

  always_ff @(posedge local_clk) begin
    req_wr_addr_q  <= {~active_half, bank_wr_index};
    eob_wr_addr_q  <= bank_wr_index;
    bank_wr_data_q <= bank_wr_data;
  end

  always_ff @(posedge local_clk) begin
    if (req_we_q) request_bank[req_wr_addr_q] <= bank_wr_data_q;
    if (bank_rd) request_q <= request_bank[{active_half, bank_rd_index}];
  end

  always_ff @(posedge local_clk) begin
    if (eob_we_q) eob_bank[eob_wr_addr_q] <= bank_wr_data_q;
    eob_bank_data <= eob_bank[eob_bank_addr];
  end

  always_ff @(posedge local_clk) begin
    if (eob_we_q) eob_bank_copy[eob_wr_addr_q] <= bank_wr_data_q;
    if (bank_rd) eob_copy_q <= eob_bank_copy[bank_rd_index];
  end

  always_ff @(posedge local_clk)
    if (bank_rd) rd_eob_q <= bank_rd_eob;

  assign bank_rd_data = rd_eob_q ? eob_copy_q : request_q;

`ifndef SYNTHESIS
  always @(posedge local_clk) begin
    if (sob_news_strobe && job == JOB_FORCED)
      $error("scalers: SOB during a forced copy");
  end
`endif

endmodule
