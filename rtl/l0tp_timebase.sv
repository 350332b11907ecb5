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
      cfg          <= '0;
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
        eob_target   <= now + {21'd0, cfg.horizon} + {12'd0, cfg.eob_grace} + 32'd2;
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
        cfg         <= cfg_staged;
        lap_done    <= 1'b0;
        eob_pending <= 1'b0;
        eob_done    <= 1'b0;
        eob_swept   <= eob_pending;
      end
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
