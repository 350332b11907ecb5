// Trigger path

module l0tp_trigger_path
  import l0tp_pkg::*;
#(
  parameter int TTC_IN_FLIGHT = 3
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ttc_clk,
  input  logic        ttc_rst,
  input  logic        ttc_side_rst,
  input  logic        local_clk,
  input  logic        local_rst,
  input  logic        core_side_rst,

  // triggers and variant number from the variant core, core_clk
  input  logic [7:0]  variant_id,
  input  trigger_t    trigger,
  input  logic        trigger_valid,

  // TTC pins, ttc_clk
  input  logic        ttc_sob,
  input  logic        ttc_eob,
  input  logic        ttc_choke,
  input  logic        ttc_error,
  input  logic        ttc_busy,
  output logic        ttc_trig_valid,
  output logic [15:0] ttc_trig_data,
  output logic        ttc_trig_valid_next,
  output logic [15:0] ttc_trig_data_next,

  // time base, core_clk
  output logic        sob_pulse,
  output logic        sob_ignored,
  output logic        eob_pulse,
  input  logic        ttc_lost,
  output logic        ready_for_sob,
  input  logic        burst_start,
  input  logic [15:0] burst_number,
  input  logic        eob_swept,
  input  logic        sob_without_eob,
  input  logic        phase,
  input  logic [31:0] now,

  // late primitives from the stores and the spy settings, core_clk
  input  logic [NUM_STREAMS-1:0]       late,
  input  spy_entry_t [NUM_STREAMS-1:0] late_entry,
  input  logic [NUM_STREAMS-1:0]       spy_enable,
  input  logic [NUM_STREAMS-1:0][15:0] spy_flush,
  input  logic [15:0]                  spy_interval,

  // TTC_MAX_AGE, ttc_clk
  input  logic [31:0] ttc_max_age,
  input  logic        ttc_max_age_strobe,
  // sender hold before a TTC domain reset, local_clk, and its answer, ttc_clk
  input  logic        ttc_stop,
  output logic        ttc_quiet,
  // registers and end-of-burst copy, local_clk
  input  logic [15:0] farm_flush,
  input  logic [47:0] farm_mac,
  input  logic [31:0] farm_ip,
  input  logic [15:0] farm_port,
  output logic        eob_copy_request,
  input  logic        eob_copy_done,
  input  logic        eob_copy_forced,
  output logic        eob_records_sent,
  output logic [7:0]  eob_bank_addr,
  input  logic [31:0] eob_bank_data,

  // UDP source of the farm port, local_clk
  output logic        udp_start,
  input  logic        udp_start_ready,
  output logic [47:0] udp_dst_mac,
  output logic [31:0] udp_dst_ip,
  output logic [15:0] udp_src_port,
  output logic [15:0] udp_dst_port,
  output logic [15:0] udp_length,
  output logic        udp_valid,
  output logic [7:0]  udp_data,
  output logic        udp_last,
  input  logic        udp_ready,

  // scaler events, core_clk
  output logic        ev_drop_credit,
  output logic        ev_drop_choke,
  output logic        ev_drop_error,
  output logic        ev_queued,
  output logic        ev_ttc_sent,
  output logic        ev_ttc_choke,
  output logic        ev_ttc_error,
  output logic        ev_ttc_age,
  output logic        ev_ttc_lost,
  output logic        ev_ttc_loss,
  output logic        ev_outcome_stale,
  output logic [NUM_STREAMS-1:0] ev_spy_queued,
  output logic [NUM_STREAMS-1:0] ev_spy_refused,
  output logic        ev_spy_record,
  output logic [1:0]  ev_spy_discarded,

  // scaler events, ttc_clk
  output logic        ev_busy_wait,

  // scaler events, local_clk
  output logic        ev_farm_record,
  output logic        ev_farm_frame
);

  localparam int TAG_BITS   = 12;
  localparam int ENTRY_BITS = TAG_BITS + 48;
  localparam int FARM_SLOT_BITS  = 5;

  logic flush;

  // reset both sides of each toggle crossing, so that neither sees a false edge
  logic ttc_core_rst, ttc_core_rst_at_ttc, ttc_core_rst_at_core;

  assign ttc_core_rst   = ttc_rst | core_rst;

  l0tp_reset_sync u_rst_tc_ttc   (.clk(ttc_clk),   .rst_in(ttc_core_rst),   .rst_out(ttc_core_rst_at_ttc));
  l0tp_reset_sync u_rst_tc_core  (.clk(core_clk),  .rst_in(ttc_core_rst),   .rst_out(ttc_core_rst_at_core));

  // TTC_MAX_AGE arrives already crossed into ttc_clk
  logic        max_age_strobe;
  logic [31:0] max_age_data;
  assign max_age_strobe = ttc_max_age_strobe;
  assign max_age_data   = ttc_max_age;

  // carry triggers to ttc_clk
  logic                  ttc_push, ttc_full, ttc_ready;
  logic [ENTRY_BITS-1:0] ttc_entry, ttc_head;
  logic                  ttc_pop, ttc_empty, ttc_head_ready;

  l0tp_async_fifo #(.WIDTH(ENTRY_BITS), .DEPTH_BITS(2)) u_ttc_fifo (
    .wr_clk(core_clk), .wr_domain_rst(core_rst | flush),
    .wr_en(ttc_push), .wr_data(ttc_entry), .wr_full(ttc_full), .wr_ready(ttc_ready),
    .rd_clk(ttc_clk), .rd_domain_rst(ttc_rst),
    .rd_en(ttc_pop), .rd_data(ttc_head), .rd_empty(ttc_empty), .rd_ready(ttc_head_ready));

  // return outcomes to core_clk
  logic                  outcome_push, outcome_full;

  // The sender already waits on wr_full, which covers the reset state.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  outcome_push_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_BITS+2:0]   outcome_in, outcome_out;
  logic                  outcome_pop, outcome_empty, outcome_ready;

  l0tp_async_fifo #(.WIDTH(TAG_BITS + 3), .DEPTH_BITS(2)) u_outcome_fifo (
    .wr_clk(ttc_clk), .wr_domain_rst(ttc_rst),
    .wr_en(outcome_push), .wr_data(outcome_in), .wr_full(outcome_full), .wr_ready(outcome_push_ready),
    .rd_clk(core_clk), .rd_domain_rst(core_rst | flush),
    .rd_en(outcome_pop), .rd_data(outcome_out), .rd_empty(outcome_empty), .rd_ready(outcome_ready));

  // send on the TTC side
  logic        sob_at_ttc, sob_ignored_at_ttc, eob_at_ttc;
  logic        choke_at_ttc, error_at_ttc;

  // stop starting messages once the core has seen the loss, because the PLL
  // keeps this clock running while the TTC system hears nothing
  logic ttc_lost_at_ttc;
  l0tp_sync u_lost_at_ttc (.clk(ttc_clk), .rst(ttc_rst), .d(ttc_lost), .q(ttc_lost_at_ttc));

  l0tp_ttc #(.TAG_BITS(TAG_BITS)) u_ttc (
    .clk(ttc_clk), .rst(ttc_rst), .side_rst(ttc_side_rst),
    .sob_in(ttc_sob), .eob_in(ttc_eob), .choke_in(ttc_choke), .error_in(ttc_error), .busy_in(ttc_busy),
    .trig_valid(ttc_trig_valid), .trig_data(ttc_trig_data),
    .trig_valid_next(ttc_trig_valid_next), .trig_data_next(ttc_trig_data_next),
    .max_age_strobe(max_age_strobe), .max_age_data(max_age_data),
    .crossing_rst(ttc_core_rst_at_ttc), .stop(ttc_stop), .quiet(ttc_quiet),
    .sob_accepted(sob_at_ttc), .sob_ignored(sob_ignored_at_ttc), .eob(eob_at_ttc),
    .choke(choke_at_ttc), .error(error_at_ttc), .busy_wait(ev_busy_wait),
    .queue_empty(ttc_empty || ttc_lost_at_ttc), .queue_ready(ttc_head_ready),
    .queue_tag(ttc_head[ENTRY_BITS-1:48]), .queue_t(ttc_head[47:16]),
    .queue_fine(ttc_head[15:8]), .queue_word(ttc_head[7:0]),
    .queue_pop(ttc_pop), .lost(ttc_lost_at_ttc),
    .outcome_full(outcome_full), .outcome_push(outcome_push), .outcome_data(outcome_in));

`ifndef SYNTHESIS
  // A TTC domain reset acts only once the sender has reported quiet, so it
  // must find no message on the pins, no held outcome and no outcome in the
  // crossing. The state is taken between core_clk edges, where it is
  // settled, and judged when the reset ends, by when the loss flag of a
  // reset during a TTC loss has reached core_clk. A loss, a flush, a core
  // reset and the base reset keep their own rules.
  logic sender_quiet_before, sender_clear_before, exempt_before;
  logic ttc_rst_before, reset_early;

  always @(negedge core_clk)
    if (!ttc_rst) begin
      sender_quiet_before <= ttc_quiet;
      sender_clear_before <= !ttc_trig_valid && u_ttc.state == u_ttc.SEND_IDLE &&
                             u_ttc.held_wr == u_ttc.held_rd &&
                             u_outcome_fifo.wr_bin == u_outcome_fifo.rd_bin;
      exempt_before       <= ttc_lost || core_rst || flush;
    end

  always @(posedge ttc_clk) begin
    if (ttc_rst && !ttc_rst_before)
      reset_early <= !(sender_quiet_before && sender_clear_before) &&
                     !exempt_before && !ttc_side_rst && !core_rst;
    if (!ttc_rst && ttc_rst_before && reset_early && !ttc_lost)
      $error("trigger path: a TTC reset came before the sender had finished");
    ttc_rst_before <= ttc_rst;
  end
`endif

  // carry SOB, EOB, CHOKE and ERROR to core_clk
  logic choke_at_core, error_at_core;

  l0tp_pulse_sync u_sob (
    .src_clk(ttc_clk), .src_rst(ttc_core_rst_at_ttc), .src_pulse(sob_at_ttc),
    .dst_clk(core_clk), .dst_rst(ttc_core_rst_at_core), .dst_pulse(sob_pulse));

  l0tp_pulse_sync u_sob_ignored (
    .src_clk(ttc_clk), .src_rst(ttc_core_rst_at_ttc), .src_pulse(sob_ignored_at_ttc),
    .dst_clk(core_clk), .dst_rst(ttc_core_rst_at_core), .dst_pulse(sob_ignored));

  l0tp_pulse_sync u_eob (
    .src_clk(ttc_clk), .src_rst(ttc_core_rst_at_ttc), .src_pulse(eob_at_ttc),
    .dst_clk(core_clk), .dst_rst(ttc_core_rst_at_core), .dst_pulse(eob_pulse));

  l0tp_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_levels (
    .clk(core_clk), .rst(core_rst), .d({choke_at_ttc, error_at_ttc}), .q({choke_at_core, error_at_core}));

  // register the triggers from the variant core
  trigger_t trigger_q;
  logic     trigger_valid_q;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      trigger_q       <= '0;
      trigger_valid_q <= 1'b0;
    end else begin
      trigger_q       <= trigger;
      trigger_valid_q <= trigger_valid;
    end

`ifdef L0TP_TRACE
  // name a trigger already counted that a core reset keeps from the queue
  always @(posedge core_rst)
    if (trigger_valid_q) $display("TCUT %0h %0h", trigger_q.t, trigger_q.fine);
`endif

  // collect late primitives for the spy
  logic [9:0]  spy_queued;

  // The builder reads the spy FIFO's count through its flags alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  spy_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        spy_any, spy_due, spy_interval_met, spy_cut, spy_take, spy_entry_valid;
  logic [3:0]  spy_three, spy_eight, spy_take_count, spy_release;
  spy_take_t   spy_take_kind;
  logic [2:0]  spy_entry_index;
  logic [79:0] spy_entry_bytes;

  l0tp_spy_collector u_spy (
    .clk(core_clk), .rst(core_rst), .side_rst(core_side_rst),
    .phase(phase), .now(now), .enable(spy_enable), .flush(spy_flush), .interval(spy_interval),
    .late(late), .late_entry(late_entry),
    .count(spy_count), .queued(spy_queued), .count_any(spy_any), .count_three(spy_three),
    .count_eight(spy_eight),
    .head_due(spy_due), .interval_met(spy_interval_met),
    .cut(spy_cut), .take(spy_take), .take_count(spy_take_count), .take_kind(spy_take_kind),
    .entry_valid(spy_entry_valid), .entry_index(spy_entry_index), .entry_bytes(spy_entry_bytes),
    .release_count(spy_release),
    .ev_queued(ev_spy_queued), .ev_refused(ev_spy_refused), .ev_discarded(ev_spy_discarded));

  // queue and build on the core side
  logic        record_ready, record_full, record_write, record_commit, record_marker;
  logic        record_first;
  logic [4:0]  record_index;
  logic [31:0] record_word;

  l0tp_trigger_queue #(
    .TTC_IN_FLIGHT(TTC_IN_FLIGHT), .TAG_BITS(TAG_BITS)
  ) u_queue (
    .clk(core_clk), .rst(core_rst), .variant_id(variant_id),
    .trigger(trigger_q), .trigger_valid(trigger_valid_q),
    .choke(choke_at_core), .error(error_at_core), .ttc_lost(ttc_lost),
    .flush(flush), .ready_for_sob(ready_for_sob),
    .burst_start(burst_start), .burst_number(burst_number), .eob_swept(eob_swept),
    .sob_without_eob(sob_without_eob),
    .ttc_ready(ttc_ready), .ttc_full(ttc_full), .ttc_push(ttc_push), .ttc_entry(ttc_entry),
    .outcome_ready(outcome_ready), .outcome_empty(outcome_empty), .outcome_data(outcome_out),
    .outcome_pop(outcome_pop),
    .record_ready(record_ready), .record_full(record_full), .record_write(record_write),
    .record_index(record_index), .record_word(record_word), .record_commit(record_commit),
    .record_marker(record_marker), .record_first(record_first),
    .spy_queued(spy_queued), .spy_any(spy_any), .spy_three(spy_three), .spy_eight(spy_eight),
    .spy_due(spy_due), .spy_interval_met(spy_interval_met),
    .spy_cut(spy_cut), .spy_take(spy_take), .spy_take_count(spy_take_count),
    .spy_take_kind(spy_take_kind),
    .spy_entry_valid(spy_entry_valid), .spy_entry_index(spy_entry_index),
    .spy_entry_bytes(spy_entry_bytes), .spy_release(spy_release),
    .ev_drop_credit(ev_drop_credit), .ev_drop_choke(ev_drop_choke), .ev_drop_error(ev_drop_error),
    .ev_queued(ev_queued), .ev_ttc_sent(ev_ttc_sent), .ev_ttc_choke(ev_ttc_choke),
    .ev_ttc_error(ev_ttc_error), .ev_ttc_age(ev_ttc_age), .ev_ttc_lost(ev_ttc_lost),
    .ev_ttc_loss(ev_ttc_loss), .ev_outcome_stale(ev_outcome_stale),
    .ev_spy_record(ev_spy_record));

  // carry records to local_clk
  logic                     rd_ready, rd_free;
  logic [FARM_SLOT_BITS:0]       rd_written, rd_pointer;
  logic [FARM_SLOT_BITS+4:0]     read_address;
  logic [31:0]              read_data;
  logic [(1<<FARM_SLOT_BITS)-1:0] rd_marker, rd_first;

  l0tp_farm_crossing #(.FARM_SLOT_BITS(FARM_SLOT_BITS)) u_crossing (
    .wr_clk(core_clk), .wr_domain_rst(core_rst),
    .write(record_write), .write_index(record_index), .write_word(record_word),
    .commit(record_commit), .marker(record_marker), .first(record_first),
    .wr_full(record_full), .wr_ready(record_ready),
    .rd_clk(local_clk), .rd_domain_rst(local_rst),
    .rd_ready(rd_ready), .rd_written(rd_written), .rd_pointer(rd_pointer), .rd_free(rd_free),
    .read_address(read_address), .read_data(read_data), .rd_marker(rd_marker),
    .rd_first(rd_first));

  // pack frames on the local side
  l0tp_farm_packetizer #(.FARM_SLOT_BITS(FARM_SLOT_BITS)) u_packetizer (
    .clk(local_clk), .rst(local_rst),
    .rd_ready(rd_ready), .written(rd_written), .pointer(rd_pointer), .free(rd_free),
    .read_address(read_address), .read_data(read_data), .marker(rd_marker), .first(rd_first),
    .farm_mac(farm_mac), .farm_ip(farm_ip), .farm_port(farm_port), .farm_flush(farm_flush),
    .eob_copy_request(eob_copy_request), .eob_copy_done(eob_copy_done),
    .eob_copy_forced(eob_copy_forced), .eob_records_sent(eob_records_sent),
    .eob_bank_addr(eob_bank_addr), .eob_bank_data(eob_bank_data),
    .udp_start(udp_start), .udp_start_ready(udp_start_ready),
    .udp_dst_mac(udp_dst_mac), .udp_dst_ip(udp_dst_ip), .udp_src_port(udp_src_port),
    .udp_dst_port(udp_dst_port), .udp_length(udp_length),
    .udp_valid(udp_valid), .udp_data(udp_data), .udp_last(udp_last), .udp_ready(udp_ready),
    .ev_farm_record(ev_farm_record), .ev_farm_frame(ev_farm_frame));

endmodule
