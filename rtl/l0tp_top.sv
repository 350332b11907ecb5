// L0TP top level

module l0tp_top
  import l0tp_pkg::*;
#(
  parameter int VARIANT = 0
) (
  // RGMII, port p on bits [p] and [4p+3:4p]
  input  logic [6:0]  phy_rxc,
  input  logic [6:0]  phy_rx_ctl,
  input  logic [27:0] phy_rxd,
  output logic [6:0]  phy_txc,
  output logic [6:0]  phy_tx_ctl,
  output logic [27:0] phy_txd,
  output logic [6:0]  phy_reset_n,
  input  logic [6:0]  phy_int_n,

  // management, 0 left side, 1 right side
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,

  // clocks
  input  logic        osc_clk,
  input  logic        ttc_clk_in,

  // TTC
  input  logic        ttc_sob,
  input  logic        ttc_eob,
  input  logic        ttc_choke,
  input  logic        ttc_error,
  input  logic        ttc_busy,
  output logic        ttc_trig_valid,
  output logic [15:0] ttc_trig_data,

  output logic [3:0]  led
`ifdef L0TP_SIM
  ,
  input  logic        sim_core_clk,
  input  logic        sim_ttc_clk,
  input  logic        sim_ttc_lock,
  input  logic        sim_local_clk,
  input  logic        sim_local_lock
`endif
);

`ifndef L0TP_SIM
  logic sim_core_clk, sim_ttc_clk, sim_ttc_lock, sim_local_clk, sim_local_lock;
  assign {sim_core_clk, sim_ttc_clk, sim_ttc_lock, sim_local_clk, sim_local_lock} = '0;
`endif

  // clocks
  logic core_clk, ttc_clk, local_clk;
  logic ttc_pll_lock, local_pll_lock;

  l0tp_pll_ttc u_pll_ttc (
    .clk_in(ttc_clk_in), .core_clk(core_clk), .ttc_clk(ttc_clk), .lock(ttc_pll_lock),
    .sim_core_clk(sim_core_clk), .sim_ttc_clk(sim_ttc_clk), .sim_lock(sim_ttc_lock));

  l0tp_pll_local u_pll_local (
    .clk_in(osc_clk), .local_clk(local_clk), .lock(local_pll_lock),
    .sim_local_clk(sim_local_clk), .sim_lock(sim_local_lock));

  // Resets, from the control block. Each receive port's MAC and frame FIFO
  // synchronize the port's reset source beside themselves: one synchronizer
  // in the control block reached the MAC's flip-flops across the die.
  logic                 local_rst, core_rst, ttc_rst;
  logic [NUM_PORTS-1:0] rx_rst_source;
  // The farm port has no frame FIFO, the control block keeps its own copy,
  // and rx_rst serves the testbench's reset checks only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0] rx_rst, rx_fifo_rst, rx_rst_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 ttc_lost_local, ttc_lost_core;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 ttc_lost_ttc;
  /* verilator lint_on UNUSEDSIGNAL */

  // RGMII receive and MAC
  logic [NUM_PORTS-1:0]       rx_clk;
  logic [NUM_PORTS-1:0]       rx_dv, rx_er;
  logic [NUM_PORTS-1:0][7:0]  rx_data;
  // port 5 has no frame FIFO, so its write side is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0][47:0] fifo_wr_data;
  logic [NUM_PORTS-1:0]       fifo_wr_en, fifo_wr_last, fifo_commit, fifo_abort;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]       fifo_wr_ready, fifo_wr_full;
  logic [NUM_PORTS-1:0]       arp_valid;
  logic [NUM_PORTS-1:0][47:0] arp_mac;
  logic [NUM_PORTS-1:0][31:0] arp_ip;
  logic [NUM_PORTS-1:0][3:0]  rx_frame_event;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx
    l0tp_rgmii_rx u_rgmii_rx (
      .rxc(phy_rxc[p]), .rx_ctl(phy_rx_ctl[p]), .rxd(phy_rxd[4*p +: 4]),
      .rx_clk(rx_clk[p]), .rx_dv(rx_dv[p]), .rx_er(rx_er[p]), .rx_data(rx_data[p]));

    // the MAC synchronizes the request itself; this copy of its release
    // serves the testbench's reset checks
    l0tp_reset_sync u_rx_rst (.clk(rx_clk[p]), .rst_in(rx_rst_source[p]), .rst_out(rx_rst[p]));

    l0tp_mac_rx #(.PORT(p), .STREAM(p)) u_mac_rx (
      .rx_clk(rx_clk[p]), .rx_rst_request(rx_rst_source[p]),
      .rx_dv(rx_dv[p]), .rx_er(rx_er[p]), .rx_data(rx_data[p]),
      .wr_data(fifo_wr_data[p]), .wr_en(fifo_wr_en[p]), .wr_last(fifo_wr_last[p]),
      .commit(fifo_commit[p]), .abort(fifo_abort[p]),
      .wr_ready(fifo_wr_ready[p]), .wr_full(fifo_wr_full[p]),
      .local_clk(local_clk),
      .arp_valid(arp_valid[p]), .arp_mac(arp_mac[p]), .arp_ip(arp_ip[p]),
      .frame_good(rx_frame_event[p][SC_FRAMES_GOOD]),
      .frame_bad_fcs(rx_frame_event[p][SC_FRAMES_BAD_FCS]),
      .frame_dropped(rx_frame_event[p][SC_FRAMES_DROPPED]),
      .frame_rejected(rx_frame_event[p][SC_FRAMES_REJECTED]));
  end

  // frame FIFOs, detector ports to core_clk
  logic [NUM_STREAMS-1:0]       frame_valid, frame_last, frame_read;
  logic [NUM_STREAMS-1:0][47:0] frame_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]         fifo_room;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < NUM_STREAMS; p++) begin : g_frame_fifo
    l0tp_reset_sync u_wr_rst (.clk(rx_clk[p]), .rst_in(rx_rst_source[p]), .rst_out(rx_fifo_rst[p]));

    l0tp_frame_fifo u_fifo (
      .wr_clk(rx_clk[p]), .wr_domain_rst(rx_fifo_rst[p]),
      .wr_data(fifo_wr_data[p]), .wr_en(fifo_wr_en[p]), .wr_last(fifo_wr_last[p]),
      .commit(fifo_commit[p]), .abort(fifo_abort[p]),
      .wr_ready(fifo_wr_ready[p]), .wr_full(fifo_wr_full[p]), .wr_room(fifo_room[p]),
      .rd_clk(core_clk), .rd_domain_rst(core_rst),
      .rd_valid(frame_valid[p]), .rd_data(frame_data[p]), .rd_last(frame_last[p]),
      .rd_en(frame_read[p]));
  end

  assign fifo_room[5]   = 1'b0;
  assign rx_fifo_rst[5] = 1'b1;

  // farm port receives ARP only
  assign fifo_wr_ready[5] = 1'b1;
  assign fifo_wr_full[5]  = 1'b0;

  // control port to local_clk
  logic        request_valid, request_last, request_read;
  logic [47:0] request_data;

  l0tp_reset_sync u_request_wr_rst (.clk(rx_clk[6]), .rst_in(rx_rst_source[6]),
                                    .rst_out(rx_fifo_rst[6]));

  l0tp_frame_fifo u_request_fifo (
    .wr_clk(rx_clk[6]), .wr_domain_rst(rx_fifo_rst[6]),
    .wr_data(fifo_wr_data[6]), .wr_en(fifo_wr_en[6]), .wr_last(fifo_wr_last[6]),
    .commit(fifo_commit[6]), .abort(fifo_abort[6]),
    .wr_ready(fifo_wr_ready[6]), .wr_full(fifo_wr_full[6]), .wr_room(fifo_room[6]),
    .rd_clk(local_clk), .rd_domain_rst(local_rst),
    .rd_valid(request_valid), .rd_data(request_data), .rd_last(request_last),
    .rd_en(request_read));

`ifndef SYNTHESIS
  // check that the endpoint sees a cut whenever the FIFO's read side stays in
  // reset outside the base reset
  logic [2:0] request_fifo_reset_seen;

  always @(posedge local_clk) begin
    if (&request_fifo_reset_seen && u_request_fifo.rd_rst && !u_control.request_cut)
      $error("top: request FIFO reset under the endpoint without a cut");
    request_fifo_reset_seen <= {request_fifo_reset_seen[1:0], u_request_fifo.rd_rst && !local_rst};
  end
`endif

  // time base
  cfg_word_t   cfg_word;
  logic        cfg_ready, cfg_swap, core_cfg_hold;
  logic [15:0] cfg_ready_seq, cfg_taken_seq;
  logic [10:0] horizon_staged;
  // only the horizon, offsets, grace time and spy settings of the active copy
  // live in the shell; the core holds the rest
  /* verilator lint_off UNUSEDSIGNAL */
  core_cfg_t   cfg_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cfg_loaded, cfg_reload_request;
  logic        store_clear, store_ready_ahead;
  logic        sob_ready_run, sob_ready_idle, queue_ready;
  logic [31:0] now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] burst;

  // Take the records' burst number and SOB-without-EOB mark from the scalers,
  // which keep counting through a core reset.
  logic [31:0] record_burst;
  logic        sob_forced;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        phase, running, epoch;
  logic        sob_pulse, eob_pulse, ready_for_sob;
  logic        sob_accepted, sob_ignored, eob_accepted, eob_swept;
  logic        in_burst, ttc_sob_ignored;

  // ask for the configuration once after every core reset
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) cfg_reload_request <= 1'b1;
    else          cfg_reload_request <= 1'b0;

  l0tp_timebase u_timebase (
    .clk(core_clk), .rst(core_rst),
    .sob(sob_pulse), .eob(eob_pulse), .ttc_lost(ttc_lost_core), .ready_for_sob(ready_for_sob),
    .cfg_word(cfg_word), .cfg_ready(cfg_ready), .cfg_ready_seq(cfg_ready_seq),
    .core_cfg_hold(core_cfg_hold), .cfg_swap(cfg_swap), .cfg_loaded(cfg_loaded),
    .horizon_staged(horizon_staged), .taken_seq(cfg_taken_seq),
    .store_ready_ahead(store_ready_ahead), .store_clear(store_clear),
    .sob_ready_run(sob_ready_run), .sob_ready_idle(sob_ready_idle), .queue_ready(queue_ready),
    .now(now), .phase(phase), .running(running), .epoch(epoch), .cfg(cfg_active),
    .burst(burst), .sob_accepted(sob_accepted), .sob_ignored(sob_ignored),
    .eob_accepted(eob_accepted), .eob_swept(eob_swept));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)          in_burst <= 1'b0;
    else if (sob_accepted) in_burst <= 1'b1;
    else if (eob_accepted) in_burst <= 1'b0;

  // unpack and store
  logic [NUM_STREAMS-1:0]       prim_valid, prim_ready, stream_ready_ahead;
  // every store sweeps in step, so stream 0 gives the strobe and centre tick
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_STREAMS-1:0]       window_valid;
  logic [NUM_STREAMS-1:0][31:0] centre;
  /* verilator lint_on UNUSEDSIGNAL */
  primitive_t                   prim [NUM_STREAMS];
  window_t                      window [NUM_STREAMS];
  logic [NUM_STREAMS-1:0]       ev_gap, ev_received, ev_null;
  logic [NUM_STREAMS-1:0]       ev_accepted, ev_late, ev_future, ev_collision;
  logic [NUM_STREAMS-1:0][1:0]  ev_swept;
  spy_entry_t [NUM_STREAMS-1:0] late_entry;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    // follow the FIFO's read side into a receive reset, which cuts its frame
    logic frame_cut;

    l0tp_reset_sync u_cut (.clk(core_clk), .rst_in(rx_fifo_rst[s]), .rst_out(frame_cut));

    l0tp_unpack #(.STREAM(s)) u_unpack (
      .clk(core_clk), .rst(core_rst), .sob(sob_pulse), .ttc_lost(ttc_lost_core),
      .cfg_loaded(cfg_loaded), .sob_ready_run(sob_ready_run), .sob_ready_idle(sob_ready_idle),
      .queue_ready(queue_ready), .offset(cfg_active.offset[s]),
      .running(running), .sob_accepted(sob_accepted),
      .rd_valid(frame_valid[s]), .rd_data(frame_data[s]), .rd_last(frame_last[s]),
      .rd_en(frame_read[s]), .rd_cut(frame_cut),
      .out_valid(prim_valid[s]), .out_ready(prim_ready[s]), .out_prim(prim[s]),
      .sequence_gap(ev_gap[s]), .primitive_received(ev_received[s]),
      .primitive_null(ev_null[s]));

    l0tp_slot_store #(.STREAM(s)) u_store (
      .clk(core_clk), .rst(core_rst), .sob(sob_pulse), .ttc_lost(ttc_lost_core),
      .cfg_loaded(cfg_loaded), .sob_ready_run(sob_ready_run), .sob_ready_idle(sob_ready_idle),
      .queue_ready(queue_ready), .horizon_staged(horizon_staged), .clear_request(store_clear),
      .ready_ahead(stream_ready_ahead[s]),
      .now(now), .phase(phase), .running(running), .epoch(epoch),
      .horizon(cfg_active.horizon), .sob_accepted(sob_accepted),
      .in_valid(prim_valid[s]), .in_ready(prim_ready[s]), .in_prim(prim[s]),
      .window_valid(window_valid[s]), .window(window[s]), .centre(centre[s]),
      .accepted(ev_accepted[s]), .late(ev_late[s]), .future(ev_future[s]),
      .collision(ev_collision[s]), .swept(ev_swept[s]), .late_entry(late_entry[s]));
  end

  assign store_ready_ahead = &stream_ready_ahead;

  // variant core, registered on both sides of the boundary
  logic                 core_unit_rst;
  trigger_t             core_trigger, trigger;
  logic                 core_trigger_valid, trigger_valid;
  logic [NUM_MASKS-1:0] core_mask_fired, core_mask_triggered, mask_fired, mask_triggered;
  logic [1:0]           core_control_primitive, core_control_trigger;
  logic [1:0]           control_primitive, control_trigger;
  logic [3:0]           core_candidates, core_overflow, candidates, overflow;
  logic                 core_merged, merged;
  logic [7:0]           core_variant_id, variant_id;

  // release the core reset beside the variant core
  l0tp_reset_sync u_core_rst (.clk(core_clk), .rst_in(core_rst), .rst_out(core_unit_rst));

  // the shell is synthesized once for both variants with the core as a black
  // box, so the instance carries no parameter there
`ifdef L0TP_SHELL
  l0tp_variant_core u_core (
`else
  l0tp_variant_core #(.VARIANT(VARIANT)) u_core (
`endif
    .clk(core_clk), .rst(core_unit_rst), .running(running),
    .cfg_word(cfg_word), .cfg_swap(cfg_swap), .cfg_rst(core_rst), .cfg_hold(core_cfg_hold),
    .sob(sob_accepted),
    .window(window), .centre_tick(centre[0]), .strobe(window_valid[0]),
    .trigger(core_trigger), .trigger_valid(core_trigger_valid),
    .mask_fired(core_mask_fired), .mask_triggered(core_mask_triggered),
    .control_primitive(core_control_primitive), .control_trigger(core_control_trigger),
    .candidates(core_candidates), .merged(core_merged), .overflow(core_overflow),
    .variant_id(core_variant_id));

  always_ff @(posedge core_clk) begin
    trigger           <= core_trigger;
    mask_fired        <= core_mask_fired;
    mask_triggered    <= core_mask_triggered;
    control_primitive <= core_control_primitive;
    control_trigger   <= core_control_trigger;
    candidates        <= core_candidates;
    overflow          <= core_overflow;
    merged            <= core_merged;
    variant_id        <= core_variant_id;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) trigger_valid <= 1'b0;
    else          trigger_valid <= core_trigger_valid;

  // trigger path, TTC and farm
  logic [31:0] ttc_max_age;
  logic        ttc_max_age_strobe;
  logic [47:0] farm_mac;
  logic [31:0] farm_ip;
  logic [15:0] farm_port, farm_flush;
  logic        eob_copy_request, eob_copy_done, eob_copy_forced, eob_records_sent;
  logic [7:0]  eob_bank_addr;
  logic [31:0] eob_bank_data;
  logic        ev_drop_credit, ev_drop_choke, ev_drop_error;
  logic        ev_ttc_sent, ev_ttc_choke, ev_ttc_error, ev_ttc_age, ev_ttc_lost;
  logic        ev_farm_record, ev_farm_frame, ev_busy_wait;
  logic [NUM_STREAMS-1:0] ev_spy_queued, ev_spy_refused;
  logic        ev_spy_record;
  logic [1:0]  ev_spy_discarded;
  // events without a scaler of their own; the loss is counted by the clock monitor
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ev_queued, ev_ttc_loss, ev_outcome_stale;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [NUM_PORTS-1:0]       udp_start, udp_valid;
  // ports 0 to 4 send no datagrams, and the MAC frames by length
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]       udp_start_ready, udp_ready, udp_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0][47:0] udp_dst_mac;
  logic [NUM_PORTS-1:0][31:0] udp_dst_ip;
  logic [NUM_PORTS-1:0][15:0] udp_src_port, udp_dst_port, udp_length;
  logic [NUM_PORTS-1:0][7:0]  udp_data;

  // Release the farm side of the trigger path from a synchronizer of its own
  // next to it, because local_rst from the control block crosses the die.
  logic farm_rst;

  l0tp_reset_sync u_farm_rst (.clk(local_clk), .rst_in(!local_pll_lock), .rst_out(farm_rst));

  // Release the spy's count of held entries with the base reset, from a
  // synchronizer next to it, because a core reset must not clear it.
  logic spy_side_rst;

  l0tp_reset_sync u_spy_side_rst (.clk(core_clk), .rst_in(!local_pll_lock), .rst_out(spy_side_rst));

  // TRIG_VALID and TRIG_DATA leave output cells that launch them on the
  // falling edge of ttc_clk, half a tick after the registers of the sender
  // take them, so that the TTC system samples them on the rising edge of
  // TTC_CLK with the half tick as margin on both sides (clock and reset
  // plan, section Interface budgets)
  logic        trig_valid_q, trig_valid_next;
  logic [15:0] trig_data_q, trig_data_next;

  l0tp_falling_out #(.WIDTH(17)) u_ttc_out (
    .clk(ttc_clk), .q({trig_valid_q, trig_data_q}), .d({trig_valid_next, trig_data_next}),
    .pad({ttc_trig_valid, ttc_trig_data}));

  // The sender keeps its age limit through a TTC domain reset, so it takes
  // the base reset from a synchronizer of its own.
  logic ttc_side_rst, ttc_stop, ttc_quiet;

  l0tp_reset_sync u_ttc_side_rst (.clk(ttc_clk), .rst_in(!local_pll_lock), .rst_out(ttc_side_rst));

  l0tp_trigger_path u_trigger_path (
    .core_clk(core_clk), .core_rst(core_rst), .ttc_clk(ttc_clk), .ttc_rst(ttc_rst),
    .ttc_side_rst(ttc_side_rst), .ttc_stop(ttc_stop), .ttc_quiet(ttc_quiet),
    .local_clk(local_clk), .local_rst(farm_rst), .core_side_rst(spy_side_rst),
    .variant_id(variant_id), .trigger(trigger), .trigger_valid(trigger_valid),
    .ttc_sob(ttc_sob), .ttc_eob(ttc_eob), .ttc_choke(ttc_choke), .ttc_error(ttc_error),
    .ttc_busy(ttc_busy), .ttc_trig_valid(trig_valid_q), .ttc_trig_data(trig_data_q),
    .ttc_trig_valid_next(trig_valid_next), .ttc_trig_data_next(trig_data_next),
    .sob_pulse(sob_pulse), .sob_ignored(ttc_sob_ignored), .eob_pulse(eob_pulse),
    .ttc_lost(ttc_lost_core), .ready_for_sob(ready_for_sob),
    .burst_start(sob_accepted), .burst_number(record_burst[15:0]), .eob_swept(eob_swept),
    .sob_without_eob(sob_forced), .phase(phase), .now(now),
    .late(ev_late), .late_entry(late_entry), .spy_enable(cfg_active.spy_enable),
    .spy_flush(cfg_active.spy_flush), .spy_interval(cfg_active.spy_interval),
    .eob_copy_request(eob_copy_request),
    .ttc_max_age(ttc_max_age), .ttc_max_age_strobe(ttc_max_age_strobe),
    .farm_flush(farm_flush), .farm_mac(farm_mac),
    .farm_ip(farm_ip), .farm_port(farm_port),
    .eob_copy_done(eob_copy_done), .eob_copy_forced(eob_copy_forced),
    .eob_records_sent(eob_records_sent),
    .eob_bank_addr(eob_bank_addr), .eob_bank_data(eob_bank_data),
    .udp_start(udp_start[5]), .udp_start_ready(udp_start_ready[5]),
    .udp_dst_mac(udp_dst_mac[5]), .udp_dst_ip(udp_dst_ip[5]),
    .udp_src_port(udp_src_port[5]), .udp_dst_port(udp_dst_port[5]), .udp_length(udp_length[5]),
    .udp_valid(udp_valid[5]), .udp_data(udp_data[5]), .udp_last(udp_last[5]),
    .udp_ready(udp_ready[5]),
    .ev_drop_credit(ev_drop_credit), .ev_drop_choke(ev_drop_choke), .ev_drop_error(ev_drop_error),
    .ev_queued(ev_queued), .ev_ttc_sent(ev_ttc_sent), .ev_ttc_choke(ev_ttc_choke),
    .ev_ttc_error(ev_ttc_error), .ev_ttc_age(ev_ttc_age), .ev_ttc_lost(ev_ttc_lost),
    .ev_ttc_loss(ev_ttc_loss), .ev_outcome_stale(ev_outcome_stale),
    .ev_busy_wait(ev_busy_wait),
    .ev_spy_queued(ev_spy_queued), .ev_spy_refused(ev_spy_refused),
    .ev_spy_record(ev_spy_record), .ev_spy_discarded(ev_spy_discarded),
    .ev_farm_record(ev_farm_record), .ev_farm_frame(ev_farm_frame));

  // Carry the BUSY wait ticks to core_clk as a gray count, which steps at
  // most once a ttc_clk cycle and so at most once between two core_clk
  // samples. Both sides are reset by either domain, as the other crossings.
  logic       wait_rst_at_ttc, wait_rst_at_core;
  logic [3:0] wait_count, wait_gray, wait_gray_at_core, wait_at_core, wait_seen;
  logic [1:0] busy_wait_count;

  l0tp_reset_sync u_wait_rst_ttc  (.clk(ttc_clk),  .rst_in(ttc_rst | core_rst), .rst_out(wait_rst_at_ttc));
  l0tp_reset_sync u_wait_rst_core (.clk(core_clk), .rst_in(ttc_rst | core_rst), .rst_out(wait_rst_at_core));

  always_ff @(posedge ttc_clk or posedge wait_rst_at_ttc)
    if (wait_rst_at_ttc) begin
      wait_count <= '0;
      wait_gray  <= '0;
    end else if (ev_busy_wait) begin
      wait_count <= wait_count + 4'd1;
      wait_gray  <= (wait_count + 4'd1) ^ ((wait_count + 4'd1) >> 1);
    end

  l0tp_sync #(.WIDTH(4)) u_busy_wait (
    .clk(core_clk), .rst(wait_rst_at_core), .d(wait_gray), .q(wait_gray_at_core));

  assign wait_at_core = {wait_gray_at_core[3], ^wait_gray_at_core[3:2], ^wait_gray_at_core[3:1],
                         ^wait_gray_at_core};

  always_ff @(posedge core_clk or posedge wait_rst_at_core)
    if (wait_rst_at_core) wait_seen <= '0;
    else                  wait_seen <= wait_at_core;

  assign busy_wait_count = 2'(wait_at_core - wait_seen);

  // Spread counts of up to ten a tick over cycles, at most seven a cycle.
  // The scalers then take a steady ten a tick, so the backlog never holds
  // more than one tick's count.
  logic [3:0] candidate_backlog, overflow_backlog;
  logic [2:0] candidate_count, overflow_count;

  assign candidate_count = candidate_backlog > 4'd7 ? 3'd7 : candidate_backlog[2:0];
  assign overflow_count  = overflow_backlog > 4'd7 ? 3'd7 : overflow_backlog[2:0];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      candidate_backlog <= '0;
      overflow_backlog  <= '0;
    end else begin
      candidate_backlog <= candidate_backlog - 4'(candidate_count) + candidates;
      overflow_backlog  <= overflow_backlog - 4'(overflow_count) + overflow;
    end

`ifndef SYNTHESIS
  // check that a tick's counts come in one cycle, which keeps each backlog at ten
  always @(posedge core_clk)
    if (!core_rst && (5'(candidate_backlog) - 5'(candidate_count) + 5'(candidates) > 5'd10 ||
                      5'(overflow_backlog) - 5'(overflow_count) + 5'(overflow) > 5'd10))
      $error("top: candidate backlog over one tick's count");
`endif

  // scaler events counted in core_clk
  logic [NUM_SCALERS-1:0][2:0] core_count;

  always_comb begin
    core_count = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      core_count[16*s + SC_SEQUENCE_GAPS]  = 3'(ev_gap[s]);
      core_count[16*s + SC_PRIM_RECEIVED]  = 3'(ev_received[s]);
      core_count[16*s + SC_PRIM_NULL]      = 3'(ev_null[s]);
      core_count[16*s + SC_PRIM_ACCEPTED]  = 3'(ev_accepted[s]);
      core_count[16*s + SC_PRIM_LATE]      = 3'(ev_late[s]);
      core_count[16*s + SC_PRIM_FUTURE]    = 3'(ev_future[s]);
      core_count[16*s + SC_PRIM_COLLISION] = 3'(ev_collision[s]);
      core_count[16*s + SC_PRIM_SWEPT]     = 3'(ev_swept[s]);
      core_count[16*s + SC_SPY_QUEUED]     = 3'(ev_spy_queued[s]);
      core_count[16*s + SC_SPY_REFUSED]    = 3'(ev_spy_refused[s]);
    end
    for (int m = 0; m < NUM_MASKS; m++) begin
      core_count[SC_MASK_BASE + 2*m]     = 3'(mask_fired[m]);
      core_count[SC_MASK_BASE + 2*m + 1] = 3'(mask_triggered[m]);
    end
    core_count[SC_CONTROL_PRIMITIVES] = 3'(control_primitive);
    core_count[SC_CONTROL_TRIGGERS]   = 3'(control_trigger);
    core_count[SC_CANDIDATES]         = candidate_count;
    core_count[SC_MERGED]             = 3'(merged);
    core_count[SC_TRIGGERS]           = 3'(trigger_valid);
    core_count[SC_DROP_CREDIT]        = 3'(ev_drop_credit);
    core_count[SC_DROP_CHOKE]         = 3'(ev_drop_choke);
    core_count[SC_DROP_ERROR]         = 3'(ev_drop_error);
    core_count[SC_TTC_SENT]           = 3'(ev_ttc_sent);
    core_count[SC_TTC_CHOKE]          = 3'(ev_ttc_choke);
    core_count[SC_TTC_ERROR]          = 3'(ev_ttc_error);
    core_count[SC_TTC_AGE]            = 3'(ev_ttc_age);
    core_count[SC_TTC_LOST]           = 3'(ev_ttc_lost);
    core_count[SC_CANDIDATE_OVERFLOW] = overflow_count;
    core_count[SC_BURST_TICKS]        = 3'(in_burst && running && !phase);
    core_count[SC_SOB_IGNORED]        = 3'(sob_ignored || ttc_sob_ignored);
    core_count[SC_BUSY_WAIT]          = 3'(busy_wait_count);
    core_count[SC_SPY_RECORDS]        = 3'(ev_spy_record);
    core_count[SC_SPY_DISCARDED]      = 3'(ev_spy_discarded);
  end

  // control endpoint, registers, scalers, resets
  logic [1:0] mdio_out, mdio_oe, mdio_in;

  // shorten the PHY reset hold in simulation, which would otherwise spend 10 ms idle
`ifdef L0TP_SIM
  localparam int PHY_HOLD_CYCLES = 200;
`else
  localparam int PHY_HOLD_CYCLES = 1_250_000;
`endif

  logic [NUM_PORTS-1:0] phy_reset_request_n, tx_hold;

  l0tp_control #(.PHY_HOLD_CYCLES(PHY_HOLD_CYCLES)) u_control (
    .variant_id(variant_id),
    .local_clk(local_clk), .local_pll_unlocked(!local_pll_lock),
    .core_clk(core_clk), .ttc_clk(ttc_clk), .ttc_pll_lock(ttc_pll_lock), .rx_clk(rx_clk),
    .local_rst(local_rst), .core_rst(core_rst), .ttc_rst(ttc_rst), .rx_rst(rx_rst_control),
    .rx_rst_source(rx_rst_source),
    .ttc_lost_local(ttc_lost_local), .ttc_lost_core(ttc_lost_core), .ttc_lost_ttc(ttc_lost_ttc),
    .ttc_stop(ttc_stop), .ttc_quiet(ttc_quiet),
    .rd_valid(request_valid), .rd_data(request_data), .rd_last(request_last), .rd_en(request_read),
    .rd_fifo_rst(rx_fifo_rst[6]),
    .udp_start(udp_start[6]), .udp_start_ready(udp_start_ready[6]),
    .udp_dst_mac(udp_dst_mac[6]), .udp_dst_ip(udp_dst_ip[6]),
    .udp_src_port(udp_src_port[6]), .udp_dst_port(udp_dst_port[6]), .udp_length(udp_length[6]),
    .udp_valid(udp_valid[6]), .udp_data(udp_data[6]), .udp_last(udp_last[6]),
    .udp_ready(udp_ready[6]),
    .cfg_word(cfg_word), .cfg_ready(cfg_ready), .cfg_ready_seq(cfg_ready_seq),
    .cfg_swap(cfg_swap), .cfg_reload_request(cfg_reload_request),
    .cfg_taken(sob_accepted), .cfg_taken_seq(cfg_taken_seq),
    .ttc_max_age(ttc_max_age), .ttc_max_age_strobe(ttc_max_age_strobe),
    .farm_mac(farm_mac), .farm_ip(farm_ip), .farm_port(farm_port), .farm_flush(farm_flush),
    .core_running(running), .in_burst(in_burst), .sob_accepted(sob_accepted),
    .burst_number(record_burst), .sob_forced(sob_forced),
    .core_count(core_count), .rx_frame_event(rx_frame_event),
    .farm_record_sent(ev_farm_record), .farm_frame_sent(ev_farm_frame),
    .eob_copy_request(eob_copy_request), .eob_copy_done(eob_copy_done),
    .eob_copy_forced(eob_copy_forced), .eob_records_sent(eob_records_sent),
    .eob_bank_addr(eob_bank_addr), .eob_bank_data(eob_bank_data),
    .phy_reset_n(phy_reset_request_n), .phy_int_n(phy_int_n),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in));

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    assign mdio[b]    = mdio_oe[b] ? mdio_out[b] : 1'bz;
    assign mdio_in[b] = mdio[b];
  end

  // MAC transmit, ports 0 to 4 answer ARP only
  for (genvar p = 0; p < NUM_STREAMS; p++) begin : g_no_udp
    assign udp_start[p]    = 1'b0;
    assign udp_valid[p]    = 1'b0;
    assign udp_last[p]     = 1'b0;
    assign udp_dst_mac[p]  = '0;
    assign udp_dst_ip[p]   = '0;
    assign udp_src_port[p] = '0;
    assign udp_dst_port[p] = '0;
    assign udp_length[p]   = '0;
    assign udp_data[p]     = '0;
  end

  logic [NUM_PORTS-1:0]      tx_en, tx_er;
  logic [NUM_PORTS-1:0][7:0] tx_data;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tx
    // Release each transmit port from a synchronizer of its own next to it,
    // because local_rst from the control block misses timing across the die.
    logic tx_rst;

    l0tp_reset_sync u_tx_rst (.clk(local_clk), .rst_in(!local_pll_lock), .rst_out(tx_rst));

    // Put the PHY into reset only between frames. The MAC starts nothing
    // once the request is seen, and a frame that it started just before
    // shows on tx_en within three cycles and on the pins two cycles later,
    // after en_q and the output cell. The pin falls only after five held
    // cycles and three cycles without TX_EN on the pins.
    logic [4:0] held;
    logic       phy_off, request_n, pins_quiet;

    // take the request into a register beside the port
    always_ff @(posedge local_clk or posedge tx_rst)
      if (tx_rst) request_n <= 1'b0;
      else        request_n <= phy_reset_request_n[p];

    // count held cycles into the top bit, which a release clears
    always_ff @(posedge local_clk or posedge tx_rst)
      if (tx_rst) begin
        held    <= '1;
        phy_off <= 1'b1;
      end else begin
        held <= request_n ? '0 : {held[3:0], 1'b1};
        if (request_n)                  phy_off <= 1'b0;
        else if (held[4] && pins_quiet) phy_off <= 1'b1;
      end

    assign tx_hold[p]     = !request_n || phy_off;
    assign phy_reset_n[p] = !phy_off;

    l0tp_mac_tx #(.PORT(p)) u_mac_tx (
      .local_clk(local_clk), .local_rst(tx_rst), .hold(tx_hold[p]),
      .arp_valid(arp_valid[p]), .arp_mac(arp_mac[p]), .arp_ip(arp_ip[p]),
      .udp_start_valid(udp_start[p]), .udp_start_ready(udp_start_ready[p]),
      .udp_dst_mac(udp_dst_mac[p]), .udp_dst_ip(udp_dst_ip[p]),
      .udp_src_port(udp_src_port[p]), .udp_dst_port(udp_dst_port[p]),
      .udp_length(udp_length[p]),
      .udp_data_valid(udp_valid[p]), .udp_data_ready(udp_ready[p]), .udp_data(udp_data[p]),
      .tx_en(tx_en[p]), .tx_er(tx_er[p]), .tx_data(tx_data[p]),
      /* verilator lint_off PINCONNECTEMPTY */
      .frame_sent(), .arp_sent(), .underrun());
      /* verilator lint_on PINCONNECTEMPTY */

    l0tp_rgmii_tx u_rgmii_tx (
      .local_clk(local_clk), .tx_en(tx_en[p]), .tx_er(tx_er[p]), .tx_data(tx_data[p]),
      .txc(phy_txc[p]), .tx_ctl(phy_tx_ctl[p]), .txd(phy_txd[4*p +: 4]),
      .quiet(pins_quiet));

`ifndef SYNTHESIS
    // Check the start of a frame against the held cycles that cover it, and
    // the fall of PHY_RESET_N against TX_EN in the output cell.
    logic tx_en_seen, reset_n_seen;
    int   pin_quiet_cycles;

    always @(posedge local_clk) begin
      if (!tx_rst && tx_en[p] && !tx_en_seen && held[3])
        $error("top: port %0d started a frame more than three cycles into its PHY reset hold", p);
`ifndef L0TP_ECP5
      if (!tx_rst && reset_n_seen && !phy_reset_n[p] && pin_quiet_cycles < 3)
        $error("top: PHY_RESET_N[%0d] fell %0d cycles after TX_EN on the pins", p,
               pin_quiet_cycles);
      if (tx_rst || u_rgmii_tx.u_tx_ctl.rise_hold) pin_quiet_cycles <= 0;
      else                                          pin_quiet_cycles <= pin_quiet_cycles + 1;
`endif
      tx_en_seen   <= tx_en[p];
      reset_n_seen <= phy_reset_n[p];
    end
`endif
  end

  // status LEDs
  assign led = {ttc_lost_local, in_burst, running, ttc_pll_lock};

endmodule
