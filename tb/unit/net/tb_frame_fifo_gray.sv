// Frame FIFO gray counter testbench
`timescale 1ps / 1ps

module tb_frame_fifo_gray;
  localparam int BITS = 10;

  int wr_period = 8000;
  int rd_period = 12500;
  int drift_ppm = 3000;
  int frames    = 1500;
  int seed      = 1;

  logic        wr_clk = 0, rd_clk = 0;
  logic        wr_domain_rst = 1, rd_domain_rst = 1;
  logic [47:0] wr_data = '0;
  logic        wr_en = 0, wr_last = 0, commit = 0, abort = 0;
  logic        wr_ready, wr_full, wr_room;
  logic        rd_valid, rd_last;
  logic [47:0] rd_data;
  logic        rd_en = 0;

  l0tp_frame_fifo dut (.*);

  int errors = 0, random_state;
  int frame_steps = 0, freed_steps = 0, frame_wraps = 0, freed_wraps = 0;
  int committed = 0, aborted = 0, words_read = 0, frames_read = 0;
  bit writer_done = 0;
  logic [47:0] expected [$];
  logic [47:0] open_frame [$];

  function automatic int random(int range);
    return int'({$random(random_state)} % range);
  endfunction

  function automatic logic [BITS-1:0] from_gray(logic [BITS-1:0] value);
    logic [BITS-1:0] result;
    result[BITS-1] = value[BITS-1];
    for (int i = BITS - 2; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t %s", $time, text);
  endtask

  // A receiving flip-flop that samples while the counter changes can take
  // any mix of the old and new bits. Every mix must decode to the old or the
  // new count, or the reader sees data that was never committed.
  task automatic check_step(input string name, input logic [BITS-1:0] old_gray,
                            input logic [BITS-1:0] new_gray);
    logic [BITS-1:0] changed, mix;
    logic [BITS-1:0] old_count, new_count, seen;
    int bits;
    changed   = old_gray ^ new_gray;
    old_count = from_gray(old_gray);
    new_count = from_gray(new_gray);
    bits      = $countones(changed);
    if (bits != 1)
      fail($sformatf("%s changed %0d bits, %h to %h", name, bits, old_gray, new_gray));
    if (new_count != old_count + 1'b1)
      fail($sformatf("%s stepped from %0d to %0d", name, old_count, new_count));
    for (int subset = 0; subset < (1 << bits) && bits <= 12; subset++) begin
      int k;
      mix = old_gray;
      k   = 0;
      for (int i = 0; i < BITS; i++)
        if (changed[i]) begin
          if (subset[k]) mix[i] = new_gray[i];
          k++;
        end
      seen = from_gray(mix);
      if (seen != old_count && seen != new_count) begin
        fail($sformatf("%s sampled between %h and %h decodes to %0d, beyond %0d",
                       name, old_gray, new_gray, seen, new_count));
        break;
      end
    end
  endtask

  // drifting clocks in opposite senses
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

  // watch both crossing counters in their own clock
  logic [BITS-1:0] frames_last = '0, freed_last = '0;

  // The runner names the register that carries commits to the reader.
  always @(posedge wr_clk) begin
    #1;
    if (dut.wr_rst !== 1'b0) frames_last = '0;
    else if (dut.`COMMIT_GRAY !== frames_last) begin
      check_step("commit pointer", frames_last, dut.`COMMIT_GRAY);
      frame_steps++;
      if (dut.`COMMIT_GRAY == '0) frame_wraps++;
      frames_last = dut.`COMMIT_GRAY;
    end
  end

  always @(posedge rd_clk) begin
    #1;
    if (dut.rd_rst !== 1'b0) freed_last = '0;
    else if (dut.freed_gray !== freed_last) begin
      check_step("read pointer", freed_last, dut.freed_gray);
      freed_steps++;
      if (dut.freed_gray == '0) freed_wraps++;
      freed_last = dut.freed_gray;
    end
  end

  // write frames of 1 to 60 words, some aborted, some committed with the last word
  initial begin : writer
    int length, index;
    bit drop, with_last;
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    $display("gray: wr %0d ps, rd %0d ps, drift %0d ppm, %0d frames, seed %0d",
             wr_period, rd_period, drift_ppm, frames, seed);
    #(20 * wr_period);
    wr_domain_rst = 0;
    rd_domain_rst = 0;
    wait (wr_ready);

    for (int id = 0; id < frames; id++) begin
      length    = 1 + random(60);
      drop      = random(10) == 0;
      with_last = random(2) == 0;
      open_frame.delete();
      index = 0;
      while (index < length) begin
        @(negedge wr_clk);
        wr_en   = 0;
        wr_last = 0;
        commit  = 0;
        if (!wr_full && random(4) != 0) begin
          wr_en   = 1;
          wr_data = {16'(id), 16'(index), 16'(id * 7 + index)};
          wr_last = index == length - 1;
          commit  = wr_last && with_last && !drop;
          open_frame.push_back(wr_data);
          index++;
        end
      end
      @(negedge wr_clk);
      wr_en   = 0;
      wr_last = 0;
      commit  = 0;
      if (drop) begin
        abort = 1;
        aborted++;
      end else begin
        commit = !with_last;
        foreach (open_frame[i]) expected.push_back(open_frame[i]);
        committed++;
      end
      @(negedge wr_clk);
      commit = 0;
      abort  = 0;
      repeat (random(6)) @(negedge wr_clk);
    end
    writer_done = 1;
  end

  // read at random, every word in order of commit
  always @(posedge rd_clk)
    if (rd_en && rd_valid) begin
      if (expected.size() == 0)
        fail($sformatf("word %h read with nothing committed", rd_data));
      else begin
        if (rd_data !== expected[0])
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        void'(expected.pop_front());
      end
      words_read++;
      if (rd_last) frames_read++;
    end

  always @(negedge rd_clk)
    rd_en = random(10) < 7;

  // end of run
  initial begin
    wait (writer_done);
    repeat (4000) @(posedge rd_clk);
    if (expected.size() != 0) fail($sformatf("%0d committed words never read", expected.size()));
    if (frames_read != committed) fail($sformatf("%0d frames read, %0d committed", frames_read, committed));
    if (frame_wraps == 0 || freed_wraps < 10)
      fail($sformatf("counters wrapped %0d and %0d times", frame_wraps, freed_wraps));
    $display("gray: %0d frames committed, %0d aborted, %0d words read", committed, aborted, words_read);
    $display("gray: %0d commit pointer steps (%0d wraps), %0d read pointer steps (%0d wraps)",
             frame_steps, frame_wraps, freed_steps, freed_wraps);
    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    repeat (2000) #1_000_000;
    fail("watchdog");
    $display("RESULT FAIL");
    $finish;
  end
endmodule
