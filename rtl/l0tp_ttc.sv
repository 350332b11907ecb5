// TTC interface and trigger sender

module l0tp_ttc
  import l0tp_pkg::*;
#(
  parameter int TAG_BITS = 12,
  parameter logic [31:0] MAX_AGE_DEFAULT = 32'd39997,
  parameter int SOB_MIN_GAP = 4096
) (
  input  logic                clk,
  input  logic                rst,

  // TTC pins
  input  logic                sob_in,
  input  logic                eob_in,
  input  logic                choke_in,
  input  logic                error_in,
  input  logic                busy_in,
  output logic                trig_valid,
  output logic [15:0]         trig_data,

  // TTC_MAX_AGE, taken at every accepted SOB
  input  logic                max_age_strobe,
  input  logic [31:0]         max_age_data,

  // state seen by the core
  output logic                sob_accepted,
  output logic                sob_ignored,
  output logic                eob,
  output logic                choke,
  output logic                error,

  // trigger FIFO, read side
  input  logic                queue_empty,
  input  logic                queue_ready,
  input  logic [TAG_BITS-1:0] queue_tag,
  input  logic [31:0]         queue_t,
  input  logic [7:0]          queue_fine,
  input  logic [7:0]          queue_word,
  output logic                queue_pop,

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

  // hold the committed age limit until the next SOB
  logic [31:0] max_age_pending, max_age;

  always_ff @(posedge clk or posedge rst)
    if (rst) max_age_pending <= MAX_AGE_DEFAULT;
    else if (max_age_strobe) max_age_pending <= max_age_data;

  // count ticks from the last accepted SOB
  logic burst_seen, sob_take;
  assign sob_take = sob_q && (!burst_seen || timestamp >= 32'(SOB_MIN_GAP - 1));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timestamp    <= '0;
      burst_seen   <= 1'b0;
      max_age      <= MAX_AGE_DEFAULT;
      sob_accepted <= 1'b0;
      sob_ignored  <= 1'b0;
      eob          <= 1'b0;
    end else begin
      sob_accepted <= sob_take;
      sob_ignored  <= sob_q && !sob_take;
      eob          <= eob_q;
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
  logic        decide, send_now;
  outcome_t    verdict;

  assign decide = (state == SEND_IDLE) && !queue_empty && !outcome_full;

  always_comb begin
    verdict  = OUTCOME_SENT;
    send_now = 1'b0;
    if (error)        verdict = OUTCOME_ERROR;
    else if (choke)   verdict = OUTCOME_CHOKE;
    else if (too_old) verdict = OUTCOME_AGE;
    else              send_now = !busy;
  end

  assign queue_pop = decide && (verdict != OUTCOME_SENT || send_now);

  // return discards at once, and "sent" only once the TTC system has sampled
  // the third beat, so a clock stop inside a message leaves it without one
  always_comb begin
    outcome_push = 1'b0;
    outcome_data = {queue_tag, verdict};
    if (decide && verdict != OUTCOME_SENT) begin
      outcome_push = 1'b1;
    end else if (state == SEND_GAP && !orphan) begin
      outcome_push = 1'b1;
      outcome_data = {message_tag, OUTCOME_SENT};
    end
  end

  // drive the three beats
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= SEND_IDLE;
      trig_valid  <= 1'b0;
      trig_data   <= '0;
      message_t   <= '0;
      message_tag <= '0;
      orphan      <= 1'b0;
    end else begin
      case (state)
        SEND_IDLE: begin
          trig_valid <= 1'b0;
          trig_data  <= '0;
          if (decide && send_now) begin
            trig_valid  <= 1'b1;
            trig_data   <= {queue_word, queue_fine};
            message_t   <= queue_t;
            message_tag <= queue_tag;
            orphan      <= 1'b0;
            state       <= SEND_BEAT1;
          end
        end
        SEND_BEAT1: begin
          trig_data <= message_t[31:16];
          state     <= SEND_BEAT2;
        end
        SEND_BEAT2: begin
          trig_data <= message_t[15:0];
          state     <= SEND_GAP;
        end
        // leave TRIG_VALID low for a tick so that messages stay framed
        default: begin
          trig_valid <= 1'b0;
          trig_data  <= '0;
          state      <= SEND_IDLE;
        end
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
`endif

endmodule
