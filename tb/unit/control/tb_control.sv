// Control unit testbench

`timescale 1ps / 1ps

module tb_control;
  import l0tp_pkg::*;

  localparam int LOCAL_PS = 8000;
  localparam int CORE_PS  = 12500;
  localparam int PHY_HOLD = 300;
  localparam int SETTLE   = 256;

  // registers beyond the common map
  localparam logic [15:0] REG_COMMIT_ERROR = 16'h0006;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0025;

  // run options
  string  test_name;
  bit     corrupt;
  int     errors = 0;
  int     seed = 1;

  // ------------------------------------------------------------------
  // clocks

  logic local_clk = 0, core_clk = 0, ttc_clk = 0;
  logic [NUM_PORTS-1:0] rx_clk = '0;
  logic local_pll_unlocked = 1, ttc_pll_lock = 1;
  bit   ttc_running = 1;
  bit   [NUM_PORTS-1:0] rx_running = '1;
  realtime last_ttc_edge;

  always #(LOCAL_PS / 2) local_clk = ~local_clk;

  // core_clk at twice ttc_clk with rising edges aligned, running on when TTC stops
  always #(CORE_PS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) if (ttc_running) ttc_clk <= ~ttc_clk;
  always @(posedge ttc_clk) last_ttc_edge = $realtime;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_clock
    initial forever begin
      #((LOCAL_PS + p - 3) / 2);
      if (rx_running[p]) rx_clk[p] = ~rx_clk[p];
    end
  end

  // ------------------------------------------------------------------
  // DUT

  logic        local_rst, core_rst, ttc_rst;
  logic [NUM_PORTS-1:0] rx_rst, rx_rst_source;
  logic        ttc_lost_local, ttc_lost_core, ttc_lost_ttc;
  logic        ttc_stop, ttc_quiet = 1'b0;
  logic        rd_valid, rd_last, rd_en;
  logic        rd_fifo_rst = 0;
  logic [47:0] rd_data;
  logic        udp_start, udp_start_ready, udp_valid, udp_last, udp_ready;
  logic [47:0] udp_dst_mac;
  logic [31:0] udp_dst_ip;
  logic [15:0] udp_src_port, udp_dst_port, udp_length;
  logic [7:0]  udp_data;
  cfg_word_t   cfg_word;
  logic        cfg_ready, cfg_swap = 0, cfg_reload_request = 0, cfg_taken = 0;
  logic [15:0] cfg_ready_seq, cfg_taken_seq = '0;
  logic [31:0] ttc_max_age;
  logic        ttc_max_age_strobe;
  logic [47:0] farm_mac;
  logic [31:0] farm_ip;
  logic [15:0] farm_port, farm_flush;
  logic        core_running = 1, in_burst = 0, sob_accepted = 0;
  logic [31:0] burst_number;
  logic        sob_forced;
  logic [NUM_SCALERS-1:0][2:0] core_count = '0;
  logic [NUM_PORTS-1:0][3:0]   rx_frame_event = '0;
  logic        farm_record_sent = 0, farm_frame_sent = 0;
  logic        eob_copy_request = 0, eob_copy_done, eob_copy_forced, eob_records_sent = 0;
  logic [7:0]  eob_bank_addr = 0;
  logic [31:0] eob_bank_data;
  logic [NUM_PORTS-1:0] phy_reset_n, phy_int_n = '1;
  logic [1:0]  mdc, mdio_out, mdio_oe, mdio_in;
  logic [7:0]  variant_id = 8'h0B;

  l0tp_control #(
    .PHY_HOLD_CYCLES(PHY_HOLD), .CLOCK_SETTLE(SETTLE)
  ) dut (.*);

  // ------------------------------------------------------------------
  // checks

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t ns: %s", $time / 1000, what);
    end
  endtask

  task automatic local_cycles(input int n);
    repeat (n) @(posedge local_clk);
  endtask

  // ------------------------------------------------------------------
  // request FIFO, read side with show-ahead data

  logic [48:0] fifo_mem [4096];
  int          fifo_wr = 0, fifo_rd = 0;

  assign rd_valid = fifo_rd != fifo_wr;
  assign {rd_last, rd_data} = fifo_mem[fifo_rd % 4096];

  always @(posedge local_clk) begin
    if (rd_en && !rd_valid) check(0, "rd_en with an empty FIFO");
    if (rd_en && rd_valid) fifo_rd <= fifo_rd + 1;
  end

  task automatic push_word(input logic [47:0] data, input bit last);
    fifo_mem[fifo_wr % 4096] = {last, data};
    fifo_wr++;
  endtask

  // ------------------------------------------------------------------
  // response capture with random stalls

  localparam logic [47:0] HOST_MAC  = 48'h02_AA_BB_CC_DD_EE;
  localparam logic [31:0] HOST_IP   = 32'h0A30_0063;
  logic [15:0]            host_port = 16'hC001;

  logic [7:0] resp [600];
  int         resp_count;
  bit         resp_done, resp_open;
  logic [47:0] resp_mac;
  logic [31:0] resp_ip;
  logic [15:0] resp_sport, resp_dport, resp_length;

  always @(posedge local_clk) begin
    udp_start_ready <= ($urandom % 4) != 0;
    udp_ready       <= ($urandom % 5) != 0;
    if (udp_start && udp_start_ready) begin
      resp_open   <= 1;
      resp_count   = 0;
      resp_mac    <= udp_dst_mac;
      resp_ip     <= udp_dst_ip;
      resp_sport  <= udp_src_port;
      resp_dport  <= udp_dst_port;
      resp_length <= udp_length;
    end
    if (resp_open && !udp_valid && resp_count > 0) check(0, "gap in a response");
    if (udp_valid && udp_ready) begin
      if (!resp_open) check(0, "response byte before start");
      resp[resp_count] = udp_data;
      resp_count++;
      if (udp_last) begin
        resp_open <= 0;
        resp_done <= 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // register transactions

  logic [7:0]  req [600];
  logic [31:0] words [64];
  int          sequence_number = 1;
  logic [7:0]  last_status;

  // send req[0:bytes-1] with the given UDP length, optionally cut short
  task automatic send_payload(input int bytes, input int length_field, input int cut_words);
    int n_words;
    push_word(HOST_MAC, 0);
    push_word({HOST_IP, host_port}, 0);
    n_words = (bytes + 5) / 6 - cut_words;
    push_word({32'h0, 16'(length_field)}, n_words == 0);
    for (int w = 0; w < n_words; w++) begin
      logic [47:0] d = '0;
      for (int b = 0; b < 6; b++)
        d = {d[39:0], (6 * w + b < bytes) ? req[6 * w + b] : 8'h00};
      push_word(d, w == n_words - 1);
    end
  endtask

  task automatic wait_response(input int expect_bytes, input int expect_status);
    int timeout = 0;
    resp_done = 0;
    while (!resp_done && timeout < 200000) begin
      @(posedge local_clk);
      timeout++;
    end
    check(resp_done, "response time-out");
    check(resp_count == expect_bytes, $sformatf("response has %0d bytes, expected %0d",
                                                resp_count, expect_bytes));
    check(resp_length == 16'(resp_count), "UDP length differs from the bytes sent");
    check(resp_mac == HOST_MAC && resp_ip == HOST_IP && resp_dport == host_port &&
          resp_sport == 16'h4C31, "response addresses");
    check(resp[0] == req[0] && resp[1] == req[1] && resp[2] == (req[2] | 8'h80) &&
          resp[3] == req[3] && resp[4] == req[4] && resp[5] == req[5] && resp[7] == 0,
          "response header does not echo the request");
    last_status = resp[6];
    check(resp[6] == 8'(expect_status), $sformatf("status %0d, expected %0d",
                                                  resp[6], expect_status));
  endtask

  task automatic set_header(input int opcode, input int count, input int address);
    req[0] = 8'(sequence_number >> 8);
    req[1] = 8'(sequence_number);
    req[2] = 8'(opcode);
    req[3] = 8'(count);
    req[4] = 8'(address >> 8);
    req[5] = 8'(address);
    req[6] = 0;
    req[7] = 0;
    sequence_number++;
  endtask

  task automatic write_block(input int address, input int count, input int expect_status);
    set_header(2, count, address);
    for (int i = 0; i < count; i++)
      for (int b = 0; b < 4; b++) req[8 + 4 * i + b] = 8'(words[i] >> (24 - 8 * b));
    send_payload(8 + 4 * count, 8 + 4 * count, 0);
    wait_response(8, expect_status);
  endtask

  task automatic read_block(input int address, input int count, input int expect_status);
    set_header(1, count, address);
    send_payload(8, 8, 0);
    wait_response(expect_status == 0 ? 8 + 4 * count : 8, expect_status);
    for (int i = 0; i < count; i++)
      words[i] = {resp[8 + 4 * i], resp[9 + 4 * i], resp[10 + 4 * i], resp[11 + 4 * i]};
  endtask

  task automatic reg_write(input int address, input logic [31:0] value);
    words[0] = value;
    write_block(address, 1, 0);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    read_block(address, 1, 0);
    value = words[0];
  endtask

  // ------------------------------------------------------------------
  // expected register contents

  function automatic logic [31:0] field_mask(int w);
    if (w >= 'h40) begin
      case ((w - 'h40) % 8)
        0: return 32'hFFFF_0071;
        1: return 32'h0000_03FF;
        7: return 32'h0;
        default: return 32'hFFFF_FFFF;
      endcase
    end
    if (w >= 'h08 && w <= 'h0C) return 32'h00FF_FFFF;
    if (w >= 'h18 && w <= 'h1C) return 32'h0001_FFFF;
    case (w)
      'h00: return 32'h0000_FFFF;
      'h01: return 32'hFFFF_0007;
      'h02: return 32'h0000_00FF;
      'h03: return 32'h000F_FFFF;
      'h04: return 32'hFFFF_FFFF;
      'h05: return 32'h0000_FFFF;
      'h06: return 32'h0000_FFFF;
      'h10: return 32'h0000_FFFF;
      'h11: return 32'hFFFF_FFFF;
      'h12: return 32'hFFFF_FFFF;
      'h13: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] default_word(int w);
    if (w >= 'h40) return ((w - 'h40) % 8 == 0) ? 32'h0001_0000 : 32'h0;
    if (w >= 'h08 && w <= 'h0C) return 32'h0040_0000;
    if (w >= 'h18 && w <= 'h1C) return 800;
    case (w)
      'h00: return 1200;
      'h01: return 32'hFFFF_0002;
      'h02: return 64;
      'h03: return 4000;
      'h04: return 39997;
      'h05: return 800;
      'h06: return 288;
      'h10: return 32'h024C;
      'h11: return 32'h3000_0100;
      'h12: return 32'h0A30_0101;
      'h13: return 32'h4C30;
      default: return 0;
    endcase
  endfunction

  // a configuration that passes every range check
  function automatic logic [31:0] legal_word(int w, int salt);
    logic [31:0] v;
    v = ((w * 32'h9E37_79B9) ^ (salt * 32'h85EB_CA6B)) & field_mask(w);
    if (w == 'h00) v = 64 + (v % 1462);
    if (w == 'h01) v = {16'(v[31:16] | 16'h1), 13'h0, 3'(v[2:0] % 5)};
    if (w >= 'h40 && (w - 'h40) % 8 == 0)
      v = {16'(v[31:16] | 16'h1), 9'h0, 3'(v[6:4] % 5), 3'h0, v[0]};
    return v;
  endfunction

  // ------------------------------------------------------------------
  // time base model, core_clk

  // Assemble the words into a copy, check that a copy is reported complete
  // exactly when all of it came in order, and swap it in.

  logic [31:0] incoming [192];
  logic [31:0] frame_words [192];
  logic [31:0] staged_words [192];
  int          next_index = 0;
  bit          intact = 0;
  int          words_seen = 0, frames_complete = 0, frames_broken = 0, swaps = 0;
  logic [15:0] frame_seq = '0, staged_seq = '0;
  bit          ready_model = 0, ready_last = 0, swap_last = 0;
  bit          swap_hold = 0;
  int          swap_wait = 0;
  core_cfg_t   cfg_seen;

  // decode the staged copy as the time base and the core take it
  function automatic core_cfg_t staged_config();
    core_cfg_t c;
    logic [NUM_MASKS*$bits(mask_cfg_t)-1:0] masks;
    logic [NUM_STREAMS*8-1:0]               halves;
    logic [NUM_STREAMS*16-1:0]              offsets;
    c                = '0;
    c.horizon        = staged_words['h00][10:0];
    c.control_stream = staged_words['h01][2:0];
    c.control_factor = staged_words['h01][31:16];
    c.merge_window   = staged_words['h02][7:0];
    c.eob_grace      = staged_words['h03][19:0];
    for (int j = 0; j < NUM_STREAMS; j++) begin
      offsets[16 * j +: 16] = staged_words['h08 + j][15:0];
      halves[8 * j +: 8]    = staged_words['h08 + j][23:16];
    end
    for (int m = 0; m < NUM_MASKS; m++) begin
      mask_cfg_t                 mask;
      logic [NUM_STREAMS*16-1:0] require, forbid;
      for (int j = 0; j < NUM_STREAMS; j++) begin
        require[16 * j +: 16] = staged_words['h42 + 8 * m + j][15:0];
        forbid[16 * j +: 16]  = staged_words['h42 + 8 * m + j][31:16];
      end
      mask.enable    = staged_words['h40 + 8 * m][0];
      mask.reference = staged_words['h40 + 8 * m][6:4];
      mask.factor    = staged_words['h40 + 8 * m][31:16];
      mask.presence  = staged_words['h41 + 8 * m][9:0];
      mask.require   = require;
      mask.forbid    = forbid;
      masks[$bits(mask_cfg_t) * m +: $bits(mask_cfg_t)] = mask;
    end
    c.offset      = offsets;
    c.half_window = halves;
    c.mask        = masks;
    return c;
  endfunction

  always @(posedge core_clk) begin : time_base
    if (dut.core_side_rst !== 1'b0) begin
      next_index  = 0;
      intact      = 0;
      ready_model = 0;
      swap_wait   = 0;
      cfg_swap   <= 0;
    end else begin
      // the reader takes no word while a complete copy waits
      if (cfg_word.valid && ready_last)
        check(0, $sformatf("word %0d read while a complete copy waits for its swap",
                           cfg_word.index));
      if (swap_last) ready_model = 0;

      // assemble the words, word 0 starts a copy
      if (cfg_word.valid) begin
        words_seen++;
        if (cfg_word.index == 8'd192) begin
          if (intact && next_index == 192) begin
            frames_complete++;
            frame_seq   = cfg_word.data[15:0];
            for (int i = 0; i < 192; i++) frame_words[i] = incoming[i];
            ready_model = 1;
          end else begin
            frames_broken++;
          end
          intact     = 0;
          next_index = 0;
        end else if (cfg_word.index >= 8'd192) begin
          check(0, $sformatf("word index %0d", cfg_word.index));
        end else begin
          intact     = cfg_word.index == 0 || (intact && int'(cfg_word.index) == next_index);
          next_index = int'(cfg_word.index) + 1;
          incoming[cfg_word.index] = cfg_word.data;
        end
      end

      if (cfg_ready !== ready_model)
        check(0, $sformatf("cfg_ready %b, expected %b", cfg_ready, ready_model));
      if (cfg_ready && cfg_ready_seq != frame_seq)
        check(0, $sformatf("cfg_ready_seq %0d, expected %0d", cfg_ready_seq, frame_seq));

      // swap a waiting copy in after a few cycles
      if (cfg_swap) begin
        for (int i = 0; i < 192; i++) staged_words[i] = frame_words[i];
        staged_seq   = cfg_ready_seq;
        cfg_seen     = staged_config();
        swaps++;
      end
      if (cfg_ready && !cfg_swap && !swap_last && !swap_hold && swap_wait == 0)
        swap_wait = 1 + $urandom % 6;
      cfg_swap <= swap_wait == 1;
      if (swap_wait > 0) swap_wait--;
    end
    ready_last = cfg_ready;
    swap_last  = cfg_swap;
  end

  task automatic wait_core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // wait until the count of complete copies reaches a number
  task automatic wait_frames(input int complete, input string what);
    int waited = 0;
    while (frames_complete < complete && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    check(frames_complete == complete,
          $sformatf("%s: %0d complete copies, expected %0d", what, frames_complete, complete));
  endtask

  task automatic wait_swaps(input int n, input string what);
    int waited = 0;
    while (swaps < n && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    check(swaps == n, $sformatf("%s: %0d swaps, expected %0d", what, swaps, n));
  endtask

  // wait until a copy has been swapped in
  task automatic wait_staged(input logic [15:0] seq, input string what);
    int waited = 0;
    while (staged_seq != seq && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    check(staged_seq == seq, $sformatf("%s: copy %0d staged, expected %0d", what, staged_seq, seq));
  endtask

  // the last complete copy must equal the committed copy read over the registers
  task automatic check_frame_image(input string what);
    int bad = 0;
    for (int chunk = 0; chunk < 3; chunk++) begin
      read_block(REG_HORIZON + REG_COMMITTED + 64 * chunk, 64, 0);
      for (int i = 0; i < 64; i++)
        if (frame_words[64 * chunk + i] !== words[i]) begin
          if (bad < 4)
            $display("  %s word %02h = %0d, expected %0d", what, 64 * chunk + i,
                     frame_words[64 * chunk + i], words[i]);
          bad++;
        end
    end
    check(bad == 0, $sformatf("%s differs from the committed copy in %0d words", what, bad));
  endtask

  // report an SOB taken by the time base, with the copy that it took
  task automatic pulse_taken(input int seq = -1);
    @(posedge core_clk);
    #1 cfg_taken = 1;
    cfg_taken_seq = seq < 0 ? staged_seq : 16'(seq);
    @(posedge core_clk);
    #1 cfg_taken = 0;
  endtask

  task automatic pulse_reload();
    @(posedge core_clk);
    #1 cfg_reload_request = 1;
    @(posedge core_clk);
    #1 cfg_reload_request = 0;
  endtask

  task automatic sob();
    @(posedge core_clk);
    #1 sob_accepted = 1;
    @(posedge core_clk);
    #1 sob_accepted = 0;
  endtask

  task automatic pulse_eob_request();
    @(posedge local_clk);
    #1 eob_copy_request = 1;
    @(posedge local_clk);
    #1 eob_copy_request = 0;
  endtask

  task automatic pulse_records_sent();
    @(posedge local_clk);
    #1 eob_records_sent = 1;
    @(posedge local_clk);
    #1 eob_records_sent = 0;
  endtask

  // ------------------------------------------------------------------
  // scaler model

  function automatic bit is_local_index(int i);
    if (i < 80) return (i % 16) <= 3;
    if (i >= 'h50 && i <= 'h53) return 1;
    if (i >= 'h58 && i <= 'h5B) return 1;
    return i == 'h8D || i == 'h8E || i == 'h90;
  endfunction

  function automatic bit is_core_index(int i);
    if (i < 80) return (i % 16) >= 4 && (i % 16) <= 12;
    if (i >= 'h60 && i < 'h80) return 1;
    if (i >= 'h80 && i <= 'h92) return !is_local_index(i);
    return 0;
  endfunction

  function automatic bit is_after_copy(int i);
    return i < 80 && (i % 16) == 12;
  endfunction

  longint core_total [256];
  longint local_total [256];
  longint req_core [256], req_local [256], eob_core [256], eob_local [256];
  bit     after_active = 0;
  bit     counting = 0;
  int     fixed_count = -1;
  bit     skip_one = 0;
  int     core_freezes = 0;
  longint rx_generated [NUM_PORTS][4];
  longint rx_counted [NUM_PORTS][4];

  initial
    for (int i = 0; i < 256; i++) begin
      core_total[i] = 0;
      local_total[i] = 0;
      req_core[i] = 0;
      req_local[i] = 0;
      eob_core[i] = 0;
      eob_local[i] = 0;
    end

  // the events of a freeze or clear cycle belong before it
  always @(posedge core_clk) begin
    logic freeze, clear_eob, sob, to_eob;
    freeze    = dut.u_scalers.u_core_bank.freeze;
    clear_eob = dut.u_scalers.u_core_bank.clear_eob;
    sob       = dut.u_scalers.u_core_bank.clear_sob;
    to_eob    = dut.u_scalers.round_type != 2'd0;
    for (int i = 0; i < 256; i++)
      if (is_core_index(i))
        core_total[i] += is_after_copy(i) ? (after_active ? core_count[i - 12 + 5] : 0)
                                          : core_count[i];
    if (freeze === 1'b1) begin
      core_freezes++;
      for (int i = 0; i < 256; i++)
        if (to_eob) eob_core[i] = core_total[i];
        else        req_core[i] = core_total[i];
    end
    for (int i = 0; i < 256; i++)
      if (is_core_index(i) && (is_after_copy(i) ? clear_eob : sob)) core_total[i] = 0;
    if (sob) after_active = 0;
    else if (clear_eob) after_active = 1;
  end

  always @(posedge local_clk) begin
    logic freeze, clear, to_eob;
    logic [4*NUM_PORTS-1:0] pulses;
    pulses = dut.u_scalers.rx_pulse;
    freeze = dut.u_scalers.u_local_bank.freeze;
    clear  = dut.u_scalers.u_local_bank.clear_sob;
    to_eob = dut.u_scalers.job == 2'd2 || dut.u_scalers.job == 2'd3;
    for (int i = 0; i < 256; i++)
      if (is_local_index(i)) begin
        longint inc;
        if (i < 80)            inc = pulses[4 * (i / 16) + i % 16];
        else if (i < 'h58)     inc = pulses[20 + i - 'h50];
        else if (i < 'h5C)     inc = pulses[24 + i - 'h58];
        else if (i == 'h8D)    inc = farm_record_sent;
        else if (i == 'h8E)    inc = farm_frame_sent;
        else                   inc = dut.ttc_loss_event;
        if (i < 'h5C && inc != 0) begin
          int port;
          port = i < 80 ? i / 16 : (i < 'h58 ? 5 : 6);
          rx_counted[port][i % 4]++;
        end
        local_total[i] += inc;
      end
    if (freeze === 1'b1) begin
      for (int i = 0; i < 256; i++)
        if (to_eob) eob_local[i] = local_total[i];
        else        req_local[i] = local_total[i];
    end
    if (clear)
      for (int i = 0; i < 256; i++) local_total[i] = 0;
  end

  // random core events, two at most per index and cycle
  always @(posedge core_clk) begin
    #1;
    for (int i = 0; i < NUM_SCALERS; i++)
      core_count[i] = !(counting && is_core_index(i) && !is_after_copy(i)) ? 3'd0
                    : fixed_count >= 0 ? 3'(fixed_count) : 3'($urandom % 3);
  end

  // random frame events in the rx domains, at least eight rx cycles apart
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_events
    int gap = 0;
    always @(posedge rx_clk[p]) begin
      #1;
      rx_frame_event[p] = '0;
      if (gap > 0) gap--;
      else if (counting && !rx_rst[p] && ($urandom % 4) == 0) begin
        int e;
        e = $urandom % 4;
        rx_frame_event[p][e] = 1;
        rx_generated[p][e]++;
        gap = 8;
      end
    end
  end

  always @(posedge local_clk) begin
    #1;
    farm_record_sent = counting && ($urandom % 7) == 0;
    farm_frame_sent  = counting && ($urandom % 29) == 0;
  end

  logic [31:0] bank [256];
  int          copies = 0;

  // forced copies that restarted a request copy
  int abandoned = 0;
  always @(posedge local_clk)
    if (dut.u_scalers.forced_now && dut.u_scalers.job == 2'd1) abandoned++;

  task automatic read_bank(input int base);
    for (int chunk = 0; chunk < 4; chunk++) begin
      read_block(base + 64 * chunk, 64, 0);
      for (int i = 0; i < 64; i++) bank[64 * chunk + i] = words[i];
    end
  endtask

  task automatic compare_bank(input string name, input bit eob, input logic [31:0] number,
                              input logic [31:0] burst);
    int bad = 0;
    for (int i = 0; i < 254; i++) begin
      longint expect_value;
      if (is_core_index(i))       expect_value = eob ? eob_core[i] : req_core[i];
      else if (is_local_index(i)) expect_value = eob ? eob_local[i] : req_local[i];
      else                        expect_value = 0;
      if (skip_one && i == 'h25) expect_value++;
      if (bank[i] !== 32'(expect_value)) begin
        if (bad < 5) $display("  %s[%02h] = %0d, expected %0d", name, i, bank[i], expect_value);
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s differs from the counts at its freeze in %0d places", name, bad));
    check(bank[SC_SNAPSHOT_NUMBER] == number, $sformatf("%s snapshot number %0d, expected %0d",
                                                         name, bank[SC_SNAPSHOT_NUMBER], number));
    check(bank[SC_SNAPSHOT_BURST] == burst, $sformatf("%s burst %0d, expected %0d",
                                                       name, bank[SC_SNAPSHOT_BURST], burst));
  endtask

  task automatic wait_snapshot();
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[STATUS_SNAPSHOT_BUSY] && tries < 50);
    check(!status[STATUS_SNAPSHOT_BUSY], "snapshot stays busy");
  endtask

  // ------------------------------------------------------------------
  // MDIO PHY models

  logic [1:0] phy_drive = '0, phy_bit = '1;
  realtime    mdio_change [2], mdc_rise [2], mdc_fall [2];
  int         mdio_edges [2];
  logic [63:0] mdio_frame [2];
  logic [15:0] phy_register_data [2];
  int         mdio_frames [2];

  for (genvar b = 0; b < 2; b++) begin : g_phy
    assign mdio_in[b] = mdio_oe[b] ? mdio_out[b] : (phy_drive[b] ? phy_bit[b] : 1'b1);

    always @(mdio_out[b] or mdio_oe[b]) mdio_change[b] = $realtime;

    always @(posedge mdio_oe[b]) mdio_edges[b] = 0;

    always @(negedge mdc[b]) begin
      if (mdc_rise[b] > 0) check($realtime - mdc_rise[b] >= 160000, "MDC high time below 160 ns");
      mdc_fall[b] = $realtime;
    end

    always @(posedge mdc[b]) begin
      int k;
      check($realtime - mdio_change[b] >= 10000, "MDIO changes within 10 ns of MDC rising");
      // local_clk runs at its nominal 8 ns here; scale the period to an
      // oscillator 100 ppm fast before holding it against 2.5 MHz
      if (mdio_edges[b] > 0)
        check(($realtime - mdc_rise[b]) / 1.0001 >= 400000, "MDC above 2.5 MHz with the oscillator 100 ppm fast");
      check($realtime - mdc_fall[b] >= 160000, "MDC low time below 160 ns");
      mdc_rise[b] = $realtime;
      k = mdio_edges[b];
      mdio_frame[b][63 - k] = mdio_in[b];
      mdio_edges[b]++;
      // drive turnaround zero and data after the rising edge, as a PHY does
      if (mdio_frame[b][29:28] == 2'b10 && k >= 46 && k <= 62) begin
        #100000;
        phy_drive[b] = 1;
        phy_bit[b]   = (k == 46) ? 1'b0 : phy_register_data[b][62 - k];
      end else if (k == 63) begin
        #100000;
        phy_drive[b] = 0;
        mdio_frames[b]++;
      end
    end

    always @(posedge mdio_oe[b]) phy_drive[b] = 0;
  end

  // ------------------------------------------------------------------
  // tests

  task automatic test_reset();
    logic [31:0] v;
    $display("[control] reset: PHY hold and initial contents");
    check(phy_reset_n == '0, "PHYs not held in reset after lock");
    local_cycles(PHY_HOLD + 20);
    check(phy_reset_n == '1, "PHYs still in reset after the hold");
    reg_read(REG_ID, v);
    check(v == ID_WORD, "ID");
    reg_read(REG_VERSION, v);
    check(v[7:0] == 8'h0B, "VERSION variant code");
    reg_read(REG_COMMIT_COUNT, v);
    check(v == 0, "COMMIT_COUNT after reset");
    wait_frames(1, "defaults after reset");
    check(frames_broken == 0 && frame_seq == 0, "defaults not sent as one copy with count 0");
    wait_staged(0, "defaults after reset");
    wait_core_cycles(4);
    check(swaps == 1, $sformatf("%0d swaps of the defaults", swaps));
    check(cfg_seen.horizon == 1200 && cfg_seen.control_stream == 2 &&
          cfg_seen.merge_window == 64 && cfg_seen.mask[5].factor == 1, "defaults in the core");
    check(ttc_max_age == 39997, "TTC_MAX_AGE default in ttc_clk");
    check(farm_mac == 48'h024C_3000_0100 && farm_ip == 32'h0A30_0101 && farm_port == 16'h4C30 &&
          farm_flush == 800, "farm defaults");
    // a reduction XOR is unknown when any bit is, in every simulator
    check((^{rd_en, udp_start, udp_valid, cfg_word.valid, cfg_ready, ttc_max_age_strobe,
             eob_copy_done,
             eob_copy_forced, phy_reset_n, mdc, mdio_oe, mdio_out, local_rst, core_rst,
             ttc_rst, rx_rst, rx_rst_source, ttc_lost_local, ttc_lost_core, ttc_lost_ttc}) !== 1'bx,
          "unknown control output after reset");
  endtask

  task automatic test_registers();
    logic [31:0] v, shadow [192];
    $display("[control] registers: every word of the map");
    // defaults of the shadow and committed blocks
    for (int chunk = 0; chunk < 3; chunk++) begin
      read_block(REG_HORIZON + 64 * chunk, 64, 0);
      for (int i = 0; i < 64; i++)
        check(words[i] == default_word(64 * chunk + i),
              $sformatf("shadow %03h default %08h", 'h100 + 64 * chunk + i, words[i]));
      read_block(REG_HORIZON + REG_COMMITTED + 64 * chunk, 64, 0);
      for (int i = 0; i < 64; i++)
        check(words[i] == default_word(64 * chunk + i),
              $sformatf("committed %03h default %08h", 'h300 + 64 * chunk + i, words[i]));
    end
    // every shadow word, reserved bits read as zero
    for (int chunk = 0; chunk < 3; chunk++) begin
      for (int i = 0; i < 64; i++) begin
        shadow[64 * chunk + i] = $urandom;
        words[i] = shadow[64 * chunk + i];
      end
      write_block(REG_HORIZON + 64 * chunk, 64, 0);
    end
    for (int chunk = 0; chunk < 3; chunk++) begin
      read_block(REG_HORIZON + 64 * chunk, 64, 0);
      for (int i = 0; i < 64; i++) begin
        logic [31:0] written;
        written = shadow[64 * chunk + i] ^ ((corrupt && chunk == 0 && i == 0) ? 32'h10 : 0);
        check(words[i] == (written & field_mask(64 * chunk + i)),
              $sformatf("shadow %03h reads %08h", 'h100 + 64 * chunk + i, words[i]));
      end
    end
    // committed copy untouched by shadow writes
    read_block(REG_HORIZON + REG_COMMITTED, 4, 0);
    check(words[0] == 1200 && words[3] == 4000, "committed copy changed without a commit");
    // restore defaults in the shadow
    for (int chunk = 0; chunk < 3; chunk++) begin
      for (int i = 0; i < 64; i++) words[i] = default_word(64 * chunk + i);
      write_block(REG_HORIZON + 64 * chunk, 64, 0);
    end
    // single registers
    reg_write(REG_PHY_RESET, 32'h0000_0055);
    reg_read(REG_PHY_RESET, v);
    check(v == 32'h55 && phy_reset_n == 7'h2A, "PHY_RESET");
    reg_write(REG_PHY_RESET, 0);
    check(phy_reset_n == '1, "PHY_RESET release");
    phy_int_n = 7'b101_1110;
    local_cycles(4);
    reg_read(REG_PHY_INT, v);
    check(v == 32'h21, $sformatf("PHY_INT reads %08h", v));
    phy_int_n = '1;
    reg_read(REG_STATUS, v);
    check(v[STATUS_TTC_LOCK] && v[STATUS_CORE_RUNNING] && !v[STATUS_CONFIG_ERROR],
          $sformatf("STATUS reads %08h", v));
    reg_read(REG_CLOCK_STATUS, v);
    check(v[6:0] == 7'h7F && v[8] && v[9] && !v[10], $sformatf("CLOCK_STATUS reads %08h", v));
    reg_read(REG_BURST, v);
    check(v == burst_number, "BURST");
    reg_read(REG_CONTROL, v);
    check(v == 0, "CONTROL reads zero");
    reg_read(REG_DOMAIN_RESET, v);
    check(v == 0, "DOMAIN_RESET idle");
    reg_read(REG_MDIO_STATUS, v);
    check(v[16] == 0, "MDIO idle");
    read_block(REG_ID, 7, 0);
    check(words[0] == ID_WORD, "block read from ID");
    read_block(REG_MDIO_CMD, 6, 0);
    read_block(REG_SCALER_REQ + 250, 6, 0);
    read_block(REG_SCALER_EOB, 16, 0);
  endtask

  task automatic test_errors();
    logic [31:0] v;
    $display("[control] errors: opcode, count, length, address");
    // bad opcode
    set_header(corrupt ? 1 : 3, 1, REG_ID);
    send_payload(8, 8, 0);
    wait_response(corrupt ? 12 : 8, 1);
    // count 0 and 65
    set_header(1, 0, REG_ID);
    send_payload(8, 8, 0);
    wait_response(8, 2);
    set_header(1, 65, REG_HORIZON);
    send_payload(8, 8, 0);
    wait_response(8, 2);
    // write whose length does not match its count
    set_header(2, 2, REG_HORIZON);
    for (int i = 8; i < 12; i++) req[i] = 8'hA5;
    send_payload(12, 12, 0);
    wait_response(8, 2);
    // read with trailing bytes
    set_header(1, 1, REG_ID);
    req[8] = 0;
    send_payload(9, 9, 0);
    wait_response(8, 2);
    // frame shorter than its UDP length
    set_header(2, 4, REG_HORIZON);
    for (int i = 8; i < 24; i++) req[i] = 8'h5A;
    send_payload(24, 24, 2);
    wait_response(8, 2);
    reg_read(REG_HORIZON, v);
    check(v == 1200, "a cut request changed HORIZON");
    // header shorter than eight bytes
    set_header(1, 1, REG_ID);
    send_payload(5, 5, 0);
    wait_response(8, 2);
    // unmapped addresses
    read_block(16'h0007, 1, 3);
    read_block(16'h0026, 1, 3);
    read_block(16'h01C0, 1, 3);
    read_block(16'h03C0, 1, 3);
    read_block(16'h1100, 1, 3);
    read_block(16'hFFFF, 2, 3);
    read_block(16'h01BE, 4, 3);
    // read-only registers and a write running into them
    words[0] = 32'hFFFF_FFFF;
    write_block(REG_STATUS, 1, 3);
    write_block(REG_COMMITTED + REG_HORIZON, 1, 3);
    write_block(REG_SCALER_REQ, 1, 3);
    write_block(REG_PHY_INT, 1, 3);
    words[0] = 32'd777;
    words[1] = 32'd1;
    words[2] = 32'd1;
    write_block(16'h01BE, 3, 3);
    words[0] = 32'd900;
    words[1] = 32'd0;
    write_block(REG_HORIZON - 1, 2, 3);
    reg_read(REG_HORIZON, v);
    check(v == 1200, "a refused write changed HORIZON");
    reg_read(REG_MASK + 8 * 15 + 6, v);
    check(v == 0, "a refused write changed the last mask word");
  endtask

  task automatic expect_refused(input int word, input logic [31:0] value);
    logic [31:0] v, count_before;
    int          words_before;
    reg_read(REG_COMMIT_COUNT, count_before);
    reg_write(REG_HORIZON + word, value);
    words_before = words_seen;
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, v);
    wait_core_cycles(400);
    check(words_seen == words_before,
          $sformatf("a refused commit sent %0d words to core_clk", words_seen - words_before));
    check(v[STATUS_CONFIG_ERROR],
          $sformatf("commit with %03h = %08h accepted", 'h100 + word, value));
    reg_read(REG_COMMIT_ERROR, v);
    check(v == 'h100 + word, $sformatf("COMMIT_ERROR reads %04h", v));
    reg_read(REG_COMMIT_COUNT, v);
    check(v == count_before, "a refused commit counted");
    reg_read(REG_HORIZON + REG_COMMITTED, v);
    check(v == 1200, "a refused commit changed the committed copy");
    reg_write(REG_HORIZON + word, default_word(word));
    reg_write(REG_CONTROL, 32'h4);
    reg_read(REG_STATUS, v);
    check(!v[STATUS_CONFIG_ERROR], "CLEAR_STICKY leaves CONFIG_ERROR");
  endtask

  task automatic test_commit_refused();
    $display("[control] commit: range checks");
    expect_refused('h00, corrupt ? 64 : 63);
    expect_refused('h00, HORIZON_MAX + 1);
    expect_refused('h00, 0);
    expect_refused('h01, 32'h0000_0002);
    expect_refused('h01, 32'h0001_0005);
    expect_refused('h01, 32'h0001_0007);
    expect_refused('h40 + 8 * 7, 32'h0000_0001);
    expect_refused('h40 + 8 * 15, 32'h0001_0051);
    expect_refused('h40, 32'h0001_0071);
  endtask

  task automatic test_commit_pending();
    logic [31:0] v, expect_words [192];
    logic [16*NUM_STREAMS-1:0] offsets;
    logic [8*NUM_STREAMS-1:0]  half_windows;
    logic [$bits(mask_cfg_t)*NUM_MASKS-1:0] masks;
    int frames_before, words_before, salt;
    $display("[control] commit: one copy to core_clk, pending until the core takes it at SOB");
    salt = 7;
    for (int chunk = 0; chunk < 3; chunk++) begin
      for (int i = 0; i < 64; i++) begin
        expect_words[64 * chunk + i] = legal_word(64 * chunk + i, salt);
        words[i] = expect_words[64 * chunk + i];
      end
      write_block(REG_HORIZON + 64 * chunk, 64, 0);
    end
    // limits are accepted
    reg_write(REG_HORIZON, 64);
    expect_words[0] = 64;
    frames_before = frames_complete;
    words_before  = words_seen;
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, v);
    check(!v[STATUS_CONFIG_ERROR], "legal configuration refused");
    check(v[STATUS_CONFIG_PENDING], "CONFIG_PENDING not set by the commit");
    reg_read(REG_COMMIT_COUNT, v);
    check(v == 1, "COMMIT_COUNT after the first commit");
    for (int chunk = 0; chunk < 3; chunk++) begin
      read_block(REG_HORIZON + REG_COMMITTED + 64 * chunk, 64, 0);
      for (int i = 0; i < 64; i++)
        check(words[i] == (expect_words[64 * chunk + i] & field_mask(64 * chunk + i)),
              $sformatf("committed %03h", 'h300 + 64 * chunk + i));
    end
    // exactly one copy, 192 words in order and the trailer with the new count
    wait_frames(frames_before + 1, "commit");
    wait_core_cycles(400);
    check(frames_complete == frames_before + 1 && frames_broken == 0,
          $sformatf("commit sent %0d complete and %0d broken copies",
                    frames_complete - frames_before, frames_broken));
    check(words_seen - words_before == 193,
          $sformatf("commit sent %0d words, expected 193", words_seen - words_before));
    check(frame_seq == 1, $sformatf("trailer carries count %0d, expected 1", frame_seq));
    check_frame_image("copy sent by the commit");
    wait_staged(1, "commit");
    check(cfg_seen.horizon == 64, "horizon in the core");
    check(cfg_seen.control_stream == expect_words[1][2:0] &&
          cfg_seen.control_factor == expect_words[1][31:16], "control stream and factor");
    check(cfg_seen.merge_window == expect_words[2][7:0] &&
          cfg_seen.eob_grace == expect_words[3][19:0], "merge window and grace");
    offsets = cfg_seen.offset;
    half_windows = cfg_seen.half_window;
    for (int j = 0; j < NUM_STREAMS; j++)
      check(offsets[16 * j +: 16] == expect_words[8 + j][15:0] &&
            half_windows[8 * j +: 8] == expect_words[8 + j][23:16], "stream configuration");
    masks = cfg_seen.mask;
    for (int m = 0; m < NUM_MASKS; m++) begin
      logic [31:0] w0, w1;
      mask_cfg_t   mask;
      logic [16*NUM_STREAMS-1:0] require, forbid;
      w0 = expect_words['h40 + 8 * m];
      w1 = expect_words['h41 + 8 * m];
      mask = masks[$bits(mask_cfg_t) * m +: $bits(mask_cfg_t)];
      require = mask.require;
      forbid  = mask.forbid;
      check(mask.enable == w0[0] && mask.reference == w0[6:4] &&
            mask.factor == w0[31:16] && mask.presence == w1[9:0],
            $sformatf("mask %0d header", m));
      for (int j = 0; j < NUM_STREAMS; j++)
        check(require[16 * j +: 16] == expect_words['h42 + 8 * m + j][15:0] &&
              forbid[16 * j +: 16] == expect_words['h42 + 8 * m + j][31:16],
              $sformatf("mask %0d stream %0d", m, j));
    end
    local_cycles(10);
    check(ttc_max_age == expect_words[4], "TTC_MAX_AGE in ttc_clk");
    check(farm_mac == {expect_words['h10][15:0], expect_words['h11]} &&
          farm_ip == expect_words['h12] && farm_flush == expect_words[5][15:0], "farm outputs");
    // An SOB that takes the older copy during the commit leaves it pending.
    // With a corrupted input it reports the number that the commit will get.
    reg_write(REG_HORIZON, 1000);
    fork
      reg_write(REG_CONTROL, 32'h1);
      begin
        while (dut.u_config.walk != 3'd3) @(posedge local_clk);
        check(cfg_seen.horizon == 64 && staged_seq == 1, "older copy not staged during the commit");
        pulse_taken(corrupt ? 2 : 1);
      end
    join
    local_cycles(20);
    reg_read(REG_STATUS, v);
    check(v[STATUS_CONFIG_PENDING], "pending cleared by an SOB that took the older copy");
    // the new copy is staged, and an SOB that reports the older one leaves it pending
    wait_staged(2, "second commit");
    pulse_taken(1);
    local_cycles(200);
    reg_read(REG_STATUS, v);
    check(v[STATUS_CONFIG_PENDING], "pending cleared without an SOB that took the copy");
    // burst running, the next accepted SOB takes it
    pulse_taken();
    local_cycles(20);
    reg_read(REG_STATUS, v);
    check(!v[STATUS_CONFIG_PENDING], "pending not cleared by the SOB that took the copy");
    check(cfg_seen.horizon == 1000, "new horizon in the core");
    reg_write(REG_HORIZON, 1200);
    reg_write(REG_CONTROL, 32'h1);
    wait_staged(3, "third commit");
    pulse_taken();
  endtask

  task automatic test_core_reset();
    logic [31:0] v, count, committed [64];
    core_cfg_t saved;
    int frames_before, words_before, swaps_before, asserted;
    $display("[control] core reset: committed copy kept and sent again on reload");
    read_block(REG_HORIZON + REG_COMMITTED, 64, 0);
    for (int i = 0; i < 64; i++) committed[i] = words[i];
    saved         = cfg_seen;
    frames_before = frames_complete;
    words_before  = words_seen;
    swaps_before  = swaps;
    counting = 1;
    asserted = 0;
    fork
      if (!corrupt) reg_write(REG_DOMAIN_RESET, 32'h80);
      repeat (400) begin
        @(posedge core_clk);
        if (core_rst) asserted++;
      end
    join
    check(asserted >= 8, $sformatf("core reset lasted %0d core cycles", asserted));
    check(words_seen == words_before, "words sent to core_clk without a reload");
    pulse_reload();
    wait_frames(frames_before + 1, "reload");
    reg_read(REG_COMMIT_COUNT, count);
    check(frame_seq == count[15:0], $sformatf("reload carries count %0d, expected %0d",
                                              frame_seq, count[15:0]));
    check_frame_image("copy sent on reload");
    wait_swaps(swaps_before + 1, "reload");
    check(cfg_seen == saved, "reload carries another copy");
    read_block(REG_HORIZON + REG_COMMITTED, 64, 0);
    for (int i = 0; i < 64; i++) check(words[i] == committed[i], "committed copy changed");
    reg_read(REG_STATUS, v);
    check(!v[STATUS_CONFIG_PENDING], "reload made the commit pending");
  endtask

  // A complete copy waits for its swap, and the copy behind it stays in the
  // FIFO until then. With a corrupted input the swap never comes.
  task automatic test_ready_hold();
    logic [31:0] v, count;
    int frames_before, words_at;
    $display("[control] transfer: a complete copy waits for its swap");
    frames_before = frames_complete;
    swap_hold = 1;
    reg_write(REG_HORIZON, 900);
    reg_write(REG_CONTROL, 32'h1);
    wait_frames(frames_before + 1, "first copy");
    reg_write(REG_HORIZON, 950);
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_COMMIT_COUNT, count);
    words_at = words_seen;
    local_cycles(2000);
    check(cfg_ready && cfg_ready_seq == count[15:0] - 16'd1, "complete copy not kept waiting");
    check(words_seen == words_at,
          $sformatf("%0d words read while a complete copy waits", words_seen - words_at));
    if (!corrupt) swap_hold = 0;
    wait_frames(frames_before + 2, "copy behind the waiting one");
    check(frame_seq == count[15:0], $sformatf("second copy carries count %0d, expected %0d",
                                              frame_seq, count[15:0]));
    check_frame_image("copy behind the waiting one");
    wait_staged(count[15:0], "copy behind the waiting one");
    check(cfg_seen.horizon == 950, "horizon of the second copy not staged");
    swap_hold = 0;
    pulse_taken();
    local_cycles(20);
    reg_read(REG_STATUS, v);
    check(!v[STATUS_CONFIG_PENDING], "pending not cleared by the SOB that took the copy");
    reg_write(REG_HORIZON, 1200);
    reg_write(REG_CONTROL, 32'h1);
    wait_staged(count[15:0] + 16'd1, "restored defaults");
    pulse_taken();
  endtask

  // Hold the core in reset through its reset synchronizer, as a core
  // DOMAIN_RESET does, while a commit's copy walks. The copy then starts
  // into a FIFO in reset, and the FIFO comes out of reset while the copy
  // walks. The cut copy must not be reported
  // complete, and the reload sends the whole copy. With a corrupted input no
  // reload is requested.
  task automatic test_cut_copy();
    logic [31:0] v, count;
    int frames_before, broken_before;
    $display("[control] transfer: a copy cut by a reset of the core");
    counting = 0;
    frames_before = frames_complete;
    broken_before = frames_broken;
    reg_write(REG_HORIZON, 1100);
    force dut.u_resets.u_core.stage = 2'b11;
    fork
      reg_write(REG_CONTROL, 32'h1);
      begin
        while (dut.u_config.walk != 3'd4) @(posedge local_clk);
        local_cycles(60);
        release dut.u_resets.u_core.stage;
      end
    join
    local_cycles(400);
    check(frames_broken == broken_before + 1,
          $sformatf("%0d broken copies after the reset, expected 1", frames_broken - broken_before));
    check(frames_complete == frames_before && !cfg_ready, "copy cut by the reset reported complete");
    reg_read(REG_COMMIT_COUNT, count);
    if (!corrupt) pulse_reload();
    wait_frames(frames_before + 1, "reload after the cut copy");
    check(frame_seq == count[15:0], $sformatf("reload carries count %0d, expected %0d",
                                              frame_seq, count[15:0]));
    check_frame_image("copy sent on reload");
    wait_staged(count[15:0], "reload after the cut copy");
    check(cfg_seen.horizon == 1100, "horizon of the reloaded copy not staged");
    pulse_taken();
    local_cycles(20);
    reg_read(REG_STATUS, v);
    check(!v[STATUS_CONFIG_PENDING], "pending not cleared by the SOB that took the copy");
  endtask

  task automatic test_snapshot();
    int freezes;
    $display("[control] scalers: request copy while counting");
    counting = 1;
    local_cycles(3000);
    freezes = core_freezes;
    reg_write(REG_CONTROL, 32'h2);
    wait_snapshot();
    check(core_freezes == freezes + 1, "one core freeze per request");
    check(req_core[SC_PRIM_SWEPT] > 1000 && req_local[SC_FRAMES_GOOD + 16] > 10 &&
          req_local[SC_FARM_RECORDS] > 100, "too few counts for a meaningful copy");
    copies++;
    if (corrupt) skip_one = 1;
    read_bank(REG_SCALER_REQ);
    compare_bank("request bank", 0, copies, burst_number);
    skip_one = 0;
    // a second request while counting goes on
    local_cycles(777);
    reg_write(REG_CONTROL, 32'h2);
    wait_snapshot();
    copies++;
    read_bank(REG_SCALER_REQ);
    compare_bank("request bank", 0, copies, burst_number);
  endtask

  task automatic test_banks();
    logic [31:0] v;
    int done_seen;
    $display("[control] scalers: request copy against end-of-burst copy");
    counting = 1;
    sob();
    local_cycles(2000);
    // end-of-burst copy, then stragglers counted after it
    pulse_eob_request();
    done_seen = 0;
    repeat (3000) begin
      @(posedge local_clk);
      if (eob_copy_done) done_seen++;
    end
    check(done_seen == 1, "end-of-burst copy not done once");
    check(!eob_copy_forced, "end-of-burst copy flagged as forced");
    copies++;
    // trigger path port, one cycle from address to data
    for (int i = 0; i < 256; i++) begin
      @(posedge local_clk);
      #1 eob_bank_addr = 8'(i);
      @(posedge local_clk);
      #1 bank[i] = eob_bank_data;
    end
    compare_bank("end-of-burst port", !corrupt, copies, burst_number);
    read_bank(REG_SCALER_EOB);
    compare_bank("end-of-burst bank", 1, copies, burst_number);
    reg_read(REG_STATUS, v);
    check(v[STATUS_EOB_BANK_VALID], "EOB_BANK_VALID not set");
    // request copies never touch the end-of-burst bank
    local_cycles(1000);
    reg_write(REG_CONTROL, 32'h2);
    wait_snapshot();
    copies++;
    read_bank(REG_SCALER_REQ);
    compare_bank("request bank", 0, copies, burst_number);
    check(bank[SC_PRIM_AFTER_COPY] != 0 && bank[SC_PRIM_AFTER_COPY] == req_core[SC_PRIM_AFTER_COPY],
          "arrivals after the end-of-burst copy");
    read_bank(REG_SCALER_EOB);
    compare_bank("end-of-burst bank after a request", 1, copies - 1, burst_number);
    // a second end-of-burst copy waits until the records are sent
    pulse_eob_request();
    done_seen = 0;
    repeat (2000) begin
      @(posedge local_clk);
      if (eob_copy_done) done_seen++;
    end
    check(done_seen == 0, "end-of-burst bank replaced before its records were sent");
    read_bank(REG_SCALER_EOB);
    compare_bank("held end-of-burst bank", 1, copies - 1, burst_number);
    pulse_records_sent();
    repeat (3000) begin
      @(posedge local_clk);
      if (eob_copy_done) done_seen++;
    end
    check(done_seen == 1, "waiting end-of-burst copy not taken after release");
    copies++;
    read_bank(REG_SCALER_EOB);
    compare_bank("second end-of-burst bank", 1, copies, burst_number);
    pulse_records_sent();
  endtask

  task automatic test_forced();
    logic [31:0] v, old_burst;
    int done_seen, forced_seen;
    $display("[control] scalers: SOB without end-of-burst copy");
    counting = 1;
    sob();
    local_cycles(1500);
    if (corrupt) begin
      pulse_eob_request();
      local_cycles(2000);
      pulse_records_sent();
      copies++;
    end
    reg_write(REG_CONTROL, 32'h4);
    old_burst = burst_number;
    // an SOB while the core round of a request copy runs restarts the request
    reg_write(REG_CONTROL, 32'h2);
    while (dut.u_scalers.state != 3'd3) @(posedge local_clk);
    repeat (30) @(posedge core_clk);
    check(dut.u_scalers.core_busy, "request round not running at the SOB");
    sob();
    done_seen = 0;
    forced_seen = 0;
    repeat (3000) begin
      @(posedge local_clk);
      if (eob_copy_done) begin
        done_seen++;
        forced_seen += eob_copy_forced;
      end
    end
    check(done_seen == 1 && forced_seen == 1, "no forced end-of-burst copy at the SOB");
    check(abandoned == 1, "the SOB did not meet the request copy");
    copies++;
    reg_read(REG_STATUS, v);
    check(v[STATUS_SOB_WITHOUT_EOB], "SOB_WITHOUT_EOB not set");
    read_bank(REG_SCALER_EOB);
    compare_bank("forced end-of-burst bank", 1, copies, old_burst);
    wait_snapshot();
    copies++;
    read_bank(REG_SCALER_REQ);
    compare_bank("request bank after the SOB", 0, copies, burst_number);
    check(bank[SC_PRIM_AFTER_COPY] == 0, "arrivals after copy not cleared by the forced copy");
    reg_read(REG_BURST, v);
    check(v == burst_number, "BURST differs from the core burst number");
    pulse_records_sent();
    reg_write(REG_CONTROL, 32'h4);
  endtask

  // Seven events a cycle on every core counter, the most its input carries.
  // A corrupted input expects one event more than was counted.
  task automatic test_full_rate();
    $display("[control] scalers: every core counter at its highest rate");
    fixed_count = 7;
    counting = 1;
    local_cycles(2000);
    fixed_count = -1;
    reg_write(REG_CONTROL, 32'h2);
    wait_snapshot();
    copies++;
    read_bank(REG_SCALER_REQ);
    if (corrupt) skip_one = 1;
    compare_bank("request bank at full rate", 0, copies, burst_number);
    skip_one = 0;
  endtask

  task automatic test_crossings();
    $display("[control] scalers: frame events crossing from the rx domains");
    counting = 1;
    local_cycles(3000);
    counting = 0;
    local_cycles(100);
    check(rx_generated[2][0] > 10 && rx_generated[6][3] > 10, "too few frame events");
    for (int p = 0; p < NUM_PORTS; p++)
      for (int e = 0; e < 4; e++)
        check(rx_counted[p][e] == rx_generated[p][e] + ((corrupt && p == 3 && e == 1) ? 1 : 0),
              $sformatf("port %0d event %0d: %0d counted, %0d generated", p, e,
                        rx_counted[p][e], rx_generated[p][e]));
  endtask

  task automatic mdio_command(input int bus, input bit read, input int phy, input int register,
                              input logic [15:0] data);
    reg_write(REG_MDIO_CMD, {4'h0, 1'(bus), read, 5'(phy), 5'(register), data});
  endtask

  task automatic test_mdio();
    logic [31:0] v;
    int frames_before;
    $display("[control] MDIO: write and read frames on both buses");
    frames_before = mdio_frames[0];
    mdio_command(0, 0, 5, 17, 16'hBEEF);
    // the second command waits for the bus
    mdio_command(0, 0, 6, 3, 16'h1234);
    check(mdio_frames[0] >= frames_before + 1, "second command did not wait for the bus");
    do reg_read(REG_MDIO_STATUS, v); while (v[16]);
    #500000;
    check(mdio_frames[0] == frames_before + 2, "write frames on the left bus");
    check(mdio_frame[0] == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd6, 5'd3, 2'b10, 16'h1234},
          $sformatf("write frame %016h", mdio_frame[0]));
    phy_register_data[1] = 16'hC3A5;
    mdio_command(1, 1, 31, 2, 16'h0);
    do reg_read(REG_MDIO_STATUS, v); while (v[16]);
    #500000;
    check(mdio_frame[1][63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd31, 5'd2},
          $sformatf("read frame %016h", mdio_frame[1]));
    check(mdio_frame[1][17:16] == 2'b10, "read turnaround, released then driven low");
    check(v[15:0] == (corrupt ? 16'hC3A4 : 16'hC3A5), $sformatf("MDIO read data %04h", v[15:0]));
    reg_read(REG_MDIO_CMD, v);
    check(v[27] == 1 && v[26] == 1, "MDIO_CMD reads back");
    check(mdc[0] == 0 && mdio_oe == 2'b00, "buses idle after the frames");
  endtask

  task automatic test_clock_monitor();
    logic [31:0] v;
    realtime stop_time;
    int waited;
    $display("[control] clock monitor: TTC and rx clocks");
    reg_write(REG_CONTROL, 32'h4);
    reg_read(REG_STATUS, v);
    check(!v[STATUS_TTC_LOST], "TTC_LOST set before the loss");
    // stop TTC_CLK, the PLL keeps its lock flag for now
    @(posedge ttc_clk);
    if (!corrupt) ttc_running = 0;
    stop_time = $realtime;
    waited = 0;
    while (!ttc_lost_local && waited < 300) begin
      @(posedge local_clk);
      waited++;
    end
    check(ttc_lost_local, "TTC loss not seen");
    check($realtime - last_ttc_edge <= 1000000,
          $sformatf("TTC loss seen %0t ps after the last edge", $realtime - last_ttc_edge));
    repeat (3) @(posedge core_clk);
    check(ttc_lost_core, "ttc_lost not in core_clk");
    reg_read(REG_STATUS, v);
    check(v[STATUS_TTC_LOST], "TTC_LOST not flagged");
    reg_read(REG_CLOCK_STATUS, v);
    check(!v[8] && v[10], "CLOCK_STATUS during the loss");
    ttc_running = 1;
    local_cycles(SETTLE + 20);
    check(!ttc_lost_local, "TTC loss kept after the clock returned");
    reg_read(REG_STATUS, v);
    check(v[STATUS_TTC_LOST], "TTC_LOST not sticky");
    // PLL unlock with the clock running
    ttc_pll_lock = 0;
    local_cycles(6);
    check(ttc_lost_local, "PLL unlock not seen within six cycles");
    ttc_pll_lock = 1;
    local_cycles(SETTLE + 20);
    check(!ttc_lost_local, "TTC loss kept after relock");
    reg_write(REG_CONTROL, 32'h6);
    wait_snapshot();
    read_bank(REG_SCALER_REQ);
    check(bank[SC_TTC_LOSS_EVENTS] == 2,
          $sformatf("%0d loss events counted", bank[SC_TTC_LOSS_EVENTS]));
    // a missing rx clock holds its port in reset
    rx_running[4] = 0;
    local_cycles(80);
    check(rx_rst[4], "port 4 not in reset without its clock");
    check(rx_rst_source[4], "port 4's reset request not raised for the MAC and FIFO");
    reg_read(REG_CLOCK_STATUS, v);
    check(v[6:0] == 7'h6F, "CLOCK_STATUS rx bits");
    rx_running[4] = 1;
    local_cycles(SETTLE + 20);
    check(!rx_rst[4], "port 4 still in reset after its clock returned");
    check(!rx_rst_source[4], "port 4's reset request still raised after its clock returned");
  endtask

  // Answer the stop as the sender does, some ticks after it arrives, and
  // drop the answer during the reset. A TTC reset must wait for the answer
  // unless the TTC clock is lost.
  logic [7:0] stop_delay = '0;
  int         early_ttc_resets = 0;

  always @(posedge ttc_clk) begin
    stop_delay <= ttc_rst ? '0 : {stop_delay[6:0], ttc_stop};
    ttc_quiet  <= !ttc_rst && stop_delay[7];
  end

  always @(posedge ttc_rst)
    if (!ttc_quiet && !ttc_lost_local && !local_rst) early_ttc_resets++;

  task automatic test_domain_resets();
    int seen [9];
    $display("[control] resets: DOMAIN_RESET pulses");
    for (int d = 0; d < 9; d++) seen[d] = 0;
    fork
      if (!corrupt) reg_write(REG_DOMAIN_RESET, 32'h1FF);
      repeat (4000) begin
        @(posedge local_clk);
        for (int d = 0; d < 7; d++) seen[d] += rx_rst[d];
        seen[7] += core_rst;
        seen[8] += ttc_rst;
      end
    join
    for (int d = 0; d < 9; d++)
      check(seen[d] >= 10 && seen[d] <= 40,
            $sformatf("domain %0d reset for %0d cycles", d, seen[d]));
    check(!core_rst && !ttc_rst && rx_rst == '0, "resets released");
    check(early_ttc_resets == 0, $sformatf("%0d TTC resets before the sender was quiet",
                                           early_ttc_resets));
    check(!ttc_stop, "sender still stopped after the TTC reset");
  endtask

  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    corrupt = $test$plusargs("corrupt");
    if ($value$plusargs("seed=%d", seed)) seed = $urandom(seed);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int e = 0; e < 4; e++) begin
        rx_generated[p][e] = 0;
        rx_counted[p][e] = 0;
      end
    mdio_frames[0] = 0;
    mdio_frames[1] = 0;
    $display("[control] test %s%s", test_name, corrupt ? " with a corrupted input" : "");

    #100000;
    @(posedge local_clk);
    local_pll_unlocked = 0;
    local_cycles(SETTLE + 40);

    test_reset();
    if (test_name == "all" || test_name == "registers")    test_registers();
    if (test_name == "all" || test_name == "errors")       test_errors();
    if (test_name == "all" || test_name == "commit")       test_commit_refused();
    if (test_name == "all" || test_name == "pending")      test_commit_pending();
    if (test_name == "all" || test_name == "reload")       test_core_reset();
    if (test_name == "all" || test_name == "snapshot")     test_snapshot();
    if (test_name == "all" || test_name == "banks")        test_banks();
    if (test_name == "all" || test_name == "forced")       test_forced();
    if (test_name == "all" || test_name == "fullrate")     test_full_rate();
    if (test_name == "all" || test_name == "crossings")    test_crossings();
    if (test_name == "all" || test_name == "mdio")         test_mdio();
    if (test_name == "all" || test_name == "monitor")      test_clock_monitor();
    if (test_name == "all" || test_name == "resets")       test_domain_resets();
    if (test_name == "all" || test_name == "ready")        test_ready_hold();
    if (test_name == "all" || test_name == "cut")          test_cut_copy();

    if (errors == 0) $display("RESULT PASS");
    else             $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("ERROR simulation time-out");
    $display("RESULT FAIL time-out");
    $finish;
  end
endmodule
