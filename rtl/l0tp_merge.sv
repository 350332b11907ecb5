// Event merger

module l0tp_merge
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  trigger_t    in_candidate,
  input  logic [7:0]  in_window,
  // ticks from the previous candidate to this one, and from the latest
  // candidate to the first tick that may still send one: [0] same, [1] next
  input  logic [1:0]  in_step,
  input  logic [1:0]  in_next_step,
  output logic        out_valid,
  output trigger_t    out_trigger,
  output logic        joined
);

  // The join decision keeps only a few bits of the open trigger: its tick as
  // a distance from the latest candidate, its time plus the window, and its
  // members. The wide fields follow one cycle later, so that no decision
  // drives the enable of several hundred flip-flops.
  logic                   held_valid, span_same, span_next;
  logic [8:0]             limit;
  logic [NUM_STREAMS-1:0] members;
  logic [NUM_MASKS-1:0]   fired, triggered;
  logic                   control;

  // test whether the candidate joins the open trigger
  logic same, next, early, near, joins, settled;

  assign same    = span_same & in_step[0];
  assign next    = span_same & in_step[1] | span_next & in_step[0];
  assign early   = in_candidate.fine <= limit[7:0];
  assign near    = same & (limit[8] | early) | next & limit[8] & early;
  assign joins   = held_valid && near && (members & in_candidate.members) == '0;

  // close once no candidate of the held tick or the next can still arrive
  assign settled = !(span_same & (in_next_step[0] | in_next_step[1]) | span_next & in_next_step[0]);

  logic open_now, close_now;

  assign open_now  = in_valid && !joins;
  assign close_now = in_valid ? held_valid && !joins : held_valid && (settled || flush);

  always_ff @(posedge clk)
    if (rst) begin
      held_valid <= 1'b0;
      joined     <= 1'b0;
    end else begin
      joined <= in_valid && joins;
      if (open_now)
        held_valid <= 1'b1;
      else if (close_now)
        held_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (open_now) begin
      span_same <= 1'b1;
      span_next <= 1'b0;
      limit     <= {1'b0, in_candidate.fine} + {1'b0, in_window};
      members   <= in_candidate.members;
      fired     <= in_candidate.fired;
      triggered <= in_candidate.triggered;
      control   <= in_candidate.control;
    end else if (in_valid) begin
      span_same <= same;
      span_next <= next;
      members   <= members | in_candidate.members;
      fired     <= fired | in_candidate.fired;
      triggered <= triggered | in_candidate.triggered;
      control   <= control | in_candidate.control;
    end

  // load the wide fields one cycle after the opening candidate
  trigger_t opener, wide;
  logic     load_wide;

  always_ff @(posedge clk) begin
    opener    <= in_candidate;
    load_wide <= open_now & ~rst;
    if (load_wide)
      wide <= opener;
  end

  // snapshot the narrow fields on closing, the wide ones are in place by then
  logic [NUM_STREAMS-1:0] sent_members;
  logic [NUM_MASKS-1:0]   sent_fired, sent_triggered;
  logic                   sent_control;

  always_ff @(posedge clk) begin
    out_valid <= close_now & ~rst;
    if (close_now) begin
      sent_members   <= members;
      sent_fired     <= fired;
      sent_triggered <= triggered;
      sent_control   <= control;
    end
  end

  always_comb begin
    out_trigger           = wide;
    out_trigger.members   = sent_members;
    out_trigger.merged    = (sent_members & (sent_members - 1'b1)) != '0;
    out_trigger.fired     = sent_fired;
    out_trigger.triggered = sent_triggered;
    out_trigger.control   = sent_control;
  end

endmodule
