// TTC interface and trigger sender

module l0tp_ttc
  import l0tp_pkg::*;
#(
  parameter int TAG_BITS = 12,
  parameter logic [31:0] MAX_AGE_DEFAULT = 32'd39997,
  parameter int SOB_MIN_GAP = 4096,
  parameter int CONFIRM_TICKS = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                side_rst,

  // TTC pins
  input  logic                sob_in,
  input  logic                eob_in,
  input  logic                choke_in,
  input  logic                error_in,
  input  logic                busy_in,
  output logic                trig_valid,
  output logic [15:0]         trig_data,
  // the values that the two registers take at the next edge, for the
  // output cells that launch them half a tick later
  output logic                trig_valid_next,
  output logic [15:0]         trig_data_next,

  // TTC_MAX_AGE, taken at every accepted SOB
  input  logic                max_age_strobe,
  input  logic [31:0]         max_age_data,

  // SOB, EOB and ignored-SOB crossing to the core in reset
  input  logic                crossing_rst,

  // hold for a TTC domain reset, local_clk, and the sender's answer
  input  logic                stop,
  output logic                quiet,

  // state seen by the core
  output logic                sob_accepted,
  output logic                sob_ignored,
  output logic                eob,
  output logic                choke,
  output logic                error,

  // a sendable trigger waited on BUSY this tick
  output logic                busy_wait,

  // trigger FIFO, read side
  input  logic                queue_empty,
  input  logic                queue_ready,
  input  logic [TAG_BITS-1:0] queue_tag,
  input  logic [31:0]         queue_t,
  input  logic [7:0]          queue_fine,
  input  logic [7:0]          queue_word,
  output logic                queue_pop,

  // TTC loss seen in ttc_clk
  input  logic                lost,

  // outcome FIFO, write side
  input  logic                outcome_full,
  output logic                outcome_push,
  output logic [TAG_BITS+2:0] outcome_data
);

  // sample SOB and EOB once, they are TTC_CLK pulses
  logic        sob_q, eob_q, busy;
  logic [31:0] timestamp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sob_q <= 1'b0;
      eob_q <= 1'b0;
    end else begin
      sob_q <= sob_in;
      eob_q <= eob_in;
    end

  // synchronize the levels
  l0tp_sync #(.WIDTH(3), .RESET_VALUE(3'b000)) u_levels (
    .clk(clk), .rst(rst),
    .d({choke_in, error_in, busy_in}),
    .q({choke, error, busy}));

  // Hold the committed age limit until the next SOB. It belongs to the
  // configuration crossing, so only the base reset clears it, and the first
  // SOB after a TTC domain reset takes the committed value again.
  logic [31:0] max_age_pending, max_age;

  always_ff @(posedge clk or posedge side_rst)
    if (side_rst) max_age_pending <= MAX_AGE_DEFAULT;
    else if (max_age_strobe) max_age_pending <= max_age_data;

  // count ticks from the last accepted SOB
  logic burst_seen, sob_take, sob_blocked, ignored_pending;
  assign sob_blocked = sob_q && crossing_rst;
  assign sob_take    = sob_q && !crossing_rst &&
                       (!burst_seen || timestamp >= 32'(SOB_MIN_GAP - 1));

  // An SOB that meets the crossing in reset restarts nothing, because the
  // core never sees it. It is passed on as ignored once the crossing is out
  // of reset, so that the count of ignored SOBs still holds it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timestamp       <= '0;
      burst_seen      <= 1'b0;
      max_age         <= MAX_AGE_DEFAULT;
      sob_accepted    <= 1'b0;
      sob_ignored     <= 1'b0;
      ignored_pending <= 1'b0;
      eob             <= 1'b0;
    end else begin
      sob_accepted <= sob_take;
      sob_ignored  <= !crossing_rst && ((sob_q && !sob_take) || ignored_pending);
      eob          <= eob_q && !crossing_rst;
      if (sob_blocked)        ignored_pending <= 1'b1;
      else if (!crossing_rst) ignored_pending <= 1'b0;
      if (sob_take) begin
        timestamp  <= '0;
        burst_seen <= 1'b1;
        max_age    <= max_age_pending;
      end else begin
        timestamp  <= timestamp + 1'b1;
      end
    end

  // compute the age of the head trigger
  logic [31:0] age;
  logic        too_old;
  assign age     = timestamp - queue_t;
  assign too_old = !age[31] && (age > max_age);

  // decide the head trigger
  typedef enum logic [1:0] {SEND_IDLE, SEND_BEAT1, SEND_BEAT2, SEND_GAP} send_state_t;
  send_state_t state;
  logic [31:0] message_t;
  logic [TAG_BITS-1:0] message_tag;
  logic        orphan;
  logic        decide, send_now, held_full, stop_seen;
  outcome_t    verdict;

  // take no further trigger once a TTC domain reset is requested
  l0tp_sync u_stop (.clk(clk), .rst(rst), .d(stop), .q(stop_seen));

  assign decide = (state == SEND_IDLE) && !queue_empty && !held_full && !stop_seen;

  always_comb begin
    verdict  = OUTCOME_SENT;
    send_now = 1'b0;
    if (error)        verdict = OUTCOME_ERROR;
    else if (choke)   verdict = OUTCOME_CHOKE;
    else if (too_old) verdict = OUTCOME_AGE;
    else              send_now = !busy;
  end

  assign queue_pop = decide && (verdict != OUTCOME_SENT || send_now);

  // mark each tick that a sendable head waits on BUSY
  always_ff @(posedge clk or posedge rst)
    if (rst) busy_wait <= 1'b0;
    else     busy_wait <= decide && verdict == OUTCOME_SENT && !send_now;

  // hold each outcome before it is returned
  localparam int HELD      = 4;
  localparam int WAIT_BITS = $clog2(CONFIRM_TICKS);

  logic [TAG_BITS+2:0]  held_data [HELD];
  logic [WAIT_BITS-1:0] held_wait [HELD];
  logic [2:0]           held_wr, held_rd;
  logic [TAG_BITS+2:0]  held_in;
  logic                 held_push, held_due;

  // Discards are held from their decision, "sent" from the edge at which the
  // TTC system samples the third beat. The PLL keeps this clock running after
  // TTC_CLK stops, and the loss arrives here at most 21 ticks after the last
  // real edge when the PLL drops lock within 16 ticks. A "sent" held for
  // CONFIRM_TICKS is therefore dropped whenever its edge was not real, and the
  // core marks the trigger lost.
  always_comb begin
    held_push = 1'b0;
    held_in   = {queue_tag, verdict};
    if (decide && verdict != OUTCOME_SENT) begin
      held_push = 1'b1;
    end else if (state == SEND_GAP && !orphan) begin
      held_push = 1'b1;
      held_in   = {message_tag, OUTCOME_SENT};
    end
  end

  assign held_full    = held_wr - held_rd == 3'(HELD);
  assign held_due     = held_wr != held_rd && held_wait[held_rd[1:0]] == '0;
  assign outcome_push = held_due && !outcome_full && !lost;
  assign outcome_data = held_data[held_rd[1:0]];

  always_ff @(posedge clk)
    if (held_push) held_data[held_wr[1:0]] <= held_in;

  // drop held outcomes once the loss is seen or the FIFOs are flushed
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_wr <= '0;
      held_rd <= '0;
    end else if (lost || !queue_ready) begin
      held_wr <= '0;
      held_rd <= '0;
    end else begin
      if (held_push)    held_wr <= held_wr + 1'b1;
      if (outcome_push) held_rd <= held_rd + 1'b1;
    end

  always_ff @(posedge clk)
    for (int k = 0; k < HELD; k++)
      if (held_push && held_wr[1:0] == 2'(k))
        held_wait[k] <= WAIT_BITS'(CONFIRM_TICKS - 1);
      else if (held_wait[k] != '0)
        held_wait[k] <= held_wait[k] - 1'b1;

  // Report quiet once the sender is stopped, idle and holds no outcome, two
  // ticks after its last outcome write, by when the queue has taken that
  // outcome. A TTC domain reset waits for this report, so it cuts no
  // message and clears no outcome.
  logic [1:0] pushed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pushed <= '0;
      quiet  <= 1'b0;
    end else begin
      pushed <= {pushed[0], outcome_push};
      quiet  <= stop_seen && state == SEND_IDLE && held_wr == held_rd &&
                !outcome_push && pushed == '0;
    end

  // drive the three beats
  always_comb begin
    trig_valid_next = trig_valid;
    trig_data_next  = trig_data;
    case (state)
      SEND_IDLE: begin
        trig_valid_next = 1'b0;
        trig_data_next  = '0;
        if (decide && send_now) begin
          trig_valid_next = 1'b1;
          trig_data_next  = {queue_word, queue_fine};
        end
      end
      SEND_BEAT1: trig_data_next = message_t[31:16];
      SEND_BEAT2: trig_data_next = message_t[15:0];
      // leave TRIG_VALID low for a tick so that messages stay framed
      default: begin
        trig_valid_next = 1'b0;
        trig_data_next  = '0;
      end
    endcase
    if (rst) begin
      trig_valid_next = 1'b0;
      trig_data_next  = '0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= SEND_IDLE;
      trig_valid  <= 1'b0;
      trig_data   <= '0;
      message_t   <= '0;
      message_tag <= '0;
      orphan      <= 1'b0;
    end else begin
      trig_valid <= trig_valid_next;
      trig_data  <= trig_data_next;
      case (state)
        SEND_IDLE:
          if (decide && send_now) begin
            message_t   <= queue_t;
            message_tag <= queue_tag;
            orphan      <= 1'b0;
            state       <= SEND_BEAT1;
          end
        SEND_BEAT1: state <= SEND_BEAT2;
        SEND_BEAT2: state <= SEND_GAP;
        default:    state <= SEND_IDLE;
      endcase

      // A flush of the trigger FIFO while a message is on the pins leaves
      // the message to finish, but its outcome must not reach the new FIFO.
      if (state != SEND_IDLE && state != SEND_GAP && !queue_ready) orphan <= 1'b1;
    end

`ifdef L0TP_TRACE
  // print each outcome decided here
  always @(posedge clk)
    if (decide && (verdict != OUTCOME_SENT || send_now))
      $display("TTC %0h %0h %s %0h", queue_t, queue_fine,
               verdict == OUTCOME_ERROR ? "E" :
               verdict == OUTCOME_CHOKE ? "K" :
               verdict == OUTCOME_AGE   ? "A" : "S",
               timestamp);

  // print each sampled SOB with its fate
  always @(posedge clk)
    if (sob_q && !rst)
      $display("TSOB %s %0h", sob_take ? "A" : crossing_rst ? "R" : "L", timestamp);

  // print each run of BUSY waits once it ends, with the trigger that waited
  logic [31:0] wait_run, wait_t;
  logic [7:0]  wait_fine;

  initial wait_run = '0;

  always @(posedge clk)
    if (busy_wait) begin
      wait_run <= wait_run + 32'd1;
      if (wait_run == '0) begin
        wait_t    <= queue_t;
        wait_fine <= queue_fine;
      end
    end else if (wait_run != '0) begin
      $display("WAIT %0h %0h %0h", wait_t, wait_fine, wait_run);
      wait_run <= '0;
    end
`endif

endmodule
