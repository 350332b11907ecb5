// Trigger path unit testbench

module tb_trigger_path;
  import l0tp_pkg::*;

  parameter int VARIANT = 0;

  localparam int  DEPTH          = 512;
  localparam int  IN_FLIGHT      = 3;
  localparam int  MAX_AGE        = 39997;
  localparam int  SCALER_RECORDS = 13;
  localparam real TICK_PS        = 25000.0;
  localparam real LOCAL_PS       = 8000.0;

  string test_name;
  string plant;
  int    errors = 0;
  int    checks = 0;
  bit    finished = 0;

  // report a failed check
  task automatic fail(input string message);
    errors++;
    $display("%0t CHECK FAILED: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // print progress
  task automatic step(input string message);
    $display("%0t %s: %s", $time, test_name, message);
  endtask

  // clocks and resets

  // core_clk and ttc_clk rise together, as the PLL gives them
  logic core_clk = 1'b1, ttc_clk = 1'b0, local_clk = 1'b0;
  always #6250 core_clk = ~core_clk;
  always #12500 ttc_clk = ~ttc_clk;
  always #4000 local_clk = ~local_clk;

  logic core_rst = 1'b0, ttc_rst = 1'b0, local_rst = 1'b0, ttc_side_rst = 1'b0;

  // hold of the sender before a TTC domain reset, as the control block gives it
  logic ttc_stop = 1'b0, ttc_quiet;

  // DUT

  trigger_t    trigger;
  logic        trigger_valid = 1'b0;
  logic        ttc_sob = 0, ttc_eob = 0, ttc_choke = 0, ttc_error = 0, ttc_busy = 0;
  logic        ttc_trig_valid;
  logic [15:0] ttc_trig_data;
  // taken by the output cells of the top level, not checked here
  logic        ttc_trig_valid_next;
  logic [15:0] ttc_trig_data_next;
  logic        sob_pulse, sob_ignored, eob_pulse;
  logic        ttc_lost = 1'b0, ready_for_sob;
  logic        burst_start = 1'b0, eob_swept = 1'b0, sob_without_eob = 1'b0;
  logic [15:0] burst_number = 16'd0;
  logic        eob_copy_request, eob_copy_forced = 1'b0, eob_records_sent;
  logic [31:0] ttc_max_age = 32'd39997;
  logic        ttc_max_age_strobe = 1'b0;
  logic [2:0]  max_age_phase = '0;

  // present TTC_MAX_AGE in ttc_clk with a strobe, as the control block does
  always @(posedge ttc_clk) begin
    max_age_phase      <= max_age_phase + 1'b1;
    ttc_max_age_strobe <= max_age_phase == 3'd0;
  end
  logic [15:0] farm_flush = 16'd800;
  logic [47:0] farm_mac = 48'h02_4C_30_00_01_00;
  logic [31:0] farm_ip = 32'h0A_30_01_01;
  logic [15:0] farm_port = 16'd19504;
  logic        eob_copy_done = 1'b0;
  logic [7:0]  eob_bank_addr;
  logic [31:0] eob_bank_data;
  logic        udp_start, udp_start_ready = 1'b0;
  logic [47:0] udp_dst_mac;
  logic [31:0] udp_dst_ip;
  logic [15:0] udp_src_port, udp_dst_port, udp_length;
  logic        udp_valid, udp_last, udp_ready = 1'b0;
  logic [7:0]  udp_data;
  logic        ev_drop_credit, ev_drop_choke, ev_drop_error, ev_queued;
  logic        ev_ttc_sent, ev_ttc_choke, ev_ttc_error, ev_ttc_age, ev_ttc_lost, ev_ttc_loss;
  logic        ev_outcome_stale, ev_farm_record, ev_farm_frame;
  logic        ev_busy_wait;

  logic [7:0] variant_id = VARIANT != 0 ? 8'h0B : 8'h0A;

  // spy side, disabled unless a test turns it on
  logic                         core_side_rst = 1'b0;
  logic                         phase = 1'b0;
  logic [31:0]                  now = '0;
  logic [NUM_STREAMS-1:0]       late = '0;
  spy_entry_t [NUM_STREAMS-1:0] late_entry = '0;
  logic [NUM_STREAMS-1:0]       spy_enable = '0;
  logic [NUM_STREAMS-1:0][15:0] spy_flush = {NUM_STREAMS{16'd800}};
  logic [15:0]                  spy_interval = 16'd288;
  logic [NUM_STREAMS-1:0]       ev_spy_queued, ev_spy_refused;
  logic                         ev_spy_record;
  logic [1:0]                   ev_spy_discarded;

  // step the phase and now as the time base does, ignoring SOB
  always @(posedge core_clk) begin
    phase <= !phase;
    if (phase) now <= now + 1'b1;
  end

  l0tp_trigger_path dut (.*);

  // count events

  int n_drop_credit = 0, n_drop_choke = 0, n_drop_error = 0, n_queued = 0;
  int n_ttc_sent = 0, n_ttc_choke = 0, n_ttc_error = 0, n_ttc_age = 0, n_ttc_lost = 0;
  int n_ttc_loss = 0, n_stale = 0, n_farm_record = 0, n_farm_frame = 0;
  int n_copy_request = 0, n_sob_pulse = 0, n_sob_ignored = 0, n_eob_pulse = 0, n_records_sent = 0;
  time last_copy_request = 0;

  // A planted fault counts the first error drop twice.
  always @(posedge core_clk) if (!core_rst) begin
    if (ev_drop_credit) n_drop_credit++;
    if (ev_drop_choke)  n_drop_choke++;
    if (ev_drop_error)  n_drop_error += (plant == "event" && n_drop_error == 0) ? 2 : 1;
    if (ev_queued)      n_queued++;
    if (ev_ttc_sent)    n_ttc_sent++;
    if (ev_ttc_choke)   n_ttc_choke++;
    if (ev_ttc_error)   n_ttc_error++;
    if (ev_ttc_age)     n_ttc_age++;
    if (ev_ttc_lost)    n_ttc_lost++;
    if (ev_ttc_loss)    n_ttc_loss++;
    if (ev_outcome_stale) n_stale++;
    if (sob_pulse)      n_sob_pulse++;
    if (sob_ignored)    n_sob_ignored++;
    if (eob_pulse)      n_eob_pulse++;
  end

  always @(posedge local_clk) if (!local_rst) begin
    if (eob_copy_request) begin
      n_copy_request++;
      last_copy_request = $time;
    end
    if (eob_records_sent) n_records_sent++;
    if (ev_farm_record) n_farm_record++;
    if (ev_farm_frame)  n_farm_frame++;
  end

  // model the time base

  bit  timebase_in_burst = 0;
  int  eob_sweep_cycles = 200;

  always @(posedge core_clk) begin
    burst_start     <= 1'b0;
    sob_without_eob <= 1'b0;
    if (core_rst) begin
      burst_number     <= 16'd0;
      timebase_in_burst = 0;
    end else if (sob_pulse && ready_for_sob) begin
      burst_start  <= 1'b1;
      burst_number <= burst_number + 1'b1;
      if (timebase_in_burst) sob_without_eob <= 1'b1;
      timebase_in_burst = 1;
    end
  end

  initial forever begin
    @(posedge core_clk);
    if (eob_pulse && timebase_in_burst && !core_rst) begin
      timebase_in_burst = 0;
      fork
        begin
          repeat (eob_sweep_cycles) @(posedge core_clk);
          eob_swept <= 1'b1;
          @(posedge core_clk);
          eob_swept <= 1'b0;
        end
      join_none
    end
  end

  // model the scaler bank, one cycle a read

  logic [31:0] bank [256];
  bit          auto_copy = 1;
  int          copy_delay_cycles = 300;

  initial for (int i = 0; i < 256; i++) bank[i] = {8'(i), 24'($urandom)};

  always @(posedge local_clk)
    eob_bank_data <= bank[eob_bank_addr] + ((plant == "scaler") ? 32'd1 : 32'd0);

  // Copy on request, and on its own at an SOB without EOB as the scalers do.
  task automatic copy_done_later(input bit forced);
    fork
      begin
        repeat (copy_delay_cycles) @(posedge local_clk);
        eob_copy_done   <= 1'b1;
        eob_copy_forced <= forced;
        @(posedge local_clk);
        eob_copy_done   <= 1'b0;
        eob_copy_forced <= 1'b0;
      end
    join_none
  endtask

  initial forever begin
    @(posedge local_clk);
    if (eob_copy_request && auto_copy && !local_rst) copy_done_later(0);
  end

  initial forever begin
    @(posedge core_clk);
    if (sob_without_eob && auto_copy && !core_rst) copy_done_later(1);
  end


  // offer triggers

  typedef struct {
    trigger_t trigger;
    int       gap;
    bit       auto_time;
    int       lag;
  } offer_t;

  typedef struct {
    trigger_t trigger;
    int       burst;
    time      when;
  } queued_t;

  offer_t  offers[$];
  queued_t queued[$];
  int      offered = 0;
  int      gap_left = 0;

  function automatic trigger_t random_trigger();
    trigger_t t;
    t = '0;
    t.fine      = 8'($urandom);
    t.word      = {2'($urandom), 2'b00, 4'($urandom)};
    t.reference = 3'($urandom_range(0, 4));
    t.members   = 5'($urandom);
    t.merged    = 1'($urandom);
    t.control   = 1'($urandom);
    t.triggered = 16'($urandom);
    t.fired     = 16'($urandom);
    t.searched  = 5'($urandom);
    for (int j = 0; j < NUM_STREAMS; j++) begin
      t.result[j].found = 1'($urandom);
      t.result[j].fine  = 8'($urandom);
      t.result[j].id    = 16'($urandom);
      t.result[j].diff  = 10'($urandom);
    end
    return t;
  endfunction

  task automatic offer(input int count, input int gap = 0, input int lag = 1200);
    offer_t o;
    for (int i = 0; i < count; i++) begin
      o.trigger   = random_trigger();
      o.gap       = gap;
      o.auto_time = 1;
      o.lag       = lag;
      offers.push_back(o);
    end
  endtask

  task automatic offer_fixed(input trigger_t t, input int gap = 0);
    offer_t o;
    o.trigger   = t;
    o.gap       = gap;
    o.auto_time = 0;
    o.lag       = 0;
    offers.push_back(o);
  endtask

  // take triggers at the time the core would, from the TTC timestamp
  always @(posedge core_clk) begin
    if (!core_rst && dut.u_queue.trigger_valid && dut.u_queue.take) begin
      queued_t q;
      q.trigger = dut.u_queue.trigger;
      q.burst   = burst_number;
      q.when    = $time;
      queued.push_back(q);
    end
    trigger_valid <= 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (offers.size() > 0) begin
      offer_t o;
      o = offers.pop_front();
      if (o.auto_time) o.trigger.t = dut.u_ttc.timestamp - 32'(o.lag);
      trigger       <= o.trigger;
      trigger_valid <= 1'b1;
      gap_left      = o.gap;
      offered++;
    end
  end

  task automatic wait_offers();
    while (offers.size() > 0) @(posedge core_clk);
    repeat (3) @(posedge core_clk);
  endtask

  // drive the TTC pins and receive messages

  typedef struct {
    logic [7:0]  word;
    logic [7:0]  fine;
    logic [31:0] t;
    time         when;
  } message_t;

  message_t messages[$];
  logic [15:0] beat [3];
  int          beats = 0;
  bit          dropped_planted = 0;

  task automatic pin(input string name, input bit value);
    @(negedge ttc_clk);
    case (name)
      "CHOKE": ttc_choke = value;
      "ERROR": ttc_error = value;
      "BUSY":  ttc_busy  = value;
      default: fail({"unknown pin ", name});
    endcase
  endtask

  task automatic pulse_sob();
    @(negedge ttc_clk) ttc_sob = 1'b1;
    @(negedge ttc_clk) ttc_sob = 1'b0;
  endtask

  task automatic pulse_eob();
    @(negedge ttc_clk) ttc_eob = 1'b1;
    @(negedge ttc_clk) ttc_eob = 1'b0;
  endtask

  // A message is three beats with TRIG_VALID high and at least one tick low
  // after it. A reset of ttc_clk cuts a message short, which is allowed.
  always @(posedge ttc_clk) begin
    if (ttc_rst) begin
      beats = 0;
    end else if (ttc_trig_valid) begin
      if (beats == 3) begin
        fail("TRIG_VALID high for more than three beats");
        beats = 0;
      end
      beat[beats] = ttc_trig_data;
      beats++;
      if (beats == 3 && plant == "framing" && messages.size() == 0) beats = 2;
    end else begin
      if (beats == 3) begin
        message_t m;
        m.word = beat[0][15:8];
        m.fine = beat[0][7:0];
        m.t    = {beat[1], beat[2]};
        m.when = $time;
        if (plant == "ttc_beat" && messages.size() == 0) m.t[20] = ~m.t[20];
        if (plant == "ttc_drop" && !dropped_planted) dropped_planted = 1;
        else messages.push_back(m);
      end else if (beats != 0) begin
        fail($sformatf("TTC message of %0d beats", beats));
      end
      beats = 0;
    end
  end

  // model the MAC on the UDP source

  typedef logic [7:0] record_bytes_t [RECORD_BYTES];

  typedef struct {
    int   count;
    bit   last;
    int   number;
    int   burst;
    time  started;
    int   trigger_records;
    int   spy_records;
    int   scaler_records;
  } frame_t;

  typedef struct {
    logic [2:0]  stream;
    logic [71:0] entry;
  } delivered_t;

  // a record as the builder started it: its type and entry count
  typedef struct {
    logic [7:0] kind;
    int         entries;
    bit         drain;
  } started_t;

  frame_t        frames[$];
  record_bytes_t farm_records[$];
  record_bytes_t scaler_records[$];
  record_bytes_t spy_records[$];
  started_t      records_seen[$];
  delivered_t    delivered[$];
  time           record_seen[$];
  logic [7:0]    payload[$];
  bit            in_frame = 0;
  int            frame_length = 0;
  time           frame_started;
  bit            mac_stalls = 0;
  int            next_frame_sequence = 0;
  int            frame_burst_seen = -1;

  bit allow_torn = 0;
  bit frame_torn = 0;

  always @(posedge local_clk) begin
    if (local_rst) begin
      in_frame         = 0;
      frame_burst_seen = -1;
      payload.delete();
    end else begin
      if (in_frame && dut.u_packetizer.torn) frame_torn = 1;
      take_bytes();
    end
    udp_start_ready <= mac_stalls ? ($urandom_range(0, 3) == 0) : 1'b1;
    udp_ready       <= mac_stalls ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // take a start and a payload byte
  task automatic take_bytes();
    if (udp_start && udp_start_ready) begin
      if (in_frame) fail("frame start inside a frame");
      in_frame      = 1;
      frame_torn    = 0;
      frame_length  = udp_length;
      frame_started = $time;
      payload.delete();
      check(udp_dst_mac == farm_mac, "UDP destination MAC");
      check(udp_dst_ip == farm_ip, "UDP destination IP");
      check(udp_src_port == 16'd19504, "UDP source port");
      check(udp_dst_port == farm_port, "UDP destination port");
      check(udp_length >= 16'd104 && (udp_length - 16'd8) % 96 == 0 && udp_length <= 16'd1448,
            $sformatf("UDP payload length %0d", udp_length));
    end
    if (in_frame && !udp_valid && payload.size() != 0) fail("payload valid dropped inside a frame");
    if (udp_valid && udp_ready) begin
      if (!in_frame) begin
        fail("payload byte outside a frame");
      end else begin
        bit last;
        payload.push_back(udp_data);
        last = udp_last;
        if (plant == "udp_last" && frames.size() == 0 && payload.size() == frame_length - 1) last = 1;
        if (last != (payload.size() == frame_length))
          fail($sformatf("last flag at byte %0d of %0d", payload.size(), frame_length));
        if (last) begin
          take_frame();
          in_frame = 0;
        end
      end
    end
  endtask

  task automatic take_frame();
    frame_t        f;
    record_bytes_t r;
    if (plant == "farm_header" && frames.size() == 0) payload[2] = payload[2] ^ 8'h01;
    if (plant == "farm_byte" && frames.size() == 0) payload[8 + 30] = payload[8 + 30] ^ 8'h10;
    f.count           = payload[2];
    f.last            = payload[3][0];
    f.number          = {payload[4], payload[5]};
    f.burst           = {payload[6], payload[7]};
    f.started         = frame_started;
    f.trigger_records = 0;
    f.scaler_records  = 0;
    f.spy_records     = 0;
    check({payload[0], payload[1]} == 16'h4C30, "frame header magic");
    check(payload[3][7:1] == 0, "frame header flags");
    check(f.count >= 1 && f.count <= 15 && payload.size() == 8 + 96 * f.count,
          $sformatf("frame count %0d for %0d bytes", f.count, payload.size()));
    if (f.burst != frame_burst_seen) begin
      next_frame_sequence = 0;
      frame_burst_seen    = f.burst;
    end
    check(f.number == next_frame_sequence,
          $sformatf("frame sequence %0d, expected %0d", f.number, next_frame_sequence));
    next_frame_sequence = f.last ? 0 : f.number + 1;
    if (f.last) frame_burst_seen = -1;
    // drop the records of a frame cut by a crossing reset
    if (allow_torn && frame_torn) begin
      step($sformatf("frame %0d cut by a reset, %0d records dropped", frames.size(), f.count));
      frames.push_back(f);
      return;
    end
    for (int k = 0; k < f.count && 8 + 96 * k + 95 < payload.size(); k++) begin
      for (int b = 0; b < RECORD_BYTES; b++) r[b] = payload[8 + 96 * k + b];
      if (plant == "spy_entry" && r[0] == 8'h03 && spy_records.size() == 3) r[20] = r[20] ^ 8'h01;
      if (r[0] == 8'h01 || r[0] == 8'h03) begin
        started_t seen;
        seen.kind    = r[0];
        seen.entries = r[0] == 8'h01 ? int'(r[60]) : int'(r[2]);
        seen.drain   = r[0] == 8'h03 && r[1][4];
        records_seen.push_back(seen);
      end
      if (r[0] == 8'h01) begin
        farm_records.push_back(r);
        record_seen.push_back($time);
        f.trigger_records++;
        check({r[18], r[19]} == f.burst[15:0],
              $sformatf("record burst %0d in a frame of burst %0d", {r[18], r[19]}, f.burst));
        take_entries(r, 60, 64, 3);
      end else if (r[0] == 8'h03) begin
        spy_records.push_back(r);
        f.spy_records++;
        check_spy_record(r, f.burst);
        check({r[8], r[9]} == f.burst[15:0],
              $sformatf("spy record burst %0d in a frame of burst %0d", {r[8], r[9]}, f.burst));
        take_entries(r, 2, 16, 8);
      end else if (r[0] == 8'h02) begin
        scaler_records.push_back(r);
        f.scaler_records++;
      end else if (!(allow_torn && r[0] == 8'h00)) begin
        fail($sformatf("record type %02h", r[0]));
      end
    end
    check(!(f.trigger_records + f.spy_records != 0 && f.scaler_records != 0),
          "trigger or spy and scaler records in one frame");
    check(f.last == (f.scaler_records != 0), "last-of-burst flag only on the scaler frame");
    frames.push_back(f);
  endtask

  // Take the spy entries of a record, n at byte count_byte, and check that
  // the rest of the record past them is zero.
  localparam int SPY_BYTE = 60;

  record_bytes_t record_shown;

  task automatic take_entries(input record_bytes_t r, input int count_byte, input int first_byte,
                              input int most);
    int n, zeros;
    delivered_t d;
    n = r[count_byte];
    record_shown = r;
    check(n <= most && (r[0] == 8'h01 || n >= 1), $sformatf("record type %02h with %0d entries", r[0], n));
    if (n > most) n = most;
    for (int k = 0; k < n; k++) begin
      int b;
      b        = first_byte + 10 * k;
      d.stream = r[b][2:0];
      d.entry  = {r[b + 1], r[b + 2], r[b + 3], r[b + 4], r[b + 5], r[b + 6], r[b + 7], r[b + 8], r[b + 9]};
      check(r[b][7:3] == 0 && r[b] < NUM_STREAMS, $sformatf("entry stream byte %02h", r[b]));
      delivered.push_back(d);
    end
    zeros = 0;
    for (int b = first_byte + 10 * n; b < RECORD_BYTES; b++) zeros += int'(r[b] != 0);
    if (r[0] == 8'h01) for (int b = SPY_BYTE + 1; b < first_byte; b++) zeros += int'(r[b] != 0);
    check(zeros == 0, $sformatf("record type %02h with %0d entries has %0d bytes set past them",
                                r[0], n, zeros));
  endtask

  // build the expected record bytes

  function automatic record_bytes_t expected_record(trigger_t t, int number, int burst, bit loss);
    record_bytes_t r;
    for (int b = 0; b < RECORD_BYTES; b++) r[b] = 8'h00;
    r[0]  = 8'h01;
    r[1]  = {t.merged, t.control, loss, 2'b00, t.reference};
    r[2]  = t.word;
    r[3]  = t.fine;
    r[4]  = t.t[31:24];
    r[5]  = t.t[23:16];
    r[6]  = t.t[15:8];
    r[7]  = t.t[7:0];
    r[8]  = 8'(number >> 24);
    r[9]  = 8'(number >> 16);
    r[10] = 8'(number >> 8);
    r[11] = 8'(number);
    r[12] = t.triggered[15:8];
    r[13] = t.triggered[7:0];
    r[14] = t.fired[15:8];
    r[15] = t.fired[7:0];
    r[16] = {3'b000, t.members};
    r[17] = VARIANT != 0 ? 8'h0B : 8'h0A;
    r[18] = 8'(burst >> 8);
    r[19] = 8'(burst);
    for (int j = 0; j < NUM_STREAMS; j++) begin
      int base;
      logic [15:0] d;
      base = 20 + 8 * j;
      d    = {{6{t.result[j].diff[9]}}, t.result[j].diff};
      r[base] = {t.result[j].found, t.searched[j], 6'b000000};
      if (t.result[j].found) begin
        r[base + 1] = t.result[j].fine;
        r[base + 2] = t.result[j].id[15:8];
        r[base + 3] = t.result[j].id[7:0];
        r[base + 4] = d[15:8];
        r[base + 5] = d[7:0];
      end
    end
    return r;
  endfunction

  // match TTC messages, queued triggers and farm records one to one

  int  loss_expected [int];
  time loss_window_start = 0, loss_window_end = 0;
  time window_start[$], window_end[$];

  // keep the current reset window
  task automatic close_window();
    window_start.push_back(loss_window_start);
    window_end.push_back(loss_window_end);
  endtask

  function automatic bit in_window(time when);
    foreach (window_start[i]) if (when >= window_start[i] && when <= window_end[i]) return 1;
    return 0;
  endfunction

  task automatic check_match(input bit allow_loss_window = 0);
    int q = 0;
    int f = 0;
    int burst_count [int];
    bit resync = 0;
    check(farm_records.size() <= messages.size(),
          $sformatf("%0d farm records for %0d TTC messages", farm_records.size(), messages.size()));
    for (int m = 0; m < messages.size(); m++) begin
      // find the queued trigger of this message
      while (q < queued.size() && !(queued[q].trigger.t == messages[m].t &&
                                    queued[q].trigger.fine == messages[m].fine &&
                                    queued[q].trigger.word == messages[m].word)) q++;
      if (q == queued.size()) begin
        fail($sformatf("TTC message %0d (t %0h) matches no queued trigger in order", m, messages[m].t));
        return;
      end
      if (f < farm_records.size() && farm_records[f][2] == messages[m].word &&
          farm_records[f][3] == messages[m].fine &&
          {farm_records[f][4], farm_records[f][5], farm_records[f][6], farm_records[f][7]} == messages[m].t) begin
        record_bytes_t e;
        int burst;
        bit loss;
        burst = queued[q].burst;
        if (!burst_count.exists(burst)) burst_count[burst] = 0;

        // records lost in a reset window leave a gap in the numbering
        if (resync) begin
          int number;
          number = {farm_records[f][8], farm_records[f][9], farm_records[f][10], farm_records[f][11]};
          if (number >= burst_count[burst]) burst_count[burst] = number;
          resync = 0;
        end
        // 0 or 1 is the flag a burst must show, 2 lets either pass
        loss = !loss_expected.exists(burst) ? 1'b0 :
               loss_expected[burst] == 2   ? farm_records[f][1][5] : 1'(loss_expected[burst]);
        e = expected_record(queued[q].trigger, burst_count[burst], burst, loss);
        for (int b = 0; b < SPY_BYTE; b++)
          if (farm_records[f][b] !== e[b]) begin
            fail($sformatf("record %0d byte %0d is %02h, expected %02h", f, b, farm_records[f][b], e[b]));
            break;
          end
        burst_count[burst]++;
        f++;
      end else if (allow_loss_window && in_window(messages[m].when)) begin
        resync = 1;
      end else begin
        fail($sformatf("TTC message %0d (t %0h) has no farm record", m, messages[m].t));
      end
      q++;
    end
    check(f == farm_records.size(), $sformatf("%0d farm records left without a TTC message",
                                              farm_records.size() - f));
  endtask

  // count the outcomes against the queue
  task automatic check_balance();
    check(n_queued == queued.size(), $sformatf("queued events %0d, triggers taken %0d", n_queued, queued.size()));
    check(n_queued == n_ttc_sent + n_ttc_choke + n_ttc_error + n_ttc_age + n_ttc_lost,
          $sformatf("queued %0d, outcomes %0d sent %0d choke %0d error %0d age %0d lost",
                    n_queued, n_ttc_sent, n_ttc_choke, n_ttc_error, n_ttc_age, n_ttc_lost));
    check(offered == n_queued + n_drop_credit + n_drop_choke + n_drop_error,
          $sformatf("offered %0d, queued %0d and dropped %0d", offered, n_queued,
                    n_drop_credit + n_drop_choke + n_drop_error));
    check(n_farm_record == farm_records.size(),
          $sformatf("record events %0d, records received %0d", n_farm_record, farm_records.size()));
    check(n_stale == 0, $sformatf("%0d stale outcomes", n_stale));
    check(dut.u_queue.wr_ptr == dut.u_queue.build_ptr, "record FIFO not empty at the end");
  endtask

  // wait, reset and start bursts

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  function automatic bit path_empty();
    return dut.u_queue.wr_ptr == dut.u_queue.build_ptr && dut.u_queue.state == 0 &&
           dut.u_crossing.wr_slot == dut.u_crossing.rd_pointer && !in_frame && !udp_start &&
           offers.size() == 0;
  endfunction

  // wait until the path has been empty for a while
  task automatic wait_drain(input real limit_us = 200.0);
    time deadline;
    int  quiet;
    deadline = $time + time'(limit_us * 1.0e6);
    quiet    = 0;
    while ($time < deadline && quiet < 50) begin
      @(posedge local_clk);
      quiet = path_empty() ? quiet + 1 : 0;
    end
    if ($time >= deadline) begin
      fail("trigger path did not drain");
      $display("  queue wr %0d send %0d head %0d build %0d state %0d, crossing wr %0d rd %0d scan %0d",
               dut.u_queue.wr_ptr, dut.u_queue.send_ptr, dut.u_queue.head_ptr, dut.u_queue.build_ptr,
               dut.u_queue.state, dut.u_crossing.wr_slot, dut.u_crossing.rd_pointer, dut.u_packetizer.scan);
      $display("  packetizer state %0d, %0d bytes left, MAC in frame %0d with %0d of %0d bytes",
               dut.u_packetizer.state, dut.u_packetizer.bytes_left, in_frame, payload.size(), frame_length);
      $display("  udp valid %0d ready %0d, rd_ready %0d torn %0d", udp_valid, udp_ready, dut.u_packetizer.rd_ready, dut.u_packetizer.torn);
    end
  endtask

  time last_sob = 0;

  // keep accepted SOBs at least 4096 ticks apart
  task automatic start_burst();
    int burst_before;
    if (last_sob != 0 && $time - last_sob < time'(4200 * TICK_PS))
      #(time'(4200 * TICK_PS) - ($time - last_sob));
    step("SOB");
    burst_before = burst_number;
    pulse_sob();
    last_sob = $time;
    while (burst_number == burst_before) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic reset_all();
    step("reset");
    last_sob = 0;

    // raise the resets before the first clock edge, so that they act at once
    #1000;
    core_rst = 1; ttc_rst = 1; local_rst = 1; core_side_rst = 1; ttc_side_rst = 1;
    repeat (4) @(posedge local_clk);
    @(negedge ttc_clk) begin
      ttc_rst      = 0;
      ttc_side_rst = 0;
    end
    @(negedge core_clk) begin
      core_rst      = 0;
      core_side_rst = 0;
    end
    @(negedge local_clk) local_rst = 0;
    while (!ready_for_sob) @(posedge core_clk);
    wait_us(1.0);
  endtask

  function automatic int ttc_occupancy();
    return int'(dut.u_queue.send_ptr - dut.u_queue.head_ptr);
  endfunction

  function automatic int queue_occupancy();
    return int'(dut.u_queue.wr_ptr - dut.u_queue.send_ptr);
  endfunction

  // log the age at every age discard

  int age_at_discard[$];

  always @(posedge ttc_clk)
    if (dut.u_ttc.decide && dut.u_ttc.verdict == OUTCOME_AGE)
      age_at_discard.push_back(int'(dut.u_ttc.age));

  // tests

  task automatic test_drops();
    reset_all();
    start_burst();

    step("ERROR");
    pin("ERROR", 1);
    wait_us(0.5);
    offer(1);
    wait_offers();
    check(n_drop_error == 1, $sformatf("ERROR drops %0d, expected 1", n_drop_error));

    step("ERROR ahead of CHOKE");
    pin("CHOKE", 1);
    wait_us(0.5);
    offer(1);
    wait_offers();
    check(n_drop_error == 2 && n_drop_choke == 0, "ERROR must be counted ahead of CHOKE");

    step("CHOKE");
    pin("ERROR", 0);
    wait_us(0.5);
    offer(1);
    wait_offers();
    check(n_drop_choke == 1, $sformatf("CHOKE drops %0d, expected 1", n_drop_choke));
    pin("CHOKE", 0);
    wait_us(0.5);

    step("credit: BUSY holds every slot");
    pin("BUSY", 1);
    wait_us(0.5);
    offer(DEPTH + 88);
    wait_offers();
    wait_us(1.0);
    check(n_queued == DEPTH, $sformatf("queued %0d, expected %0d", n_queued, DEPTH));
    check(n_drop_credit == 88, $sformatf("credit drops %0d, expected 88", n_drop_credit));
    check(ttc_occupancy() == IN_FLIGHT, $sformatf("%0d at the TTC side", ttc_occupancy()));

    step("release and drain");
    pin("BUSY", 0);
    wait_drain(700.0);
    check(messages.size() == DEPTH, $sformatf("%0d TTC messages", messages.size()));
    offer(1);
    wait_drain();
    check(n_queued == DEPTH + 1, "slot not returned after the drain");
    check_match();
    check_balance();
  endtask

  task automatic test_busy_age();
    reset_all();
    start_burst();
    pin("BUSY", 1);
    wait_us(0.5);
    offer(5, 10);
    wait_offers();
    wait_us(1200.0);
    check(n_ttc_age == 5, $sformatf("age discards %0d, expected 5", n_ttc_age));
    check(messages.size() == 0, "message sent while BUSY");
    check(farm_records.size() == 0, "record released for a discarded trigger");
    check(dut.u_queue.wr_ptr == dut.u_queue.build_ptr, "slots not freed after age discards");
    // Only three triggers wait at the TTC side, and a discard returns its slot
    // after the 24-tick hold, so the later ones reach the head past their limit.
    foreach (age_at_discard[i])
      check(age_at_discard[i] == MAX_AGE + 1 ||
            (i >= IN_FLIGHT && age_at_discard[i] > MAX_AGE + 1 && age_at_discard[i] <= MAX_AGE + 33),
            $sformatf("discard at age %0d", age_at_discard[i]));
    pin("BUSY", 0);
    wait_us(0.5);
    offer(2, 10);
    wait_drain();
    check(messages.size() == 2 && farm_records.size() == 2, "triggers after BUSY not sent");
    check_match();
    check_balance();
  endtask

  task automatic test_choke();
    int sent_count;
    reset_all();
    start_burst();

    step("in flight when CHOKE comes");
    pin("BUSY", 1);
    wait_us(0.5);
    offer(6, 4);
    wait_offers();
    wait_us(1.0);
    check(ttc_occupancy() == IN_FLIGHT && queue_occupancy() == 3, "triggers not in flight");
    pin("CHOKE", 1);
    wait_us(0.5);
    pin("BUSY", 0);
    wait_us(5.0);
    check(n_ttc_choke == 6, $sformatf("CHOKE discards %0d, expected 6", n_ttc_choke));
    check(messages.size() == 0, "message sent under CHOKE");

    step("refused at the queue");
    offer(3, 4);
    wait_offers();
    check(n_drop_choke == 3, $sformatf("CHOKE drops %0d, expected 3", n_drop_choke));
    pin("CHOKE", 0);
    wait_us(0.5);

    step("CHOKE in the middle of a stream");
    offer(200, 20);
    wait_us(20.0);
    pin("BUSY", 1);
    wait_us(2.0);
    pin("CHOKE", 1);
    wait_us(0.5);
    pin("BUSY", 0);
    wait_us(5.0);
    pin("CHOKE", 0);
    wait_drain();
    sent_count = n_ttc_sent;
    check(n_ttc_choke > 6 && n_drop_choke > 3, "CHOKE in the stream left no trace");
    check(sent_count > 100, $sformatf("only %0d sent", sent_count));
    check_match();
    check_balance();
  endtask

  task automatic test_match();
    reset_all();
    start_burst();
    mac_stalls = 1;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          offer(50, $urandom_range(0, 40));
          wait_us($urandom_range(5, 40));
        end
      end
      begin
        for (int i = 0; i < 120; i++) begin
          wait_us($urandom_range(1, 30));
          case ($urandom_range(0, 9))
            0:       begin pin("CHOKE", 1); wait_us($urandom_range(1, 5)); pin("CHOKE", 0); end
            1:       begin pin("ERROR", 1); wait_us($urandom_range(1, 5)); pin("ERROR", 0); end
            default: begin pin("BUSY", 1); wait_us($urandom_range(1, 20)); pin("BUSY", 0); end
          endcase
        end
      end
    join
    wait_drain(400.0);
    check(messages.size() > 1000, $sformatf("only %0d messages", messages.size()));
    check(n_ttc_choke + n_ttc_error + n_drop_choke + n_drop_error > 0, "no discards exercised");
    check_match();
    check_balance();
  endtask

  task automatic test_loss();
    int       old_burst;
    trigger_t fresh;
    time      ready_time;
    int       lost_at_ready;

    reset_all();
    start_burst();
    step("two in the queue, three in the TTC FIFO");
    pin("BUSY", 1);
    wait_us(0.5);
    offer(5, 4);
    wait_offers();
    wait_us(1.0);
    check(ttc_occupancy() == 3 && queue_occupancy() == 2,
          $sformatf("%0d at the TTC side, %0d queued", ttc_occupancy(), queue_occupancy()));
    if (plant == "no_flush") force dut.u_ttc_fifo.any_rst = 1'b0;
    step("TTC lost");
    @(negedge core_clk) ttc_lost = 1'b1;
    wait_us(0.2);
    pin("BUSY", 0);
    wait_us(3.0);
    check(!ready_for_sob, "ready_for_sob during TTC loss");
    check(n_ttc_lost == 5 && n_ttc_loss == 1, $sformatf("lost %0d, loss events %0d", n_ttc_lost, n_ttc_loss));
    step("TTC back");
    @(negedge core_clk) ttc_lost = 1'b0;
    while (!ready_for_sob) @(posedge core_clk);
    lost_at_ready = n_ttc_lost;
    if (plant == "no_flush") release dut.u_ttc_fifo.any_rst;
    check(lost_at_ready == 5, "ready_for_sob before every lost trigger was counted");

    step("a trigger before the next SOB carries the loss flag");
    loss_expected[burst_number] = 1;
    old_burst = burst_number;
    offer(1, 0, 100);
    wait_drain();
    check(farm_records.size() == 1 && farm_records[0][1][5] == 1'b1, "loss flag missing in the burst of the loss");

    step("a new burst and a new trigger");
    start_burst();
    fresh   = random_trigger();
    fresh.t = dut.u_ttc.timestamp - 32'd100;
    offer_fixed(fresh);
    wait_drain();
    wait_us(10.0);
    check(messages.size() == 2 && messages[1].t == fresh.t, "TTC message after the loss");
    check(farm_records.size() == 2, $sformatf("%0d records after the loss", farm_records.size()));
    if (farm_records.size() == 2)
      check({farm_records[1][4], farm_records[1][5], farm_records[1][6], farm_records[1][7]} == fresh.t &&
            {farm_records[1][8], farm_records[1][9], farm_records[1][10], farm_records[1][11]} == 0 &&
            farm_records[1][1][5] == 1'b0,
            "record after the loss is not the new trigger's");
    check_series(0, old_burst, 8'h03);
    check_match();
    check_balance();

    step("loss with a ttc_clk reset in the middle of a stream");
    offer(400, 100);
    wait_us(30.0);
    loss_window_start = $time - 1000000;
    loss_expected[burst_number] = 2;
    @(negedge core_clk) ttc_lost = 1'b1;
    @(negedge ttc_clk) ttc_rst = 1'b1;
    wait_us(2.0);
    @(negedge ttc_clk) ttc_rst = 1'b0;
    wait_us(2.0);
    @(negedge core_clk) ttc_lost = 1'b0;
    while (!ready_for_sob) @(posedge core_clk);
    ready_time = $time;
    loss_window_end = ready_time;
    close_window();
    check(n_ttc_loss == 2, "second loss not counted");
    wait_offers();
    start_burst();
    offer(50, 100);
    wait_drain(400.0);
    check_match(1);
    check_balance();
    check(messages[messages.size() - 1].t == queued[queued.size() - 1].trigger.t,
          "last trigger after the second loss not sent");
  endtask

  task automatic test_record();
    trigger_t t;
    reset_all();
    start_burst();

    step("found, not found with junk fields, both diff extremes");
    t = random_trigger();
    t.control   = 1'b1;
    t.merged    = 1'b0;
    t.reference = 3'd2;
    t.members   = 5'b00100;
    t.triggered = 16'h8001;
    t.fired     = 16'hC003;
    t.word      = 8'h81;
    t.fine      = 8'hA5;
    t.searched  = 5'b11011;
    t.result[0] = '{found: 1'b1, fine: 8'h12, id: 16'hBEEF, diff: -10'sd3};
    t.result[1] = '{found: 1'b0, fine: 8'h34, id: 16'h1234, diff: 10'sd77};
    t.result[2] = '{found: 1'b1, fine: 8'hFF, id: 16'h0001, diff: 10'sd511};
    t.result[3] = '{found: 1'b1, fine: 8'h00, id: 16'hFFFF, diff: -10'sd512};
    t.result[4] = '{found: 1'b1, fine: 8'h80, id: 16'h8000, diff: 10'sd0};
    t.t = dut.u_ttc.timestamp - 32'd1200;
    offer_fixed(t, 4);
    t = random_trigger();
    t.merged = 1'b1;
    t.t = dut.u_ttc.timestamp - 32'd1100;
    offer_fixed(t, 4);
    offer(1);
    wait_drain();
    check(frames.size() == 1 && frames[0].count == 3 && frames[0].number == 0 &&
          frames[0].burst == burst_number && !frames[0].last, "frame header of the first frame");
    offer(2);
    wait_drain();
    check(frames.size() == 2 && frames[1].count == 2 && frames[1].number == 1, "second frame header");
    check_match();
    check_balance();
  endtask

  task automatic flush_delay(input int flush_ticks);
    time arrived;
    int  cycles, low, high;
    farm_flush = 16'(flush_ticks);
    offer(1);
    @(posedge local_clk iff dut.u_packetizer.scan_step);
    arrived = $time;
    @(posedge local_clk iff (udp_start && udp_start_ready));
    cycles = int'(($time - arrived) / LOCAL_PS);
    if (plant == "flush_time") cycles -= 40;
    low  = (flush_ticks * 25) / 8 - 4;
    high = (flush_ticks * 25) / 8 + 8;
    check(cycles >= low && cycles <= high,
          $sformatf("flush of %0d ticks after %0d cycles, expected %0d to %0d", flush_ticks, cycles, low, high));
    wait_drain();
  endtask

  task automatic test_flush();
    time first_arrival;
    reset_all();
    start_burst();

    step("fifteen records leave at once");
    offer(15, 20);
    @(posedge local_clk iff dut.u_packetizer.scan_step);
    first_arrival = $time;
    wait_drain();
    check(frames.size() == 1 && frames[0].count == 15, "fifteen records not in one frame");
    if (frames.size() >= 1)
      check((frames[0].started - first_arrival) / LOCAL_PS < 1000, "full frame waited for the flush");

    step("twenty records: fifteen at once, five at the flush time");
    offer(20, 20);
    wait_drain();
    check(frames.size() == 3 && frames[1].count == 15 && frames[2].count == 5, "twenty records not 15 and 5");
    if (frames.size() == 3)
      check((frames[2].started - frames[1].started) / LOCAL_PS >= 2400, "short frame left before its flush time");

    step("a single record waits FARM_FLUSH ticks");
    flush_delay(800);
    flush_delay(80);
    check_match();
    check_balance();
  endtask

  task automatic check_series(input int first, input int burst, input logic [7:0] flags);
    check(scaler_records.size() == first + SCALER_RECORDS,
          $sformatf("%0d scaler records, expected %0d", scaler_records.size(), first + SCALER_RECORDS));
    for (int k = 0; k < SCALER_RECORDS && first + k < scaler_records.size(); k++) begin
      record_bytes_t r;
      int bad;
      r   = scaler_records[first + k];
      bad = 0;
      if (r[1] != flags) bad++;
      if ({r[2], r[3]} != k || {r[4], r[5]} != SCALER_RECORDS || {r[6], r[7]} != burst[15:0]) bad++;
      if ({r[8], r[9]} != 20 * k) bad++;
      for (int b = 10; b < 16; b++) if (r[b] != 0) bad++;
      for (int i = 0; i < 20; i++) begin
        logic [31:0] expected;
        expected = (20 * k + i < 256) ? bank[20 * k + i] : 32'h0;
        if ({r[16 + 4 * i], r[17 + 4 * i], r[18 + 4 * i], r[19 + 4 * i]} != expected) bad++;
      end
      check(bad == 0, $sformatf("scaler record %0d of burst %0d has %0d bad fields", k, burst, bad));
    end
  endtask

  task automatic test_eob();
    int  burst_one, burst_two, frames_start;
    time copy_time;
    reset_all();
    start_burst();
    burst_one = burst_number;

    step("records wait for the flush, then EOB sends them at once");
    offer(4, 20);
    wait_us(3.0);
    check(frames.size() == 0, "records sent before the flush time");
    pulse_eob();
    while (n_copy_request == 0) @(posedge core_clk);
    copy_time = $time;
    check(frames.size() == 1 && frames[0].count == 4, "trigger records not flushed before the copy");
    check(n_farm_record == 4, "records sent not counted before the copy");
    wait_drain();
    wait_us(10.0);
    check(frames.size() == 2 && frames[1].last && frames[1].count == SCALER_RECORDS &&
          frames[1].burst == burst_one && frames[1].number == 1, "scaler frame of the first burst");
    check_series(0, burst_one, 8'h00);

    step("next burst numbers its frames from zero");
    start_burst();
    burst_two = burst_number;
    offer(2, 20);
    wait_drain();
    check(frames.size() == 3 && frames[2].number == 0 && frames[2].burst == burst_two,
          "first frame of the second burst");

    step("SOB without EOB, with triggers still at the TTC side");
    pin("BUSY", 1);
    wait_us(0.5);
    offer(3, 8);
    wait_offers();
    frames_start = frames.size();
    start_burst();
    offer(1, 0, 50);
    wait_offers();
    wait_us(2.0);
    pin("BUSY", 0);
    wait_drain();
    wait_us(10.0);
    check(frames.size() == frames_start + 3, $sformatf("%0d frames after SOB without EOB",
                                                         frames.size() - frames_start));
    if (frames.size() == frames_start + 3) begin
      check(frames[frames_start].burst == burst_two && frames[frames_start].count == 3 &&
            frames[frames_start].number == 1, "old burst records after SOB without EOB");
      check(frames[frames_start + 1].last && frames[frames_start + 1].burst == burst_two,
            "flagged scaler frame");
      check(frames[frames_start + 2].burst == burst_number && frames[frames_start + 2].number == 0,
            "new burst frame");
    end
    check_series(SCALER_RECORDS, burst_two, 8'h01);
    check(n_copy_request == 1 && n_records_sent == 2, $sformatf("%0d copy requests, %0d series sent",
                                                                n_copy_request, n_records_sent));
    check_match();
    check_balance();
  endtask

  task automatic test_eob_timeout();
    auto_copy = 0;
    reset_all();
    start_burst();
    offer(2, 20);
    wait_drain();
    pulse_eob();
    wait_us(1500.0);
    check(scaler_records.size() == 0, "scaler series before the copy time-out");
    wait_us(250.0);
    check_series(0, burst_number, 8'h04);
    check_match();
    check_balance();
  endtask

  task automatic test_sob();
    trigger_t t;
    int       ignored_count;
    reset_all();
    start_burst();
    wait_us(0.1);
    check(dut.u_ttc.timestamp < 32'd20, "timestamp not cleared by SOB");
    check(n_sob_pulse == 1, "SOB pulse not seen at the core");

    step("an SOB inside 4096 ticks is ignored");
    wait_us(2.5);
    ignored_count = n_sob_ignored;
    pulse_sob();
    wait_us(0.5);
    check(n_sob_ignored == ignored_count + 1 && n_sob_pulse == 1, "early SOB not ignored");
    check(dut.u_ttc.timestamp > 32'd100, "early SOB cleared the timestamp");

    step("TTC_MAX_AGE waits for the next SOB");
    ttc_max_age = 32'd100;
    wait_us(1.0);
    offer(1, 0, 200);
    wait_drain();
    check(messages.size() == 1 && n_ttc_age == 0, "age limit changed before SOB");
    wait_us(100.0);
    start_burst();
    check(n_sob_pulse == 2, "SOB after 4096 ticks not accepted");
    offer(1, 0, 200);
    offer(1, 0, 50);
    wait_drain();
    check(n_ttc_age == 1 && messages.size() == 2, "age limit not taken at SOB");
    foreach (age_at_discard[i])
      check(age_at_discard[i] > 100 && age_at_discard[i] < 210, $sformatf("discard at age %0d", age_at_discard[i]));
    ttc_max_age = 32'd39997;

    step("message beats");
    t = random_trigger();
    t.t    = dut.u_ttc.timestamp + 32'h5A5A_1234;
    t.word = 8'hC7;
    t.fine = 8'h3D;
    offer_fixed(t);
    wait_drain();
    check(messages.size() == 3 && messages[2].t == t.t && messages[2].word == 8'hC7 &&
          messages[2].fine == 8'h3D, "message beats");
    check_match();
    check_balance();
  endtask

  // spy records: head fields, numbered from 0 in every burst
  int spy_sequence_expected = 0;
  int spy_sequence_burst = -1;

  task automatic check_spy_record(input record_bytes_t r, input int burst);
    int number;
    number = {r[4], r[5], r[6], r[7]};
    if (burst != spy_sequence_burst) begin
      spy_sequence_expected = 0;
      spy_sequence_burst    = burst;
    end
    check(number == spy_sequence_expected,
          $sformatf("spy record number %0d, expected %0d", number, spy_sequence_expected));
    spy_sequence_expected = number + 1;
    check(r[1][7:6] == 0 && r[1][3:0] == 0, $sformatf("spy record flags %02h", r[1]));
    check(r[3] == variant_id, $sformatf("spy record variant %02h", r[3]));
    for (int b = 10; b < 16; b++) check(r[b] == 0, $sformatf("spy record byte %0d is %02h", b, r[b]));
  endtask

  // Drive late primitives as the stores do: a strobe in a phase 1 cycle and
  // the entry held for the cycle after it.
  typedef struct {
    int         stream;
    spy_entry_t entry;
  } late_offer_t;

  late_offer_t late_offers[$];
  int         late_gap [NUM_STREAMS];
  int         late_wait [NUM_STREAMS];
  delivered_t expected_entries[$];
  int         n_late = 0, n_spy_queued = 0, n_spy_refused = 0, n_spy_record = 0, n_spy_discarded = 0;
  int         most_used = 0;

  initial for (int s = 0; s < NUM_STREAMS; s++) begin
    late_gap[s]  = 1;
    late_wait[s] = 0;
  end

  task automatic offer_late(input int stream, input int count, input int gap_ticks);
    spy_entry_t e;
    late_offer_t o;
    late_gap[stream] = gap_ticks;
    for (int i = 0; i < count; i++) begin
      e.fine     = 8'($urandom);
      e.id       = 16'($urandom);
      e.t        = $urandom;
      e.lateness = 16'($urandom);
      o.stream   = stream;
      o.entry    = e;
      late_offers.push_back(o);
    end
  endtask

  function automatic bit late_pending();
    return late_offers.size() != 0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst)
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (late[s]) n_late++;
        if (ev_spy_queued[s]) begin
          delivered_t d;
          d.stream = 3'(s);
          d.entry  = late_entry[s];
          expected_entries.push_back(d);
          n_spy_queued++;
        end
        if (ev_spy_refused[s]) n_spy_refused++;
      end
    if (!core_rst && ev_spy_record) n_spy_record++;
    n_spy_discarded += int'(ev_spy_discarded);
    if (int'(dut.u_spy.used) > most_used) most_used = int'(dut.u_spy.used);

    late <= '0;
    if (!phase && !core_rst) begin
      bit sent [NUM_STREAMS];
      for (int s = 0; s < NUM_STREAMS; s++) begin
        sent[s] = late_wait[s] > 0;
        if (late_wait[s] > 0) late_wait[s]--;
      end
      // send the oldest offer of every stream that is free
      for (int i = 0; i < late_offers.size(); i++) begin
        int s;
        s = late_offers[i].stream;
        if (!sent[s]) begin
          late[s]       <= 1'b1;
          late_entry[s] <= late_offers[i].entry;
          late_wait[s]  = late_gap[s] - 1;
          sent[s]       = 1;
          late_offers.delete(i);
          i--;
        end
      end
    end
  end

  // follow the spy FIFO with the tick of every entry, and check every take
  typedef struct {
    logic [2:0]  stream;
    logic [31:0] start;
  } waiting_t;

  waiting_t    spy_waiting[$];
  started_t    records_started[$];
  logic [31:0] last_spy_start = '0;
  bit          spy_started = 0;
  int          takes_checked = 0;

  always @(posedge core_clk)
    if (core_rst) begin
      spy_waiting.delete();
      spy_started = 0;
    end else begin
      if (dut.u_queue.spy_take) begin
        waiting_t head;
        head = spy_waiting.size() != 0 ? spy_waiting[0] : '{stream: 3'd0, start: 32'd0};
        check(int'(dut.u_queue.spy_take_count) <= spy_waiting.size(),
              $sformatf("take of %0d with %0d in the FIFO", dut.u_queue.spy_take_count, spy_waiting.size()));
        if (dut.u_queue.spy_start) begin
          check(dut.u_spy.tick - head.start >= 32'(spy_flush[head.stream]),
                $sformatf("spy record taken after a wait of %0d ticks", dut.u_spy.tick - head.start));
          check(!spy_started || dut.u_spy.tick - last_spy_start >= 32'(spy_interval),
                $sformatf("spy record %0d ticks after the last", dut.u_spy.tick - last_spy_start));
          check(dut.u_queue.spy_take_count == 4'(spy_waiting.size() >= 8 ? 8 : spy_waiting.size()),
                "spy record takes fewer than it may");
        end
        if (dut.u_queue.trigger_take)
          check(dut.u_queue.spy_take_count == 4'(spy_waiting.size() >= 3 ? 3 : spy_waiting.size()),
                "trigger record takes fewer than it may");
        if (dut.u_queue.spy_start || dut.u_queue.drain_start) begin
          last_spy_start = dut.u_spy.tick;
          spy_started    = 1;
        end
        for (int k = 0; k < int'(dut.u_queue.spy_take_count) && spy_waiting.size() != 0; k++)
          void'(spy_waiting.pop_front());
        takes_checked++;
      end
      if (dut.u_spy.write_q)
        spy_waiting.push_back('{stream: dut.u_spy.write_stream, start: dut.u_spy.tick});
      if (dut.u_queue.trigger_take)
        records_started.push_back('{kind: 8'h01, entries: int'(dut.u_queue.trigger_most), drain: 1'b0});
      if (dut.u_queue.spy_start)
        records_started.push_back('{kind: 8'h03, entries: int'(dut.u_queue.spy_most), drain: 1'b0});
      if (dut.u_queue.drain_start)
        records_started.push_back('{kind: 8'h03, entries: int'(dut.u_queue.drain_most), drain: 1'b1});
    end

  // count the cycles in which a drain take waits for entries on their way
  int drain_waits = 0;

  always @(posedge core_clk)
    if (!core_rst && dut.u_queue.state == 0 && dut.u_queue.at_boundary &&
        dut.u_queue.drain_armed && dut.u_queue.drain_any && !dut.u_queue.drain_ready)
      drain_waits++;

  // compare the entries that reached the farm with those queued, stream by stream
  task automatic check_entries();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      logic [71:0] queued_list[$], got_list[$];
      int          bad;
      foreach (expected_entries[i])
        if (int'(expected_entries[i].stream) == s) queued_list.push_back(expected_entries[i].entry);
      foreach (delivered[i])
        if (int'(delivered[i].stream) == s) got_list.push_back(delivered[i].entry);
      check(got_list.size() == queued_list.size(),
            $sformatf("stream %0d: %0d entries reached the farm, %0d queued", s, got_list.size(),
                      queued_list.size()));
      bad = 0;
      for (int i = 0; i < got_list.size() && i < queued_list.size(); i++)
        if (got_list[i] !== queued_list[i]) begin
          if (bad == 0)
            fail($sformatf("entry %0d of stream %0d is %h, expected %h", i, s, got_list[i], queued_list[i]));
          bad++;
        end
      check(bad == 0, $sformatf("stream %0d: %0d entries differ", s, bad));
    end
    check(records_seen.size() == records_started.size(),
          $sformatf("%0d records started, %0d reached the farm", records_started.size(), records_seen.size()));
    for (int i = 0; i < records_seen.size() && i < records_started.size(); i++)
      if (records_seen[i].kind != records_started[i].kind ||
          records_seen[i].entries != records_started[i].entries ||
          records_seen[i].drain != records_started[i].drain) begin
        fail($sformatf("record %0d is type %02h with %0d entries, drain %0d; started as %02h, %0d, %0d", i,
                       records_seen[i].kind, records_seen[i].entries, records_seen[i].drain,
                       records_started[i].kind, records_started[i].entries, records_started[i].drain));
        break;
      end
    check(n_late == n_spy_queued + n_spy_refused,
          $sformatf("late %0d, queued %0d, refused %0d", n_late, n_spy_queued, n_spy_refused));
    check(n_spy_record == spy_records.size(),
          $sformatf("spy record events %0d, spy records received %0d", n_spy_record, spy_records.size()));
  endtask

  task automatic wait_spy(input real limit_us = 200.0);
    time deadline;
    deadline = $time + time'(limit_us * 1.0e6);
    while ($time < deadline && (late_pending() || dut.u_spy.used != 0 || dut.u_spy.held != 0))
      @(posedge core_clk);
    if ($time >= deadline) fail($sformatf("spy FIFO did not drain, %0d held", dut.u_spy.held));
    wait_drain(limit_us);
  endtask

  task automatic test_spy();
    int frames_start, held, discarded_before, drained, frames_eob, queued_before;
    reset_all();
    spy_enable   = '1;
    spy_flush    = {16'd40, 16'd60, 16'd20, 16'd40, 16'd40};
    spy_interval = 16'd30;
    start_burst();

    step("late primitives alone leave in spy records after their flush time");
    offer_late(2, 20, 1);
    wait_spy();
    check(spy_records.size() >= 3 && farm_records.size() == 0,
          $sformatf("%0d spy records and %0d trigger records", spy_records.size(), farm_records.size()));
    check_entries();

    step("entries ride in trigger records");
    offer(60, 40);
    for (int s = 0; s < NUM_STREAMS; s++) offer_late(s, 30, 2 + s);
    wait_offers();
    wait_spy();
    check(n_farm_record == farm_records.size(), "trigger records not counted alone");
    check_entries();
    check_match();
    check_balance();

    step("five streams late at once fill the staging and spy FIFOs");
    spy_interval = 16'hFFFF;
    for (int s = 0; s < NUM_STREAMS; s++) offer_late(s, 300, 1);
    while (late_pending()) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    check(most_used == 512, $sformatf("spy FIFO held at most %0d", most_used));
    check(n_spy_refused > 0 && n_late == n_spy_queued + n_spy_refused,
          $sformatf("late %0d, queued %0d, refused %0d", n_late, n_spy_queued, n_spy_refused));
    for (int s = 0; s < NUM_STREAMS; s++)
      check(dut.u_spy.reserved[s] == 32, $sformatf("stream %0d holds %0d places", s, dut.u_spy.reserved[s]));

    step("the end of the burst writes the entries held and staged, then the marker");
    frames_start = frames.size();
    spy_interval = 16'd30;
    pulse_eob();
    @(posedge core_clk iff (dut.u_queue.drain_armed));
    drained = int'(dut.u_queue.drain_entries);
    check(drained > 512, $sformatf("%0d entries drained, the staged ones left out", drained));
    wait_spy(1000.0);
    wait_us(20.0);
    frames_eob = 0;
    for (int i = frames_start; i < frames.size(); i++)
      if (frames[i].last) frames_eob = i;
    begin
      int drain_count, drain_after;
      drain_count = 0;
      drain_after = 0;
      for (int i = frames_start; i < frames.size(); i++) begin
        if (i < frames_eob) drain_count += frames[i].spy_records;
        else if (i > frames_eob) drain_after += frames[i].spy_records;
      end
      check(frames_eob > frames_start && drain_count >= (drained + 7) / 8,
            $sformatf("%0d spy records ahead of the scaler frame for %0d entries", drain_count, drained));
      check(drain_after == 0, $sformatf("%0d spy records after the scaler frame", drain_after));
    end
    check_entries();

    step("late primitives at the cut: each drain take waits for its share");
    start_burst();
    spy_interval = 16'hFFFF;
    begin
      int waited_before;
      waited_before = drain_waits;
      fork pulse_eob(); join_none
      @(posedge core_clk iff eob_pulse);
      repeat (eob_sweep_cycles - 3) @(posedge core_clk);
      for (int s = 0; s < NUM_STREAMS; s++) offer_late(s, 30, 1);
      @(posedge core_clk iff (dut.u_queue.drain_armed));
      drained = int'(dut.u_queue.drain_entries);
      spy_interval = 16'd30;
      while (late_pending()) @(posedge core_clk);
      wait_spy(1000.0);
      check(drained > 0 && drain_waits - waited_before > 2,
            $sformatf("%0d entries drained, the takes waited %0d cycles", drained,
                      drain_waits - waited_before));
    end
    check_entries();

    step("a core reset discards the entries held");
    start_burst();
    spy_interval = 16'hFFFF;
    queued_before = n_spy_queued;
    for (int s = 0; s < NUM_STREAMS; s++) offer_late(s, 80, 1);
    while (late_pending()) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    wait_drain();
    held             = int'(dut.u_spy.held);
    discarded_before = n_spy_discarded;
    check(held > 300 && held == n_spy_queued - queued_before,
          $sformatf("%0d held of %0d queued", held, n_spy_queued - queued_before));
    @(negedge core_clk) core_rst = 1'b1;
    wait_us(0.5);
    @(negedge core_clk) core_rst = 1'b0;
    wait_us(5.0);
    check(n_spy_discarded - discarded_before == held,
          $sformatf("%0d discarded, %0d held", n_spy_discarded - discarded_before, held));
    check(dut.u_spy.held == 0 && dut.u_spy.discard_left == 0, "held count after the reset");
    expected_entries.delete();
    delivered.delete();
    records_started.delete();
    records_seen.delete();
    spy_sequence_burst = -1;

    step("spy records after the reset");
    spy_interval = 16'd30;
    start_burst();
    offer(10, 40);
    for (int s = 0; s < NUM_STREAMS; s++) offer_late(s, 10, 3);
    wait_offers();
    wait_spy();
    check_entries();
  endtask

  task automatic test_resets();
    int  farm_before;
    bit  first_taken;
    reset_all();
    start_burst();

    step("ttc_clk reset alone with triggers at the TTC side");
    offer(100, 150);
    wait_us(20.0);
    pin("BUSY", 1);
    wait_us(5.0);
    check(ttc_occupancy() == IN_FLIGHT, "no trigger at the TTC side before the reset");
    loss_window_start = $time - 1000000;
    @(negedge local_clk) ttc_stop = 1'b1;
    @(posedge ttc_clk iff ttc_quiet);
    check(ttc_occupancy() == IN_FLIGHT, "the sender took a trigger after the stop");
    @(negedge ttc_clk) ttc_rst = 1'b1;
    wait_us(1.0);
    @(negedge ttc_clk) ttc_rst = 1'b0;
    @(negedge local_clk) ttc_stop = 1'b0;
    pin("BUSY", 0);
    loss_window_end = $time + 2000000;
    close_window();
    wait_drain(400.0);
    check(n_ttc_lost >= IN_FLIGHT && n_ttc_loss == 0,
          $sformatf("ttc_clk reset: %0d lost, %0d loss events", n_ttc_lost, n_ttc_loss));
    check_match(1);
    check_balance();

    step("local_clk reset alone under a frame");
    offer(200, 100);
    wait_us(40.0);
    @(posedge local_clk iff (in_frame && payload.size() > 200));
    loss_window_start = $time - 30000000;
    @(negedge local_clk) local_rst = 1'b1;
    wait_us(1.0);
    @(negedge local_clk) local_rst = 1'b0;
    loss_window_end = $time + 2000000;
    close_window();
    wait_drain(400.0);
    check_match(1);
    check(n_stale == 0 && dut.u_queue.wr_ptr == dut.u_queue.build_ptr, "queue after the local_clk reset");

    step("core_clk reset alone in a stream, then a trigger in the first cycle");
    allow_torn = 1;
    offer(200, 100);
    wait_us(40.0);
    @(posedge local_clk iff (in_frame && payload.size() > 100));
    loss_window_start = $time - 30000000;
    @(negedge core_clk) core_rst = 1'b1;
    offers.delete();
    wait_us(1.0);
    @(negedge core_clk);
    core_rst      = 1'b0;
    gap_left      = 0;
    trigger       = random_trigger();
    trigger.t     = dut.u_ttc.timestamp - 32'd10;
    trigger_valid = 1'b1;
    offered++;
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    first_taken = queued.size() > 0 && queued[queued.size() - 1].when == $time - 1 &&
                  queued[queued.size() - 1].trigger.t == trigger.t;
    check(first_taken, "trigger in the first cycle after the core_clk reset not taken");
    loss_window_end = $time + 2000000;
    close_window();
    farm_before = farm_records.size();
    wait_drain(400.0);
    check(farm_records.size() == farm_before + 1 &&
          {farm_records[farm_records.size() - 1][8], farm_records[farm_records.size() - 1][9],
           farm_records[farm_records.size() - 1][10], farm_records[farm_records.size() - 1][11]} == 0,
          "record of the first trigger after the core_clk reset");
    check_match(1);
    check(n_stale == 0, "stale outcome after the core_clk reset");
  endtask

  // run the chosen test

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    $display("test %s variant %0d plant '%s'", test_name, VARIANT, plant);
    trigger = '0;
    if (plant == "age") force dut.u_ttc.max_age = 32'(MAX_AGE - 1);
    case (test_name)
      "drops":       test_drops();
      "busy_age":    test_busy_age();
      "choke":       test_choke();
      "match":       test_match();
      "loss":        test_loss();
      "record":      test_record();
      "flush":       test_flush();
      "eob":         test_eob();
      "eob_timeout": test_eob_timeout();
      "sob":         test_sob();
      "resets":      test_resets();
      "spy":         test_spy();
      default:       fail({"unknown test ", test_name});
    endcase
    finished = 1;
    $display("COUNTS offered %0d queued %0d lost %0d outcomes %0d", offered + (plant == "trace_count" ? 1 : 0),
             n_queued, n_ttc_lost, n_ttc_sent + n_ttc_choke + n_ttc_error + n_ttc_age + n_ttc_lost);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("RESULT PASS %s", test_name);
    else                           $display("RESULT FAIL %s", test_name);
    $finish;
  end

  // stop a hung test
  initial begin
    #(4.0e9);
    $display("%0t CHECK FAILED: time-out", $time);
    $display("RESULT FAIL %s", test_name);
    $finish;
  end

endmodule
