// Trigger queue, outcomes and record builder

module l0tp_trigger_queue
  import l0tp_pkg::*;
#(
  parameter int DEPTH_BITS = 9,
  parameter int TTC_IN_FLIGHT = 3,
  parameter int TAG_BITS = 12
) (
  input  logic                 clk,
  input  logic                 rst,

  // triggers and variant number from the core
  input  logic [7:0]           variant_id,
  input  trigger_t             trigger,
  input  logic                 trigger_valid,

  // TTC state at the core
  input  logic                 choke,
  input  logic                 error,
  input  logic                 ttc_lost,
  output logic                 flush,
  output logic                 ready_for_sob,

  // time base
  input  logic                 burst_start,
  input  logic [15:0]          burst_number,
  input  logic                 eob_swept,
  input  logic                 sob_without_eob,

  // trigger FIFO, write side
  input  logic                 ttc_ready,
  input  logic                 ttc_full,
  output logic                 ttc_push,
  output logic [TAG_BITS+47:0] ttc_entry,

  // outcome FIFO, read side
  input  logic                 outcome_ready,
  input  logic                 outcome_empty,
  input  logic [TAG_BITS+2:0]  outcome_data,
  output logic                 outcome_pop,

  // record crossing, write side
  input  logic                 record_ready,
  input  logic                 record_full,
  output logic                 record_write,
  output logic [4:0]           record_index,
  output logic [31:0]          record_word,
  output logic                 record_commit,
  output logic                 record_marker,
  output logic                 record_first,

  // spy FIFO
  input  logic [9:0]           spy_queued,
  input  logic                 spy_any,
  input  logic [3:0]           spy_three,
  input  logic [3:0]           spy_eight,
  input  logic                 spy_due,
  input  logic                 spy_interval_met,
  output logic                 spy_cut,
  output logic                 spy_take,
  output logic [3:0]           spy_take_count,
  output spy_take_t            spy_take_kind,
  input  logic                 spy_entry_valid,
  input  logic [2:0]           spy_entry_index,
  input  logic [79:0]          spy_entry_bytes,
  output logic [3:0]           spy_release,

  // scaler events
  output logic                 ev_drop_credit,
  output logic                 ev_drop_choke,
  output logic                 ev_drop_error,
  output logic                 ev_queued,
  output logic                 ev_ttc_sent,
  output logic                 ev_ttc_choke,
  output logic                 ev_ttc_error,
  output logic                 ev_ttc_age,
  output logic                 ev_ttc_lost,
  output logic                 ev_ttc_loss,
  output logic                 ev_outcome_stale,
  output logic                 ev_spy_record
);

  localparam int DEPTH        = 1 << DEPTH_BITS;
  localparam int PB           = DEPTH_BITS + 1;
  localparam int TRIGGER_BITS = $bits(trigger_t);
  localparam int HEAD_WORDS   = 15;
  localparam int LAST_WORD    = 24;
  localparam int SPY_WORDS    = 4;
  localparam int RECORD_SPY_ENTRIES = 8;
  localparam logic [7:0] MARKER_TYPE = 8'hE0;

  // The record FIFO is one ring with four pointers, in this order:
  // build <= head <= send <= wr. Slots from head to send are at the TTC
  // side, from build to head they have their outcome.
  logic [PB-1:0] wr_ptr, send_ptr, head_ptr, build_ptr;
  logic [1:0]    generation;
  logic          lost_seen, ready_seen, ttc_gone;
  logic          draining;
  logic [5:0]    drain_left;

  // decide at the queue
  typedef enum logic [1:0] {TQ_QUEUED, TQ_CREDIT, TQ_CHOKE, TQ_ERROR} queue_verdict_t;
  queue_verdict_t queue_verdict;
  logic           has_credit, take;

  assign has_credit = ((wr_ptr - build_ptr) != PB'(DEPTH)) && !flush && !ttc_lost;

  always_comb
    if (error)            queue_verdict = TQ_ERROR;
    else if (choke)       queue_verdict = TQ_CHOKE;
    else if (!has_credit) queue_verdict = TQ_CREDIT;
    else                  queue_verdict = TQ_QUEUED;

  assign take = trigger_valid && queue_verdict == TQ_QUEUED;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_queued      <= 1'b0;
      ev_drop_credit <= 1'b0;
      ev_drop_choke  <= 1'b0;
      ev_drop_error  <= 1'b0;
    end else begin
      ev_queued      <= take;
      ev_drop_credit <= trigger_valid && queue_verdict == TQ_CREDIT;
      ev_drop_choke  <= trigger_valid && queue_verdict == TQ_CHOKE;
      ev_drop_error  <= trigger_valid && queue_verdict == TQ_ERROR;
    end

  // store the trigger, read for the sender or the builder
  logic                    forward, forward_q;
  logic [TRIGGER_BITS-1:0] ram_q;
  logic [TAG_BITS-1:0]     forward_tag;
  logic [PB-1:0]           in_flight;

  // The sender's copy holds the fields of the TTC message only.
  localparam int SEND_BITS = 32 + 8 + 8;

  logic [SEND_BITS-1:0] send_q;

  assign in_flight = send_ptr - head_ptr;
  assign forward   = !flush && !draining && !ttc_lost && ttc_ready && !ttc_full && send_ptr != wr_ptr &&
                     in_flight < PB'(TTC_IN_FLIGHT);

  // Two copies, one for the sender at send_ptr and one for the record
  // builder at build_ptr, each read every cycle, so that no read address
  // waits for the forward decision: one shared port took its address
  // through that decision into block RAMs 50 columns away. The sender takes
  // its copy's output in the cycle after a forward, the builder in the cycle
  // after its read state, as from the shared port.
  l0tp_trigger_ram #(.WIDTH(SEND_BITS), .DEPTH_BITS(DEPTH_BITS)) u_send_ram (
    .clk          (clk),
    .write        (take),
    .write_address(wr_ptr[DEPTH_BITS-1:0]),
    .write_data   ({trigger.t, trigger.fine, trigger.word}),
    .read         (1'b1),
    .read_address (send_ptr[DEPTH_BITS-1:0]),
    .read_data    (send_q));

  l0tp_trigger_ram #(.WIDTH(TRIGGER_BITS), .DEPTH_BITS(DEPTH_BITS)) u_ram (
    .clk          (clk),
    .write        (take),
    .write_address(wr_ptr[DEPTH_BITS-1:0]),
    .write_data   (trigger),
    .read         (1'b1),
    .read_address (build_ptr[DEPTH_BITS-1:0]),
    .read_data    (ram_q));

  assign ttc_push  = forward_q;
  assign ttc_entry = {forward_tag, send_q};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr      <= '0;
      send_ptr    <= '0;
      forward_q   <= 1'b0;
      forward_tag <= '0;
    end else begin
      forward_q <= forward;
      if (take) wr_ptr <= wr_ptr + 1'b1;
      if (forward) begin
        forward_tag <= {generation, send_ptr};
        send_ptr    <= send_ptr + 1'b1;
      end else if (flush && head_ptr == wr_ptr && !ttc_lost) begin
        send_ptr <= wr_ptr;
      end
    end

  // take outcomes in order, mark everything outstanding as lost on TTC loss
  logic                outcome_match, flag_write, flag_value, flag_q;
  logic [TAG_BITS-1:0] outcome_tag;
  outcome_t            outcome_code;
  logic                mark_lost, loss_current;

  assign outcome_pop   = !outcome_empty && !flush;
  assign outcome_tag   = outcome_data[TAG_BITS+2:3];
  assign outcome_code  = outcome_t'(outcome_data[2:0]);
  assign outcome_match = outcome_tag == {generation, head_ptr} && head_ptr != send_ptr;
  assign mark_lost     = flush && head_ptr != wr_ptr;
  assign flag_write    = (outcome_pop && outcome_match) || mark_lost;
  assign flag_value    = !mark_lost && outcome_code == OUTCOME_SENT;

  // A reset of ttc_clk alone empties both FIFOs as a loss does, so it is
  // handled the same way to keep outcomes and slots in step.
  assign ttc_gone = (ttc_lost && !lost_seen) || (ready_seen && !ttc_ready && !flush);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_ptr         <= '0;
      flush            <= 1'b0;
      draining         <= 1'b0;
      drain_left       <= '0;
      lost_seen        <= 1'b0;
      ready_seen       <= 1'b0;
      generation       <= '0;
      ev_ttc_sent      <= 1'b0;
      ev_ttc_choke     <= 1'b0;
      ev_ttc_error     <= 1'b0;
      ev_ttc_age       <= 1'b0;
      ev_ttc_lost      <= 1'b0;
      ev_ttc_loss      <= 1'b0;
      ev_outcome_stale <= 1'b0;
    end else begin
      lost_seen   <= ttc_lost;
      ready_seen  <= ttc_ready;
      ev_ttc_loss <= ttc_lost && !lost_seen;
      // On a loss, take the outcomes that have already crossed before the
      // crossings are reset, because their messages reached the TTC system.
      // A reset of ttc_clk has already emptied the outcome FIFO.
      if (ttc_gone && ttc_lost && !lost_seen && !flush) begin
        draining   <= 1'b1;
        drain_left <= 6'd32;
      end else if (ttc_gone) begin
        draining   <= 1'b0;
        flush      <= 1'b1;
        generation <= generation + 1'b1;
      end else if (draining) begin
        if (drain_left != 0) begin
          drain_left <= drain_left - 1'b1;
        end else if (outcome_empty) begin
          draining   <= 1'b0;
          flush      <= 1'b1;
          generation <= generation + 1'b1;
        end
      end else if (flush && head_ptr == wr_ptr && !ttc_lost) begin
        flush <= 1'b0;
      end

      if (flag_write) head_ptr <= head_ptr + 1'b1;

      ev_ttc_sent      <= outcome_pop && outcome_match && outcome_code == OUTCOME_SENT;
      ev_ttc_choke     <= outcome_pop && outcome_match && outcome_code == OUTCOME_CHOKE;
      ev_ttc_error     <= outcome_pop && outcome_match && outcome_code == OUTCOME_ERROR;
      ev_ttc_age       <= outcome_pop && outcome_match && outcome_code == OUTCOME_AGE;
      ev_ttc_lost      <= mark_lost;
      ev_outcome_stale <= outcome_pop && !outcome_match;
    end

  // The time base registers this beside its SOB decision and adds the loss
  // from its own input, so the term crosses the die with nothing after it.
  assign ready_for_sob = !flush && !draining && ttc_ready && outcome_ready;

  // keep one sent flag per slot
  (* ram_style = "distributed" *) logic sent_flag [DEPTH];

  always_ff @(posedge clk)
    if (flag_write) sent_flag[head_ptr[DEPTH_BITS-1:0]] <= flag_value;

  always_ff @(posedge clk)
    flag_q <= sent_flag[build_ptr[DEPTH_BITS-1:0]];

  // queue burst boundaries by slot
  typedef enum logic {BOUNDARY_SOB, BOUNDARY_EOB} boundary_kind_t;

  typedef struct packed {
    boundary_kind_t kind;
    logic           without_eob;
    logic           loss;
    logic [15:0]    burst;
    logic [PB-1:0]  ptr;
  } boundary_t;

  boundary_t     boundary [4];
  boundary_t     boundary_in, boundary_head, head_next;
  logic [1:0]    boundary_wr, boundary_rd;
  logic [2:0]    boundary_count;
  logic          boundary_push, boundary_pop;
  logic [1:0]    sob_stage;
  logic [PB-1:0] sob_ptr;
  logic          sob_loss, without_eob_pending;

  always_comb begin
    boundary_push           = 1'b0;
    boundary_in.kind        = BOUNDARY_SOB;
    boundary_in.without_eob = 1'b0;
    boundary_in.loss        = sob_loss;
    boundary_in.burst       = burst_number;
    boundary_in.ptr         = sob_ptr;
    if (sob_stage == 2'd1 && (without_eob_pending || sob_without_eob)) begin
      // the burst number has already stepped to the new burst here
      boundary_push           = 1'b1;
      boundary_in.kind        = BOUNDARY_EOB;
      boundary_in.without_eob = 1'b1;
      boundary_in.burst       = burst_number - 16'd1;
    end else if (sob_stage != 2'd0) begin
      boundary_push = 1'b1;
    end else if (eob_swept) begin
      boundary_push    = 1'b1;
      boundary_in.kind = BOUNDARY_EOB;
      boundary_in.loss = loss_current;
      boundary_in.ptr  = wr_ptr;
    end
  end

  logic boundary_write;

  assign boundary_write = boundary_push && boundary_count != 3'd4;

  always_ff @(posedge clk)
    if (boundary_write) boundary[boundary_wr] <= boundary_in;

  // Keep the head of the boundary queue in a register, loaded from the
  // entry behind it or from the one arriving, because the builder compares
  // its pointer in the cycle of every take.
  always_comb
    if (boundary_pop && boundary_count > 3'd1)                 head_next = boundary[boundary_rd + 2'd1];
    else if ((boundary_pop || boundary_count == 3'd0) && boundary_write) head_next = boundary_in;
    else                                                        head_next = boundary_head;

  always_ff @(posedge clk)
    boundary_head <= head_next;

  // A burst_start and a sob_without_eob can come in either order within a
  // cycle of each other, so the SOB boundary is queued one or two cycles
  // late with the pointer taken at burst_start.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      boundary_wr         <= '0;
      boundary_rd         <= '0;
      boundary_count      <= '0;
      sob_stage           <= '0;
      sob_ptr             <= '0;
      sob_loss            <= 1'b0;
      loss_current        <= 1'b0;
      without_eob_pending <= 1'b0;
    end else begin
      if (boundary_write) boundary_wr <= boundary_wr + 1'b1;
      if (boundary_pop) boundary_rd <= boundary_rd + 1'b1;
      boundary_count <= boundary_count + 3'(boundary_write) - 3'(boundary_pop);

      if (burst_start) begin
        sob_stage    <= 2'd1;
        sob_ptr      <= wr_ptr;
        sob_loss     <= loss_current || (ttc_lost && !lost_seen);
        loss_current <= 1'b0;
      end else begin
        if (ttc_lost && !lost_seen) loss_current <= 1'b1;
        case (sob_stage)
          2'd1:    sob_stage <= (without_eob_pending || sob_without_eob) ? 2'd2 : 2'd0;
          2'd2:    sob_stage <= 2'd0;
          default: sob_stage <= 2'd0;
        endcase
      end

      if (sob_stage == 2'd1) without_eob_pending <= 1'b0;
      else if (sob_without_eob) without_eob_pending <= 1'b1;
    end

  // build records in slot order, and spy records between them
  typedef enum logic [2:0] {
    BUILD_IDLE, BUILD_FLAG, BUILD_READ, BUILD_CAPTURE, BUILD_WAIT, BUILD_WRITE, BUILD_MARKER
  } build_state_t;

  build_state_t state;
  trigger_t     built;
  logic [31:0]  sequence_number, spy_sequence;
  logic [15:0]  build_burst;
  logic         build_loss, at_boundary, boundary_pending, slot_free;
  logic         caught_up, build_step, burst_first;
  logic [4:0]   word_index;

  // what the record being built carries of the spy
  logic         build_spy, build_drain, entries_taken, drain_armed, drain_ready;
  logic [3:0]   build_entries;
  logic [9:0]   drain_entries;
  logic         trigger_take, spy_start, drain_start, drain_any;
  logic [3:0]   trigger_most, spy_most, drain_most;

  // The builder's tests of its pointer are registers, formed from the next
  // pointer values: whether the build pointer meets the boundary at the head
  // of the queue, and whether it has caught up with the outcomes. Between
  // them they would otherwise stand ahead of every take.
  assign build_step = (state == BUILD_FLAG && !flag_q) ||
                      (state == BUILD_WRITE && record_ready && word_index == 5'(LAST_WORD) &&
                       !build_spy);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_boundary <= 1'b0;
      caught_up   <= 1'b1;
    end else begin
      at_boundary <= boundary_count + 3'(boundary_write) - 3'(boundary_pop) != 3'd0 &&
                     (build_step ? head_next.ptr == build_ptr + 1'b1 : head_next.ptr == build_ptr);
      if (build_step && !flag_write)      caught_up <= head_ptr == build_ptr + 1'b1;
      else if (flag_write && !build_step) caught_up <= 1'b0;
    end

  assign build_loss  = boundary_count != 3'd0 ? boundary_head.loss : loss_current;
  assign boundary_pop = (state == BUILD_IDLE && at_boundary && sob_stage == 2'd0 &&
                         boundary_head.kind == BOUNDARY_SOB) ||
                        (state == BUILD_MARKER && record_commit);

  assign slot_free        = record_ready && !record_full;
  assign boundary_pending = burst_start || sob_stage != 2'd0 || boundary_count != 3'd0;

  // take up to three entries for a trigger record and eight for a spy record
  assign trigger_most = spy_three;
  assign spy_most     = spy_eight;

  function automatic logic [3:0] record_share(logic [9:0] entries);
    return entries >= 10'(RECORD_SPY_ENTRIES) ? 4'(RECORD_SPY_ENTRIES) : 4'(entries);
  endfunction

  // A trigger record takes its entries when it starts writing. A spy record
  // is started only while no trigger record and no boundary waits. At the
  // end of a burst the builder cuts the spy in its first idle cycle at the
  // boundary: every entry queued before that cycle and not yet taken is
  // written before the marker, including those still staged, which the
  // collector moves into the spy FIFO ahead of any later entry. Each of
  // these takes waits until the spy FIFO holds its share.
  assign trigger_take = state == BUILD_WAIT && slot_free && !entries_taken;
  assign spy_cut      = state == BUILD_IDLE && sob_stage == 2'd0 && at_boundary &&
                        boundary_head.kind == BOUNDARY_EOB && !drain_armed;
  assign drain_start  = state == BUILD_IDLE && sob_stage == 2'd0 && at_boundary &&
                        boundary_head.kind == BOUNDARY_EOB && drain_armed && drain_any &&
                        drain_ready && slot_free;
  assign spy_start    = state == BUILD_IDLE && !at_boundary && caught_up &&
                        !boundary_pending && spy_any && spy_due && spy_interval_met &&
                        slot_free;

  // The count and kind of a take follow from the state alone, so that only
  // the take itself waits for the crossing's full flag.
  assign spy_take       = drain_start || spy_start || (trigger_take && spy_any);
  assign spy_take_count = state == BUILD_WAIT ? trigger_most : at_boundary ? drain_most : spy_most;

  always_comb
    if (state == BUILD_WAIT) spy_take_kind = SPY_TAKE_TRIGGER;
    else if (at_boundary)    spy_take_kind = SPY_TAKE_DRAIN;
    else                     spy_take_kind = SPY_TAKE_RECORD;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= BUILD_IDLE;
      built            <= '0;
      build_ptr        <= '0;
      sequence_number  <= '0;
      spy_sequence     <= '0;
      build_burst      <= '0;
      word_index       <= '0;
      build_spy        <= 1'b0;
      build_drain      <= 1'b0;
      build_entries    <= '0;
      entries_taken    <= 1'b0;
      drain_armed      <= 1'b0;
      drain_ready      <= 1'b0;
      drain_entries    <= '0;
      drain_most       <= '0;
      drain_any        <= 1'b0;
      burst_first      <= 1'b0;
      ev_spy_record    <= 1'b0;
    end else begin
      ev_spy_record <= state == BUILD_WRITE && record_commit && build_spy;

      // flag the first record written after an SOB boundary
      if (record_commit) burst_first <= 1'b0;

      // Hold whether the spy FIFO has the next share, one cycle late. Only a
      // take of the builder lowers the count or changes the share, so the
      // flag is cleared for the cycle after each take and after the cut.
      drain_ready <= drain_armed && !drain_start && spy_eight >= drain_most;

      case (state)
        BUILD_IDLE:
          if (sob_stage != 2'd0) begin
            state <= BUILD_IDLE;
          end else if (at_boundary) begin
            if (boundary_head.kind == BOUNDARY_SOB) begin
              sequence_number <= '0;
              spy_sequence    <= '0;
              build_burst     <= boundary_head.burst;
              burst_first     <= 1'b1;
            end else if (!drain_armed) begin
              drain_armed   <= 1'b1;
              drain_entries <= spy_queued;
              drain_most    <= record_share(spy_queued);
              drain_any     <= spy_queued != 0;
            end else if (drain_any) begin
              if (drain_start) begin
                drain_entries <= drain_entries - 10'(drain_most);
                drain_most    <= record_share(drain_entries - 10'(drain_most));
                drain_any     <= drain_entries != 10'(drain_most);
                build_spy     <= 1'b1;
                build_drain   <= 1'b1;
                build_entries <= drain_most;
                entries_taken <= 1'b1;
                state         <= BUILD_WAIT;
              end
            end else if (slot_free) begin
              word_index <= '0;
              state      <= BUILD_MARKER;
            end
          end else if (!caught_up) begin
            state <= BUILD_FLAG;
          end else if (spy_start) begin
            build_spy     <= 1'b1;
            build_drain   <= 1'b0;
            build_entries <= spy_most;
            entries_taken <= 1'b1;
            state         <= BUILD_WAIT;
          end
        BUILD_FLAG:
          if (flag_q) begin
            state <= BUILD_READ;
          end else begin
            build_ptr <= build_ptr + 1'b1;
            state     <= BUILD_IDLE;
          end
        BUILD_READ:
          if (!forward) state <= BUILD_CAPTURE;
        BUILD_CAPTURE: begin
          built       <= trigger_t'(ram_q);
          build_spy   <= 1'b0;
          build_drain <= 1'b0;
          state       <= BUILD_WAIT;
        end
        BUILD_WAIT:
          if (slot_free) begin
            if (trigger_take) begin
              build_entries <= trigger_most;
              entries_taken <= 1'b1;
            end
            word_index <= '0;
            state      <= BUILD_WRITE;
          end
        BUILD_WRITE:
          if (!record_ready) begin
            state <= BUILD_WAIT;
          end else if (word_index == 5'(LAST_WORD)) begin
            entries_taken <= 1'b0;
            if (build_spy) begin
              spy_sequence <= spy_sequence + 1'b1;
            end else begin
              sequence_number <= sequence_number + 1'b1;
              build_ptr       <= build_ptr + 1'b1;
            end
            state <= BUILD_IDLE;
          end else begin
            word_index <= word_index + 1'b1;
          end
        // retry the marker from its first word after a crossing reset
        default:
          if (!record_ready) begin
            state <= BUILD_IDLE;
          end else if (word_index == 5'd1) begin
            drain_armed <= 1'b0;
            state       <= BUILD_IDLE;
          end else begin
            word_index <= word_index + 1'b1;
          end
      endcase
    end

  // format one record word
  function automatic logic [31:0] stream_word(lane_result_t result, logic searched, logic second);
    if (second)
      return {result.found ? 16'(signed'(result.diff)) : 16'h0000, 16'h0000};
    return {result.found, searched, 6'b000000,
            result.found ? result.fine : 8'h00,
            result.found ? result.id : 16'h0000};
  endfunction

  logic [7:0]                   record_flags;
  logic [NUM_STREAMS-1:0][63:0] stream_field;

  // The loss flag joins the first word on its way out, so that it keeps the
  // value of the write cycle.
  assign record_flags = {built.merged, built.control, 1'b0, 2'b00, built.reference};

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_stream
    assign stream_field[j] = {stream_word(built.result[j], built.searched[j], 1'b0),
                              stream_word(built.result[j], built.searched[j], 1'b1)};
  end

  logic [HEAD_WORDS-1:0][31:0] record_words, record_shift;
  logic [31:0]                 marker_word;

  assign record_words[0] = {RECORD_TRIGGER, record_flags, built.word, built.fine};
  assign record_words[1] = built.t;
  assign record_words[2] = sequence_number;
  assign record_words[3] = {built.triggered, built.fired};
  assign record_words[4] = {3'b000, built.members, variant_id, build_burst};

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_field
    assign record_words[5 + 2 * j] = stream_field[j][63:32];
    assign record_words[6 + 2 * j] = stream_field[j][31:0];
  end

  assign marker_word = word_index == 5'd0 ?
                       {MARKER_TYPE, 16'h0000, 6'b000000, boundary_head.loss, boundary_head.without_eob} :
                       {boundary_head.burst, 16'h0000};

  // Load the trigger fields into a shift register while the record waits and
  // move it on by one word per write, so that the crossing's block RAM takes
  // every word from a register. A write refused for a crossing reset returns
  // to WAIT, which loads the record again from its first word.
  always_ff @(posedge clk)
    if (state == BUILD_WAIT)
      record_shift <= record_words;
    else if (state == BUILD_WRITE)
      record_shift <= {32'd0, record_shift[HEAD_WORDS-1:1]};

  // Collect the taken entries in five small RAMs, one for each 16-bit part
  // of an entry, addressed by the entry. A record word is two such parts,
  // which always lie in two different RAMs. The entries arrive one a cycle
  // from the third cycle after the take, well before the first word that
  // carries them is written. Parts of entries beyond the record's count are
  // masked as the words are formed.
  localparam int PARTS      = 5;
  localparam int BANK_WORDS = RECORD_SPY_ENTRIES * PARTS / 2;

  logic [PARTS-1:0][15:0] part_q;
  logic [PARTS-1:0][2:0]  part_address;
  logic [2:0]             high_part, low_part, high_entry, low_entry;
  logic [4:0]             ahead_pick;
  logic [31:0]            bank_word;

  for (genvar r = 0; r < PARTS; r++) begin : g_part
    (* ram_style = "distributed" *) logic [15:0] ram [RECORD_SPY_ENTRIES];

    always_ff @(posedge clk)
      if (spy_entry_valid) ram[spy_entry_index] <= spy_entry_bytes[79 - 16 * r -: 16];

    assign part_q[r] = ram[part_address[r]];
  end

  // Read every bank word in two registered steps ahead of the word that
  // follows it: first the RAM and entry of its two parts, 2 j and 2 j + 1,
  // from a table, for the word due two writes on, then the parts. A write
  // that a crossing reset cuts starts again from word 0, and the steps are
  // full again long before the first bank word.
  assign ahead_pick = (state == BUILD_WRITE ? word_index + 5'd3 : 5'd2) -
                      (build_spy ? 5'(SPY_WORDS) : 5'(HEAD_WORDS + 1));

  always_ff @(posedge clk) begin
    high_part  <= '0;
    low_part   <= '0;
    high_entry <= '0;
    low_entry  <= '0;
    for (int j = 0; j < BANK_WORDS; j++)
      if (ahead_pick == 5'(j)) begin
        high_part  <= 3'((2 * j) % PARTS);
        high_entry <= 3'((2 * j) / PARTS);
        low_part   <= 3'((2 * j + 1) % PARTS);
        low_entry  <= 3'((2 * j + 1) / PARTS);
        for (int r = 0; r < PARTS; r++)
          part_address[r] <= (2 * j) % PARTS == r ? 3'((2 * j) / PARTS) : 3'((2 * j + 1) / PARTS);
      end
  end

  always_ff @(posedge clk)
    bank_word <= {{1'b0, high_entry} < build_entries ? part_q[high_part] : 16'h0000,
                  {1'b0, low_entry} < build_entries ? part_q[low_part] : 16'h0000};

  // Form every word past the trigger fields a cycle ahead, into a register:
  // the spy record's head, the entry words and the burst number after the
  // record for the packetizer. The crossing's ready flag only chooses
  // between the following word and the first one.
  logic [4:0]  following;
  logic [31:0] following_word, first_word, entry_word_q;

  assign following  = word_index + 5'd1;
  assign first_word = build_spy ? {RECORD_SPY, 3'b000, build_drain, 4'h0, 4'h0, build_entries, variant_id}
                                : 32'd0;

  always_comb begin
    following_word = '0;
    if (following == 5'(LAST_WORD))
      following_word = {16'h0000, build_burst};
    else if (build_spy)
      case (following)
        5'd1:    following_word = spy_sequence;
        5'd2:    following_word = {build_burst, 16'h0000};
        5'd3:    following_word = '0;
        default: following_word = bank_word;
      endcase
    else if (following == 5'(HEAD_WORDS))
      following_word = {4'h0, build_entries, 24'h000000};
    else if (following > 5'(HEAD_WORDS))
      following_word = bank_word;
  end

  always_ff @(posedge clk)
    entry_word_q <= state == BUILD_WRITE && record_ready ? following_word : first_word;

  assign record_word = state == BUILD_MARKER ? marker_word :
                       ((!build_spy && word_index < 5'(HEAD_WORDS)) ? record_shift[0] : entry_word_q) |
                       (word_index == 5'd0 ? {10'd0, build_loss, 21'd0} : 32'd0);

  assign record_write  = (state == BUILD_WRITE || state == BUILD_MARKER) && record_ready;
  assign record_index  = word_index;
  assign record_marker = state == BUILD_MARKER;
  assign record_first  = burst_first;
  assign record_commit = record_write &&
                         (state == BUILD_WRITE ? word_index == 5'(LAST_WORD) : word_index == 5'd1);

  // release the entries of a record once it is in the crossing
  assign spy_release = state == BUILD_WRITE && record_commit ? build_entries : 4'd0;

`ifndef SYNTHESIS
  // check the registered pointer tests and shares against what they stand
  // for, once the first reset has set them
  bit tests_reset;

  initial tests_reset = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst) tests_reset <= 1'b1;

  always @(posedge clk)
    if (!rst && tests_reset) begin
      if (boundary_count != 3'd0 && boundary_head != boundary[boundary_rd])
        $error("record builder: boundary head differs from entry %0d", boundary_rd);
      if (at_boundary != (boundary_count != 3'd0 && boundary_head.ptr == build_ptr) ||
          caught_up != (build_ptr == head_ptr))
        $error("record builder: at boundary %0d, caught up %0d, build %0h head %0h", at_boundary,
               caught_up, build_ptr, head_ptr);
      if (drain_most != record_share(drain_entries) || drain_any != (drain_entries != 0))
        $error("record builder: drain share %0d of %0d", drain_most, drain_entries);
      if (drain_ready && spy_eight < drain_most)
        $error("record builder: drain share %0d ready with %0d in the spy FIFO", drain_most,
               spy_eight);
    end

  // check that every entry was in the bank when a word that carries it was
  // read, two cycles before its write
  int bank_loaded, loaded_last, loaded_before;

  always @(posedge clk or posedge rst)
    if (rst) begin
      bank_loaded   <= 0;
      loaded_last   <= 0;
      loaded_before <= 0;
    end else begin
      if (trigger_take || spy_start || drain_start) bank_loaded <= 0;
      else if (spy_entry_valid) bank_loaded <= bank_loaded + 1;
      loaded_last   <= bank_loaded;
      loaded_before <= loaded_last;
      if (state == BUILD_WRITE && record_ready &&
          word_index >= 5'(build_spy ? SPY_WORDS : HEAD_WORDS + 1) && word_index < 5'(LAST_WORD)) begin
        int first_byte, needed;
        first_byte = 4 * (int'(word_index) - (build_spy ? SPY_WORDS : HEAD_WORDS + 1));
        needed     = (first_byte + 3) / 10 + 1;
        if (needed > int'(build_entries)) needed = int'(build_entries);
        if (loaded_before < needed)
          $error("record builder: word %0d read with %0d of %0d entries", word_index,
                 loaded_before, needed);
      end
      if (spy_entry_valid && (int'(spy_entry_index) >= int'(build_entries) ||
                              !(state == BUILD_WAIT || state == BUILD_WRITE)))
        $error("record builder: entry %0d arrives for a record of %0d", spy_entry_index,
               build_entries);
    end
`endif

`ifdef L0TP_TRACE
  // keep times of queued triggers for the lost lines
  logic [39:0] trace_time [DEPTH];

  always @(posedge clk) begin
    if (take) trace_time[wr_ptr[DEPTH_BITS-1:0]] <= {trigger.t, trigger.fine};
    if (trigger_valid)
      $display("TQ %0h %0h %0h %s", trigger.t, trigger.fine, trigger.word,
               queue_verdict == TQ_ERROR  ? "E" :
               queue_verdict == TQ_CHOKE  ? "K" :
               queue_verdict == TQ_CREDIT ? "N" : "Q");
    if (mark_lost)
      $display("TTC %0h %0h X 0", trace_time[head_ptr[DEPTH_BITS-1:0]][39:8],
               trace_time[head_ptr[DEPTH_BITS-1:0]][7:0]);
  end
`endif

endmodule
