// Store unit testbench

`timescale 1ns / 1ps

module tb_store;
  import l0tp_pkg::*;
  import l0tp_tb_config::*;

  localparam int STREAM = 0;
  localparam int G      = GUARD_TICKS;
  localparam int F      = FUTURE_TICKS;
  localparam int DEPTH  = 16384;

  // clock, reset and DUT

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  logic      sob = 1'b0, eob = 1'b0, ttc_hold = 1'b0;

  // configuration words as the control unit's reader sends them
  cfg_word_t   cfg_word = '0;
  logic        cfg_ready = 1'b0;
  logic [15:0] cfg_ready_seq = '0;
  logic        cfg_swap, cfg_loaded, core_cfg_hold;
  logic [10:0] horizon_staged;
  logic [15:0] taken_seq;

  logic        store_ready, store_ready_ahead, store_clear;
  logic        sob_ready_run, sob_ready_idle, queue_ready;
  logic [31:0] now, burst;
  logic        phase, running, epoch;
  core_cfg_t   cfg, cfg_wide;
  logic        sob_accepted, sob_ignored, eob_accepted, eob_swept;

  logic        rd_valid, rd_last, rd_en;
  logic [47:0] rd_data;
  logic        prim_valid, prim_ready;
  primitive_t  prim;
  logic        sequence_gap, primitive_received, primitive_null;

  logic        window_valid;
  window_t     window;
  logic [31:0] centre;
  logic        accepted, late, future, collision;
  logic [1:0]  swept;

  l0tp_timebase u_timebase (
    .clk, .rst, .sob, .eob, .ttc_lost(ttc_hold), .ready_for_sob(1'b1),
    .cfg_word, .cfg_ready, .cfg_ready_seq, .core_cfg_hold, .cfg_swap, .cfg_loaded,
    .horizon_staged, .taken_seq,
    .store_ready_ahead, .store_clear, .sob_ready_run, .sob_ready_idle, .queue_ready,
    .now, .phase, .running, .epoch, .cfg, .burst,
    .sob_accepted, .sob_ignored, .eob_accepted, .eob_swept);

  // the core's staged copy of the wide configuration
  l0tp_config_take u_config (
    .clk, .rst, .word(cfg_word), .swap(cfg_swap), .loading(core_cfg_hold), .cfg(cfg_wide));

  // the registered readiness inside the time base
  assign store_ready = u_timebase.store_ready;

  l0tp_unpack #(.STREAM(STREAM)) u_unpack (
    .clk, .rst, .sob, .ttc_lost(ttc_hold), .cfg_loaded, .sob_ready_run, .sob_ready_idle,
    .queue_ready, .offset(cfg.offset[STREAM]), .running, .sob_accepted,
    .rd_valid, .rd_data, .rd_last, .rd_en, .rd_cut(1'b0),
    .out_valid(prim_valid), .out_ready(prim_ready), .out_prim(prim),
    .sequence_gap, .primitive_received, .primitive_null);

  l0tp_slot_store #(.STREAM(STREAM)) u_store (
    .clk, .rst, .sob, .ttc_lost(ttc_hold), .cfg_loaded, .sob_ready_run, .sob_ready_idle,
    .queue_ready, .horizon_staged,
    .clear_request(store_clear), .ready_ahead(store_ready_ahead),
    .now, .phase, .running, .epoch, .horizon(cfg.horizon), .sob_accepted,
    .in_valid(prim_valid), .in_ready(prim_ready), .in_prim(prim),
    .window_valid, .window, .centre,
    .accepted, .late, .future, .collision, .swept);

  // bookkeeping and failure reporting

  string  test_name;
  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  logic finishing = 1'b0;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 200 || finishing)
      $display("ERROR %0t %s", $time, msg);
  endtask

  // configuration copies, numbered as the commits are

  localparam int HOLD_CYCLES = 20;

  core_cfg_t   copy_of [256];
  int          out_of_reset = 0;

  // the copy that the time base has staged, as the bench follows it
  core_cfg_t   cfg_staged = '0;
  logic [15:0] sent_seq = '0, staged_seq = '0;


  // a copy with the given narrow fields and random wide ones
  function automatic core_cfg_t make_copy(input logic [10:0] horizon, input logic [15:0] offset,
                                          input logic [19:0] grace);
    core_cfg_t c;
    logic [NUM_MASKS*$bits(mask_cfg_t)-1:0] masks;
    c                = '0;
    c.horizon        = horizon;
    c.offset[STREAM] = offset;
    c.eob_grace      = grace;
    c.control_stream = 3'($urandom_range(0, 4));
    c.control_factor = 16'($urandom);
    c.merge_window   = 8'($urandom);
    c.half_window    = {$urandom, $urandom};
    for (int m = 0; m < NUM_MASKS; m++) begin
      logic [191:0] bits;
      bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      masks[m * $bits(mask_cfg_t) +: $bits(mask_cfg_t)] = bits[$bits(mask_cfg_t)-1:0];
    end
    c.mask = masks;
    return c;
  endfunction

  function automatic bit narrow_equal(input core_cfg_t a, input core_cfg_t b);
    return a.horizon == b.horizon && a.eob_grace == b.eob_grace && a.offset == b.offset;
  endfunction

  function automatic bit wide_equal(input core_cfg_t a, input core_cfg_t b);
    return a.control_stream == b.control_stream && a.control_factor == b.control_factor &&
           a.merge_window == b.merge_window && a.half_window == b.half_window &&
           a.mask == b.mask;
  endfunction

  // send the words of a copy; the reader holds them while a copy waits for its swap
  task automatic send_words(input core_cfg_t c);
    int guard;
    guard = 0;
    while (cfg_ready) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail("copy waiting for its swap holds the next one");
        return;
      end
    end
    // the reader sends nothing until a reload after the reset, a few cycles on
    while (out_of_reset < 4) @(negedge clk);
    sent_seq++;
    copy_of[sent_seq[7:0]] = c;
    for (int w = 0; w < 192; w++) begin
      cfg_word = {1'b1, 8'(w), config_word(c, w, 1'b1)};
      @(negedge clk);
    end
    cfg_word = '0;
  endtask

  // close the copy with its sequence number, the reader reports it complete
  task automatic send_trailer();
    cfg_word      = {1'b1, 8'd192, 16'd0, sent_seq};
    cfg_ready     = 1'b1;
    cfg_ready_seq = sent_seq;
    @(negedge clk);
    cfg_word = '0;
  endtask

  always @(posedge clk)
    if (cfg_swap) cfg_ready <= 1'b0;

  always @(posedge clk)
    out_of_reset <= rst ? 0 : out_of_reset + 1;

  task automatic wait_swap();
    int guard;
    guard = 0;
    while (cfg_ready) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail("copy never swapped in");
        return;
      end
    end
  endtask

  task automatic send_copy(input core_cfg_t c);
    send_words(c);
    send_trailer();
    wait_swap();
  endtask

  // Stand in for the core's hold. It rises two cycles after the accepted SOB,
  // as the core registers the SOB and then its report.
  logic hold_force = 1'b0;
  bit   hold_model = 1'b1;
  logic sob_seen = 1'b0;
  int   hold_left = 0;

  always @(posedge clk) begin
    sob_seen <= sob_accepted;
    if (sob_seen && hold_model) hold_left <= HOLD_CYCLES;
    else if (hold_left > 0)     hold_left <= hold_left - 1;
  end

  assign core_cfg_hold = rst || hold_force || hold_left > 0;

  // Check the swap against the rule: at the first cycle after a complete
  // copy, none within five cycles after an SOB, none while the core holds its
  // copy. Check that every SOB takes the copy staged by then, or the one that
  // swaps in with it, in the time base and in the core's staged copy.
  logic [4:0]  accepted_history = '0;
  logic [1:0]  hold_history = '0, reset_history = '1;
  logic        ready_last = 1'b0, swap_last = 1'b0;
  logic [15:0] take_expected = '0, wide_seq;
  bit          loaded_model = 1'b0;
  int          wide_due = -1;
  core_cfg_t   active_last;
  longint      last_sob_cycle = 0, last_swap_cycle = 0;

  always @(posedge clk) begin : swap_rule
    logic [5:0] accepted;
    logic       allowed;
    core_cfg_t  taken;

    // bit k is the SOB taken k + 1 cycles ago
    accepted = {accepted_history, sob_accepted};

    if (u_timebase.unit_rst !== 1'b0) begin
      if (cfg_swap || cfg_loaded) fail("swap or cfg_loaded in reset");
      loaded_model = 1'b0;
      staged_seq   = '0;
      wide_due     = -1;
    end else begin
      if (cfg_loaded !== loaded_model)
        fail($sformatf("cfg_loaded %b, expected %b", cfg_loaded, loaded_model));

      if (cfg_swap) begin
        for (int k = 0; k < 5; k++)
          if (accepted[k]) fail($sformatf("swap %0d cycles after an SOB", k + 1));
        if (hold_history[1]) fail("swap while the core holds its staged copy");
        if (!ready_last) fail("swap without a complete copy");
        last_swap_cycle = cycle;
      end
      if (reset_history == '0) begin
        allowed = ready_last && !swap_last && accepted[4:0] == '0 && !hold_history[1];
        if (cfg_swap !== allowed)
          fail($sformatf("swap %b at cycle %0d, expected %b", cfg_swap, cycle, allowed));
      end

      if (sob_accepted) begin
        last_sob_cycle = cycle - 1;
        taken = copy_of[take_expected[7:0]];
        if (taken_seq !== take_expected)
          fail($sformatf("SOB took copy %0d, expected %0d", taken_seq, take_expected));
        else if (!narrow_equal(cfg, taken))
          fail($sformatf("active configuration at the SOB differs from copy %0d", take_expected));
        wide_due = 2;
        wide_seq = take_expected;
      end else if (reset_history == '0 && !narrow_equal(cfg, active_last)) begin
        fail("active horizon, grace or offsets changed without an SOB");
      end

      // the core's staged copy, two cycles after a swap in the SOB's own cycle
      if (wide_due == 0) begin
        if (!wide_equal(cfg_wide, copy_of[wide_seq[7:0]]))
          fail($sformatf("wide configuration staged at the SOB differs from copy %0d", wide_seq));
        if (cfg_wide.horizon != 0 || cfg_wide.eob_grace != 0 || cfg_wide.offset != 0)
          fail("core copy carries horizon, grace or offsets");
      end
      if (wide_due >= 0) wide_due--;

      take_expected = cfg_swap ? cfg_ready_seq : staged_seq;
      if (cfg_swap) begin
        staged_seq   = cfg_ready_seq;
        cfg_staged   = copy_of[cfg_ready_seq[7:0]];
        loaded_model = 1'b1;
      end
    end

    accepted_history = accepted[4:0];
    hold_history     = {hold_history[0], core_cfg_hold};
    reset_history    = {reset_history[0], u_timebase.unit_rst};
    ready_last       = cfg_ready;
    swap_last        = cfg_swap;
    active_last      = cfg;
  end

  // frame FIFO model

  logic [49:0] fifo [DEPTH];  // {body word, last, data}
  int          fifo_head = 0, fifo_tail = 0;
  logic        fifo_stalls = 1'b0;
  logic        fifo_force_valid = 1'b0;
  logic        stall_now = 1'b0;
  int          popped_body = 0;

  assign rd_valid = ((fifo_head != fifo_tail) && !stall_now) || fifo_force_valid;
  assign rd_data  = fifo_force_valid ? 48'hDEAD_BEEF_0BAD : fifo[fifo_head % DEPTH][47:0];
  assign rd_last  = fifo_force_valid ? 1'b0 : fifo[fifo_head % DEPTH][48];

  always @(posedge clk)
    if (rd_valid && rd_en && !fifo_force_valid) begin
      if (fifo[fifo_head % DEPTH][49]) popped_body <= popped_body + 1;
      fifo_head <= fifo_head + 1;
    end

  always @(negedge clk)
    stall_now <= fifo_stalls && ($urandom_range(0, 3) == 0);

  function automatic int fifo_words();
    return fifo_tail - fifo_head;
  endfunction

  // frame builder and expected unpack output

  localparam int EXPECT_DEPTH = 65536;

  logic [47:0] frame_words [256];
  int          frame_count;
  logic [31:0] exp_t    [EXPECT_DEPTH];
  logic [7:0]  exp_fine [EXPECT_DEPTH];
  logic [15:0] exp_id   [EXPECT_DEPTH];
  int          exp_head = 0, exp_tail = 0;
  logic        check_order = 1'b1;
  logic        null_check = 1'b1;
  int          expect_null = 0;
  logic [15:0] bench_offset = '0;
  logic [31:0] frame_base;
  logic        frame_used;

  task automatic frame_begin(input logic [7:0] board, input logic [15:0] seq,
                             input logic [31:0] base, input logic used);
    frame_words[0] = {8'(STREAM), board, seq, 8'd0, 8'h01};
    frame_words[1] = {16'd0, base};
    frame_count    = 0;
    frame_base     = base;
    frame_used     = used;
  endtask

  task automatic frame_add(input logic [15:0] o, input logic [7:0] fine, input logic [15:0] id);
    frame_count++;
    frame_words[1 + frame_count] = {o, fine, id, 8'd0};
    if (frame_used) begin
      if (id == 0)
        expect_null++;
      else begin
        exp_t[exp_tail % EXPECT_DEPTH]    = frame_base + 32'(o) + {{16{bench_offset[15]}}, bench_offset};
        exp_fine[exp_tail % EXPECT_DEPTH] = fine;
        exp_id[exp_tail % EXPECT_DEPTH]   = id;
        exp_tail++;
      end
    end
  endtask

  // Push at a negative edge so the FIFO changes away from the sampling edge
  task automatic frame_end();
    frame_words[0][15:8] = 8'(frame_count);
    for (int i = 0; i < frame_count + 2; i++) begin
      fifo[fifo_tail % DEPTH] = {i >= 2, i == frame_count + 1, frame_words[i]};
      fifo_tail++;
    end
  endtask

  // one frame with one primitive
  task automatic send_one(input logic [31:0] t, input logic [7:0] fine, input logic [15:0] id);
    frame_begin(8'd0, 16'd0, t, 1'b1);
    frame_add(16'd0, fine, id);
    frame_end();
  endtask

  // reference store

  logic        m_valid [SLOTS][2];
  logic [31:0] m_t     [SLOTS][2];
  logic [7:0]  m_fine  [SLOTS][2];
  logic [15:0] m_id    [SLOTS][2];

  logic [10:0] bench_horizon = 11'd1200;
  logic [7:0]  out_kind [EXPECT_DEPTH];  // outcome letter
  int          out_head = 0, out_tail = 0;
  logic        expect_collision = 1'b0;
  logic        take_last = 1'b0;
  primitive_t  prim_last;

  int     n_accepted = 0, n_late = 0, n_future = 0, n_collision = 0, n_swept = 0;
  int     d_accepted = 0, d_late = 0, d_future = 0, d_collision = 0, d_swept = 0;
  int     d_received = 0, d_null = 0, d_gap = 0;
  int     d_sob = 0, d_sob_ignored = 0, d_eob = 0, d_eob_swept = 0;
  int     takes = 0, bypasses = 0, sob_in_flight = 0;
  longint min_margin = -1;
  int     edge_late_at_g = 0, edge_accepted_at_g1 = 0;
  int     edge_accepted_at_f = 0, edge_future_at_f1 = 0;
  logic   first_window = 1'b1;
  logic [31:0] last_centre = '0;
  longint last_window_cycle = 0;

  // entries that the store reports as stored, for the guard check
  localparam int TRACK = 4;
  logic        g_valid [SLOTS][TRACK];
  logic [31:0] g_t     [SLOTS][TRACK];
  logic [7:0]  g_fine  [SLOTS][TRACK];
  logic [15:0] g_id    [SLOTS][TRACK];
  longint      g_wcycle[SLOTS][TRACK];
  logic        g_epoch [SLOTS][TRACK];
  primitive_t  storing_prim;
  logic        storing = 1'b0;
  logic        storing_epoch;

  task automatic track_clear();
    for (int s = 0; s < SLOTS; s++)
      for (int k = 0; k < TRACK; k++)
        g_valid[s][k] = 1'b0;
  endtask

  task automatic track_add(input primitive_t p, input logic ep);
    int s;
    s = int'(p.t[10:0]);
    for (int k = 0; k < TRACK; k++)
      if (!g_valid[s][k]) begin
        g_valid[s][k] = 1'b1; g_t[s][k] = p.t; g_fine[s][k] = p.fine; g_id[s][k] = p.id;
        g_wcycle[s][k] = -1; g_epoch[s][k] = ep;
        return;
      end
    fail($sformatf("more than %0d stored entries for t=%h", TRACK, p.t));
  endtask

  task automatic model_clear();
    for (int s = 0; s < SLOTS; s++)
      for (int e = 0; e < 2; e++)
        m_valid[s][e] = 1'b0;
  endtask

  function automatic logic m_live(input int s, input int e, input logic [31:0] t);
    return m_valid[s][e] && m_t[s][e] == t;
  endfunction

  task automatic model_insert(input primitive_t p, output logic stored);
    int s;
    s = int'(p.t[10:0]);
    stored = 1'b1;
    if (!m_live(s, 0, p.t)) begin
      m_valid[s][0] = 1'b1; m_t[s][0] = p.t; m_fine[s][0] = p.fine; m_id[s][0] = p.id;
      m_valid[s][1] = 1'b0;
    end else if (!m_live(s, 1, p.t)) begin
      if (p.fine < m_fine[s][0]) begin
        m_valid[s][1] = 1'b1; m_t[s][1] = m_t[s][0]; m_fine[s][1] = m_fine[s][0];
        m_id[s][1] = m_id[s][0];
        m_t[s][0] = p.t; m_fine[s][0] = p.fine; m_id[s][0] = p.id;
      end else begin
        m_valid[s][1] = 1'b1; m_t[s][1] = p.t; m_fine[s][1] = p.fine; m_id[s][1] = p.id;
      end
    end else
      stored = 1'b0;
  endtask

  function automatic hit_t model_hit(input logic [31:0] t, input int e);
    hit_t h;
    int   s;
    s = int'(t[10:0]);
    h = '0;
    if (m_live(s, e, t)) begin
      h.live = 1'b1;
      h.fine = m_fine[s][e];
      h.id   = m_id[s][e];
    end
    return h;
  endfunction

  // does a stored 72-bit slot hold this entry live
  function automatic logic slot_holds(input logic [71:0] slot, input logic [31:0] t,
                                      input logic [7:0] fine, input logic [15:0] id,
                                      input logic ep);
    entry_t e0, e1;
    e0 = slot[35:0];
    e1 = slot[71:36];
    return (e0.valid && e0.fine == fine && e0.id == id && e0.epoch == ep && e0.lap == t[20:11]) ||
           (e1.valid && e1.fine == fine && e1.id == id && e1.epoch == ep && e1.lap == t[20:11]);
  endfunction

  // monitor, in the order of events within one edge

  always @(posedge clk) begin : monitor
    logic [31:0] delta, from_last, t_read;
    logic        stored;
    int          s;
    window_t     expected;
    logic [$bits(window_t)-1:0] expected_bits;
    logic [1:0]  expected_swept;
    logic [7:0]  kind;

    if (rst) begin
      model_clear();
      track_clear();
      storing          = 1'b0;
      out_head         = out_tail;
      expect_collision = 1'b0;
      take_last        = 1'b0;
      first_window     = 1'b1;
    end else begin
      // the time base's registered readiness must equal the store's own
      if (store_ready !== (!u_store.clear_pending && !u_store.clearing))
        fail("readiness at the time base differs from the store");

      // check the window against the reference
      if (window_valid) begin
        expected_bits = '0;
        for (int k = 0; k < 3; k++)
          for (int e = 0; e < 2; e++)
            expected_bits[(2 * k + e) * $bits(hit_t) +: $bits(hit_t)] =
              model_hit(centre + 32'(k) - 32'd1, e);
        expected = expected_bits;
        expected_swept = 2'(int'(expected[1][0].live) + int'(expected[1][1].live));
        if (window !== expected)
          fail($sformatf("window at centre %h: got %h expected %h", centre, window, expected));
        if (swept !== expected_swept)
          fail($sformatf("swept %0d expected %0d at centre %h", swept, expected_swept, centre));
        if (first_window) begin
          if (centre != 32'(SOB_OFFSET) - {21'd0, bench_horizon})
            fail($sformatf("first centre %h after SOB", centre));
        end else begin
          if (centre != last_centre + 32'd1)
            fail($sformatf("centre %h follows %h", centre, last_centre));
          if (cycle - last_window_cycle != 2)
            fail($sformatf("window strobes %0d cycles apart", cycle - last_window_cycle));
        end
        first_window      = 1'b0;
        last_centre       = centre;
        last_window_cycle = cycle;
        n_swept += int'(expected_swept);
      end
      d_swept += int'(swept);

      // check every decision of the store in order
      if (expect_collision !== collision)
        fail($sformatf("collision pulse %b, expected %b", collision, expect_collision));
      expect_collision = 1'b0;
      if (int'(accepted) + int'(late) + int'(future) > 1)
        fail("more than one class pulse");
      if (accepted || late || future) begin
        if (out_head == out_tail)
          fail("class pulse without a classified primitive");
        else begin
          kind = out_kind[out_head % EXPECT_DEPTH];
          out_head++;
          if (accepted && kind != "A" && kind != "C")
            fail($sformatf("accepted, expected %s", kind));
          if (late && kind != "L")
            fail($sformatf("late, expected %s", kind));
          if (future && kind != "F")
            fail($sformatf("future, expected %s", kind));
          expect_collision = kind == "C";
        end
      end
      d_accepted  += int'(accepted);
      d_late      += int'(late);
      d_future    += int'(future);
      d_collision += int'(collision);

      // follow the time base
      if (sob_accepted && (u_store.s1_valid || accepted || u_store.wr_pending))
        sob_in_flight++;
      if (sob_accepted) begin
        model_clear();
        track_clear();
        bench_horizon = cfg.horizon;
        first_window  = 1'b1;
      end
      if (!running)
        first_window = 1'b1;

      // track what the store decided to keep
      if (storing && !collision && storing_epoch == epoch)
        track_add(storing_prim, storing_epoch);
      storing       = accepted;
      storing_prim  = u_store.s2_prim;
      storing_epoch = u_store.s2_epoch;

      // every stored primitive must be in copy S when the sweep reads its slot
      if (u_store.sweep_issue) begin
        t_read = now - {21'd0, cfg.horizon} + 32'd1;
        s      = int'(t_read[10:0]);
        for (int k = 0; k < TRACK; k++)
          if (g_valid[s][k] && g_t[s][k] == t_read) begin
            if (!slot_holds(u_store.slot_s(11'(s)), t_read, g_fine[s][k], g_id[s][k], epoch))
              fail($sformatf("GUARD: stored primitive t=%h fine=%h not in copy S when the sweep reads it",
                             t_read, g_fine[s][k]));
            else if (g_wcycle[s][k] < 0)
              fail($sformatf("primitive t=%h found without a write", t_read));
            else if (min_margin < 0 || cycle - g_wcycle[s][k] < min_margin)
              min_margin = cycle - g_wcycle[s][k];
            g_valid[s][k] = 1'b0;
          end
      end

      // note when each stored entry reaches copy S
      if (u_store.ram_we) begin
        s = int'(u_store.ram_waddr);
        for (int k = 0; k < TRACK; k++)
          if (g_valid[s][k] && g_wcycle[s][k] < 0 &&
              slot_holds(u_store.ram_wdata, g_t[s][k], g_fine[s][k], g_id[s][k], g_epoch[s][k]))
            g_wcycle[s][k] = cycle;
      end

      // classify the primitive taken in the previous cycle
      if (take_last) begin
        if (phase)
          fail("classify stage in phase 1");
        delta     = prim_last.t - now;
        from_last = prim_last.t - (now - {21'd0, bench_horizon} + 32'd1);
        if ($signed(delta) > F) begin
          kind = "F";
          n_future++;
          if ($signed(delta) == F + 1) edge_future_at_f1++;
        end else if ($signed(from_last) <= G) begin
          kind = "L";
          n_late++;
          if ($signed(from_last) == G) edge_late_at_g++;
        end else begin
          model_insert(prim_last, stored);
          kind = stored ? "A" : "C";
          n_accepted++;
          if (!stored) n_collision++;
          if ($signed(from_last) == G + 1) edge_accepted_at_g1++;
          if ($signed(delta) == F) edge_accepted_at_f++;
        end
        out_kind[out_tail % EXPECT_DEPTH] = kind;
        out_tail++;
      end

      // check the unpack output order
      take_last = prim_valid && prim_ready;
      prim_last = prim;
      if (take_last) begin
        takes++;
        if (!phase) fail("take in phase 0");
        if (check_order) begin
          if (exp_head == exp_tail)
            fail($sformatf("unexpected primitive t=%h", prim.t));
          else begin
            if (prim.t !== exp_t[exp_head % EXPECT_DEPTH] ||
                prim.fine !== exp_fine[exp_head % EXPECT_DEPTH] ||
                prim.id !== exp_id[exp_head % EXPECT_DEPTH])
              fail($sformatf("primitive %h %h %h, expected %h %h %h", prim.t, prim.fine, prim.id,
                             exp_t[exp_head % EXPECT_DEPTH], exp_fine[exp_head % EXPECT_DEPTH],
                             exp_id[exp_head % EXPECT_DEPTH]));
            exp_head++;
          end
        end
      end
      if (u_store.s1_valid && u_store.s1_bypass) bypasses++;

      d_received    += int'(primitive_received);
      d_null        += int'(primitive_null);
      d_gap         += int'(sequence_gap);
      d_sob         += int'(sob_accepted);
      d_sob_ignored += int'(sob_ignored);
      d_eob         += int'(eob_accepted);
      d_eob_swept   += int'(eob_swept);
    end
  end

  // nothing leaves the unpack or store in reset
  always @(posedge clk)
    if (rst && (rd_en || prim_ready || running || window_valid))
      fail("port active in reset");

  // stimulus tasks

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until_now(input logic [31:0] target, input logic ph);
    int guard;
    guard = 0;
    while (!(now == target && phase == ph)) begin
      @(negedge clk);
      guard++;
      if (guard > 4_000_000) begin
        fail($sformatf("now never reached %h", target));
        return;
      end
    end
  endtask

  task automatic ticks(input int n);
    cycles(2 * n);
  endtask

  task automatic pulse_sob();
    sob = 1'b1;
    @(negedge clk);
    sob = 1'b0;
  endtask

  // An SOB that the TTC block would not pass. The time base's own lock-out
  // must ignore it, and its assertion that the TTC block passes no such SOB
  // fires once, which the runner counts against this line.
  task automatic pulse_sob_in_lockout();
    $display("bench: SOB inside the lock-out");
    pulse_sob();
  endtask

  task automatic pulse_eob();
    eob = 1'b1;
    @(negedge clk);
    eob = 1'b0;
  endtask

  // send a copy and wait until the time base has swapped it in
  task automatic set_config(input logic [10:0] horizon, input logic [15:0] offset,
                            input logic [19:0] grace);
    send_copy(make_copy(horizon, offset, grace));
  endtask

  // Accepted SOB, checked, with the bench taking the new offset. A swap in
  // the SOB's own cycle brings the copy that the SOB takes.
  task automatic start_burst();
    logic      e;
    core_cfg_t expected;
    e = epoch;
    expected = cfg_swap ? copy_of[cfg_ready_seq[7:0]] : cfg_staged;
    bench_offset = expected.offset[STREAM];
    pulse_sob();
    if (!sob_accepted) fail("SOB not accepted");
    if (now != 32'(SOB_OFFSET) || phase != 1'b0) fail("now not set by SOB");
    if (epoch == e) fail("epoch not toggled");
    if (!narrow_equal(cfg, expected)) fail("horizon, offsets or grace not taken at SOB");
  endtask

  task automatic reset_core();
    rst = 1'b1;
    cycles(4);
    fifo_head = fifo_tail;
    #3 rst = 1'b0;
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (!store_ready) begin
      @(negedge clk);
      n++;
      if (n > 10000) begin
        fail("store never ready");
        return;
      end
    end
  endtask

  // wait for the unpack and store to take everything queued
  task automatic drain_input();
    int n;
    n = 0;
    while (fifo_words() != 0 || prim_valid) begin
      @(negedge clk);
      n++;
      if (n > 200000) begin
        fail("input never drained");
        return;
      end
    end
    cycles(8);
  endtask

  // let the sweep pass every slot that can still hold an entry
  task automatic drain_sweep();
    drain_input();
    ticks(int'(bench_horizon) + F + 16);
  endtask

  task automatic random_frames(input int frames, input int min_ahead, input int max_ahead,
                               input int max_count, input logic nulls);
    logic [15:0] seq [2];
    int          count, board;
    logic [31:0] base;
    seq[0] = 16'd0;
    seq[1] = 16'd0;
    for (int f = 0; f < frames; f++) begin
      while (fifo_words() > 300) @(negedge clk);
      board = $urandom_range(0, 1);
      count = $urandom_range(1, max_count);
      base  = now + 32'($signed(min_ahead + $urandom_range(0, max_ahead - min_ahead)));
      frame_begin(8'(board), seq[board], base, 1'b1);
      seq[board]++;
      for (int i = 0; i < count; i++)
        frame_add(16'($urandom_range(0, 24)), 8'($urandom),
                  nulls && $urandom_range(0, 15) == 0 ? 16'd0 : 16'($urandom_range(1, 65535)));
      frame_end();
      cycles($urandom_range(0, 40));
    end
  endtask

  task automatic power_up(input logic [10:0] horizon, input logic [15:0] offset,
                          input logic [19:0] grace = 20'd100);
    cycles(3);
    #3 rst = 1'b0;
    set_config(horizon, offset, grace);
    wait_ready();
    cycles(4);
    start_burst();
  endtask

  // tests

  // fixed slots injected one cycle later each time, across the late edge
  task automatic test_late_edge();
    logic [31:0] t0;
    power_up(11'd1200, 16'd0);
    wait_until_now(32'd1500, 1'b0);
    t0 = now - 32'd1200 + 32'd15;
    for (int i = 0; i < 40; i++) begin
      send_one(t0 + 32'(8 * i), 8'(i), 16'(i + 1));
      cycles(17);
    end
    // add a same-slot pair right at the edge
    wait_until_now(now, 1'b0);
    send_one(now - 32'd1200 + 32'd12, 8'h40, 16'h0400);
    send_one(now - 32'd1200 + 32'd12, 8'h20, 16'h0200);
    drain_sweep();
    if (edge_late_at_g < 2 || edge_accepted_at_g1 < 2)
      fail($sformatf("late edge not covered: %0d late at G, %0d accepted at G+1",
                     edge_late_at_g, edge_accepted_at_g1));
  endtask

  task automatic test_future_edge();
    logic [31:0] t0;
    power_up(11'd1200, 16'd0);
    wait_until_now(32'd100, 1'b0);
    t0 = now + 32'(F) + 32'd9;
    for (int i = 0; i < 40; i++) begin
      send_one(t0 + 32'(8 * i), 8'(i), 16'(i + 1));
      cycles(17);
    end
    drain_sweep();
    if (edge_accepted_at_f < 2 || edge_future_at_f1 < 2)
      fail($sformatf("future edge not covered: %0d accepted at F, %0d future at F+1",
                     edge_accepted_at_f, edge_future_at_f1));
  endtask

  // two and three primitives to one slot on consecutive ticks
  task automatic test_same_slot();
    logic [31:0] t;
    power_up(11'd1200, 16'd0);
    wait_until_now(32'd50, 1'b0);
    t = now + 32'd100;
    frame_begin(8'd0, 16'd0, t, 1'b1);
    // two, second earlier in fine time
    frame_add(16'd0, 8'd50, 16'h0001);
    frame_add(16'd0, 8'd30, 16'h0002);
    // two with equal fine time
    frame_add(16'd1, 8'd30, 16'h0003);
    frame_add(16'd1, 8'd30, 16'h0004);
    // three, the third a collision
    frame_add(16'd2, 8'd40, 16'h0005);
    frame_add(16'd2, 8'd20, 16'h0006);
    frame_add(16'd2, 8'd60, 16'h0007);
    // three, the third earliest
    frame_add(16'd3, 8'd40, 16'h0008);
    frame_add(16'd3, 8'd60, 16'h0009);
    frame_add(16'd3, 8'd10, 16'h000A);
    // alternating slots, one tick apart
    frame_add(16'd4, 8'd90, 16'h000B);
    frame_add(16'd5, 8'd91, 16'h000C);
    frame_add(16'd4, 8'd80, 16'h000D);
    frame_add(16'd5, 8'd92, 16'h000E);
    frame_add(16'd4, 8'd70, 16'h000F);
    frame_end();
    drain_input();
    // a third arrival much later
    send_one(t + 32'd5, 8'd1, 16'h0010);
    send_one(t + 32'd6, 8'd1, 16'h0011);
    drain_sweep();
    if (bypasses < 6)
      fail($sformatf("bypass used %0d times", bypasses));
  endtask

  // one full frame with one timestamp
  task automatic test_frame_243();
    logic [31:0] t;
    power_up(11'd1200, 16'd0);
    wait_until_now(32'd50, 1'b0);
    t = now + 32'd200;
    frame_begin(8'd0, 16'd0, t, 1'b1);
    for (int i = 0; i < MAX_PRIMITIVES; i++)
      frame_add(16'd0, 8'($urandom), 16'(i + 1));
    frame_end();
    drain_sweep();
    if (d_accepted != 243 || d_collision != 241 || d_swept != 2)
      fail($sformatf("243 frame: accepted %0d collisions %0d swept %0d",
                     d_accepted, d_collision, d_swept));
  endtask

  // entry of the given timestamp as the store keeps it
  function automatic logic [35:0] stale_entry(input logic [31:0] t, input logic ep,
                                              input logic [9:0] lap_shift);
    return {1'b1, 8'(t * 7), 16'(t | 32'h8000), ep, t[20:11] + lap_shift};
  endfunction

  task automatic plant(input logic [31:0] t, input logic [35:0] e);
    u_store.fill_slot(t[10:0], {36'd0, e});
  endtask

  // leave entries in the ring at SOB, plant stale ones, then reuse the slots
  task automatic test_epoch_stale();
    logic [31:0] t0, t;
    power_up(11'd1200, 16'd0);
    wait_until_now(32'd4200, 1'b0);
    t0 = now + 32'd200;
    for (int i = 0; i < 20; i++)
      send_one(t0 + 32'(i), 8'(10 + i), 16'(i + 1));
    drain_input();
    start_burst();

    // An earlier burst that ended near a multiple of 2^21 ticks leaves
    // entries whose laps match the first slots of this one. Plant them.
    for (int i = 0; i < 16; i++) begin
      t = 32'd8 - 32'd1200 + 32'(i);
      plant(t, stale_entry(t, !epoch, 10'd0));
    end
    for (int i = 0; i < 16; i++) begin
      plant(32'd20 + 32'(2 * i), stale_entry(32'd20 + 32'(2 * i), !epoch, 10'd0));
      plant(32'd21 + 32'(2 * i), stale_entry(32'd21 + 32'(2 * i), epoch, 10'd1));
    end
    wait_until_now(32'd100, 1'b0);
    for (int i = 0; i < 40; i++)
      send_one(32'd20 + 32'(i), 8'(100 + i), 16'(i + 100));
    drain_sweep();

    // an SOB inside 4096 ticks must not flip the epoch back
    wait_until_now(32'd4000, 1'b1);
    pulse_sob_in_lockout();
    if (!sob_ignored) fail("SOB inside 4096 ticks not ignored");

    // the third burst has the first one's epoch and reuses its timestamps
    wait_until_now(32'd4200, 1'b0);
    start_burst();
    wait_until_now(t0 - 32'd400, 1'b0);
    for (int i = 0; i < 32; i++)
      send_one(t0 + 32'(i), 8'(200 + i), 16'(i + 200));
    drain_sweep();
  endtask

  task automatic test_horizon(input logic [10:0] horizon);
    logic [31:0] t;
    power_up(horizon, 16'hFFF0);
    fifo_stalls = 1'b1;
    wait_until_now(32'd3000, 1'b0);
    random_frames(300, -int'(horizon) - 20, F + 600, 40, 1'b1);
    drain_input();
    // the farthest slot ahead, then its neighbours
    t = now + 32'(F);
    send_one(t + 32'h10, 8'h11, 16'h1111);
    send_one(t + 32'h10, 8'h12, 16'h1112);
    drain_sweep();
    if (n_accepted < 100 || n_late < 10 || n_future < 10)
      fail($sformatf("horizon %0d: too few of each class", horizon));
  endtask

  task automatic test_random();
    power_up(11'd1200, 16'hFFDB);
    fifo_stalls = 1'b1;
    wait_until_now(32'd1300, 1'b0);
    random_frames(800, -1210, 40, 60, 1'b1);
    drain_sweep();
    if (n_collision == 0 || n_late == 0 || expect_null == 0)
      fail("random traffic missed a class");
  endtask

  // clear of both copies after a reset in mid traffic
  task automatic test_reset_clear();
    int waited;
    power_up(11'd1200, 16'd0);
    fifo_stalls = 1'b1;
    wait_until_now(32'd1300, 1'b0);
    random_frames(60, -1000, 100, 30, 1'b0);

    // reset between edges with traffic still queued
    check_order = 1'b0;
    #3 rst = 1'b1;
    popped_body = d_received;
    for (int s = 0; s < SLOTS; s += 3) begin
      u_store.fill_slot(11'(s), {1'b1, 8'h77, 16'h7777, 1'b1, 10'd0, 1'b1, 8'h78, 16'h7878, 1'b1, 10'd0});
    end
    fifo_force_valid = 1'b1;
    cycles(5);
    fifo_force_valid = 1'b0;
    fifo_head = fifo_tail;

    // a frame waiting in the first cycle after reset is read and dropped
    send_one(32'd40, 8'h01, 16'h0001);
    #3 rst = 1'b0;
    exp_head = exp_tail;
    @(negedge clk);
    if (fifo_words() != 3) fail("frame read in the first cycle after reset");
    waited = 1;
    while (!store_ready) begin
      if (waited == 100) begin
        pulse_sob();
        if (!sob_ignored) fail("SOB during the clear not ignored");
        waited++;
      end else begin
        @(negedge clk);
        waited++;
      end
    end
    // The time base holds in its first cycle after reset, because its copy
    // of the queue's ready term starts low, so the store clears twice.
    if (waited < 2 * SLOTS || waited > 2 * SLOTS + 16)
      fail($sformatf("clear took %0d cycles", waited));
    if (running) fail("running after reset");
    if (fifo_words() != 0) fail("frame after reset not read");
    for (int s = 0; s < SLOTS; s++)
      if (u_store.slot_w(11'(s)) != '0 || u_store.slot_s(11'(s)) != '0)
        fail($sformatf("slot %0d not cleared", s));

    // the reset cleared the time base's copies, so the copy comes again
    if (cfg_loaded) fail("cfg_loaded kept through the reset");
    send_copy(cfg_staged);
    check_order = 1'b1;
    exp_head = exp_tail;
    start_burst();
    if (epoch != 1'b1 || burst != 32'd1) fail("epoch or burst not restarted");
    wait_until_now(32'd30, 1'b0);
    random_frames(60, -20, 300, 30, 1'b0);
    drain_sweep();
  endtask

  task automatic test_sob_4096();
    cycles(3);
    #3 rst = 1'b0;
    wait_ready();
    pulse_sob();
    if (!sob_ignored) fail("SOB without configuration not ignored");
    set_config(11'd1200, 16'd0, 20'd100);
    cycles(3);
    start_burst();
    if (burst != 32'd1) fail("burst number");
    wait_until_now(32'd8, 1'b0);
    if (!(now == 32'd8)) fail("now");
    // The lock-out ends with the cycle at now 4098, phase 1, 8189 cycles after
    // the SOB. An SOB that the TTC block takes 4096 ticks after the last one
    // arrives 8191 to 8193 cycles after it.
    wait_until_now(32'd4098, 1'b1);
    pulse_sob_in_lockout();
    if (!sob_ignored || sob_accepted) fail("SOB inside the lock-out not ignored");
    if (burst != 32'd1 || now != 32'd4099 || phase != 1'b0)
      fail("ignored SOB changed the time base");
    start_burst();
    if (burst != 32'd2) fail("burst number after second SOB");
    // check the phase of now from the first cycle
    for (int i = 0; i < 8; i++) begin
      if (now != 32'(SOB_OFFSET + i / 2) || phase != 1'(i % 2))
        fail($sformatf("now %h phase %b at cycle %0d after SOB", now, phase, i));
      @(negedge clk);
    end
  endtask

  task automatic test_config_at_sob();
    core_cfg_t first, next;
    power_up(11'd1200, 16'd0);
    first = cfg;
    wait_until_now(32'd1300, 1'b0);
    next = make_copy(11'd300, 16'hFFFB, 20'd7);
    next.merge_window = 8'h5A;
    next.mask[3].factor = 16'd10;
    send_copy(next);
    for (int i = 0; i < 3000; i++) begin
      if (cfg !== first) fail("configuration changed between SOBs");
      @(negedge clk);
    end
    wait_until_now(32'd4000, 1'b0);
    pulse_sob_in_lockout();
    if (cfg !== first) fail("ignored SOB took the configuration");
    wait_until_now(32'd4200, 1'b0);
    random_frames(20, -10, 200, 10, 1'b0);
    drain_input();
    start_burst();
    wait_until_now(32'd400, 1'b0);
    random_frames(40, -300, 300, 10, 1'b0);
    drain_sweep();
  endtask

  task automatic test_eob();
    logic [31:0] at;
    logic [31:0] swept_at;
    cycles(3);
    #3 rst = 1'b0;
    set_config(11'd1200, 16'd0, 20'd100);
    wait_ready();
    pulse_eob();
    if (eob_accepted) fail("EOB before SOB taken");
    start_burst();
    wait_until_now(32'd2000, 1'b1);
    at = now;
    pulse_eob();
    if (!eob_accepted) fail("EOB not taken");
    swept_at = 32'hFFFF_FFFF;
    while (!eob_swept && now < at + 32'd2000)
      @(negedge clk);
    if (eob_swept) swept_at = now;
    if (swept_at != at + 32'd1200 + 32'd100 + 32'd2 || phase != 1'b1)
      fail($sformatf("EOB at %h swept at %h", at, swept_at));
    if (last_centre != at + 32'd100 || !window_valid || centre != at + 32'd101)
      fail($sformatf("eob_swept after centre %h", last_centre));
    pulse_eob();
    if (eob_accepted) fail("second EOB taken");
    // an SOB closes a pending EOB
    wait_until_now(32'd5000, 1'b0);
    start_burst();
    wait_until_now(32'd5000, 1'b0);
    pulse_eob();
    ticks(10);
    pulse_sob();
    if (!(sob_accepted && eob_swept)) fail("SOB did not close the pending EOB");
    cycles(2);
    if (d_eob != 2 || d_eob_swept != 2) fail("EOB count");
  endtask

  // TTC loss in mid traffic, then the clear and the next SOB
  task automatic test_ttc_hold();
    int n;
    null_check = 1'b0;
    power_up(11'd1200, 16'd0, 20'd50000);
    fifo_stalls = 1'b1;
    wait_until_now(32'd4300, 1'b0);
    pulse_eob();
    random_frames(80, -1000, 100, 40, 1'b1);
    check_order = 1'b0;
    cycles(7);
    ttc_hold = 1'b1;
    @(negedge clk);
    if (running || !eob_swept) begin
      fail("hold did not stop the core and close the EOB");
      return;
    end
    n = d_received;
    random_frames(20, 0, 10, 20, 1'b0);
    for (int i = 0; i < 400; i++) begin
      if (prim_ready || window_valid) fail("store active during hold");
      @(negedge clk);
    end
    if (d_received == n) fail("unpack stopped reading during hold");
    pulse_sob();
    if (!sob_ignored) fail("SOB during hold not ignored");
    ttc_hold = 1'b0;
    cycles(3);
    if (store_ready) fail("store ready without a clear after hold");
    wait_ready();
    cycles(4);
    exp_head = exp_tail;
    check_order = 1'b1;
    start_burst();
    wait_until_now(32'd30, 1'b0);
    random_frames(60, -20, 300, 30, 1'b1);
    drain_sweep();
  endtask

  // SOBs in both phases with primitives in every pipeline stage
  task automatic test_sob_traffic();
    power_up(11'd1200, 16'd3);
    fifo_stalls = 1'b1;
    for (int b = 0; b < 4; b++) begin
      wait_until_now(32'd3000, 1'b0);
      random_frames(20, -int'(bench_horizon) - 10, -int'(bench_horizon) + 300, 40, 1'b1);
      wait_until_now(32'd4100, 1'b0);
      set_config(11'(800 + 300 * b), 16'd3, 20'd100);
      random_frames(30, -600, 400, 40, 1'b1);
      while (phase != 1'(b % 2)) @(negedge clk);
      if (fifo_words() == 0) fail("no traffic queued at SOB");
      start_burst();
      if (phase != 1'b0) fail("phase after SOB");
    end
    drain_sweep();
    if (sob_in_flight == 0) fail("no SOB met a primitive in the insert pipeline");
  endtask

  task automatic test_sequence();
    cycles(3);
    #3 rst = 1'b0;
    set_config(11'd1200, 16'd0, 20'd100);
    wait_ready();
    // frames before the first SOB are read but not checked
    send_sequenced(8'd0, 16'd1, 1'b0);
    send_sequenced(8'd0, 16'd5, 1'b0);
    send_sequenced(8'd0, 16'd5, 1'b0);
    drain_input();
    if (d_gap != 0 || d_received != 6) fail("frames before SOB checked or not read");
    start_burst();
    wait_until_now(32'd20, 1'b0);
    send_sequenced(8'd0, 16'd10);
    send_sequenced(8'd0, 16'd11);
    send_sequenced(8'd0, 16'd12);
    send_sequenced(8'd0, 16'd14);     // gap
    send_sequenced(8'd0, 16'd15);
    send_sequenced(8'd0, 16'd15);     // gap
    send_sequenced(8'd3, 16'hFFFF);
    send_sequenced(8'd3, 16'h0000);
    send_sequenced(8'd20, 16'd7);     // not checked
    send_sequenced(8'd20, 16'd9);
    send_sequenced(8'd15, 16'd1);
    send_sequenced(8'd15, 16'd0);     // gap
    drain_input();
    if (d_gap != 3) fail($sformatf("%0d gaps before SOB, expected 3", d_gap));
    wait_until_now(32'd4200, 1'b0);
    start_burst();
    send_sequenced(8'd0, 16'd100);    // first after SOB
    send_sequenced(8'd0, 16'd101);
    send_sequenced(8'd3, 16'd5);      // first after SOB
    drain_input();
    if (d_gap != 3) fail($sformatf("%0d gaps after SOB, expected 3", d_gap));
    drain_sweep();
  endtask

  // swaps against SOBs and against the core's hold
  task automatic test_swap_rules();
    int lead [4];
    longint delay;
    lead[0] = 0;
    lead[1] = 3;
    lead[2] = 5;
    lead[3] = 6;
    power_up(11'd1200, 16'd0);

    // a complete copy waits while the core holds its staged copy
    hold_force = 1'b1;
    send_words(make_copy(11'd1000, 16'd2, 20'd50));
    send_trailer();
    cycles(100);
    if (!cfg_ready) fail("copy swapped in while the core holds its staged copy");
    hold_force = 1'b0;
    wait_swap();

    // an SOB 8 cycles before the copy is complete meets the core's hold
    wait_until_now(32'd4200, 1'b0);
    send_words(make_copy(11'd1100, 16'd1, 20'd40));
    fork
      start_burst();
      begin
        cycles(8);
        send_trailer();
      end
    join
    wait_swap();
    $display("swap: SOB 8 cycles before the copy, swap %0d cycles after the SOB with the hold",
             last_swap_cycle - last_sob_cycle);

    // from here the time base's own rule alone
    hold_model = 1'b0;

    // an SOB in the cycle of the swap takes the new copy
    wait_until_now(32'd4200, 1'b0);
    send_words(make_copy(11'd900, 16'd5, 20'd77));
    send_trailer();
    if (!cfg_swap) fail("no swap in the cycle after the copy was complete");
    start_burst();
    if (taken_seq != sent_seq) fail("SOB in the cycle of the swap took the older copy");

    // an SOB a few cycles before the copy is complete delays the swap
    for (int i = 0; i < 4; i++) begin
      wait_until_now(32'd4200, 1'b0);
      send_words(make_copy(11'(700 + 10 * i), 16'(i), 20'd60));
      fork
        start_burst();
        begin
          cycles(lead[i]);
          send_trailer();
        end
      join
      if (taken_seq == sent_seq) fail("SOB took a copy that was not complete");
      wait_swap();
      delay = last_swap_cycle - last_sob_cycle;
      $display("swap: SOB %0d cycles before the copy, swap %0d cycles after the SOB",
               lead[i], delay);
      if (delay != (lead[i] > 5 ? lead[i] : 5) + 1)
        fail($sformatf("swap %0d cycles after the SOB, expected %0d", delay,
                       (lead[i] > 5 ? lead[i] : 5) + 1));
    end
    hold_model = 1'b1;
    drain_sweep();
  endtask

  task automatic send_sequenced(input logic [7:0] board, input logic [15:0] seq,
                                input logic used = 1'b1);
    frame_begin(board, seq, now + 32'd100, used);
    frame_add(16'd0, 8'd1, 16'd0);
    frame_add(16'd1, 8'd2, 16'd2);
    frame_end();
  endtask

  // run one test and report

  initial begin
    model_clear();
    track_clear();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    $display("tb_store: running %s", test_name);
    if      (test_name == "late_edge")     test_late_edge();
    else if (test_name == "future_edge")   test_future_edge();
    else if (test_name == "same_slot")     test_same_slot();
    else if (test_name == "frame_243")     test_frame_243();
    else if (test_name == "epoch_stale")   test_epoch_stale();
    else if (test_name == "horizon_64")    test_horizon(11'd64);
    else if (test_name == "horizon_1525")  test_horizon(11'd1525);
    else if (test_name == "random")        test_random();
    else if (test_name == "reset_clear")   test_reset_clear();
    else if (test_name == "sob_4096")      test_sob_4096();
    else if (test_name == "config_at_sob") test_config_at_sob();
    else if (test_name == "eob")           test_eob();
    else if (test_name == "ttc_hold")      test_ttc_hold();
    else if (test_name == "sequence")      test_sequence();
    else if (test_name == "sob_traffic")   test_sob_traffic();
    else if (test_name == "swap_rules")    test_swap_rules();
    else                                   fail({"no test ", test_name});
    cycles(4);
    finish_test();
  end

  task automatic finish_test();
    finishing = 1'b1;
    u_store.check_conservation();
    if (u_store.conservation_errors != 0)
      fail($sformatf("%0d conservation errors", u_store.conservation_errors));
    if (out_head != out_tail) fail("classified primitives without a decision");
    if (check_order && exp_head != exp_tail)
      fail($sformatf("%0d expected primitives never arrived", exp_tail - exp_head));
    if (d_received != popped_body)
      fail($sformatf("received %0d, body words read %0d", d_received, popped_body));
    if (null_check && d_null != expect_null)
      fail($sformatf("null %0d expected %0d", d_null, expect_null));
    if (n_swept != d_swept) fail("swept totals differ");
    $display("SUMMARY %s takes=%0d accepted=%0d late=%0d future=%0d collision=%0d swept=%0d received=%0d null=%0d gap=%0d sob=%0d sob_ignored=%0d bypass=%0d min_margin_cycles=%0d",
             test_name, takes, d_accepted, d_late, d_future, d_collision, d_swept, d_received,
             d_null, d_gap, d_sob, d_sob_ignored, bypasses, min_margin);
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  endtask

  // stop a hung test
  initial begin
    #3ms;
    fail("time-out");
    finish_test();
  end

endmodule
