// L0TP core time base

module l0tp_timebase
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        sob,
  input  logic        eob,
  input  logic        ttc_hold,

  input  core_cfg_t   cfg_staged,
  input  logic        cfg_loaded,

  input  logic        store_ready,
  output logic        store_clear,

  output logic [31:0] now,
  output logic        phase,
  output logic        running,
  output logic        epoch,
  output core_cfg_t   cfg,
  output logic [31:0] burst,

  output logic        sob_accepted,
  output logic        sob_ignored,
  output logic        eob_accepted,
  output logic        eob_swept
);

  localparam logic [31:0] SOB_START    = 32'(SOB_OFFSET);
  localparam logic [31:0] LOCKOUT_END  = 32'(SOB_OFFSET + 4096);

  typedef enum logic [1:0] {
    CLEARING = 2'd0,
    IDLE     = 2'd1,
    RUN      = 2'd2,
    HOLD     = 2'd3
  } state_t;

  state_t      state;
  logic        lap_done;
  logic        eob_pending;
  logic        eob_done;
  logic [31:0] eob_target;
  logic        sob_take;
  logic        eob_take;

  localparam int WIDE_BITS = $bits(core_cfg_t) - 11 - 20 - NUM_STREAMS * 16;
  localparam int SLICE     = 128;
  localparam int SLICES    = (WIDE_BITS + SLICE - 1) / SLICE;

  logic [WIDE_BITS-1:0]         wide_staged, wide_delayed, wide_active;
  logic [10:0]                  horizon;
  logic [19:0]                  eob_grace;
  logic [NUM_STREAMS-1:0][15:0] offset;

  // decide on SOB and EOB
  always_comb begin
    case (state)
      CLEARING,
      IDLE:    sob_take = sob && cfg_loaded && store_ready && !ttc_hold;
      RUN:     sob_take = sob && !ttc_hold && lap_done;
      default: sob_take = 1'b0;
    endcase
    eob_take = eob && state == RUN && !ttc_hold && !sob_take &&
               !eob_pending && !eob_done;
  end

  assign store_clear = state == HOLD;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= CLEARING;
      now          <= '0;
      phase        <= 1'b0;
      running      <= 1'b0;
      epoch        <= 1'b0;
      burst        <= '0;
      horizon      <= '0;
      eob_grace    <= '0;
      offset       <= '0;
      lap_done     <= 1'b0;
      eob_pending  <= 1'b0;
      eob_done     <= 1'b0;
      eob_target   <= '0;
      sob_accepted <= 1'b0;
      sob_ignored  <= 1'b0;
      eob_accepted <= 1'b0;
      eob_swept    <= 1'b0;
    end else begin
      sob_accepted <= sob_take;
      sob_ignored  <= sob && !sob_take;
      eob_accepted <= eob_take;
      eob_swept    <= 1'b0;

      // advance the tick
      phase <= !phase;
      if (running && phase)
        now <= now + 32'd1;

      // Set the lock-out flag as now steps to its end, so the wide
      // configuration load never waits on a 32-bit compare.
      if (running && phase && now >= LOCKOUT_END - 32'd1)
        lap_done <= 1'b1;

      // note EOB and wait for the sweep to pass it
      if (eob_take) begin
        eob_pending  <= 1'b1;
        eob_target   <= now + {21'd0, horizon} + {12'd0, eob_grace} + 32'd2;
      end
      if (eob_pending && running && !phase && now == eob_target) begin
        eob_pending <= 1'b0;
        eob_done    <= 1'b1;
        eob_swept   <= 1'b1;
      end

      case (state)
        CLEARING: if (ttc_hold)         state <= HOLD;
                  else if (store_ready) state <= IDLE;
        IDLE:     if (ttc_hold)         state <= HOLD;
        HOLD:     if (!ttc_hold)        state <= CLEARING;
        default:  if (ttc_hold)         state <= HOLD;
      endcase

      // An EOB still waiting for the sweep is closed when the sweep stops,
      // so the burst's counters are still copied.
      if (ttc_hold && running) begin
        running     <= 1'b0;
        eob_pending <= 1'b0;
        eob_swept   <= eob_pending;
      end

      // start a burst
      if (sob_take) begin
        state       <= RUN;
        running     <= 1'b1;
        now         <= SOB_START;
        phase       <= 1'b0;
        epoch       <= !epoch;
        burst       <= burst + 32'd1;
        horizon     <= cfg_staged.horizon;
        eob_grace   <= cfg_staged.eob_grace;
        offset      <= cfg_staged.offset;
        lap_done    <= 1'b0;
        eob_pending <= 1'b0;
        eob_done    <= 1'b0;
        eob_swept   <= eob_pending;
      end
    end

  // Take the wide part of the configuration (masks, windows, control and
  // merge settings) one cycle after the SOB, from a copy delayed by one cycle,
  // through one kept enable per slice. One enable for all of it misses
  // timing, and the sweep uses none of it before the first tick of the burst.
  assign wide_staged = {cfg_staged.control_stream, cfg_staged.control_factor,
                        cfg_staged.merge_window, cfg_staged.half_window, cfg_staged.mask};

  always_ff @(posedge clk)
    wide_delayed <= wide_staged;

  for (genvar k = 0; k < SLICES; k++) begin : g_wide
    localparam int LOW   = k * SLICE;
    localparam int WIDTH = (WIDE_BITS - LOW < SLICE) ? WIDE_BITS - LOW : SLICE;
    logic             take;
    logic [WIDTH-1:0] part;

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) take <= 1'b0;
      else     take <= sob_take;

    always_ff @(posedge clk or posedge rst)
      if (rst)       part <= '0;
      else if (take) part <= wide_delayed[LOW +: WIDTH];

    assign wide_active[LOW +: WIDTH] = part;
  end

  always_comb begin
    cfg.horizon   = horizon;
    cfg.eob_grace = eob_grace;
    cfg.offset    = offset;
    {cfg.control_stream, cfg.control_factor, cfg.merge_window, cfg.half_window,
     cfg.mask} = wide_active;
  end

`ifndef SYNTHESIS
`ifdef L0TP_TRACE
  always @(posedge clk) begin
    if (sob_take) $display("SOB %h", now);
    if (eob_take) $display("EOB %h", now);
  end
`endif
`endif

endmodule
