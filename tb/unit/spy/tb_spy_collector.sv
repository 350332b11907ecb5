// Spy collector unit testbench

module tb_spy_collector;
  import l0tp_pkg::*;

  localparam int STAGE_DEPTH = 32;
  localparam int FIFO_DEPTH  = 512;

  string plant;
  int    errors = 0;
  int    checks = 0;

  // report a failed check, printing the first few in full
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%0t CHECK FAILED: %s", $time, message);
    end
  endtask

  task automatic step(input string message);
    $display("%0t spy collector: %s", $time, message);
  endtask

  // clock, resets and the time base's phase

  logic clk = 1'b0;
  always #6250 clk = ~clk;

  logic rst = 1'b1, side_rst = 1'b1;
  logic phase = 1'b0;
  logic [31:0] now = '0;

  always @(posedge clk) begin
    phase <= !phase;
    if (phase) now <= now + 1'b1;
  end

  // DUT

  logic [NUM_STREAMS-1:0]       enable = '0;
  logic [NUM_STREAMS-1:0][15:0] flush = '0;
  logic [15:0]                  interval = '0;
  logic [NUM_STREAMS-1:0]       late = '0;
  spy_entry_t [NUM_STREAMS-1:0] late_entry = '0;
  logic [9:0]                   count, queued;
  logic                         cut = 1'b0;
  logic                         count_any;
  logic [3:0]                   count_three, count_eight;
  logic                         head_due, interval_met;
  logic                         take = 1'b0;
  logic [3:0]                   take_count = '0;
  spy_take_t                    take_kind = SPY_TAKE_TRIGGER;
  logic                         entry_valid;
  logic [2:0]                   entry_index;
  logic [79:0]                  entry_bytes;
  logic [3:0]                   release_count = '0;
  logic [NUM_STREAMS-1:0]       ev_queued, ev_refused;
  logic [1:0]                   ev_discarded;

  l0tp_spy_collector dut (.*);

  // reference model, stepped on every clock edge with the inputs of the
  // cycle that ends

  typedef struct packed {
    logic [2:0]  stream;
    spy_entry_t  entry;
    logic [31:0] start;
  } fifo_entry_t;

  spy_entry_t  stage [NUM_STREAMS][STAGE_DEPTH];
  int          stage_head [NUM_STREAMS], stage_size [NUM_STREAMS], reserved [NUM_STREAMS];
  int          old_left [NUM_STREAMS];
  int          arriving_stream [NUM_STREAMS];
  spy_entry_t  arriving_entry [NUM_STREAMS];
  bit          arriving [NUM_STREAMS];
  fifo_entry_t fifo [FIFO_DEPTH];
  int          fifo_head, fifo_size, used, last_served;
  bit          moving [2];
  int          moving_stream [2];
  spy_entry_t  moving_entry [2];
  logic [31:0] tick;
  int          elapsed;
  logic [15:0] interval_before;
  fifo_entry_t fetched [8];
  int          fetch_due [8];
  int          fetch_total, fetch_seen;
  bit          head_known [3];
  logic [31:0] head_wait [3];
  logic [2:0]  head_stream [3];
  int          quiet_after_take;
  int          model_held, discarded, moves;
  int          queued_total, refused_total, due_seen, not_met_seen, fetched_seen;

  task automatic model_reset();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stage_head[s] = 0;
      stage_size[s] = 0;
      reserved[s]   = 0;
      old_left[s]   = 0;
      arriving[s]   = 0;
    end
    fifo_head        = 0;
    fifo_size        = 0;
    used             = 0;
    last_served      = NUM_STREAMS - 1;
    moving           = '{0, 0};
    tick             = '0;
    elapsed          = 65535;
    fetch_total      = 0;
    fetch_seen       = 0;
    head_known       = '{0, 0, 0};
    quiet_after_take = 0;
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      model_reset();
    end else begin
      bit         admit, decision_planted;
      int         grant;
      bit         move;
      fifo_entry_t written;
      bit         write_now, sorting;
      int         held_before [NUM_STREAMS];
      int         queued_model;

      // check the outputs of this cycle against the model
      check(int'(count) == fifo_size, $sformatf("count %0d, model %0d", count, fifo_size));
      queued_model = used;
      for (int s = 0; s < NUM_STREAMS; s++) queued_model += reserved[s];
      check(int'(queued) == queued_model, $sformatf("queued %0d, model %0d", queued, queued_model));
      if (entry_valid) begin
        int k;
        k = int'(entry_index);
        check(k < fetch_total && fetch_due[k] == cycle,
              $sformatf("entry %0d of %0d fetched in cycle %0d, due in %0d", k, fetch_total, cycle,
                        fetch_due[k]));
        check(entry_bytes == {5'd0, fetched[k].stream, fetched[k].entry},
              $sformatf("entry %0d is %h, model %h", k, entry_bytes,
                        {5'd0, fetched[k].stream, fetched[k].entry}));
        fetch_seen++;
        fetched_seen++;
      end
      check(entry_valid || fetch_seen == fetch_total || fetch_due[fetch_seen] > cycle,
            $sformatf("entry %0d of %0d missing in cycle %0d", fetch_seen, fetch_total, cycle));
      check(interval_met == (elapsed >= int'(interval_before)),
            $sformatf("interval met %0d after %0d ticks, interval %0d", interval_met, elapsed,
                      interval_before));
      if (quiet_after_take > 12 && head_due) due_seen++;
      if (!interval_met) not_met_seen++;
      if (quiet_after_take > 12)
        check(head_due == (head_known[2] && head_wait[2] >= 32'(flush[head_stream[2]])),
              $sformatf("head due %0d, model %0d after %0d ticks", head_due,
                        head_known[2] && head_wait[2] >= 32'(flush[head_stream[2]]), head_wait[2]));

      // the head as it is in this cycle, seen two cycles later
      head_known[2]  = head_known[1];
      head_wait[2]   = head_wait[1];
      head_stream[2] = head_stream[1];
      head_known[1]  = fifo_size != 0;
      head_wait[1]   = tick - fifo[fifo_head].start;
      head_stream[1] = fifo[fifo_head].stream;
      interval_before = interval;

      // queue or refuse; a planted fault admits one entry too many
      decision_planted = 0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        admit = enable[s] && reserved[s] < STAGE_DEPTH;
        if (plant == "decision" && !decision_planted && late[s] && enable[s] && reserved[s] == STAGE_DEPTH) begin
          admit            = 1;
          decision_planted = 1;
        end
        check(ev_queued[s] == (late[s] && admit) && ev_refused[s] == (late[s] && !admit),
              $sformatf("stream %0d: queued %0d refused %0d, model admits %0d with %0d places", s,
                        ev_queued[s], ev_refused[s], admit, reserved[s]));
        if (late[s] && admit) queued_total++;
        if (late[s] && !admit) refused_total++;
      end

      // the spy FIFO write of this cycle, from the move two cycles ago
      write_now = moving[1];
      written   = '{stream: 3'(moving_stream[1]), entry: moving_entry[1], start: tick};
      check(dut.write_q == write_now, $sformatf("FIFO write %0d, model %0d", dut.write_q, write_now));
      if (write_now && dut.write_q)
        check(dut.write_stream == written.stream && dut.write_entry == written.entry,
              $sformatf("FIFO write of stream %0d, model stream %0d", dut.write_stream, written.stream));

      // Choose a stream that holds an entry written before this cycle, and
      // while entries from before the last cut are staged, one of those.
      sorting = 0;
      for (int s = 0; s < NUM_STREAMS; s++) if (old_left[s] != 0) sorting = 1;
      check(!(cut && sorting), "cut while entries of the last cut are staged");
      grant = -1;
      for (int k = 1; k <= NUM_STREAMS && grant < 0; k++) begin
        int s;
        s = (last_served + k + (plant == "order" ? 1 : 0)) % NUM_STREAMS;
        if (stage_size[s] != 0 && (!sorting || old_left[s] != 0 || plant == "cut")) grant = s;
      end
      move = grant >= 0 && used < (plant == "full" ? FIFO_DEPTH - 1 : FIFO_DEPTH);
      for (int s = 0; s < NUM_STREAMS; s++) held_before[s] = reserved[s];

      // take entries for the builder, which come back from the third cycle on
      if (take) begin
        check(int'(take_count) <= fifo_size, "take of more than the FIFO holds");
        for (int k = 0; k < int'(take_count); k++) begin
          fetched[k]   = fifo[(fifo_head + k) % FIFO_DEPTH];
          fetch_due[k] = cycle + 2 + k;
        end
        fetch_total      = int'(take_count);
        fetch_seen       = 0;
        fifo_head        = (fifo_head + int'(take_count)) % FIFO_DEPTH;
        fifo_size       -= int'(take_count);
        used            -= int'(take_count);
        quiet_after_take = 0;
        if (take_kind != SPY_TAKE_TRIGGER) elapsed = 0;
      end else begin
        quiet_after_take++;
      end

      // update the FIFO and the staging FIFOs at the end of the cycle
      if (write_now) begin
        fifo[(fifo_head + fifo_size) % FIFO_DEPTH] = written;
        fifo_size++;
      end
      moving[1]        = moving[0];
      moving_stream[1] = moving_stream[0];
      moving_entry[1]  = moving_entry[0];
      moving[0]        = move;
      if (move) begin
        moving_stream[0] = grant;
        moving_entry[0]  = stage[grant][stage_head[grant]];
        stage_head[grant] = (stage_head[grant] + 1) % STAGE_DEPTH;
        stage_size[grant]--;
        reserved[grant]--;
        last_served = grant;
        used++;
        moves++;
      end
      for (int s = 0; s < NUM_STREAMS; s++)
        if (cut)
          old_left[s] = held_before[s] - ((move && grant == s) ? 1 : 0);
        else if (move && grant == s && old_left[s] != 0)
          old_left[s]--;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (arriving[s]) begin
          stage[s][(stage_head[s] + stage_size[s]) % STAGE_DEPTH] = arriving_entry[s];
          stage_size[s]++;
        end
        arriving[s] = ev_queued[s];
        if (ev_queued[s]) begin
          arriving_entry[s] = late_entry[s];
          reserved[s]++;
        end
      end
      if (phase) tick++;
      if (elapsed < 65535 && phase) elapsed++;
    end

    // follow the count of held entries through the reset
    if (!side_rst) begin
      model_held += (rst ? 0 : $countones(ev_queued)) - int'(release_count);
      discarded  += int'(ev_discarded);
      check(ev_discarded <= 2'd3, "more than three discarded in a cycle");
    end
  end

  // drive late primitives as the stores do: a strobe at most every second
  // cycle, the entry held for the cycle after it

  int rate [NUM_STREAMS];
  int late_cycle = 0;

  // Number every entry by the cycle of its strobe, so that the order around
  // a cut can be checked on the FIFO writes.
  always @(posedge clk) begin
    late_cycle++;
    late <= '0;
    if (!rst && !phase)
      for (int s = 0; s < NUM_STREAMS; s++)
        if ($urandom_range(99, 0) < rate[s]) begin
          spy_entry_t e;
          e.fine     = 8'($urandom);
          e.id       = 16'($urandom);
          e.t        = 32'(late_cycle);
          e.lateness = 16'($urandom);
          late[s]       <= 1'b1;
          late_entry[s] <= e;
        end
  end

  // act as the record builder: take up to a number of entries at random,
  // release them when the record is written 25 cycles later

  int take_chance = 0, take_most = 8;

  task automatic builder_cycle();
    @(posedge clk);
    take          <= 1'b0;
    release_count <= '0;
  endtask

  initial forever begin
    int n, held_back;
    @(posedge clk);
    if (!rst && count != 0 && $urandom_range(999, 0) < take_chance) begin
      n = int'(count) < take_most ? int'(count) : take_most;
      take       <= 1'b1;
      take_count <= 4'(n);
      take_kind  <= spy_take_t'($urandom_range(2, 0));
      @(posedge clk);
      take <= 1'b0;
      held_back = 0;
      repeat (25) begin
        @(posedge clk);
        if (rst) held_back = 1;
      end
      if (!held_back && !rst) begin
        release_count <= 4'(n);
        @(posedge clk);
        release_count <= '0;
      end
    end
  end

  // check on the FIFO writes that no entry queued before the last cut
  // follows one queued after it
  int cut_at = -1, old_written = 0, new_written = 0;

  always @(posedge clk)
    if (!rst && cut_at >= 0 && dut.write_q) begin
      if (int'(dut.write_entry.t) < cut_at) begin
        check(new_written == 0, $sformatf("entry of cycle %0d written after %0d later ones",
                                          dut.write_entry.t, new_written));
        old_written++;
      end else begin
        new_written++;
      end
    end

  task automatic run_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic set_rates(input int r0, input int r1, input int r2, input int r3, input int r4);
    rate = '{r0, r1, r2, r3, r4};
  endtask

  // check the count of held entries against the model
  task automatic check_held();
    check(int'(dut.held) == model_held, $sformatf("held %0d, model %0d", dut.held, model_held));
  endtask

  initial begin
    int held_at_reset, discarded_before, refused_before;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    $display("spy collector test, plant '%s'", plant);
    model_held = 0;
    discarded  = 0;
    moves      = 0;
    queued_total  = 0;
    refused_total = 0;
    due_seen      = 0;
    not_met_seen  = 0;
    fetched_seen  = 0;
    set_rates(0, 0, 0, 0, 0);
    model_reset();
    repeat (4) @(posedge clk);
    @(negedge clk) begin
      rst      = 1'b0;
      side_rst = 1'b0;
    end

    step("queue or refuse by the enable, with the builder taking entries");
    enable   = 5'b10110;
    flush    = '{16'd20, 16'd5, 16'd0, 16'd40, 16'd10};
    interval = 16'd30;
    set_rates(60, 30, 90, 50, 80);
    take_chance = 40;
    run_cycles(4000);
    check_held();

    step("every stream at every tick: the round-robin shares the moves");
    enable = '1;
    set_rates(100, 100, 100, 100, 100);
    take_chance = 0;
    run_cycles(300);
    check(moves > 0, "no move");

    step("a full spy FIFO stops the round-robin, and the staging FIFOs refuse");
    refused_before = refused_total;
    run_cycles(2000);
    check(dut.used == 10'(FIFO_DEPTH) && count == 10'(FIFO_DEPTH),
          $sformatf("spy FIFO holds %0d of %0d places", count, dut.used));
    for (int s = 0; s < NUM_STREAMS; s++)
      check(dut.reserved[s] == 6'(STAGE_DEPTH), $sformatf("stream %0d holds %0d places", s, dut.reserved[s]));
    check(refused_total > refused_before, "no refusal with every FIFO full");
    check_held();

    step("a cut moves the staged entries ahead of later ones, and takes open the spy FIFO");
    begin
      int queued_at_cut, count_at_cut;

      // fill the spy FIFO and the staging FIFO of stream 0 alone
      enable      = 5'b00001;
      take_chance = 200;
      run_cycles(1500);
      take_chance = 0;
      run_cycles(1500);
      check(dut.reserved[0] == 6'(STAGE_DEPTH) && dut.reserved[1] == 0,
            $sformatf("streams 0 and 1 hold %0d and %0d places", dut.reserved[0], dut.reserved[1]));

      // cut, then let every stream compete with stream 0's staged entries
      @(negedge clk) begin
        cut           = 1'b1;
        cut_at        = late_cycle;
        queued_at_cut = int'(queued);
        count_at_cut  = int'(count);
      end
      @(negedge clk) cut = 1'b0;
      enable      = '1;
      take_chance = 200;
      run_cycles(3000);
      check(old_written == queued_at_cut - count_at_cut && new_written > 0,
            $sformatf("%0d staged entries of %0d written before %0d later ones", old_written,
                      queued_at_cut - count_at_cut, new_written));
      cut_at = -1;
    end
    check_held();

    step("a core reset discards the entries held, three a cycle");
    take_chance = 0;
    set_rates(100, 100, 100, 100, 100);
    run_cycles(1000);
    set_rates(0, 0, 0, 0, 0);
    run_cycles(4);
    held_at_reset    = int'(dut.held);
    discarded_before = discarded;
    check(held_at_reset > 600, $sformatf("%0d held before the reset", held_at_reset));
    @(negedge clk) rst = 1'b1;
    run_cycles(8);
    check(int'(dut.held) == held_at_reset || int'(dut.held) == 0, "held count moved in the reset");
    @(negedge clk) rst = 1'b0;
    run_cycles((held_at_reset + 2) / 3 + 10);
    check(discarded - discarded_before == held_at_reset,
          $sformatf("%0d discarded, %0d held", discarded - discarded_before, held_at_reset));
    model_held -= held_at_reset;
    check_held();

    step("after the reset");
    set_rates(50, 50, 50, 50, 50);
    take_chance = 60;
    run_cycles(3000);
    set_rates(0, 0, 0, 0, 0);
    take_chance = 500;
    run_cycles(3000);
    check_held();
    check(count == 0, $sformatf("%0d entries left", count));

    check(due_seen > 0 && not_met_seen > 0 && fetched_seen > 1000,
          $sformatf("head due in %0d cycles, interval not met in %0d, %0d entries fetched", due_seen,
                    not_met_seen, fetched_seen));
    $display("%0d checks, %0d errors, %0d queued, %0d refused, %0d moves, %0d fetched", checks, errors,
             queued_total, refused_total, moves, fetched_seen);
    $display("head due in %0d cycles, interval not met in %0d", due_seen, not_met_seen);
    if (errors == 0 && checks > 0) $display("RESULT PASS");
    else                           $display("RESULT FAIL");
    $finish;
  end

endmodule
