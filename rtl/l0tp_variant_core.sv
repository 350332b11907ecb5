// Variant core

module l0tp_variant_core
  import l0tp_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 running,
  // configuration words; the horizon, offsets and grace time are the
  // store's and the time base's, the core keeps the rest
  input  cfg_word_t            cfg_word,
  input  logic                 cfg_swap,
  input  logic                 cfg_rst,
  output logic                 cfg_hold,
  input  logic                 sob,
  input  window_t              window [NUM_STREAMS],
  input  logic [31:0]          centre_tick,
  input  logic                 strobe,
  output trigger_t             trigger,
  output logic                 trigger_valid,
  output logic [NUM_MASKS-1:0] mask_fired,
  output logic [NUM_MASKS-1:0] mask_triggered,
  output logic [1:0]           control_primitive,
  output logic [1:0]           control_trigger,
  output logic [3:0]           candidates,
  output logic                 merged,
  output logic [3:0]           overflow,
  output logic [7:0]           variant_id
);

  localparam bit ANY_REFERENCE = VARIANT != 0;
  localparam int SOURCES       = ANY_REFERENCE ? NUM_STREAMS : 2;
  localparam int LANE_LATENCY  = 3;
  localparam int MASK_LATENCY  = 4;
  localparam int STAGES        = 1 + LANE_LATENCY + MASK_LATENCY;
  localparam int COLUMN_BITS   = 1 + 8 + 16 + 1;
  localparam int PAYLOAD_BITS  = 8 + NUM_STREAMS * COLUMN_BITS;
  localparam int META_BITS     = 1 + 2 * NUM_MASKS;

  // Hold the staged masks, windows, control and merge settings here, beside
  // the logic they feed. Every stage loads its part of them when the fresh
  // mark of an SOB reaches it, and the time base swaps in a new copy only
  // while no stage may still load (cfg_hold).
  /* verilator lint_off UNUSEDSIGNAL */
  core_cfg_t cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      cfg_in_use, cfg_loading;

  l0tp_config_take u_config (
    .clk(clk), .rst(cfg_rst), .word(cfg_word), .swap(cfg_swap), .loading(cfg_loading), .cfg(cfg));

  // register the shell's signals, the reset too
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  window_t [NUM_STREAMS-1:0] window_q, window_d1, window_d2;
  logic [31:0]               centre_q;
  logic                      strobe_q, running_q, sob_q;

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : capture
    always_ff @(posedge clk)
      if (strobe)
        window_q[j] <= window[j];
  end

  always_ff @(posedge clk) begin
    if (strobe)
      centre_q <= centre_tick;
    window_d1 <= window_q;
    window_d2 <= window_d1;
  end

  // The input registers follow the shell's reset itself, so that a window
  // strobed in the first cycle after reset is taken.
  always_ff @(posedge clk)
    if (rst) begin
      strobe_q  <= 1'b0;
      running_q <= 1'b0;
      sob_q     <= 1'b0;
    end else begin
      strobe_q  <= strobe;
      running_q <= running;
      sob_q     <= sob;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && strobe && strobe_q)
      $error("window strobes in consecutive cycles");
`endif

  // Split each tick into phase 0 and phase 1. The first tick strobed after the
  // cycle of an SOB is marked fresh, and every stage takes its new
  // configuration when the mark reaches it.
  logic tick_start, second, sob_pending;
  logic [STAGES:1]       stage_valid, stage_phase, stage_fresh;
  logic [STAGES:1][31:0] stage_tick;

  assign tick_start = strobe_q & running_q;

  always_ff @(posedge clk)
    if (rst_q) begin
      second      <= 1'b0;
      sob_pending <= 1'b0;
    end else begin
      second <= tick_start;
      if (tick_start)
        sob_pending <= sob_q;
      else if (sob_q)
        sob_pending <= 1'b1;
    end

  // Report a load that may still come: an SOB on its way to the first tick
  // of a running burst, or a fresh mark in a stage. Without a running burst
  // the mark waits for the next SOB, which is then the one it serves.
  assign cfg_loading = (sob_pending && running_q) || (|stage_fresh[STAGES:1]);
  assign cfg_in_use  = sob_q || cfg_loading;

  always_ff @(posedge clk)
    if (rst_q) cfg_hold <= 1'b1;
    else       cfg_hold <= cfg_in_use;

  always_comb begin
    stage_valid[1] = tick_start | second;
    stage_phase[1] = second;
    stage_fresh[1] = tick_start & sob_pending;
    stage_tick[1]  = centre_q;
  end

  for (genvar k = 2; k <= STAGES; k++) begin : stage
    always_ff @(posedge clk) begin
      stage_valid[k] <= stage_valid[k-1] & ~rst_q;
      stage_fresh[k] <= stage_fresh[k-1] & ~rst_q;
      stage_phase[k] <= stage_phase[k-1];
      stage_tick[k]  <= stage_tick[k-1];
    end
  end

  // take the half-windows
  logic [NUM_STREAMS-1:0][7:0] half_window;

  always_ff @(posedge clk)
    if (rst_q || stage_fresh[1])
      half_window <= cfg.half_window;

  // run the lanes, [reference][searched stream]
  localparam int QUADS = NUM_MASKS / 4;

  lane_result_t [NUM_STREAMS-1:0][NUM_STREAMS-1:0]          results;
  logic [NUM_STREAMS-1:0][NUM_STREAMS-1:0][QUADS-1:0][16:0] copies;
  lane_result_t [NUM_STREAMS-1:0]                           own;
  logic [NUM_STREAMS-1:0]                                   own_found;
  hit_t [NUM_STREAMS-1:0]                                   centre_late;

  for (genvar r = 0; r < NUM_STREAMS; r++) begin : reference_stream
    assign centre_late[r] = stage_phase[3] ? window_d2[r][1][1] : window_d2[r][1][0];

    always_ff @(posedge clk)
      own[r] <= {centre_late[r].live, centre_late[r].fine, centre_late[r].id, 10'd0};

    assign own_found[r] = own[r].found;

    for (genvar j = 0; j < NUM_STREAMS; j++) begin : searched_stream
      if (r == j) begin : itself
        assign results[r][j] = own[r];

        // copy the reference's own entry for every four masks
        logic [QUADS-1:0][16:0] own_copies;

        for (genvar q = 0; q < QUADS; q++) begin : copy
          (* keep *)
          always_ff @(posedge clk)
            own_copies[q] <= {centre_late[r].live, centre_late[r].id};
        end

        assign copies[r][j] = own_copies;
      end else if (ANY_REFERENCE || r == 0) begin : lane
        // Each lane picks the reference's centre entry itself, with its own
        // copy of the phase, so that no selection is shared by lanes placed
        // apart (a shared one took 8.3 ns of routing on core_clk in B).
        logic       lane_phase, lane_live;
        logic [7:0] lane_fine;

        (* keep *)
        always_ff @(posedge clk)
          if (rst_q) lane_phase <= 1'b0;
          else       lane_phase <= tick_start;

        assign lane_live = lane_phase ? window_q[r][1][1].live : window_q[r][1][0].live;
        assign lane_fine = lane_phase ? window_q[r][1][1].fine : window_q[r][1][0].fine;

        l0tp_lane #(.COPIES(QUADS)) u_lane (
          .clk            (clk),
          .reference_live (lane_live),
          .reference_fine (lane_fine),
          .window         (window_q[j]),
          .window_late    (window_d2[j]),
          .half_window    (half_window[j]),
          .result         (results[r][j]),
          .copies         (copies[r][j])
        );
      end else begin : none
        assign results[r][j] = '0;
        assign copies[r][j]  = '0;
      end
    end
  end

  // evaluate the masks and the control counter
  logic [NUM_MASKS-1:0] fired, triggered;
  logic                 control_live, control_pass;

  l0tp_masks #(.VARIANT(VARIANT)) u_masks (
    .clk            (clk),
    .rst            (rst_q),
    .in_fresh_early (stage_fresh[LANE_LATENCY]),
    .in_valid       (stage_valid[1 + LANE_LATENCY]),
    .own_found      (own_found),
    .copies         (copies),
    .masks          (cfg.mask),
    .control_stream (cfg.control_stream),
    .control_factor (cfg.control_factor),
    .fired          (fired),
    .triggered      (triggered),
    .control_live   (control_live),
    .control_pass   (control_pass)
  );

  assign mask_fired     = fired;
  assign mask_triggered = triggered;

  // Buffer each lane result with the sign of d in place of d, which narrows
  // the buffer's write data. d is rebuilt from the fine times on the way out.
  typedef logic [COLUMN_BITS-1:0] column_t;

  function automatic column_t pack_column(lane_result_t result);
    return {result.found, result.fine, result.id, result.diff[9]};
  endfunction

  // build the payload of every source, the lane results of its reference
  logic [SOURCES-1:0][7:0]              load_fine;
  logic [SOURCES-1:0][PAYLOAD_BITS-1:0] load_payload;

  for (genvar s = 0; s < SOURCES; s++) begin : payload
    column_t [NUM_STREAMS-1:0] columns;

    if (ANY_REFERENCE || s == 0) begin : searched
      for (genvar j = 0; j < NUM_STREAMS; j++) begin : stream
        assign columns[j] = pack_column(results[s][j]);
      end

      assign load_fine[s]    = own[s].fine;
      assign load_payload[s] = {own[s].fine, columns};
    end else begin : control_only
      logic [2:0]                     payload_control;
      lane_result_t [NUM_STREAMS-1:0] alone;
      logic [NUM_STREAMS:0][7:0]      fine_of;

      always_ff @(posedge clk)
        if (rst_q || stage_fresh[LANE_LATENCY])
          payload_control <= cfg.control_stream;

      assign fine_of[0] = '0;
      for (genvar j = 0; j < NUM_STREAMS; j++) begin : stream
        assign alone[j]       = payload_control == 3'(j) ? own[j] : '0;
        assign fine_of[j + 1] = fine_of[j] | alone[j].fine;
        assign columns[j]     = pack_column(alone[j]);
      end

      assign load_fine[s]    = fine_of[NUM_STREAMS];
      assign load_payload[s] = {fine_of[NUM_STREAMS], columns};
    end
  end

  // decide the candidates
  logic [SOURCES-1:0][NUM_MASKS-1:0] source_masks;
  logic [SOURCES-1:0]                source_control;
  logic [SOURCES-1:0]                cand;

  for (genvar s = 0; s < SOURCES; s++) begin : source_config
    always_ff @(posedge clk)
      if (rst_q || stage_fresh[STAGES-1])
        source_control[s] <= ANY_REFERENCE ? cfg.control_stream == 3'(s)
                           : s == 0 ? cfg.control_stream == 3'd0 : cfg.control_stream != 3'd0;

    for (genvar m = 0; m < NUM_MASKS; m++) begin : mask
      always_ff @(posedge clk)
        if (rst_q || stage_fresh[STAGES-1])
          source_masks[s][m] <= ANY_REFERENCE ? cfg.mask[m].reference == 3'(s) : s == 0;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : source
    assign cand[s] = |(triggered & source_masks[s]) | (control_pass & source_control[s]);
  end

  // The buffer keeps the mask flags once per phase and the settings that
  // split them among the sources once per tick, so that candidates still
  // queued at an SOB are split by the settings of their own burst.
  typedef struct packed {
    logic [7:0]                merge_window;
    logic [NUM_MASKS-1:0][2:0] mask_reference;
    logic [2:0]                control_stream;
  } setting_t;

  localparam int SETTING_BITS = ANY_REFERENCE ? $bits(setting_t) : 3;

  setting_t                  setting;
  logic [NUM_MASKS-1:0][2:0] mask_reference;

  for (genvar m = 0; m < NUM_MASKS; m++) begin : mask_setting
    assign mask_reference[m] = ANY_REFERENCE ? cfg.mask[m].reference : 3'd0;
  end

  always_ff @(posedge clk)
    if (rst_q || stage_fresh[STAGES-1])
      setting <= {cfg.merge_window, mask_reference, cfg.control_stream};

  // count control primitives and triggers per tick
  logic control_live_first, control_pass_first;

  always_ff @(posedge clk)
    if (stage_valid[STAGES] && !stage_phase[STAGES]) begin
      control_live_first <= control_live;
      control_pass_first <= control_pass;
    end

  always_ff @(posedge clk)
    if (rst_q) begin
      control_primitive <= '0;
      control_trigger   <= '0;
    end else if (stage_valid[STAGES] && stage_phase[STAGES]) begin
      control_primitive <= 2'(control_live_first) + 2'(control_live);
      control_trigger   <= 2'(control_pass_first) + 2'(control_pass);
    end else begin
      control_primitive <= '0;
      control_trigger   <= '0;
    end

  // order the candidates of each tick and buffer bursts
  logic                    order_valid, holding;
  logic [31:0]             order_tick;
  logic [2:0]              order_source;
  logic [1:0]              order_step, order_next_step;
  logic [PAYLOAD_BITS-1:0] order_payload;
  logic [META_BITS-1:0]    order_meta;
  logic [SETTING_BITS-1:0] order_setting;

  l0tp_order #(
    .SOURCES        (SOURCES),
    .PAYLOAD_BITS   (PAYLOAD_BITS),
    .META_BITS      (META_BITS),
    .TICK_META_BITS (SETTING_BITS),
    .SLOT_BITS      (3),
    .CAND_DELAY     (MASK_LATENCY)
  ) u_order (
    .clk             (clk),
    .rst             (rst_q),
    .load_valid      (stage_valid[1 + LANE_LATENCY]),
    .load_phase      (stage_phase[1 + LANE_LATENCY]),
    .load_tick       (stage_tick[1 + LANE_LATENCY]),
    .load_fine       (load_fine),
    .load_payload    (load_payload),
    .cand            (cand),
    .cand_meta       ({control_pass, triggered, fired}),
    .tick_meta       (SETTING_BITS'(setting)),
    .out_valid       (order_valid),
    .out_tick        (order_tick),
    .out_source      (order_source),
    .out_payload     (order_payload),
    .out_meta        (order_meta),
    .out_tick_meta   (order_setting),
    .out_step        (order_step),
    .out_next_step   (order_next_step),
    .tick_candidates (candidates),
    .tick_lost       (overflow),
    .holding         (holding)
  );

  // rebuild d from the fine times and its sign
  logic [7:0]                     single_fine;
  column_t [NUM_STREAMS-1:0]      single_columns;
  lane_result_t [NUM_STREAMS-1:0] single_results;

  assign {single_fine, single_columns} = order_payload;

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : unpack
    logic        found, negative;
    logic [7:0]  fine;
    logic [15:0] id;

    assign {found, fine, id, negative} = single_columns[j];

    assign single_results[j] = {found, fine, id,
                                found ? {negative, negative, fine - single_fine} : 10'd0};
  end

  // keep the flags of the candidate's own masks
  setting_t             single_setting;
  logic [2:0]           single_stream;
  logic [NUM_MASKS-1:0] single_masks;
  logic                 single_control;

  assign single_setting = setting_t'($bits(setting_t)'(order_setting));
  assign single_stream  = ANY_REFERENCE ? order_source
                        : order_source == 3'd0 ? 3'd0 : single_setting.control_stream;
  assign single_control = order_meta[2 * NUM_MASKS]
                          && single_setting.control_stream == single_stream;

  for (genvar m = 0; m < NUM_MASKS; m++) begin : own_mask
    assign single_masks[m] = single_setting.mask_reference[m] == single_stream;
  end

  // unpack a candidate as a one-member trigger
  trigger_t               single;
  logic [NUM_STREAMS-1:0] single_members, single_searched;

  assign single_members  = NUM_STREAMS'(1) << single_stream;
  assign single_searched = ANY_REFERENCE || single_stream == 3'd0 ? '1 : single_members;

  assign single = {order_tick, single_fine, 8'd0, single_stream, single_members, 1'b0,
                   single_control, order_meta[NUM_MASKS +: NUM_MASKS] & single_masks,
                   order_meta[0 +: NUM_MASKS] & single_masks, single_searched, single_results};

  // merge in B, pass straight on in A
  logic     emit_valid;
  trigger_t emit;

  if (ANY_REFERENCE) begin : merging
    logic quiet;

    assign quiet = !(|stage_valid) && !holding;

    l0tp_merge u_merge (
      .clk          (clk),
      .rst          (rst_q),
      .flush        (!running_q && quiet),
      .in_valid     (order_valid),
      .in_candidate (single),
      .in_window    (single_setting.merge_window),
      .in_step      (order_step),
      .in_next_step (order_next_step),
      .out_valid    (emit_valid),
      .out_trigger  (emit),
      .joined       (merged)
    );
  end else begin : passing
    always_ff @(posedge clk) begin
      emit_valid <= order_valid & ~rst_q;
      emit       <= single;
    end

    assign merged = 1'b0;

    // A searches no stream 0 and never merges
    logic unused_passing;
    assign unused_passing = ^{half_window[0], results[NUM_STREAMS-1:1],
                              holding, order_step, order_next_step, setting, single_setting};
  end

  // form the trigger word
  logic [3:0]           lowest;
  logic [NUM_MASKS-1:0] emit_triggered;

  assign emit_triggered = emit.triggered;

  always_comb begin
    lowest = '0;
    for (int m = NUM_MASKS - 1; m >= 0; m--)
      if (emit_triggered[m])
        lowest = 4'(m);
  end

  always_ff @(posedge clk) begin
    trigger_valid <= emit_valid & ~rst_q;
    trigger       <= emit;
    trigger.word  <= {emit.control, |emit.triggered, 2'b00, lowest};
  end

  // report the variant to the shell, which is built once for both
  always_ff @(posedge clk) variant_id <= VARIANT != 0 ? 8'h0B : 8'h0A;

endmodule
