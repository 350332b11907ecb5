// Time base and five streams for a spread placement

module ooc_spread
  import l0tp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         sob_in,
  input  logic                         eob_in,
  input  logic                         lost_in,
  input  logic [3:0]                   queue_in,
  input  cfg_word_t                    cfg_word_in,
  input  logic                         cfg_ready_in,
  input  logic [15:0]                  cfg_seq_in,
  input  logic                         core_hold_in,
  output logic                         cfg_swap,

  input  logic [NUM_STREAMS-1:0]       rd_valid,
  input  logic [NUM_STREAMS-1:0][47:0] rd_data,
  input  logic [NUM_STREAMS-1:0]       rd_last,
  output logic [NUM_STREAMS-1:0]       rd_en,

  output logic [NUM_STREAMS-1:0]       window_valid,
  output window_t                      window [NUM_STREAMS],
  output logic [NUM_STREAMS-1:0][31:0] centre,
  output logic [NUM_STREAMS-1:0][8:0]  events,
  output logic [31:0]                  burst,
  output logic [3:0]                   burst_events
);

  // stand-ins for the SOB crossing and the queue at the TTC side
  logic       sob_sync, sob_last, eob_sync, eob_last;
  logic [3:0] queue_flags;
  logic       sob_pulse, eob_pulse, ready_for_sob;

  always_ff @(posedge clk) begin
    sob_sync    <= sob_in;
    sob_last    <= sob_sync;
    eob_sync    <= eob_in;
    eob_last    <= eob_sync;
    queue_flags <= queue_in;
  end

  assign sob_pulse     = sob_sync ^ sob_last;
  assign eob_pulse     = eob_sync ^ eob_last;
  assign ready_for_sob = &queue_flags;

  // stand-ins for the control block's reader and the core's hold
  logic        ttc_lost;
  cfg_word_t   control_word;
  logic        control_ready;
  logic [15:0] control_seq;
  logic        core_hold;

  always_ff @(posedge clk) begin
    ttc_lost      <= lost_in;
    control_word  <= cfg_word_in;
    control_ready <= cfg_ready_in;
    control_seq   <= cfg_seq_in;
    core_hold     <= core_hold_in;
  end

  // time base, with its outputs named after it for the placement regions
  core_cfg_t              timebase_cfg;
  logic                   cfg_loaded;
  logic [10:0]            horizon_staged;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]            taken_seq;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   timebase_clear, timebase_run, timebase_idle, timebase_queue;
  logic [31:0]            timebase_now, timebase_burst;
  logic                   timebase_phase, timebase_running, timebase_epoch, timebase_sob;
  logic [2:0]             timebase_events;
  logic [NUM_STREAMS-1:0] ready_ahead;

  l0tp_timebase u_timebase (
    .clk(clk), .rst(rst), .sob(sob_pulse), .eob(eob_pulse), .ttc_lost(ttc_lost),
    .ready_for_sob(ready_for_sob), .cfg_word(control_word), .cfg_ready(control_ready),
    .cfg_ready_seq(control_seq), .core_cfg_hold(core_hold), .cfg_swap(cfg_swap),
    .cfg_loaded(cfg_loaded), .horizon_staged(horizon_staged), .taken_seq(taken_seq),
    .store_ready_ahead(&ready_ahead), .store_clear(timebase_clear),
    .sob_ready_run(timebase_run), .sob_ready_idle(timebase_idle), .queue_ready(timebase_queue),
    .now(timebase_now), .phase(timebase_phase), .running(timebase_running),
    .epoch(timebase_epoch), .cfg(timebase_cfg), .burst(timebase_burst),
    .sob_accepted(timebase_sob), .sob_ignored(timebase_events[0]),
    .eob_accepted(timebase_events[1]), .eob_swept(timebase_events[2]));

  always_ff @(posedge clk) begin
    burst        <= timebase_burst;
    burst_events <= {timebase_sob, timebase_events};
  end

  // unpack and store of each stream, registered on the way out
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic       prim_valid, prim_ready, unit_valid;
    primitive_t prim;
    window_t    unit_window;
    logic [31:0] unit_centre;
    logic [8:0]  unit_events;

    l0tp_unpack #(.STREAM(s)) u_unpack (
      .clk(clk), .rst(rst), .sob(sob_pulse), .ttc_lost(ttc_lost), .cfg_loaded(cfg_loaded),
      .sob_ready_run(timebase_run), .sob_ready_idle(timebase_idle), .queue_ready(timebase_queue),
      .offset(timebase_cfg.offset[s]), .running(timebase_running), .sob_accepted(timebase_sob),
      .rd_valid(rd_valid[s]), .rd_data(rd_data[s]), .rd_last(rd_last[s]), .rd_en(rd_en[s]),
      .out_valid(prim_valid), .out_ready(prim_ready), .out_prim(prim),
      .sequence_gap(unit_events[0]), .primitive_received(unit_events[1]),
      .primitive_null(unit_events[2]));

    l0tp_slot_store #(.STREAM(s)) u_store (
      .clk(clk), .rst(rst), .sob(sob_pulse), .ttc_lost(ttc_lost), .cfg_loaded(cfg_loaded),
      .sob_ready_run(timebase_run), .sob_ready_idle(timebase_idle), .queue_ready(timebase_queue),
      .horizon_staged(horizon_staged), .clear_request(timebase_clear),
      .ready_ahead(ready_ahead[s]),
      .now(timebase_now), .phase(timebase_phase), .running(timebase_running),
      .epoch(timebase_epoch), .horizon(timebase_cfg.horizon), .sob_accepted(timebase_sob),
      .in_valid(prim_valid), .in_ready(prim_ready), .in_prim(prim),
      .window_valid(unit_valid), .window(unit_window), .centre(unit_centre),
      .accepted(unit_events[3]), .late(unit_events[4]), .future(unit_events[5]),
      .collision(unit_events[6]), .swept(unit_events[8:7]));

    always_ff @(posedge clk) begin
      window_valid[s] <= unit_valid;
      window[s]       <= unit_window;
      centre[s]       <= unit_centre;
      events[s]       <= unit_events;
    end
  end

endmodule
