// Spy collector between registers, for timing out of context

module l0tp_spy_collector_ooc
  import l0tp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         side_rst,
  input  logic                         phase,
  input  logic [31:0]                  now,
  input  logic [NUM_STREAMS-1:0]       enable,
  input  logic [NUM_STREAMS-1:0][15:0] flush,
  input  logic [15:0]                  interval,
  input  logic [NUM_STREAMS-1:0]       late,
  input  spy_entry_t [NUM_STREAMS-1:0] late_entry,
  input  logic                         cut,
  input  logic                         take,
  input  logic [3:0]                   take_count,
  input  spy_take_t                    take_kind,
  input  logic [3:0]                   release_count,
  output logic [9:0]                   count,
  output logic [9:0]                   queued,
  output logic [8:0]                   count_flags,
  output logic                         head_due,
  output logic                         interval_met,
  output logic                         entry_valid,
  output logic [2:0]                   entry_index,
  output logic [79:0]                  entry_bytes,
  output logic [NUM_STREAMS-1:0][7:0]  queued_low,
  output logic [NUM_STREAMS-1:0][7:0]  refused_low,
  output logic [7:0]                   discarded_low
);

  // launch every input from a flip-flop, as the stores, the settings and the
  // builder do
  logic                         phase_q;
  logic [31:0]                  now_q;
  logic [NUM_STREAMS-1:0]       enable_q, late_q;
  logic [NUM_STREAMS-1:0][15:0] flush_q;
  logic [15:0]                  interval_q;
  spy_entry_t [NUM_STREAMS-1:0] late_entry_q;
  logic                         cut_q, take_q;
  logic [3:0]                   take_count_q, release_q;
  spy_take_t                    take_kind_q;

  always_ff @(posedge clk) begin
    phase_q      <= phase;
    now_q        <= now;
    enable_q     <= enable;
    flush_q      <= flush;
    interval_q   <= interval;
    late_q       <= late;
    late_entry_q <= late_entry;
    cut_q        <= cut;
    take_q       <= take;
    take_count_q <= take_count;
    take_kind_q  <= take_kind;
    release_q    <= release_count;
  end

  logic [9:0]             count_d, queued_d;
  logic                   head_due_d, interval_met_d, entry_valid_d;
  logic [2:0]             entry_index_d;
  logic [79:0]            entry_bytes_d;
  logic [NUM_STREAMS-1:0] ev_queued, ev_refused;
  logic [1:0]             ev_discarded;

  logic       count_any;
  logic [3:0] count_three, count_eight;

  l0tp_spy_collector u_spy (
    .clk(clk), .rst(rst), .side_rst(side_rst),
    .phase(phase_q), .now(now_q), .enable(enable_q), .flush(flush_q), .interval(interval_q),
    .late(late_q), .late_entry(late_entry_q),
    .count(count_d), .queued(queued_d), .count_any(count_any), .count_three(count_three),
    .count_eight(count_eight), .head_due(head_due_d), .interval_met(interval_met_d),
    .cut(cut_q), .take(take_q), .take_count(take_count_q), .take_kind(take_kind_q),
    .entry_valid(entry_valid_d), .entry_index(entry_index_d), .entry_bytes(entry_bytes_d),
    .release_count(release_q),
    .ev_queued(ev_queued), .ev_refused(ev_refused), .ev_discarded(ev_discarded));

  // capture the builder's inputs, and add the events into low counters as
  // the scaler bank does
  always_ff @(posedge clk) begin
    count        <= count_d;
    queued       <= queued_d;
    count_flags  <= {count_any, count_three, count_eight};
    head_due     <= head_due_d;
    interval_met <= interval_met_d;
    entry_valid  <= entry_valid_d;
    entry_index  <= entry_index_d;
    entry_bytes  <= entry_bytes_d;
  end

  always_ff @(posedge clk or posedge side_rst)
    if (side_rst) begin
      queued_low    <= '0;
      refused_low   <= '0;
      discarded_low <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        queued_low[s]  <= queued_low[s] + 8'(ev_queued[s]);
        refused_low[s] <= refused_low[s] + 8'(ev_refused[s]);
      end
      discarded_low <= discarded_low + 8'(ev_discarded);
    end

endmodule
