// Late-primitive spy collector

module l0tp_spy_collector
  import l0tp_pkg::*;
#(
  parameter int STAGE_BITS = 5,
  parameter int FIFO_BITS  = 9
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         side_rst,

  // time base and the settings taken at SOB
  input  logic                         phase,
  input  logic [31:0]                  now,
  input  logic [NUM_STREAMS-1:0]       enable,
  input  logic [NUM_STREAMS-1:0][15:0] flush,
  input  logic [15:0]                  interval,

  // late primitives from the insert stages
  input  logic [NUM_STREAMS-1:0]       late,
  input  spy_entry_t [NUM_STREAMS-1:0] late_entry,

  // record builder
  output logic [FIFO_BITS:0]           count,
  output logic [FIFO_BITS:0]           queued,
  output logic                         count_any,
  output logic [3:0]                   count_three,
  output logic [3:0]                   count_eight,
  output logic                         head_due,
  output logic                         interval_met,
  input  logic                         cut,
  input  logic                         take,
  input  logic [3:0]                   take_count,
  input  spy_take_t                    take_kind,
  output logic                         entry_valid,
  output logic [2:0]                   entry_index,
  output logic [79:0]                  entry_bytes,
  input  logic [3:0]                   release_count,

  // scaler events
  output logic [NUM_STREAMS-1:0]       ev_queued,
  output logic [NUM_STREAMS-1:0]       ev_refused,
  output logic [1:0]                   ev_discarded
);

  localparam int STAGE_DEPTH = 1 << STAGE_BITS;
  localparam int FIFO_DEPTH  = 1 << FIFO_BITS;
  localparam int ENTRY_BITS  = $bits(spy_entry_t);
  localparam int FIFO_WIDTH  = 3 + ENTRY_BITS + 32;

  // count ticks with the time base's phase, through SOBs
  logic [31:0] tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) tick <= '0;
    else     tick <= tick + 32'(phase);

`ifndef SYNTHESIS
  // check the registered flags once the first reset has set them
  bit flags_reset;

  initial flags_reset = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst) flags_reset <= 1'b1;
`endif

  // queue or refuse in the cycle of the late count
  logic [NUM_STREAMS-1:0][STAGE_BITS:0] reserved;
  logic [NUM_STREAMS-1:0]               admit, stage_write, room;

  // The stores sit across the die, so a late strobe is decided by one gate
  // of registers, the enable and a flag for a free place.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_admit
    assign admit[s] = enable[s] && room[s];
  end

  assign ev_queued  = late & admit;
  assign ev_refused = late & ~admit;

  // The store holds its late entry for the cycle after the strobe, so the
  // staging FIFO writes it from there with the registered decision.
  always_ff @(posedge clk or posedge rst)
    if (rst) stage_write <= '0;
    else     stage_write <= ev_queued;

  // choose the next stream after the one served last
  logic [NUM_STREAMS-1:0] eligible, old_pending, pending_next;
  logic                   sorting;
  logic [FIFO_BITS:0]     used;
  logic [2:0]             last_served, grant;
  logic                   move;

  always_comb begin
    grant = last_served;
    move  = 1'b0;
    for (int l = 0; l < NUM_STREAMS; l++)
      if (last_served == 3'(l))
        for (int k = NUM_STREAMS; k >= 1; k--)
          if (eligible[(l + k) % NUM_STREAMS]) begin
            grant = 3'((l + k) % NUM_STREAMS);
            move  = !used[FIFO_BITS];
          end
  end

  // staging FIFOs, one per stream, with the places taken by queued entries
  logic [NUM_STREAMS-1:0][STAGE_BITS-1:0] stage_slot;
  logic [STAGE_BITS-1:0]                  move_slot;
  spy_entry_t [NUM_STREAMS-1:0]           stage_head;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stage
    (* ram_style = "distributed" *) spy_entry_t ram [STAGE_DEPTH];
    logic [STAGE_BITS:0] wr, rd, places;
    logic                served, has_room, filled;

    assign served = move && grant == 3'(s);

    // keep the room and ready flags as registers, from the change of the
    // counts that they describe
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        wr       <= '0;
        rd       <= '0;
        places   <= '0;
        has_room <= 1'b1;
        filled   <= 1'b0;
      end else begin
        if (stage_write[s]) wr <= wr + 1'b1;
        if (served)         rd <= rd + 1'b1;
        places <= places + (STAGE_BITS+1)'(ev_queued[s]) - (STAGE_BITS+1)'(served);
        if (ev_queued[s] && !served)      has_room <= places < (STAGE_BITS+1)'(STAGE_DEPTH - 1);
        else if (served && !ev_queued[s]) has_room <= 1'b1;
        filled <= stage_write[s] || (served ? wr != rd + 1'b1 : filled);
      end

    always_ff @(posedge clk)
      if (stage_write[s]) ram[wr[STAGE_BITS-1:0]] <= late_entry[s];

    // Count the entries queued before the builder's cut that are still
    // staged. Until all of them have moved, the round-robin serves only
    // streams that hold one, so that they enter the spy FIFO ahead of every
    // later entry.
    logic [STAGE_BITS:0] old_left;
    logic                pending;

    always_comb
      if (cut)                     pending_next[s] = places != (STAGE_BITS+1)'(served);
      else if (served && pending)  pending_next[s] = old_left != (STAGE_BITS+1)'(1);
      else                         pending_next[s] = pending;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        old_left <= '0;
        pending  <= 1'b0;
      end else begin
        pending <= pending_next[s];
        if (cut)                    old_left <= places - (STAGE_BITS+1)'(served);
        else if (served && pending) old_left <= old_left - 1'b1;
      end

    assign old_pending[s] = pending;

    assign stage_head[s]  = ram[move_slot];
    assign eligible[s]    = filled && (old_pending[s] || !sorting);
    assign stage_slot[s]  = rd[STAGE_BITS-1:0];
    assign reserved[s]    = places;
    assign room[s]        = has_room;

`ifndef SYNTHESIS
    always @(posedge clk)
      if (!rst && flags_reset &&
          (has_room != (places < (STAGE_BITS+1)'(STAGE_DEPTH)) || filled != (wr != rd)))
        $error("spy collector: stream %0d flags room %0d ready %0d for %0d places, %0d to %0d",
               s, has_room, filled, places, rd, wr);

    always @(posedge clk)
      if (!rst && flags_reset && (old_pending[s] != (old_left != 0) || old_left > places))
        $error("spy collector: stream %0d has %0d of %0d places before the cut, flagged %0d",
               s, old_left, places, old_pending[s]);
`endif
  end

  // keep the flag for entries still staged from before the cut
  always_ff @(posedge clk or posedge rst)
    if (rst) sorting <= 1'b0;
    else     sorting <= |pending_next;

  // move one entry a cycle, read in the next cycle and written in the one after
  logic       move_q, write_q;
  logic [2:0] move_stream, write_stream;
  spy_entry_t write_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_served  <= 3'(NUM_STREAMS - 1);
      move_q       <= 1'b0;
      move_stream  <= '0;
      move_slot    <= '0;
      write_q      <= 1'b0;
      write_stream <= '0;
    end else begin
      if (move) begin
        last_served <= grant;
        move_stream <= grant;
        move_slot   <= stage_slot[grant];
      end
      move_q       <= move;
      write_q      <= move_q;
      write_stream <= move_stream;
    end

  always_ff @(posedge clk)
    write_entry <= stage_head[move_stream];

  // spy FIFO in block RAM, each entry with the tick at which it entered
  logic [FIFO_WIDTH-1:0] fifo_ram [FIFO_DEPTH];
  logic [FIFO_WIDTH-1:0] fifo_q;
  logic [FIFO_BITS-1:0]  fifo_wr, fifo_rd, read_address;

  always_ff @(posedge clk)
    if (write_q) fifo_ram[fifo_wr] <= {write_stream, write_entry, tick};

  always_ff @(posedge clk)
    fifo_q <= fifo_ram[read_address];

  // Count the entries held for the builder and the places taken, which
  // include the entries on their way from the staging FIFOs. The take
  // selects between sums formed from registers alone, because it arrives
  // late through the crossing's full flag.
  logic [FIFO_BITS:0] count_kept, count_taken, used_kept, used_taken;

  // Hand the builder the count's tests as registers, each formed from both
  // outcomes of the take.
  function automatic logic [3:0] at_most(logic [FIFO_BITS:0] value, logic [3:0] limit);
    return value >= (FIFO_BITS+1)'(limit) ? limit : value[3:0];
  endfunction

  // Count the entries queued and not yet taken for the builder's cut. The
  // count follows the staging writes, a cycle after the queue decisions,
  // because those come late from the stores, and the writes of the cycle
  // are added on the way out.
  logic [FIFO_BITS:0] backlog, backlog_kept, backlog_taken;
  logic [2:0]         staged_now;

  always_comb begin
    staged_now = '0;
    for (int s = 0; s < NUM_STREAMS; s++) staged_now = staged_now + 3'(stage_write[s]);
  end

  assign backlog_kept  = backlog + (FIFO_BITS+1)'(staged_now);
  assign backlog_taken = backlog + (FIFO_BITS+1)'(staged_now) - (FIFO_BITS+1)'(take_count);
  assign queued        = backlog_kept;

  always_ff @(posedge clk or posedge rst)
    if (rst) backlog <= '0;
    else     backlog <= take ? backlog_taken : backlog_kept;

  assign count_kept  = count + (FIFO_BITS+1)'(write_q);
  assign count_taken = count - (FIFO_BITS+1)'(take_count) + (FIFO_BITS+1)'(write_q);
  assign used_kept   = used + (FIFO_BITS+1)'(move);
  assign used_taken  = used - (FIFO_BITS+1)'(take_count) + (FIFO_BITS+1)'(move);

  // fetch the taken entries for the builder, then the new head
  logic [3:0]  fetch_left;
  logic [2:0]  fetch_index;
  logic        fetch_head, read_head;
  logic        head_valid;
  logic [2:0]  head_stream;
  logic [31:0] head_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count        <= '0;
      count_any    <= 1'b0;
      count_three  <= '0;
      count_eight  <= '0;
      used         <= '0;
      fifo_wr      <= '0;
      fifo_rd      <= '0;
      read_address <= '0;
      fetch_left   <= '0;
      fetch_index  <= '0;
      fetch_head   <= 1'b0;
      read_head    <= 1'b0;
      entry_valid  <= 1'b0;
      entry_index  <= '0;
      head_valid   <= 1'b0;
      head_stream  <= '0;
      head_start   <= '0;
    end else begin
      count       <= take ? count_taken : count_kept;
      count_any   <= take ? count_taken != 0 : count_kept != 0;
      count_three <= take ? at_most(count_taken, 4'd3) : at_most(count_kept, 4'd3);
      count_eight <= take ? at_most(count_taken, 4'd8) : at_most(count_kept, 4'd8);
      used  <= take ? used_taken : used_kept;
      if (write_q) fifo_wr <= fifo_wr + 1'b1;
      if (take) fifo_rd <= fifo_rd + FIFO_BITS'(take_count);

      // read one entry a cycle from a registered address, and mark the RAM
      // output that it gives in the next cycle
      entry_valid <= fetch_left != 0;
      entry_index <= fetch_index;
      read_head   <= fetch_left == 0 && fetch_head;
      if (fetch_left != 0) fetch_index <= fetch_index + 1'b1;
      if (take) begin
        read_address <= fifo_rd;
        fetch_left   <= take_count;
        fetch_index  <= '0;
        fetch_head   <= count != (FIFO_BITS+1)'(take_count);
      end else if (fetch_left != 0) begin
        read_address <= read_address + 1'b1;
        fetch_left   <= fetch_left - 1'b1;
      end else if (fetch_head) begin
        fetch_head <= 1'b0;
      end

      // Follow the head: a write into an empty FIFO becomes the head at
      // once, and after a take the entry behind the taken ones is read.
      if (take) begin
        head_valid  <= write_q && count == (FIFO_BITS+1)'(take_count);
        head_stream <= write_stream;
        head_start  <= tick;
      end else if (read_head) begin
        head_valid  <= 1'b1;
        head_stream <= fifo_q[FIFO_WIDTH-1 -: 3];
        head_start  <= fifo_q[31:0];
      end else if (write_q && count == 0) begin
        head_valid  <= 1'b1;
        head_stream <= write_stream;
        head_start  <= tick;
      end
    end

  // Compare the head's wait with its flush time over two registered steps,
  // a subtraction and a comparison.
  logic        age_valid;
  logic [2:0]  age_stream;
  logic [16:0] age;
  logic [31:0] waited;

  assign waited = tick - head_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      age_valid  <= 1'b0;
      age_stream <= '0;
      age        <= '0;
      head_due   <= 1'b0;
    end else begin
      age_valid  <= head_valid;
      age_stream <= head_stream;
      age        <= |waited[31:16] ? 17'h10000 : {1'b0, waited[15:0]};
      head_due   <= age_valid && age >= {1'b0, flush[age_stream]};
    end

  // Count ticks since the builder started a spy record, saturating. Both
  // outcomes of the comparison are formed before the take chooses one.
  logic [15:0] elapsed, elapsed_kept;
  logic        restart;

  assign restart      = take && take_kind != SPY_TAKE_TRIGGER;
  assign elapsed_kept = &elapsed ? elapsed : elapsed + 16'(phase);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      elapsed      <= '1;
      interval_met <= 1'b1;
    end else begin
      elapsed      <= restart ? 16'(phase) : elapsed_kept;
      interval_met <= restart ? interval <= 16'(phase) : elapsed_kept >= interval;
    end

  // hand the fetched entries over in the byte order of the record
  assign entry_bytes = {5'd0, fifo_q[FIFO_WIDTH-1 -: 3], fifo_q[31 + ENTRY_BITS:32]};

  // Keep the number of entries held, from the count of a queued one to the
  // commit of its record, through a core reset. The reset stops every
  // change at once, so the number is taken after the reset has passed a
  // synchronizer and then added to the discard count, three a cycle.
  logic                   reset_seen, reset_last, reset_edge;
  logic [NUM_STREAMS-1:0] queued_seen;
  logic [3:0]             released_seen;
  logic [10:0]            held_in, held_out, held, held_less, discard_left;
  logic [2:0]             queued_now;
  logic                   discard_more;
  logic [1:0]             discard_step;

  l0tp_sync #(.RESET_VALUE(1'b1)) u_reset_seen (
    .clk(clk), .rst(side_rst), .d(rst), .q(reset_seen));

  // The events are registered before they are counted, and the count of
  // held entries once more, so that it is three cycles late. The core reset
  // has stopped every event by then, and the synchronizer takes two cycles
  // of the reset itself, so the count taken at its edge is complete.
  always_comb begin
    queued_now = '0;
    for (int s = 0; s < NUM_STREAMS; s++) queued_now = queued_now + 3'(queued_seen[s]);
  end

  assign reset_edge   = reset_seen && !reset_last;
  assign discard_more = discard_left > 11'd3;
  assign discard_step = discard_more ? 2'd3 : discard_left[1:0];

  always_ff @(posedge clk or posedge side_rst)
    if (side_rst) begin
      reset_last    <= 1'b1;
      queued_seen   <= '0;
      released_seen <= '0;
      held_in       <= '0;
      held_out      <= '0;
      held          <= '0;
      held_less     <= '0;
      discard_left  <= '0;
      ev_discarded  <= '0;
    end else begin
      reset_last    <= reset_seen;
      queued_seen   <= ev_queued;
      released_seen <= release_count;
      held          <= held_in - held_out;
      held_less     <= held_in - held_out - 11'd3;
      ev_discarded  <= discard_step;
      if (reset_edge) begin
        held_in      <= 11'(queued_now);
        held_out     <= 11'(released_seen);
        discard_left <= discard_more ? discard_left + held_less : held;
      end else begin
        held_in      <= held_in + 11'(queued_now);
        held_out     <= held_out + 11'(released_seen);
        discard_left <= discard_more ? discard_left - 11'd3 : 11'd0;
      end
    end

`ifndef SYNTHESIS
  // check the counts against the places they describe
  int   taken_open;
  logic [10:0] held_now;

  assign held_now = held_in - held_out + 11'($countones(queued_seen)) - 11'(released_seen);

  initial taken_open = 0;

  always @(posedge clk or posedge rst)
    if (rst) taken_open <= 0;
    else     taken_open <= taken_open + (take ? int'(take_count) : 0) - int'(release_count);

  always @(posedge clk)
    if (!rst && !side_rst) begin
      int staged;
      staged = 0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        staged += int'(reserved[s]);
        if (reserved[s] > (STAGE_BITS+1)'(STAGE_DEPTH))
          $error("spy collector: stream %0d holds %0d places", s, reserved[s]);
      end
      if (take && (take_count == 0 || (FIFO_BITS+1)'(take_count) > count))
        $error("spy collector: take of %0d entries from %0d", take_count, count);
      if (used > (FIFO_BITS+1)'(FIFO_DEPTH) || count > used)
        $error("spy collector: %0d entries held in %0d places", count, used);
      if (int'(queued) != staged + int'(used))
        $error("spy collector: %0d entries queued, staged %0d, in the FIFO %0d", queued, staged,
               used);
      if (cut && sorting)
        $error("spy collector: cut while entries from the last cut are staged");
      if (sorting != |old_pending)
        $error("spy collector: sorting flag %0d for staged entries %b", sorting, old_pending);
      if (!reset_seen && int'(held_now) != staged + int'(used) + taken_open)
        $error("spy collector: held %0d, staged %0d, in the FIFO %0d, taken %0d",
               held_now, staged, used, taken_open);
      if (flags_reset && (count_any != (count != 0) || count_three != at_most(count, 4'd3) ||
                          count_eight != at_most(count, 4'd8)))
        $error("spy collector: count %0d flagged %0d, %0d, %0d", count, count_any,
               count_three, count_eight);
    end

  // check that nothing was still on its way into the held count when the
  // reset took it
  always @(posedge clk)
    if (!side_rst && reset_edge &&
        (queued_seen != 0 || released_seen != 0 || held != held_in - held_out ||
         held_less != held - 11'd3))
      $error("spy collector: held count moving at the reset, %0d in, %0d out", queued_seen,
             released_seen);

`ifdef L0TP_TRACE
  // report every decision and take in its own cycle
  always @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++)
      if (late[s])
        $display("SPY %0h %0h %0h %0h %0h %s %0h %0h", s, late_entry[s].t, late_entry[s].fine,
                 late_entry[s].id, late_entry[s].lateness, admit[s] ? "Q" : "R", now, phase);
    if (take)
      $display("SPYTAKE %0h %0h %s %0h", now, phase,
               take_kind == SPY_TAKE_TRIGGER ? "T" : take_kind == SPY_TAKE_RECORD ? "S" : "E",
               take_count);
  end

  // Report the discarded entries on the reset's own edge, as the store does.
  // A base reset clears the count instead, so it prints nothing.
  logic trace_in_reset, trace_side_seen;

  initial begin
    trace_in_reset  = 1'b0;
    trace_side_seen = 1'b0;
  end

  always @(posedge clk)
    if (!side_rst) trace_side_seen <= 1'b1;

  always @(posedge clk or posedge rst)
    if (rst) begin
      if (!trace_in_reset && trace_side_seen && !side_rst)
        $display("SPYDISC %0h", held_now);
      trace_in_reset <= 1'b1;
    end else begin
      trace_in_reset <= 1'b0;
    end
`endif
`endif

endmodule
