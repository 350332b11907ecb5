// Frame FIFO stress testbench
`timescale 1ps / 1ps

module tb_frame_fifo;
  localparam int MAX_ID = 65536;

  // run settings, overridden by plusargs
  int wr_period = 8000;
  int rd_period = 12500;
  int drift_ppm = 3000;
  int frames    = 3000;
  int seed      = 1;
  int corrupt   = 0;

  logic        wr_clk = 0, rd_clk = 0;
  logic        wr_domain_rst = 1, rd_domain_rst = 1;
  logic [47:0] wr_data = '0;
  logic        wr_en = 0, wr_last = 0, commit = 0, abort = 0;
  logic        wr_ready, wr_full, wr_room;
  logic        rd_valid, rd_last;
  logic [47:0] rd_data;
  logic        rd_en = 0;

  l0tp_frame_fifo dut (.*);

  // bookkeeping shared by the processes
  int commit_generation [MAX_ID];
  int frame_length [MAX_ID];
  int generation = 0;
  int errors = 0;
  int last_committed = -1;
  int committed = 0, aborted = 0, dropped = 0, lost_reset = 0, early_ignored = 0;
  int random_state, full_hits = 0;
  int frames_read = 0, words_read = 0, skipped = 0, last_complete = -1;
  int wr_resets = 0, rd_resets = 0, partial_cut = 0;
  bit writer_done = 0, stop_resets = 0, force_read = 0;

  function automatic int random(int range);
    return int'({$random(random_state)} % range);
  endfunction

  function automatic logic [15:0] check_word(int id, int index);
    return 16'(id * 31 + index * 7 + 16'h5A5A);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t %s", $time, text);
  endtask

  // clocks with slow triangular drifts of drift_ppm, in opposite senses
  real wr_offset = 0.0, rd_offset = 0.0, wr_step = 1.0e-7, rd_step = -1.3e-7;

  always begin
    #(int'(wr_period * (1.0 + wr_offset) / 2.0)) wr_clk = 1;
    #(int'(wr_period * (1.0 + wr_offset) / 2.0)) wr_clk = 0;
    wr_offset += wr_step;
    if (wr_offset > drift_ppm * 1.0e-6 || wr_offset < -drift_ppm * 1.0e-6) wr_step = -wr_step;
  end

  always begin
    #(int'(rd_period * (1.0 + rd_offset) / 2.0) + 1) rd_clk = 1;
    #(int'(rd_period * (1.0 + rd_offset) / 2.0)) rd_clk = 0;
    rd_offset += rd_step;
    if (rd_offset > drift_ppm * 1.0e-6 || rd_offset < -drift_ppm * 1.0e-6) rd_step = -rd_step;
  end

  initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("drift_ppm=%d", drift_ppm));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    random_state = seed;
    for (int i = 0; i < MAX_ID; i++) commit_generation[i] = -1;
    $display("fifo: wr %0d ps, rd %0d ps, drift %0d ppm, %0d frames, seed %0d",
             wr_period, rd_period, drift_ppm, frames, seed);
  end

  // writer in wr_clk, behaves like the receive MAC
  task automatic finish_frame(input int id, input bit do_commit);
    bit good;
    int generation_now;
    @(posedge wr_clk);
    #1;
    commit = do_commit;
    abort  = !do_commit;
    @(posedge wr_clk);
    // the outcome is what the FIFO saw on this edge
    good = commit && wr_ready && !wr_domain_rst;
    generation_now = generation;
    #1;
    if (good) begin
      commit_generation[id] = generation_now;
      last_committed = id;
      committed++;
    end
    commit = 0;
    abort = 0;
  endtask

  initial begin : writer
    int id, length, index, rate;
    bit give_up, failed;
    id = 0;
    #1;
    #(20 * wr_period);
    wr_domain_rst = 0;
    rd_domain_rst = 0;
    while (id < frames && id < MAX_ID - 1) begin
      // While wr_ready is low, write and commit a frame that the FIFO must
      // ignore. The flag seen just after an edge is the one the FIFO
      // samples on the next edge.
      if (!wr_ready) begin
        frame_length[id] = 3;
        index = 0;
        while (index < 3) begin
          @(posedge wr_clk);
          #1;
          wr_en = 0;
          commit = 0;
          if (wr_ready) break;
          wr_en   = 1;
          wr_last = index == 2;
          wr_data = {16'(id), 16'(index), check_word(id, index)};
          commit  = index == 2;
          index++;
        end
        @(posedge wr_clk);
        if (commit) early_ignored++;
        #1;
        wr_en = 0;
        wr_last = 0;
        commit = 0;
        abort = 1;
        @(posedge wr_clk);
        #1;
        abort = 0;
        id++;
        continue;
      end

      length  = random(8) == 0 ? 1 + random(300) : 1 + random(40);
      give_up = random(6) == 0;
      rate    = 1 + random(6);
      failed  = 0;
      frame_length[id] = length;
      index = 0;
      while (index < length && !wr_domain_rst) begin
        @(posedge wr_clk);
        #1;
        wr_en = 0;
        wr_last = 0;
        if (!wr_ready) failed = 1;
        if (random(rate) == 0) begin
          wr_en   = !failed;
          wr_data = {16'(id), 16'(index), check_word(id, index)};
          wr_last = index == length - 1;
          index++;
        end
        // sample the flags the FIFO sees on the coming edge
        @(negedge wr_clk);
        if (wr_en && wr_full) full_hits++;
        if (wr_en && (wr_full || !wr_ready)) failed = 1;
      end
      @(posedge wr_clk);
      #1;
      wr_en = 0;
      wr_last = 0;

      if (wr_domain_rst) begin
        // this side was reset and the frame is gone
        lost_reset++;
        id++;
        wait (!wr_domain_rst);
        continue;
      end

      if (give_up) aborted++;
      else if (failed) dropped++;
      finish_frame(id, !(give_up || failed));
      id++;
      repeat (random(8)) @(posedge wr_clk);
    end
    writer_done = 1;
  end

  // reader in rd_clk, checks every word
  initial begin : reader
    int current, expect_index, last_read, busy_left, seen_generation;
    current = -1;
    expect_index = 0;
    last_read = -1;
    busy_left = 0;
    seen_generation = 0;
    forever begin
      @(posedge rd_clk);
      #1;
      // a reset of either side clears the FIFO, so a partly read frame ends
      if (generation != seen_generation) begin
        if (current >= 0) partial_cut++;
        current = -1;
        expect_index = 0;
        seen_generation = generation;
      end
      if (force_read) begin
        rd_en = 1;
      end else if (busy_left > 0) begin
        busy_left--;
        rd_en = 0;
      end else begin
        rd_en = random(4) != 0;
        if (random(8000) == 0) busy_left = 2000 + random(3000);
      end
      @(negedge rd_clk);
      if (rd_en && rd_valid) begin
        int id, index;
        logic [15:0] check;
        id = int'(rd_data[47:32]);
        index = int'(rd_data[31:16]);
        check = rd_data[15:0];
        if (corrupt != 0 && frames_read == 5) check = ~check;
        words_read++;
        if (expect_index == 0) begin
          if (index != 0) fail($sformatf("frame %0d starts at word %0d", id, index));
          if (commit_generation[id] < 0)
            fail($sformatf("frame %0d was never committed", id));
          else if (commit_generation[id] != generation)
            fail($sformatf("frame %0d committed before a reset", id));
          if (id <= last_read) fail($sformatf("frame %0d after %0d", id, last_read));
          for (int k = last_read + 1; k < id; k++)
            if (commit_generation[k] == generation)
              fail($sformatf("frame %0d skipped", k));
            else if (commit_generation[k] >= 0)
              skipped++;
          current = id;
          last_read = id;
        end else if (id != current || index != expect_index) begin
          fail($sformatf("word %0d of frame %0d in place of word %0d of %0d",
                         index, id, expect_index, current));
        end
        if (check != check_word(id, index))
          fail($sformatf("frame %0d word %0d data", id, index));
        if (rd_last != (index == frame_length[id] - 1))
          fail($sformatf("frame %0d word %0d last flag %0b", id, index, rd_last));
        expect_index = index + 1;
        if (rd_last) begin
          frames_read++;
          last_complete = id;
          expect_index = 0;
          current = -1;
        end
      end
    end
  end

  // domain resets at random times, async to both clocks
  initial begin : resets
    int wait_ps, length_ps;
    #(200 * wr_period);
    while (!stop_resets) begin
      wait_ps = 100000000 + random(300000000);
      #(wait_ps);
      if (stop_resets) break;
      length_ps = 1000 + random(200000);
      force_read = 1;
      generation++;
      if (generation % 2 == 1) begin
        wr_resets++;
        wr_domain_rst = 1;
        #(length_ps);
        wr_domain_rst = 0;
      end else begin
        rd_resets++;
        rd_domain_rst = 1;
        #(length_ps);
        rd_domain_rst = 0;
      end
      // read in every cycle just after the release
      #(40 * rd_period);
      force_read = 0;
    end
  end

  // end of run, drain and report
  initial begin : finish
    wait (writer_done);
    stop_resets = 1;
    force_read = 1;
    #(4000 * rd_period + 4000 * wr_period);
    if (last_committed >= 0 && commit_generation[last_committed] == generation &&
        last_complete != last_committed)
      fail($sformatf("last committed frame %0d, last read %0d", last_committed, last_complete));
    if (wr_resets == 0 || rd_resets == 0) fail("a reset kind was not exercised");
    if (aborted == 0 || full_hits == 0 || early_ignored == 0)
      fail("abort, drop or early write was not exercised");
    $display("fifo: committed %0d, aborted %0d, dropped %0d (%0d writes on full), lost in reset %0d, early %0d",
             committed, aborted, dropped, full_hits, lost_reset, early_ignored);
    $display("fifo: read %0d frames, %0d words, %0d lost to resets, %0d cut",
             frames_read, words_read, skipped, partial_cut);
    $display("fifo: resets wr %0d, rd %0d", wr_resets, rd_resets);
    if (errors == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd20_000_000_000);
    $display("RESULT FAIL time-out");
    $finish;
  end
endmodule
