// L0TP core time base

module l0tp_timebase
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        sob,
  input  logic        eob,
  input  logic        ttc_lost,
  input  logic        ready_for_sob,

  // configuration words from the transfer, and the core's hold on them
  input  cfg_word_t   cfg_word,
  input  logic        cfg_ready,
  input  logic [15:0] cfg_ready_seq,
  input  logic        core_cfg_hold,
  output logic        cfg_swap,
  output logic        cfg_loaded,
  output logic [10:0] horizon_staged,
  output logic [15:0] taken_seq,

  input  logic        store_ready_ahead,
  output logic        store_clear,

  output logic        sob_ready_run,
  output logic        sob_ready_idle,
  output logic        queue_ready,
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

  // End the lock-out half a tick before 4096 ticks. An SOB that the TTC
  // block takes 4096 ticks after the last one arrives 8191 to 8193 cycles
  // after it, because the crossing takes two or three cycles.
  localparam logic [31:0] SOB_START    = 32'(SOB_OFFSET);
  localparam logic [31:0] LOCKOUT_END  = 32'(SOB_OFFSET + 4096 - 1);

  typedef enum logic [1:0] {
    CLEARING = 2'd0,
    IDLE     = 2'd1,
    RUN      = 2'd2,
    HOLD     = 2'd3
  } state_t;

  state_t      state;
  logic        lap_done, lap_reached, eob_pending, eob_done, sob_take, eob_take;
  logic [31:0] eob_target;
  logic        ttc_hold, store_ready, unit_rst;

  // the wide part of the configuration is held in the variant core

  logic [10:0]                  horizon;
  logic [19:0]                  eob_grace;
  logic [NUM_STREAMS-1:0][15:0] offset;
  logic [15:0]                  spy_interval;
  logic [NUM_STREAMS-1:0]       spy_enable;
  logic [NUM_STREAMS-1:0][15:0] spy_flush;

  // Keep an incoming and a staged copy of the horizon, grace time, offsets
  // and spy settings. The swap copies the incoming words to the staged ones
  // here and two cycles later in the core, and an SOB in the swap's own cycle
  // already takes the new words, so that an SOB never takes fields of two
  // copies.
  logic [10:0]                  horizon_in, horizon_st;
  logic [19:0]                  grace_in, grace_st;
  logic [NUM_STREAMS-1:0][15:0] offset_in, offset_st;
  logic [15:0]                  seq_st;
  logic [15:0]                  interval_in, interval_st, interval_next;
  logic [NUM_STREAMS-1:0]       enable_in, enable_st, enable_next;
  logic [NUM_STREAMS-1:0][15:0] flush_in, flush_st, flush_next;
  logic [10:0]                  horizon_next;
  logic [19:0]                  grace_next;
  logic [NUM_STREAMS-1:0][15:0] offset_next;
  logic [15:0]                  seq_next;

  always_ff @(posedge clk)
    if (cfg_word.valid) begin
      if (cfg_word.index == 8'(CFG_W_HORIZON))      horizon_in  <= cfg_word.data[10:0];
      if (cfg_word.index == 8'(CFG_W_EOB_GRACE))    grace_in    <= cfg_word.data[19:0];
      if (cfg_word.index == 8'(CFG_W_SPY_INTERVAL)) interval_in <= cfg_word.data[15:0];
      for (int j = 0; j < NUM_STREAMS; j++) begin
        if (cfg_word.index == 8'(CFG_W_STREAM + j)) offset_in[j] <= cfg_word.data[15:0];
        if (cfg_word.index == 8'(CFG_W_SPY + j)) begin
          flush_in[j]  <= cfg_word.data[15:0];
          enable_in[j] <= cfg_word.data[16];
        end
      end
    end

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      horizon_st  <= '0;
      grace_st    <= '0;
      offset_st   <= '0;
      seq_st      <= '0;
      interval_st <= '0;
      enable_st   <= '0;
      flush_st    <= '0;
    end else if (cfg_swap) begin
      horizon_st  <= horizon_in;
      grace_st    <= grace_in;
      offset_st   <= offset_in;
      seq_st      <= cfg_ready_seq;
      interval_st <= interval_in;
      enable_st   <= enable_in;
      flush_st    <= flush_in;
    end

  assign horizon_next = cfg_swap ? horizon_in    : horizon_st;
  assign grace_next   = cfg_swap ? grace_in      : grace_st;
  assign offset_next  = cfg_swap ? offset_in     : offset_st;
  assign seq_next     = cfg_swap ? cfg_ready_seq : seq_st;

  assign interval_next = cfg_swap ? interval_in : interval_st;
  assign enable_next   = cfg_swap ? enable_in   : enable_st;
  assign flush_next    = cfg_swap ? flush_in    : flush_st;

  assign horizon_staged = horizon_next;

  // Swap only when neither this SOB nor one of the last four cycles can
  // still have the core load its stages, and while the core reports none
  // waiting. The core's report arrives four cycles after the SOB.
  logic [3:0] sob_recent;
  logic       core_hold;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      cfg_swap   <= 1'b0;
      cfg_loaded <= 1'b0;
      sob_recent <= '0;
      core_hold  <= 1'b1;
    end else begin
      sob_recent <= {sob_recent[2:0], sob_take};
      core_hold  <= core_cfg_hold;
      cfg_swap   <= cfg_ready && !cfg_swap && !sob_take && sob_recent == '0 && !core_hold;
      if (cfg_swap) cfg_loaded <= 1'b1;
    end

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

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      state        <= CLEARING;
      now          <= '0;
      phase        <= 1'b0;
      running      <= 1'b0;
      epoch        <= 1'b0;
      burst        <= '0;
      horizon      <= '0;
      eob_grace    <= '0;
      offset       <= '0;
      spy_interval <= '0;
      spy_enable   <= '0;
      spy_flush    <= '0;
      taken_seq    <= '0;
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

      // set the lock-out flag
      if (lap_reached)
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
        horizon     <= horizon_next;
        eob_grace   <= grace_next;
        offset       <= offset_next;
        spy_interval <= interval_next;
        spy_enable   <= enable_next;
        spy_flush    <= flush_next;
        taken_seq    <= seq_next;
        lap_done    <= 1'b0;
        eob_pending <= 1'b0;
        eob_done    <= 1'b0;
        eob_swept   <= eob_pending;
      end
    end

  // release the reset beside the time base
  l0tp_reset_sync u_rst (.clk(clk), .rst_in(rst), .rst_out(unit_rst));

  // Set the lock-out flag as now steps to its end, so the wide
  // configuration load never waits on a 32-bit compare.
  assign lap_reached = running && phase && now >= LOCKOUT_END - 32'd1;

  // Register both ready terms here, next to the decision, so that neither
  // crosses the die inside it. The stores report their readiness a cycle
  // ahead and a TTC loss still holds the time base at once, so every
  // decision falls in the same cycle as with the terms taken directly.
  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      queue_ready <= 1'b0;
      store_ready <= 1'b0;
    end else begin
      queue_ready <= ready_for_sob && !ttc_lost;
      store_ready <= store_ready_ahead && !store_clear;
    end

  assign ttc_hold = ttc_lost || !queue_ready;

  // Register the rest of the SOB decision a cycle ahead for the units. Each
  // unit then takes the decision itself from these flags, its own running
  // flag, the SOB pulse, the loss and the configuration flag, so that the
  // decision crosses the die only on its way into the unit.
  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      sob_ready_run  <= 1'b0;
      sob_ready_idle <= 1'b0;
    end else begin
      sob_ready_run  <= !sob_take && !ttc_hold && state == RUN && (lap_done || lap_reached) &&
                        ready_for_sob && !ttc_lost;
      sob_ready_idle <= !sob_take && !ttc_hold && state != RUN &&
                        store_ready_ahead && !store_clear && ready_for_sob && !ttc_lost;
    end

  // The core takes the wide fields itself; here they are left at zero.
  always_comb begin
    cfg              = '0;
    cfg.horizon      = horizon;
    cfg.eob_grace    = eob_grace;
    cfg.offset       = offset;
    cfg.spy_interval = spy_interval;
    cfg.spy_enable   = spy_enable;
    cfg.spy_flush    = spy_flush;
  end

`ifndef SYNTHESIS
  // take every SOB that the TTC block passes in a burst
  always @(posedge clk or posedge unit_rst)
    if (!unit_rst && state == RUN && sob && !ttc_hold && !lap_done)
      $error("time base: an SOB passed by the TTC block met the lock-out");

  // the flags for the units must give the same decision
  always @(posedge clk or posedge unit_rst)
    if (!unit_rst &&
        sob_take != (sob && !ttc_lost && (running ? sob_ready_run : sob_ready_idle && cfg_loaded)))
      $error("time base: SOB flags for the units disagree with the decision");

`ifdef L0TP_TRACE
  always @(posedge clk) begin
    if (sob_take) $display("SOB %h %h", now, seq_next);
    if (eob_take) $display("EOB %h", now);
  end
`endif
`endif

endmodule

// Local copy of the SOB decision and the running flag

/* verilator lint_off DECLFILENAME */
module l0tp_sob_copy (
  input  logic clk,
  input  logic rst,

  input  logic sob,
  input  logic ttc_lost,
  input  logic cfg_loaded,
  input  logic sob_ready_run,
  input  logic sob_ready_idle,
  input  logic queue_ready,

  output logic sob_take,
  output logic sob_accepted,
  output logic running
);

  // The unit's own running flag chooses between the two flags, because it
  // equals the time base's running state. Synthesis then cannot share one
  // decision between the units and route it across the die again.
  assign sob_take = sob && !ttc_lost && (running ? sob_ready_run : sob_ready_idle && cfg_loaded);

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sob_accepted <= 1'b0;
      running      <= 1'b0;
    end else begin
      sob_accepted <= sob_take;
      running      <= sob_take || (running && !ttc_lost && queue_ready);
    end

endmodule
/* verilator lint_on DECLFILENAME */
