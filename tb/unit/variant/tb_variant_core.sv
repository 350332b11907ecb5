// Variant core unit testbench

`timescale 1ps / 1ps

module tb_variant_core
  import l0tp_pkg::*, l0tp_tb_config::*;
#(
  parameter int VARIANT = 0
);

  localparam int SPAN       = 4096;
  localparam int MAX_TRIG   = 1024;
  localparam int HALF_CYCLE = 6250;

  // clock and DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        running = 1'b1;
  logic        sob = 1'b0;
  logic        strobe = 1'b0;
  logic [31:0] centre_tick = '0;
  core_cfg_t   cfg;
  window_t     window [NUM_STREAMS];
  trigger_t    trigger;
  logic        trigger_valid, merged;
  logic [15:0] mask_fired, mask_triggered;
  logic [1:0]  control_primitive, control_trigger;
  logic [3:0]  candidates, overflow;

  always #HALF_CYCLE clk = ~clk;

  // Stand in for the shell. A copy travels word by word and the time base
  // swaps it in only while the core does not hold its staged copy, so the
  // stages load it at the fresh tick of the next SOB.
  cfg_word_t cfg_word = '0;
  logic      cfg_swap = 1'b0;
  logic      cfg_rst = 1'b1;
  logic      cfg_hold;

  l0tp_variant_core #(.VARIANT(VARIANT)) dut (
    .clk               (clk),
    .rst               (rst),
    .running           (running),
    .cfg_word          (cfg_word),
    .cfg_swap          (cfg_swap),
    .cfg_rst           (cfg_rst),
    .cfg_hold          (cfg_hold),
    .sob               (sob),
    .window            (window),
    .centre_tick       (centre_tick),
    .strobe            (strobe),
    .trigger           (trigger),
    .trigger_valid     (trigger_valid),
    .mask_fired        (mask_fired),
    .mask_triggered    (mask_triggered),
    .control_primitive (control_primitive),
    .control_trigger   (control_trigger),
    .candidates        (candidates),
    .merged            (merged),
    .overflow          (overflow)
  );

  // configuration as plain arrays
  int m_enable [NUM_MASKS];
  int m_reference [NUM_MASKS];
  int m_factor [NUM_MASKS];
  int m_presence [NUM_MASKS][NUM_STREAMS];
  int m_require [NUM_MASKS][NUM_STREAMS];
  int m_forbid [NUM_MASKS][NUM_STREAMS];
  int half [NUM_STREAMS];
  int control_stream, control_factor, merge_window;

  // build the packed configuration from the arrays
  task automatic build_config();
    logic [NUM_MASKS*$bits(mask_cfg_t)-1:0] masks;
    logic [NUM_STREAMS*8-1:0]               halves;
    for (int m = 0; m < NUM_MASKS; m++) begin
      mask_cfg_t                    one;
      logic [NUM_STREAMS*2-1:0]     presence;
      logic [NUM_STREAMS*16-1:0]    require, forbid;
      for (int j = 0; j < NUM_STREAMS; j++) begin
        presence[2 * j +: 2] = 2'(m_presence[m][j]);
        require[16 * j +: 16] = 16'(m_require[m][j]);
        forbid[16 * j +: 16]  = 16'(m_forbid[m][j]);
      end
      one.enable    = m_enable[m] != 0;
      one.reference = 3'(m_reference[m]);
      one.factor    = 16'(m_factor[m]);
      one.presence  = presence;
      one.require   = require;
      one.forbid    = forbid;
      masks[m * $bits(mask_cfg_t) +: $bits(mask_cfg_t)] = one;
    end
    for (int j = 0; j < NUM_STREAMS; j++)
      halves[8 * j +: 8] = 8'(half[j]);
    cfg.horizon        = 11'd1200;
    cfg.control_stream = 3'(control_stream);
    cfg.control_factor = 16'(control_factor);
    cfg.merge_window   = 8'(merge_window);
    cfg.eob_grace      = 20'd4000;
    cfg.half_window    = halves;
    cfg.offset         = '0;
    cfg.mask           = masks;
  endtask


  // the words that the core keeps: 1 and 2, 8 to 12 and the masks
  function automatic bit core_word(input int w);
    return w == 'h01 || w == 'h02 || (w >= 'h08 && w < 'h08 + NUM_STREAMS) ||
           (w >= 'h40 && w < 'h40 + 8 * NUM_MASKS && (w - 'h40) % 8 != 7);
  endfunction

  function automatic bit wide_equal(input core_cfg_t a, input core_cfg_t b);
    return a.control_stream == b.control_stream && a.control_factor == b.control_factor &&
           a.merge_window == b.merge_window && a.half_window == b.half_window &&
           a.mask == b.mask;
  endfunction

  // the time base's rule: no swap within four cycles after an SOB, none
  // while its registered copy of the core's hold is high
  logic [3:0] sob_recent = '0;
  logic       hold_seen = 1'b1;
  int         sequence_number = 0;

  always @(posedge clk) begin
    sob_recent <= {sob_recent[2:0], sob};
    hold_seen  <= cfg_hold;
  end

  task automatic send_words(input core_cfg_t c);
    for (int w = 0; w < 192; w++) begin
      cfg_word = {1'b1, 8'(w), config_word(c, w, 1'b0)};
      @(negedge clk);
    end
    sequence_number++;
    cfg_word = {1'b1, 8'd192, 16'd0, 16'(sequence_number)};
    @(negedge clk);
    cfg_word = '0;
  endtask

  task automatic swap_copy();
    int guard;
    guard = 0;
    while (hold_seen !== 1'b0 || cfg_hold !== 1'b0 || sob || sob_recent != '0) begin
      @(negedge clk);
      guard++;
      if (guard == 10000) begin
        fail("the core never released its staged copy");
        return;
      end
    end
    cfg_swap = 1'b1;
    @(negedge clk);
    cfg_swap = 1'b0;
  endtask

  // send the copy of the arrays and swap it in
  task automatic apply_config();
    build_config();
    send_words(cfg);
    swap_copy();
  endtask

  // slot contents and the presented window
  int slot_tick [NUM_STREAMS][SPAN];
  int slot_count [NUM_STREAMS][SPAN];
  int slot_fine [NUM_STREAMS][SPAN][2];
  int slot_id [NUM_STREAMS][SPAN][2];

  // trigger results as plain values
  int r_found [NUM_STREAMS];
  int r_fine [NUM_STREAMS];
  int r_id [NUM_STREAMS];
  int r_diff [NUM_STREAMS];

  always @(trigger) begin
    logic [NUM_STREAMS*$bits(lane_result_t)-1:0] all;
    lane_result_t                                one;
    all = trigger.result;
    for (int j = 0; j < NUM_STREAMS; j++) begin
      one        = all[j * $bits(lane_result_t) +: $bits(lane_result_t)];
      r_found[j] = int'(one.found);
      r_fine[j]  = int'(one.fine);
      r_id[j]    = int'(one.id);
      r_diff[j]  = int'($signed(one.diff));
    end
  end

  // record every trigger and sum the event outputs
  int got_count;
  longint g_when [MAX_TRIG];
  int g_tick [MAX_TRIG];
  int g_fine [MAX_TRIG];
  int g_word [MAX_TRIG];
  int g_reference [MAX_TRIG];
  int g_members [MAX_TRIG];
  int g_merged [MAX_TRIG];
  int g_control [MAX_TRIG];
  int g_triggered [MAX_TRIG];
  int g_fired [MAX_TRIG];
  int g_searched [MAX_TRIG];
  int g_found [MAX_TRIG][NUM_STREAMS];
  int g_rfine [MAX_TRIG][NUM_STREAMS];
  int g_rid [MAX_TRIG][NUM_STREAMS];
  int g_rdiff [MAX_TRIG][NUM_STREAMS];
  int sum_fired [NUM_MASKS];
  int sum_triggered [NUM_MASKS];
  int sum_control_primitive, sum_control_trigger, sum_candidates, sum_merged, sum_overflow;
  int errors;
  bit break_it;
  string test_name;

  always @(posedge clk)
    if (!rst) begin
      if (trigger_valid === 1'bx || merged === 1'bx || ^mask_fired === 1'bx
          || ^candidates === 1'bx || ^overflow === 1'bx) begin
        $display("ERROR unknown value on a core output at %0t", $time);
        errors++;
      end
      if (trigger_valid) begin
        if (got_count < MAX_TRIG) begin
          g_when[got_count]      = $time;
          g_tick[got_count]      = int'(trigger.t);
          g_fine[got_count]      = int'(trigger.fine);
          g_word[got_count]      = int'(trigger.word);
          g_reference[got_count] = int'(trigger.reference);
          g_members[got_count]   = int'(trigger.members);
          g_merged[got_count]    = int'(trigger.merged);
          g_control[got_count]   = int'(trigger.control);
          g_triggered[got_count] = int'(trigger.triggered);
          g_fired[got_count]     = int'(trigger.fired);
          g_searched[got_count]  = int'(trigger.searched);
          for (int j = 0; j < NUM_STREAMS; j++) begin
            g_found[got_count][j] = r_found[j];
            g_rfine[got_count][j] = r_fine[j];
            g_rid[got_count][j]   = r_id[j];
            g_rdiff[got_count][j] = r_diff[j];
          end
        end
        got_count++;
      end
      for (int m = 0; m < NUM_MASKS; m++) begin
        sum_fired[m]     += int'(mask_fired[m]);
        sum_triggered[m] += int'(mask_triggered[m]);
      end
      sum_control_primitive += int'(control_primitive);
      sum_control_trigger   += int'(control_trigger);
      sum_candidates        += int'(candidates);
      sum_merged            += int'(merged);
      sum_overflow          += int'(overflow);
    end

  // set up a test
  task automatic clear_config();
    for (int m = 0; m < NUM_MASKS; m++) begin
      m_enable[m]    = 0;
      m_reference[m] = 0;
      m_factor[m]    = 1;
      for (int j = 0; j < NUM_STREAMS; j++) begin
        m_presence[m][j] = 0;
        m_require[m][j]  = 0;
        m_forbid[m][j]   = 0;
      end
    end
    for (int j = 0; j < NUM_STREAMS; j++)
      half[j] = 0;
    control_stream = 2;
    control_factor = 65535;
    merge_window   = 0;
  endtask

  task automatic clear_slots();
    for (int j = 0; j < NUM_STREAMS; j++) begin
      for (int k = 0; k < SPAN; k++) begin
        slot_tick[j][k]  = -1;
        slot_count[j][k] = 0;
      end
      window[j] = '0;
    end
  endtask

  task automatic clear_results();
    got_count = 0;
    for (int m = 0; m < NUM_MASKS; m++) begin
      sum_fired[m]     = 0;
      sum_triggered[m] = 0;
    end
    sum_control_primitive = 0;
    sum_control_trigger   = 0;
    sum_candidates        = 0;
    sum_merged            = 0;
    sum_overflow          = 0;
  endtask

  // Reset the core and its copy, swap in the copy of the arrays and open a
  // burst on two empty ticks, so that the stages load the copy.
  task automatic start();
    rst     = 1'b1;
    cfg_rst = 1'b1;
    repeat (6) @(negedge clk);
    rst     = 1'b0;
    cfg_rst = 1'b0;
    repeat (2) @(negedge clk);
    apply_config();
    repeat (4) @(negedge clk);
    present(0, 1'b1);
    present(1, 1'b0);
  endtask

  // place a primitive in its slot in fine-time order, as the store does
  task automatic put(input int stream, input int tick, input int fine, input int id);
    int k;
    k = tick % SPAN;
    if (slot_tick[stream][k] != tick) begin
      slot_tick[stream][k]  = tick;
      slot_count[stream][k] = 0;
    end
    if (slot_count[stream][k] == 2) begin
      $display("ERROR testbench slot %0d of stream %0d is full", tick, stream);
      errors++;
    end else if (slot_count[stream][k] == 1 && fine < slot_fine[stream][k][0]) begin
      slot_fine[stream][k][1] = slot_fine[stream][k][0];
      slot_id[stream][k][1]   = slot_id[stream][k][0];
      slot_fine[stream][k][0] = fine;
      slot_id[stream][k][0]   = id;
      slot_count[stream][k]   = 2;
    end else begin
      slot_fine[stream][k][slot_count[stream][k]] = fine;
      slot_id[stream][k][slot_count[stream][k]]   = id;
      slot_count[stream][k]++;
    end
  endtask

  // present one tick: strobe in one cycle, nothing in the next
  longint strobe_time [SPAN];

  task automatic present(input int tick, input bit with_sob);
    strobe_time[tick % SPAN] = $time;
    for (int j = 0; j < NUM_STREAMS; j++) begin
      logic [$bits(window_t)-1:0] slots;
      for (int s = 0; s < 3; s++) begin
        int k, t;
        t = tick + s - 1;
        k = t % SPAN;
        for (int e = 0; e < 2; e++) begin
          hit_t hit;
          hit.live = slot_tick[j][k] == t && e < slot_count[j][k];
          hit.fine = hit.live ? 8'(slot_fine[j][k][e]) : 8'd0;
          hit.id   = hit.live ? 16'(slot_id[j][k][e]) : 16'd0;
          slots[(2 * s + e) * $bits(hit_t) +: $bits(hit_t)] = hit;
        end
      end
      window[j] = slots;
    end
    centre_tick = 32'(tick);
    strobe      = 1'b1;
    sob         = with_sob;
    @(negedge clk);
    strobe = 1'b0;
    sob    = 1'b0;
    @(negedge clk);
  endtask

  task automatic sweep(input int first, input int last);
    for (int t = first; t <= last; t++)
      present(t, 1'b0);
  endtask

  task automatic settle();
    repeat (60) @(negedge clk);
  endtask

  // checks
  task automatic fail(input string what);
    $display("ERROR %s: %s", test_name, what);
    errors++;
  endtask

  task automatic expect_count(input int expected);
    if (got_count != expected)
      fail($sformatf("%0d triggers, expected %0d", got_count, expected));
  endtask

  function automatic string describe(input int tick, input int fine, input int reference,
                                    input int members, input int control, input int triggered,
                                    input int fired, input int word);
    return $sformatf("t=%0d f=%0d ref=%0d members=%b control=%0d triggered=%h fired=%h word=%h",
                     tick, fine, reference, members, control, triggered, fired, word);
  endfunction

  task automatic expect_trigger(input int k, input int tick, input int fine, input int reference,
                                input int members, input int control, input int triggered,
                                input int fired);
    int physics, lowest, word;
    if (k >= got_count) begin
      fail($sformatf("trigger %0d missing", k));
      return;
    end
    physics = triggered != 0;
    lowest  = 0;
    for (int m = NUM_MASKS - 1; m >= 0; m--)
      if (triggered & (1 << m))
        lowest = m;
    word = control * 128 + physics * 64 + lowest;
    if (g_merged[k] != int'($countones(members) > 1))
      fail($sformatf("trigger %0d merged flag is %0d", k, g_merged[k]));
    if (g_tick[k] != tick || g_fine[k] != fine || g_reference[k] != reference
        || g_members[k] != members
        || g_control[k] != control || g_triggered[k] != triggered || g_fired[k] != fired
        || g_word[k] != word)
      fail($sformatf("trigger %0d is %s, expected %s", k,
                     describe(g_tick[k], g_fine[k], g_reference[k], g_members[k], g_control[k],
                              g_triggered[k], g_fired[k], g_word[k]),
                     describe(tick, fine, reference, members, control, triggered, fired, word)));
  endtask

  task automatic expect_result(input int k, input int stream, input int found, input int fine,
                               input int id, input int diff);
    if (k >= got_count)
      return;
    if (g_found[k][stream] != found || g_rfine[k][stream] != fine
        || g_rid[k][stream] != id || g_rdiff[k][stream] != diff)
      fail($sformatf("trigger %0d stream %0d result is %0d/%0d/%h/%0d, expected %0d/%0d/%h/%0d",
                     k, stream, g_found[k][stream], g_rfine[k][stream], g_rid[k][stream],
                     g_rdiff[k][stream], found, fine, id, diff));
  endtask

  task automatic expect_searched(input int k, input int searched);
    if (k < got_count && g_searched[k] != searched)
      fail($sformatf("trigger %0d searched %b, expected %b", k, g_searched[k], searched));
  endtask

  task automatic expect_sum(input string what, input int value, input int expected);
    if (value != expected)
      fail($sformatf("%s counted %0d, expected %0d", what, value, expected));
  endtask

  // every test: time order and candidate conservation
  task automatic check_invariants();
    // with +tamper, corrupt the record to show that both checks fire
    if ($test$plusargs("tamper") && got_count > 1) begin
      int swap;
      swap      = g_tick[0];
      g_tick[0] = g_tick[1] + 1;
      g_tick[1] = swap;
      sum_candidates++;
    end
    for (int k = 1; k < got_count && k < MAX_TRIG; k++)
      if (g_tick[k] < g_tick[k-1] || (g_tick[k] == g_tick[k-1] && g_fine[k] < g_fine[k-1]))
        fail($sformatf("trigger %0d leaves before trigger %0d in time", k - 1, k));
    if (got_count + sum_merged + sum_overflow != sum_candidates)
      fail($sformatf("%0d triggers + %0d merged + %0d lost differ from %0d candidates",
                     got_count, sum_merged, sum_overflow, sum_candidates));
  endtask

  // a mask that fires on every live entry of its reference
  task automatic open_mask(input int m, input int reference);
    m_enable[m]    = 1;
    m_reference[m] = reference;
    m_factor[m]    = 1;
  endtask

  // lane window edges and tie rule
  task automatic test_lane_edges();
    half[1] = 20;
    half[2] = 16;
    half[3] = 255;
    half[4] = 0;
    open_mask(0, 0);
    start();

    // tick 100, reference 10: ties at |d| 20, edges at 16 and 255, equal entries
    put(0, 100, 10, 'h0a01);
    put(1, 99, 246, 'h1a01);
    put(1, 100, 30, 'h1a02);
    put(2, 99, break_it ? 249 : 250, 'h2a01);
    put(3, 101, 9, 'h3a01);
    put(3, 99, 10, 'h3a02);
    put(4, 100, 10, 'h4a01);
    put(4, 100, 10, 'h4a02);

    // tick 200, reference 128: everything one unit outside, a tie at 255
    put(0, 200, 128, 'h0b01);
    put(1, 200, 107, 'h1b01);
    put(1, 200, 149, 'h1b02);
    put(2, 199, 255, 'h2b01);
    put(2, 201, 0, 'h2b02);
    put(3, 199, 129, 'h3b01);
    put(3, 201, 127, 'h3b02);
    put(4, 200, 129, 'h4b01);

    // tick 300, two references choose different partners
    put(0, 300, 50, 'h0c01);
    put(0, 300, 60, 'h0c02);
    put(1, 300, 40, 'h1c01);
    put(1, 300, 75, 'h1c02);

    sweep(90, 320);
    settle();

    expect_count(4);
    expect_trigger(0, 100, 10, 0, 1, 0, 1, 1);
    expect_searched(0, 'b11111);
    expect_result(0, 0, 1, 10, 'h0a01, 0);
    expect_result(0, 1, 1, 246, 'h1a01, -20);
    expect_result(0, 2, 1, 250, 'h2a01, -16);
    expect_result(0, 3, 1, 9, 'h3a01, 255);
    expect_result(0, 4, 1, 10, 'h4a01, 0);

    expect_trigger(1, 200, 128, 0, 1, 0, 1, 1);
    expect_result(1, 1, 0, 0, 0, 0);
    expect_result(1, 2, 0, 0, 0, 0);
    expect_result(1, 3, 1, 129, 'h3b01, -255);
    expect_result(1, 4, 0, 0, 0, 0);

    expect_trigger(2, 300, 50, 0, 1, 0, 1, 1);
    expect_result(2, 1, 1, 40, 'h1c01, -10);
    expect_trigger(3, 300, 60, 0, 1, 0, 1, 1);
    expect_result(3, 0, 1, 60, 'h0c02, 0);
    expect_result(3, 1, 1, 75, 'h1c02, 15);
  endtask

  // a reference with no partner in any stream
  task automatic test_no_partner();
    for (int j = 1; j < NUM_STREAMS; j++)
      half[j] = 10;
    open_mask(0, 0);
    open_mask(1, 0);
    m_presence[1][1] = PRESENCE_REQUIRED;
    open_mask(2, 0);
    m_presence[2][1] = PRESENCE_VETOED;
    start();

    put(0, 100, 77, 'h0077);
    if (break_it)
      put(1, 100, 77, 'h1077);
    sweep(95, 120);
    settle();

    expect_count(1);
    expect_trigger(0, 100, 77, 0, 1, 0, 'b101, 'b101);
    for (int j = 1; j < NUM_STREAMS; j++)
      expect_result(0, j, 0, 0, 0, 0);
    expect_result(0, 0, 1, 77, 'h0077, 0);
  endtask

  // every presence code, REQUIRE and FORBID, the reference's own ID
  task automatic test_presence();
    half[1] = 10;
    half[2] = 10;
    half[3] = 10;
    half[4] = 10;
    for (int m = 0; m < NUM_MASKS; m++)
      open_mask(m, 0);
    m_presence[0][1] = PRESENCE_REQUIRED;  m_require[0][1] = 'h0005;
    m_presence[1][1] = PRESENCE_REQUIRED;  m_require[1][1] = 'h0006;
    m_presence[2][1] = PRESENCE_REQUIRED;  m_require[2][1] = 'h0001;  m_forbid[2][1] = 'h0800;
    m_presence[3][1] = PRESENCE_REQUIRED;  m_forbid[3][1] = 'h1000;
    m_presence[4][2] = PRESENCE_VETOED;
    m_presence[5][3] = PRESENCE_VETOED;
    m_presence[6][2] = PRESENCE_REQUIRED;
    m_presence[7][1] = 3;                  m_presence[7][2] = 3;
    m_presence[8][0] = PRESENCE_REQUIRED;  m_require[8][0] = 'h00f0;
    m_presence[9][0] = PRESENCE_REQUIRED;  m_forbid[9][0] = 'h0010;
    m_presence[10][0] = PRESENCE_VETOED;
    m_presence[11][1] = PRESENCE_REQUIRED; m_presence[11][3] = PRESENCE_REQUIRED;
    m_presence[11][4] = PRESENCE_VETOED;
    m_enable[12] = 0;
    m_presence[13][4] = PRESENCE_REQUIRED;
    m_presence[14][3] = PRESENCE_REQUIRED; m_require[14][3] = 'h8000; m_forbid[14][3] = 'h0002;
    m_reference[15] = 1;
    start();

    put(0, 100, 100, 'h00f0);
    put(1, 100, 100, break_it ? 'h0a04 : 'h0a05);
    put(3, 100, 105, 'h8001);
    sweep(95, 120);
    settle();

    expect_count(1);
    if (VARIANT == 0) begin
      expect_trigger(0, 100, 100, 0, 'b00001, 0, 'hc999, 'hc999);
    end else begin
      // mask 15 takes stream 1 as reference, which lies 0 units away
      expect_trigger(0, 100, 100, 0, 'b00011, 0, 'hc999, 'hc999);
      expect_sum("merged", sum_merged, 1);
    end
    expect_result(0, 1, 1, 100, 'h0a05, 0);
    expect_result(0, 3, 1, 105, 'h8001, 5);
    expect_sum("mask 0 fired", sum_fired[0], 1);
    expect_sum("mask 1 fired", sum_fired[1], 0);
    expect_sum("mask 12 fired", sum_fired[12], 0);
  endtask

  // downscaling, and an SOB that changes the factor with a window in flight
  task automatic test_downscale_sob();
    int old_bits [8], new_bits [4];
    for (int k = 0; k < 8; k++)
      old_bits[k] = k == 2 || k == 5;
    for (int k = 0; k < 4; k++)
      new_bits[k] = k == 1 || k == 3;
    open_mask(0, 0);
    m_factor[0] = 3;
    open_mask(1, 0);
    start();

    for (int k = 0; k < 8; k++)
      put(0, 100 + k, 10 * k, 'h0100 + k);
    for (int k = 0; k < 4; k++)
      put(0, 1000 + k, 20 + k, 'h0200 + k);

    // the new factor is staged during the burst and loaded at the next SOB
    m_factor[0] = break_it ? 3 : 2;
    apply_config();
    sweep(95, 106);
    present(107, 1'b1);
    sweep(108, 115);

    // the next burst restarts the tick count
    sweep(995, 1010);
    settle();

    expect_count(12);
    for (int k = 0; k < 8; k++)
      expect_trigger(k, 100 + k, 10 * k, 0, 1, 0, 2 + old_bits[k], 3);
    for (int k = 0; k < 4; k++)
      expect_trigger(8 + k, 1000 + k, 20 + k, 0, 1, 0, 2 + new_bits[k], 3);
    expect_sum("mask 0 fired", sum_fired[0], 12);
    expect_sum("mask 0 triggered", sum_triggered[0], 4);
    expect_sum("mask 1 triggered", sum_triggered[1], 12);
  endtask

  // the largest factor triggers exactly once in 65535 firings
  task automatic test_downscale_max();
    open_mask(0, 0);
    m_factor[0] = 65535;
    open_mask(1, 0);
    m_factor[1] = 65534;
    start();

    for (int t = 1; t <= 32768; t++) begin
      int k;
      k = t % SPAN;
      slot_tick[0][k]  = t;
      slot_count[0][k] = break_it && t == 32768 ? 0 : t == 32768 ? 1 : 2;
      slot_fine[0][k][0] = 16;
      slot_fine[0][k][1] = 32;
      slot_id[0][k][0]   = 'h0001;
      slot_id[0][k][1]   = 'h0002;
      present(t, 1'b0);
    end
    sweep(32769, 32790);
    settle();

    // mask 1 triggers at firings 65534, mask 0 at 65535
    expect_count(2);
    expect_trigger(0, 32767, 32, 0, 1, 0, 'b10, 'b11);
    expect_trigger(1, 32768, 16, 0, 1, 0, 'b01, 'b11);
    expect_sum("mask 0 fired", sum_fired[0], 65535);
  endtask

  // four candidates of one tick in A, in order of time, stream, entry
  task automatic test_order_a();
    half[2] = 50;
    open_mask(0, 0);
    control_stream = 2;
    control_factor = 1;
    start();

    put(0, 100, 80, 'h0001);
    put(0, 100, break_it ? 99 : 120, 'h0002);
    put(2, 100, 80, 'h2001);
    put(2, 100, 100, 'h2002);
    sweep(95, 120);
    settle();

    expect_count(4);
    expect_trigger(0, 100, 80, 0, 'b00001, 0, 1, 1);
    expect_result(0, 2, 1, 80, 'h2001, 0);
    expect_searched(0, 'b11111);
    expect_trigger(1, 100, 80, 2, 'b00100, 1, 0, 0);
    expect_searched(1, 'b00100);
    expect_result(1, 0, 0, 0, 0, 0);
    expect_result(1, 2, 1, 80, 'h2001, 0);
    expect_trigger(2, 100, 100, 2, 'b00100, 1, 0, 0);
    expect_result(2, 2, 1, 100, 'h2002, 0);
    expect_trigger(3, 100, 120, 0, 'b00001, 0, 1, 1);
    expect_result(3, 2, 1, 100, 'h2002, -20);
    expect_sum("control primitives", sum_control_primitive, 2);
    expect_sum("control triggers", sum_control_trigger, 2);
    expect_sum("candidates", sum_candidates, 4);
  endtask

  // ten candidates of one tick in B, merged with a window of 0
  task automatic test_order_b();
    for (int r = 0; r < NUM_STREAMS; r++)
      open_mask(r, r);
    merge_window = 0;
    start();

    put(0, 100, 30, 'h0001);
    put(0, 100, 90, 'h0002);
    put(1, 100, 30, 'h1001);
    put(1, 100, 60, 'h1002);
    put(2, 100, break_it ? 31 : 10, 'h2001);
    put(2, 100, 90, 'h2002);
    put(3, 100, 60, 'h3001);
    put(3, 100, 200, 'h3002);
    put(4, 100, 90, 'h4001);
    put(4, 100, 90, 'h4002);
    sweep(95, 120);
    settle();

    expect_count(6);
    expect_trigger(0, 100, 10, 2, 'b00100, 0, 'b00100, 'b00100);
    expect_trigger(1, 100, 30, 0, 'b00011, 0, 'b00011, 'b00011);
    expect_result(1, 0, 1, 30, 'h0001, 0);
    expect_trigger(2, 100, 60, 1, 'b01010, 0, 'b01010, 'b01010);
    expect_result(2, 1, 1, 60, 'h1002, 0);
    expect_trigger(3, 100, 90, 0, 'b10101, 0, 'b10101, 'b10101);
    expect_result(3, 0, 1, 90, 'h0002, 0);
    expect_trigger(4, 100, 90, 4, 'b10000, 0, 'b10000, 'b10000);
    expect_result(4, 4, 1, 90, 'h4002, 0);
    expect_trigger(5, 100, 200, 3, 'b01000, 0, 'b01000, 'b01000);
    expect_sum("candidates", sum_candidates, 10);
    expect_sum("merged", sum_merged, 4);
  endtask

  // the merge window edge, M and M + 1
  task automatic test_merge_window();
    open_mask(0, 0);
    open_mask(1, 1);
    open_mask(3, 3);
    merge_window = 64;
    start();

    put(0, 100, 100, 'h0001);
    put(1, 100, break_it ? 165 : 164, 'h1001);
    put(3, 100, 165, 'h3001);
    sweep(95, 120);
    settle();

    expect_count(2);
    expect_trigger(0, 100, 100, 0, 'b00011, 0, 'b0011, 'b0011);
    expect_trigger(1, 100, 165, 3, 'b01000, 0, 'b1000, 'b1000);
    expect_sum("merged", sum_merged, 1);
  endtask

  // a second entry of the same stream never joins
  task automatic test_same_stream();
    open_mask(0, 0);
    open_mask(1, 1);
    merge_window = break_it ? 5 : 255;
    start();

    put(0, 100, 10, 'h0001);
    put(0, 100, 20, 'h0002);
    put(1, 100, 30, 'h1001);
    put(0, 101, 0, 'h0003);
    sweep(95, 120);
    settle();

    expect_count(3);
    expect_trigger(0, 100, 10, 0, 'b00001, 0, 'b01, 'b01);
    expect_trigger(1, 100, 20, 0, 'b00011, 0, 'b11, 'b11);
    expect_result(1, 0, 1, 20, 'h0002, 0);
    expect_trigger(2, 101, 0, 0, 'b00001, 0, 'b01, 'b01);
  endtask

  // a merge across a tick boundary, measured from the open trigger's time
  task automatic test_chain_tick();
    for (int r = 0; r < NUM_STREAMS; r++)
      open_mask(r, r);
    merge_window = 64;
    start();

    put(0, 100, 230, 'h0001);
    put(1, 101, break_it ? 40 : 20, 'h1001);
    put(2, 101, 40, 'h2001);
    put(3, 101, 90, 'h3001);
    put(4, 102, 100, 'h4001);
    sweep(95, 120);
    settle();

    expect_count(3);
    expect_trigger(0, 100, 230, 0, 'b00011, 0, 'b00011, 'b00011);
    expect_trigger(1, 101, 40, 2, 'b01100, 0, 'b01100, 'b01100);
    expect_trigger(2, 102, 100, 4, 'b10000, 0, 'b10000, 'b10000);

    // the last trigger leaves once tick 103 is done, not at the end of the run
    if (got_count == 3)
      $display("chain_tick: trigger 2 left %0d cycles after the strobe of tick 102",
               (g_when[2] - strobe_time[102]) / (2 * HALF_CYCLE));
    if (got_count == 3 && g_when[2] > strobe_time[116])
      fail($sformatf("trigger 2 left %0d cycles after tick 102", (g_when[2] - strobe_time[102])
                     / (2 * HALF_CYCLE)));
  endtask

  // a burst beyond the buffer loses whole ticks and counts them
  task automatic test_overflow();
    int per_tick, ticks, seen [SPAN];
    per_tick = VARIANT != 0 ? 10 : 4;
    ticks    = break_it ? 2 : 40;
    open_mask(0, 0);
    if (VARIANT != 0)
      for (int r = 1; r < NUM_STREAMS; r++)
        open_mask(r, r);
    control_stream = 2;
    control_factor = 1;
    start();

    for (int t = 100; t < 100 + ticks; t++)
      for (int r = 0; r < NUM_STREAMS; r++)
        if (VARIANT != 0 || r == 0 || r == 2) begin
          put(r, t, 10 + 20 * r, 'h100 * r + 1);
          put(r, t, 110 + 20 * r, 'h100 * r + 2);
        end
    put(0, 300, 5, 'h0abc);
    sweep(95, 320);
    settle();

    if (sum_overflow == 0)
      fail("no candidate was lost");
    if (sum_overflow % per_tick != 0)
      fail($sformatf("%0d candidates lost, not whole ticks", sum_overflow));
    expect_sum("candidates", sum_candidates, ticks * per_tick + 1);
    for (int t = 0; t < SPAN; t++)
      seen[t] = 0;
    for (int k = 0; k < got_count && k < MAX_TRIG; k++)
      seen[g_tick[k] % SPAN]++;
    for (int t = 100; t < 100 + ticks; t++)
      if (seen[t] != 0 && seen[t] != per_tick)
        fail($sformatf("tick %0d sent %0d of its candidates", t, seen[t]));
    if (got_count == 0 || g_tick[got_count-1] != 300)
      fail("the buffer did not recover after the burst");
    $display("overflow: %0d of %0d candidates lost", sum_overflow, sum_candidates);
  endtask

  // a control primitive with a RICH partner
  task automatic test_control_rich();
    half[0] = 10;
    control_stream = 2;
    control_factor = 1;
    start();

    put(2, 100, break_it ? 51 : 50, 'h2222);
    put(0, 100, break_it ? 64 : 53, 'h0101);
    sweep(95, 120);
    settle();

    expect_count(1);
    expect_trigger(0, 100, 50, 2, 'b00100, 1, 0, 0);
    expect_result(0, 2, 1, 50, 'h2222, 0);
    if (VARIANT != 0) begin
      expect_searched(0, 'b11111);
      expect_result(0, 0, 1, 53, 'h0101, 3);
    end else begin
      expect_searched(0, 'b00100);
      expect_result(0, 0, 0, 0, 0, 0);
    end
  endtask

  // the control counter downscales in entry order, two entries in one tick
  task automatic test_control_downscale();
    control_stream = 3;
    control_factor = break_it ? 2 : 3;
    start();

    put(3, 100, 10, 'h3001);
    put(3, 100, 20, 'h3002);
    for (int t = 101; t <= 105; t++)
      put(3, t, t - 100, 'h3000 + t);
    sweep(95, 120);
    settle();

    expect_count(2);
    expect_trigger(0, 101, 1, 3, 'b01000, 1, 0, 0);
    expect_trigger(1, 104, 4, 3, 'b01000, 1, 0, 0);
    expect_sum("control primitives", sum_control_primitive, 7);
    expect_sum("control triggers", sum_control_trigger, 2);
  endtask

  // a reset in mid-traffic, and a window strobed in the first cycle after it
  task automatic test_reset();
    open_mask(0, 0);
    start();

    for (int t = 100; t <= 110; t++)
      put(0, t, 10, 'h0100 + t);
    put(0, 300, 20, 'h0300);
    sweep(95, 104);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    clear_results();

    // with broken stimulus the window comes in the last cycle of reset instead
    if (!break_it)
      rst = 1'b0;
    present(300, 1'b0);
    rst = 1'b0;
    sweep(301, 320);
    settle();

    expect_count(1);
    expect_trigger(0, 300, 20, 0, 1, 0, 1, 1);
    expect_sum("candidates", sum_candidates, 1);
  endtask

  // an open trigger leaves when the sweep stops and nothing is in flight
  task automatic test_flush();
    open_mask(0, 0);
    start();

    put(0, 100, 10, 'h0001);
    sweep(95, 100);
    if (!break_it)
      running = 1'b0;
    settle();

    expect_count(1);
    expect_trigger(0, 100, 10, 0, 1, 0, 1, 1);
    running = 1'b1;
  endtask

  // an SOB that moves the mask references, the control stream and the merge
  // window while candidates of the old burst are still queued
  task automatic test_setting_sob();
    int entries, sob_tick, fresh_tick, expected, old_count, last_old;
    entries    = VARIANT != 0 ? 1 : 2;
    sob_tick   = break_it ? 102 : 104;
    fresh_tick = 105;
    for (int m = 0; m < NUM_MASKS; m++)
      open_mask(m, m % NUM_STREAMS);
    control_stream = 2;
    control_factor = 1;
    merge_window   = 0;
    start();

    // four ticks of the old burst, every entry at its own fine time
    for (int t = 100; t < 104; t++)
      for (int j = 0; j < NUM_STREAMS; j++)
        for (int e = 0; e < entries; e++)
          put(j, t, 10 + 20 * j + 120 * e + t - 100, 'h1000 * j + 16 * (t - 100) + e);

    // the new burst's first tick, two entries that merge in B
    if (VARIANT == 0)
      put(0, fresh_tick, 30, 'h0e00);
    put(1, fresh_tick, 50, 'h1e00);
    put(3, fresh_tick, 60, 'h3e00);

    // stage the new settings while the old burst runs
    for (int m = 0; m < NUM_MASKS; m++)
      m_reference[m] = (m + 1) % NUM_STREAMS;
    control_stream = 3;
    merge_window   = 255;
    apply_config();

    for (int t = 95; t <= 130; t++)
      present(t, t == sob_tick);
    settle();

    // the old burst, in time order
    expected = 0;
    for (int t = 100; t < 104; t++)
      for (int e = 0; e < entries; e++)
        for (int j = 0; j < NUM_STREAMS; j++) begin
          int masks;
          masks = 0;
          for (int m = 0; m < NUM_MASKS; m++)
            if (VARIANT != 0 ? m % NUM_STREAMS == j : j == 0)
              masks |= 1 << m;
          if (masks == 0 && j != 2)
            continue;
          expect_trigger(expected, t, 10 + 20 * j + 120 * e + t - 100, j, 1 << j,
                         int'(j == 2), masks, masks);
          expect_searched(expected, VARIANT != 0 || j == 0 ? 'b11111 : 1 << j);
          expect_result(expected, j, 1, 10 + 20 * j + 120 * e + t - 100,
                        'h1000 * j + 16 * (t - 100) + e, 0);
          expected++;
        end
    old_count = expected;

    // the new burst: B merges streams 1 and 3, A keeps stream 0 and the control stream
    if (VARIANT != 0) begin
      expect_trigger(expected, fresh_tick, 50, 1, 'b01010, 1, 'h94a5, 'h94a5);
      expected += 1;
    end else begin
      expect_trigger(expected, fresh_tick, 30, 0, 'b00001, 0, 'hffff, 'hffff);
      expect_trigger(expected + 1, fresh_tick, 60, 3, 'b01000, 1, 0, 0);
      expected += 2;
    end
    expect_count(expected);

    // the old burst must still be queued when the new settings load
    last_old = old_count - 1;
    if (last_old < got_count && got_count == expected) begin
      longint margin;
      margin = (g_when[last_old] - strobe_time[fresh_tick % SPAN]) / (2 * HALF_CYCLE);
      $display("setting_sob: last old trigger leaves %0d cycles after the fresh strobe", margin);
      if (margin < 12)
        fail("no candidate of the old burst was queued at the SOB");
    end
  endtask

  // a copy with every field of the core's groups random
  function automatic core_cfg_t random_copy();
    core_cfg_t c;
    logic [NUM_MASKS*$bits(mask_cfg_t)-1:0] masks;
    c                = '0;
    c.control_stream = 3'($urandom);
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

  task automatic expect_copy(input string what, input core_cfg_t expected);
    core_cfg_t seen;
    seen = dut.cfg;
    if (!wide_equal(seen, expected))
      fail($sformatf("core copy %s differs from the copy sent", what));
    if (seen.horizon != 0 || seen.eob_grace != 0 || seen.offset != 0)
      fail($sformatf("core copy %s carries horizon, grace or offsets", what));
  endtask

  // Words reach the core's copy only with the swap, two edges after the edge
  // that takes the swap in, and no word outside a group disturbs it.
  task automatic test_config_words();
    core_cfg_t first, second;
    open_mask(0, 0);
    half[1] = 12;
    start();
    first = cfg;
    expect_copy("after the first swap", first);

    second = random_copy();
    for (int w = 0; w < 192; w++) begin
      cfg_word = {1'b1, 8'(w), config_word(second, w, 1'b0)};
      @(negedge clk);
      expect_copy("while words arrive", first);
    end

    // every index outside the groups, the trailer's among them
    for (int w = 0; w < 256; w++)
      if (!core_word(w)) begin
        cfg_word = {1'b1, 8'(w), $urandom};
        @(negedge clk);
        expect_copy("while other words arrive", first);
      end

    // with broken stimulus one more word lands inside mask 5
    if (break_it) begin
      cfg_word = {1'b1, 8'h40 + 8'd43, $urandom};
      @(negedge clk);
    end
    cfg_word = '0;
    repeat (4) @(negedge clk);
    expect_copy("before the swap", first);

    swap_copy();
    expect_copy("one edge after the swap", first);
    @(negedge clk);
    expect_copy("two edges after the swap", first);
    @(negedge clk);
    expect_copy("three edges after the swap", second);
    repeat (20) @(negedge clk);
    expect_copy("after the swap", second);
  endtask

  // The core holds its staged copy from two cycles after an SOB, when the SOB
  // is registered and then the hold, until the fresh tick has left the last
  // stage. With +break the bench expects the hold to end a cycle early.
  bit     watch_hold = 1'b0;
  longint hold_cycle = 0, hold_sob = -1, hold_fresh = -1;
  int     hold_periods = 0;
  logic   hold_last = 1'b0;

  always @(posedge clk) begin : hold_rule
    bit expected;
    hold_cycle++;
    if (sob) begin
      hold_sob   = hold_cycle;
      hold_fresh = -1;
    end else if (strobe && running && hold_fresh < 0 && hold_cycle > hold_sob) begin
      hold_fresh = hold_cycle;
    end
    expected = hold_sob >= 0 && hold_cycle >= hold_sob + 2 &&
               (hold_fresh < 0 || hold_cycle <= hold_fresh + dut.STAGES + (break_it ? 0 : 1));
    if (watch_hold) begin
      if (cfg_hold !== expected)
        fail($sformatf("cfg_hold %b %0d cycles after the SOB, expected %b", cfg_hold,
                       hold_cycle - hold_sob, expected));
      if (cfg_hold && !hold_last)
        hold_periods++;
    end
    hold_last = cfg_hold;
  end

  task automatic test_config_hold();
    open_mask(0, 0);
    start();
    watch_hold = 1'b1;
    sweep(10, 20);

    // an SOB with a strobe, the next tick is fresh
    present(21, 1'b1);
    sweep(22, 40);

    // an SOB between two strobes
    sob = 1'b1;
    @(negedge clk);
    sob = 1'b0;
    sweep(41, 60);

    // an SOB and a pause of the sweep, the fresh mark waits while running
    present(61, 1'b1);
    repeat (20) @(negedge clk);
    sweep(62, 80);
    settle();
    watch_hold = 1'b0;
    if (hold_periods != 3)
      fail($sformatf("cfg_hold rose %0d times for 3 SOBs", hold_periods));
  endtask

  // A copy swapped in a cycle before the SOB reaches the core, as the time
  // base's registered SOB does, is the one that every stage loads at the
  // fresh tick. With broken stimulus the SOB comes with the swap and the
  // fresh tick right after, which the shell never does.
  task automatic test_swap_sob();
    control_stream = 2;
    control_factor = 1;
    open_mask(0, 0);
    start();

    put(0, 100, 100, 'h0001);
    put(1, 100, 110, 'h1001);
    put(2, 100, 50, 'h2001);
    put(3, 100, 60, 'h3001);
    sweep(95, 98);

    half[1] = 20;
    m_presence[0][1] = PRESENCE_REQUIRED;
    open_mask(1, 0);
    control_stream = 3;
    build_config();
    send_words(cfg);
    while (cfg_hold || hold_seen) @(negedge clk);

    cfg_swap = 1'b1;
    sob      = break_it;
    @(negedge clk);
    cfg_swap = 1'b0;
    if (!break_it) begin
      sob = 1'b1;
      @(negedge clk);
    end
    sob = 1'b0;
    present(100, 1'b0);
    sweep(101, 115);
    settle();

    expect_count(2);
    expect_trigger(0, 100, 60, 3, 'b01000, 1, 0, 0);
    expect_trigger(1, 100, 100, 0, 'b00001, 0, 'b11, 'b11);
    expect_result(1, 1, 1, 110, 'h1001, 10);
  endtask

  initial begin
    errors   = 0;
    break_it = $test$plusargs("break");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    clear_config();
    clear_slots();
    clear_results();
    $display("running %s on variant %s%s", test_name, VARIANT != 0 ? "B" : "A",
             break_it ? " with broken stimulus" : "");

    if (test_name == "lane_edges")
      test_lane_edges();
    else if (test_name == "no_partner")
      test_no_partner();
    else if (test_name == "presence")
      test_presence();
    else if (test_name == "downscale_sob")
      test_downscale_sob();
    else if (test_name == "downscale_max")
      test_downscale_max();
    else if (test_name == "order_a")
      test_order_a();
    else if (test_name == "order_b")
      test_order_b();
    else if (test_name == "merge_window")
      test_merge_window();
    else if (test_name == "same_stream")
      test_same_stream();
    else if (test_name == "chain_tick")
      test_chain_tick();
    else if (test_name == "overflow")
      test_overflow();
    else if (test_name == "control_rich")
      test_control_rich();
    else if (test_name == "control_downscale")
      test_control_downscale();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "flush")
      test_flush();
    else if (test_name == "setting_sob")
      test_setting_sob();
    else if (test_name == "config_words")
      test_config_words();
    else if (test_name == "config_hold")
      test_config_hold();
    else if (test_name == "swap_sob")
      test_swap_sob();
    else
      fail("unknown test");

    check_invariants();
    $display("%s: %0d triggers, %0d candidates, %0d merged, %0d lost", test_name, got_count,
             sum_candidates, sum_merged, sum_overflow);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  // give up on a hung test
  initial begin
    #(64'd4_000_000_000);
    $display("FAIL %s (time-out)", test_name);
    $finish;
  end

endmodule
