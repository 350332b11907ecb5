// Farm frame packetizer

module l0tp_farm_packetizer
  import l0tp_pkg::*;
#(
  parameter int FARM_SLOT_BITS = 5,
  parameter int SCALER_RECORDS = 13,
  parameter int COPY_TIMEOUT = 65535
) (
  input  logic                      clk,
  input  logic                      rst,

  // record crossing, local side
  input  logic                      rd_ready,
  input  logic [FARM_SLOT_BITS:0]        written,
  input  logic [FARM_SLOT_BITS:0]        pointer,
  output logic                      free,
  output logic [FARM_SLOT_BITS+4:0]      read_address,
  input  logic [31:0]               read_data,
  input  logic [(1<<FARM_SLOT_BITS)-1:0] marker,
  input  logic [(1<<FARM_SLOT_BITS)-1:0] first,

  // farm address and flush time
  input  logic [47:0]               farm_mac,
  input  logic [31:0]               farm_ip,
  input  logic [15:0]               farm_port,
  input  logic [15:0]               farm_flush,

  // end of burst
  output logic                      eob_copy_request,
  input  logic                      eob_copy_done,
  input  logic                      eob_copy_forced,
  output logic                      eob_records_sent,
  output logic [7:0]                eob_bank_addr,
  input  logic [31:0]               eob_bank_data,

  // UDP source of the farm port
  output logic                      udp_start,
  input  logic                      udp_start_ready,
  output logic [47:0]               udp_dst_mac,
  output logic [31:0]               udp_dst_ip,
  output logic [15:0]               udp_src_port,
  output logic [15:0]               udp_dst_port,
  output logic [15:0]               udp_length,
  output logic                      udp_valid,
  output logic [7:0]                udp_data,
  output logic                      udp_last,
  input  logic                      udp_ready,

  // scaler events
  output logic                      ev_farm_record,
  output logic                      ev_farm_frame
);

  localparam int FARM_SLOTS       = 1 << FARM_SLOT_BITS;
  localparam int MAX_RECORDS = RECORDS_PER_FRAME;
  localparam int LAST_WORD   = RECORD_BYTES / 4 - 1;
  localparam int BURST_WORD  = RECORD_BYTES / 4;

  // count 25 ns ticks, eight nanoseconds a cycle
  logic [4:0]  tick_phase;
  logic [23:0] tick_count;
  logic        tick;

  assign tick = tick_phase >= 5'd17;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_phase <= '0;
      tick_count <= '0;
    end else begin
      tick_phase <= tick ? tick_phase - 5'd17 : tick_phase + 5'd8;
      if (tick) tick_count <= tick_count + 1'b1;
    end

  // register the block RAM and bank outputs, the RAM has no output register
  logic [31:0] read_q, bank_q;

  always_ff @(posedge clk) begin
    read_q <= read_data;
    bank_q <= eob_bank_data;
  end

  // hold the frame being built
  logic                      torn;
  logic [3:0]                frame_records;
  logic                      frame_scalers, frame_last;
  logic [15:0]               frame_sequence, frame_burst, last_burst;
  logic                      burst_seen;
  logic [FARM_SLOT_BITS-1:0] frame_slot;
  logic [7:0]                series_flags;
  logic                      requested, forced_seen;
  logic [15:0]               copy_wait;

  // Scan new slots up to the next marker, and stop at the first record of a
  // burst, so that the frame of the older records ahead of it closes there.
  // The stop records the arrival, and the scan passes the record once it
  // heads the slots, without noting a second arrival. The slot's flags and
  // its compares with the written and freed pointers are registered, and
  // the scan acts on them only in a cycle after one in which it held, so
  // its enable takes the registers alone and the scan steps at most every
  // other cycle.
  typedef enum logic [3:0] {
    PACK_IDLE, PACK_PREP, PACK_PREP2, PACK_BURST, PACK_MARK0, PACK_MARK1, PACK_MARK2,
    PACK_MARK3, PACK_MARK4, PACK_COPY, PACK_START, PACK_STREAM, PACK_DONE
  } pack_state_t;

  pack_state_t             state;
  logic [FARM_SLOT_BITS:0] scan, waiting;
  logic                    marker_seen, burst_break, scan_step, consume_marker, resume;
  logic                    look_ok, slot_new, slot_marker, slot_first, at_pointer, scan_move;
  logic [23:0]             arrival [FARM_SLOTS];
  logic [23:0]             oldest;
  logic [1:0]              settle;
  logic                    age_due;

  assign scan_step      = rd_ready && look_ok && slot_new && !marker_seen && !burst_break;
  assign resume         = burst_break && look_ok && at_pointer;
  assign consume_marker = state == PACK_DONE && frame_scalers && !torn;
  assign scan_move      = !rd_ready || consume_marker || resume ||
                          (scan_step && !slot_marker && !slot_first);

  // Written only moves ahead of the scan while rd_ready holds, and freed
  // slots never pass it, so a compare one cycle old can only be late.
  always_ff @(posedge clk) begin
    slot_marker <= marker[scan[FARM_SLOT_BITS-1:0]];
    slot_first  <= first[scan[FARM_SLOT_BITS-1:0]];
    slot_new    <= scan != written;
    at_pointer  <= scan == pointer;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) look_ok <= 1'b0;
    else     look_ok <= !scan_move;

  always_ff @(posedge clk)
    if (scan_step && !slot_marker) arrival[scan[FARM_SLOT_BITS-1:0]] <= tick_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan        <= '0;
      marker_seen <= 1'b0;
      burst_break <= 1'b0;
      settle      <= '0;
      waiting     <= '0;
      oldest      <= '0;
      age_due     <= 1'b0;
    end else begin
      if (!rd_ready) begin
        scan        <= '0;
        marker_seen <= 1'b0;
        burst_break <= 1'b0;
      end else if (consume_marker) begin
        scan        <= scan + 1'b1;
        marker_seen <= 1'b0;
      end else if (resume) begin
        scan        <= scan + 1'b1;
        burst_break <= 1'b0;
      end else if (scan_step) begin
        if (slot_marker)     marker_seen <= 1'b1;
        else if (slot_first) burst_break <= 1'b1;
        else                 scan <= scan + 1'b1;
      end

      // The count and age lag the slots by up to two cycles, so the next
      // frame is chosen only three cycles after any slot changes.
      if (scan_step || resume || free) settle <= 2'd3;
      else if (settle != 2'd0) settle <= settle - 1'b1;
      waiting <= scan - pointer;
      oldest  <= arrival[pointer[FARM_SLOT_BITS-1:0]];
      age_due <= (tick_count - oldest) >= {8'h00, farm_flush};
    end

  // count copies done ahead of their marker
  logic [1:0] copies_done;
  logic       copy_used;

  always_ff @(posedge clk or posedge rst)
    if (rst) copies_done <= '0;
    else if (eob_copy_done && !copy_used && copies_done != 2'd3) copies_done <= copies_done + 1'b1;
    else if (copy_used && !eob_copy_done) copies_done <= copies_done - 1'b1;

  // track the stream position
  logic [31:0] current_word, next_word, generated_word;
  logic [1:0]  byte_index;
  logic [10:0] bytes_left;
  logic        out_header;
  logic [4:0]  out_word;
  logic        word_done, streaming, last_byte;

  // track the fetch position
  logic [4:0]  fetch_word;
  logic [3:0]  fetch_record;
  logic [FARM_SLOT_BITS-1:0] fetch_slot;
  logic [8:0]  fetch_first;
  logic [1:0]  fetch_stage;
  logic [1:0]  fetch_source;
  logic [8:0]  scaler_index;

  localparam logic [1:0] FROM_RAM = 2'd0, FROM_BANK = 2'd1, FROM_LOGIC = 2'd2;

  // Decide a word from two flip-flops and the ready input, which comes from
  // the transmit MAC beside its bank and so arrives late.
  assign word_done    = streaming && udp_ready && last_byte;
  assign scaler_index = fetch_first + 9'(fetch_word) - 9'd4;
  assign copy_used    = state == PACK_COPY && copies_done != 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= PACK_IDLE;
      torn           <= 1'b0;
      frame_records  <= '0;
      frame_scalers  <= 1'b0;
      frame_last     <= 1'b0;
      frame_sequence <= '0;
      frame_burst    <= '0;
      last_burst     <= '0;
      burst_seen     <= 1'b0;
      frame_slot     <= '0;
      series_flags   <= '0;
      requested        <= 1'b0;
      forced_seen      <= 1'b0;
      eob_copy_request <= 1'b0;
      eob_records_sent <= 1'b0;
      copy_wait      <= '0;
      read_address   <= '0;
      udp_start      <= 1'b0;
      udp_dst_mac    <= '0;
      udp_dst_ip     <= '0;
      udp_src_port   <= UDP_PORT_DATA;
      udp_dst_port   <= '0;
      udp_length     <= '0;
      ev_farm_frame  <= 1'b0;
    end else begin
      eob_copy_request <= 1'b0;
      eob_records_sent <= 1'b0;
      ev_farm_frame    <= 1'b0;
      if (eob_copy_done && eob_copy_forced) forced_seen <= 1'b1;

      // A crossing reset under a frame leaves its slots to be rewritten, so
      // the rest of that frame is sent as zero words.
      if (state == PACK_IDLE)  torn <= 1'b0;
      else if (!rd_ready)      torn <= 1'b1;

      case (state)
        // choose the next frame
        PACK_IDLE:
          if (!rd_ready || settle != 2'd0) begin
            state <= PACK_IDLE;
          end else if (waiting >= (FARM_SLOT_BITS+1)'(MAX_RECORDS) ||
                       (waiting != '0 && (marker_seen || burst_break || age_due))) begin
            frame_records <= waiting >= (FARM_SLOT_BITS+1)'(MAX_RECORDS) ? 4'(MAX_RECORDS) : 4'(waiting);
            frame_scalers <= 1'b0;
            frame_last    <= 1'b0;
            frame_slot    <= pointer[FARM_SLOT_BITS-1:0];
            read_address  <= {pointer[FARM_SLOT_BITS-1:0], 5'(BURST_WORD)};
            state         <= PACK_PREP;
          end else if (waiting == '0 && marker_seen) begin
            read_address <= {pointer[FARM_SLOT_BITS-1:0], 5'd0};
            state        <= PACK_MARK0;
          end

        // read the burst number that follows the first record
        PACK_PREP:  state <= PACK_PREP2;
        PACK_PREP2: state <= PACK_BURST;
        PACK_BURST: begin
          frame_burst <= read_q[15:0];
          state       <= PACK_START;
        end

        // read the marker flags and burst
        PACK_MARK0: begin
          read_address <= {pointer[FARM_SLOT_BITS-1:0], 5'd1};
          state        <= PACK_MARK1;
        end
        PACK_MARK1: state <= PACK_MARK2;
        PACK_MARK2: begin
          series_flags <= {6'b000000, read_q[1:0]};
          state        <= PACK_MARK3;
        end
        PACK_MARK3: begin
          frame_burst <= read_q[31:16];
          state       <= PACK_MARK4;
        end
        // Every record of the burst has left, so the copy can be taken. After
        // an SOB without EOB the scalers take their own copy at the SOB.
        PACK_MARK4: begin
          if (!series_flags[0] && !requested) begin
            eob_copy_request <= 1'b1;
            requested        <= 1'b1;
          end
          copy_wait <= '0;
          state     <= PACK_COPY;
        end

        // wait for the end-of-burst copy, then send the scaler series
        PACK_COPY:
          if (copies_done != 2'd0 || copy_wait == 16'(COPY_TIMEOUT)) begin
            if (copies_done == 2'd0) series_flags[2] <= 1'b1;
            if (forced_seen)         series_flags[0] <= 1'b1;
            frame_records <= 4'(SCALER_RECORDS);
            frame_scalers <= 1'b1;
            frame_last    <= 1'b1;
            state         <= PACK_START;
          end else if (tick) begin
            copy_wait <= copy_wait + 1'b1;
          end

        // number frames from zero in every burst
        PACK_START:
          if (udp_start && udp_start_ready) begin
            udp_start <= 1'b0;
            state     <= PACK_STREAM;
          end else begin
            if (!burst_seen || frame_burst != last_burst) frame_sequence <= '0;
            udp_start    <= 1'b1;
            udp_dst_mac  <= farm_mac;
            udp_dst_ip   <= farm_ip;
            udp_src_port <= UDP_PORT_DATA;
            udp_dst_port <= farm_port;
            udp_length   <= 16'd8 + {6'b0, frame_records, 6'b0} + {7'b0, frame_records, 5'b0};
          end

        PACK_STREAM:
          if (udp_ready && bytes_left == 11'd1) state <= PACK_DONE;

        default: begin
          ev_farm_frame    <= 1'b1;
          last_burst       <= frame_burst;
          burst_seen       <= !frame_scalers;
          requested        <= requested && !frame_scalers;
          forced_seen      <= forced_seen && !frame_scalers;
          eob_records_sent <= frame_scalers;
          frame_sequence   <= frame_sequence + 1'b1;
          state            <= PACK_IDLE;
        end
      endcase

      // set the fetch address while streaming
      if (word_done) read_address <= {fetch_slot, fetch_word};
    end

  // free a record slot after its last byte, and the marker after the series
  assign free = !torn && ((word_done && !out_header && out_word == 5'(LAST_WORD) && !frame_scalers) ||
                          consume_marker);

  // count trigger records only, by the type byte of the record being sent
  logic record_trigger;

  always_ff @(posedge clk or posedge rst)
    if (rst) ev_farm_record <= 1'b0;
    else     ev_farm_record <= word_done && !out_header && out_word == 5'(LAST_WORD) && !frame_scalers &&
                               !torn && record_trigger;

  // choose the source of the word being fetched
  logic [3:0][31:0] scaler_head;

  assign scaler_head[0] = {8'h02, series_flags, 12'h000, fetch_record};
  assign scaler_head[1] = {16'(SCALER_RECORDS), frame_burst};
  assign scaler_head[2] = {7'b0000000, fetch_first, 16'h0000};
  assign scaler_head[3] = '0;

  assign fetch_source   = frame_scalers ? (fetch_word >= 5'd4 && !scaler_index[8] ? FROM_BANK : FROM_LOGIC)
                                        : (!torn ? FROM_RAM : FROM_LOGIC);
  assign generated_word = frame_scalers && fetch_word < 5'd4 ? scaler_head[fetch_word[1:0]] : '0;

  // run the byte stream from a current and a prefetched word
  logic [1:0]  source_q;
  logic [31:0] generated_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current_word  <= '0;
      next_word     <= '0;
      byte_index    <= '0;
      bytes_left    <= '0;
      out_header    <= 1'b1;
      out_word      <= '0;
      record_trigger <= 1'b0;
      fetch_word    <= '0;
      fetch_record  <= '0;
      fetch_slot    <= '0;
      fetch_first   <= '0;
      fetch_stage   <= '0;
      streaming     <= 1'b0;
      last_byte     <= 1'b0;
      udp_data      <= '0;
      source_q      <= FROM_LOGIC;
      generated_q   <= '0;
      eob_bank_addr <= '0;
    end else if (state == PACK_START) begin
      current_word <= {UDP_PORT_DATA, 4'h0, frame_records, 7'b0000000, frame_last};
      next_word    <= {frame_sequence, frame_burst};
      byte_index   <= '0;
      bytes_left   <= 11'd8 + {1'b0, frame_records, 6'b0} + {2'b0, frame_records, 5'b0};
      out_header   <= 1'b1;
      out_word     <= '0;
      fetch_word   <= '0;
      fetch_record <= '0;
      fetch_slot   <= frame_slot;
      fetch_first  <= '0;
      fetch_stage  <= '0;
      streaming    <= udp_start && udp_start_ready;
      last_byte    <= 1'b0;
      udp_data     <= UDP_PORT_DATA[15:8];
    end else if (state == PACK_STREAM) begin
      // register the byte that follows, so that the MAC sees a flip-flop
      if (udp_ready) begin
        byte_index <= byte_index + 1'b1;
        bytes_left <= bytes_left - 1'b1;
        last_byte  <= byte_index == 2'd2;
        udp_data   <= last_byte ? next_word[31:24] : current_word[23 - 8 * byte_index -: 8];
        if (bytes_left == 11'd1) streaming <= 1'b0;
      end

      if (word_done) begin
        current_word <= next_word;
        if ((out_header && out_word == 5'd1) || (!out_header && out_word == 5'(LAST_WORD)))
          record_trigger <= next_word[31:24] == RECORD_TRIGGER;

        // step the output position
        if (out_header) begin
          if (out_word == 5'd1) begin
            out_header <= 1'b0;
            out_word   <= '0;
          end else begin
            out_word <= out_word + 1'b1;
          end
        end else if (out_word == 5'(LAST_WORD)) begin
          out_word <= '0;
        end else begin
          out_word <= out_word + 1'b1;
        end

        // issue the fetch and step its position
        source_q      <= fetch_source;
        generated_q   <= generated_word;
        eob_bank_addr <= scaler_index[7:0];
        fetch_stage   <= 2'd1;
        if (fetch_word == 5'(LAST_WORD)) begin
          fetch_word   <= '0;
          fetch_record <= fetch_record + 1'b1;
          fetch_slot   <= fetch_slot + 1'b1;
          fetch_first  <= fetch_first + 9'd20;
        end else begin
          fetch_word <= fetch_word + 1'b1;
        end
      end else if (fetch_stage == 2'd3) begin
        fetch_stage <= 2'd0;
        case (source_q)
          FROM_RAM:  next_word <= read_q;
          FROM_BANK: next_word <= bank_q;
          default:   next_word <= generated_q;
        endcase
      end else if (fetch_stage != 2'd0) begin
        fetch_stage <= fetch_stage + 1'b1;
      end
    end

  assign udp_valid = state == PACK_STREAM;
  assign udp_last  = state == PACK_STREAM && bytes_left == 11'd1;

`ifndef SYNTHESIS
  // the registered slot flags and compares stand for the live ones they
  // replace whenever the scan acts on them
  always @(posedge clk)
    if (!rst) begin
      if (scan_step && (scan == written ||
                        slot_marker != marker[scan[FARM_SLOT_BITS-1:0]] ||
                        slot_first != first[scan[FARM_SLOT_BITS-1:0]]))
        $error("farm_packetizer: scan stepped on stale slot flags");
      if (resume && scan != pointer)
        $error("farm_packetizer: scan resumed on a stale pointer compare");
    end
`endif
endmodule
