// Register access endpoint

module l0tp_control_endpoint
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // request frames from the PHY6 frame FIFO
  input  logic        rd_valid,
  input  logic [47:0] rd_data,
  input  logic        rd_last,
  output logic        rd_en,
  // FIFO emptied by a receive reset
  input  logic        rd_cut,

  // response to the PHY6 UDP source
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

  // register file
  output logic [15:0] check_address,
  input  logic        check_readable,
  input  logic        check_writable,
  output logic        reg_rd,
  output logic        reg_wr,  // high for one cycle, in which reg_wr_ready is high
  output logic [15:0] reg_address,
  output logic [31:0] reg_wr_data,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_wr_ready,
  input  logic        reg_busy,

  // word buffer
  output logic        buffer_wr,
  output logic [5:0]  buffer_wr_addr,
  output logic [31:0] buffer_wr_data,
  output logic        buffer_rd,
  output logic [5:0]  buffer_rd_addr,
  input  logic [31:0] buffer_rd_data
);
  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] ST_DONE       = 8'd0;
  localparam logic [7:0] ST_BAD_OPCODE = 8'd1;
  localparam logic [7:0] ST_BAD_COUNT  = 8'd2;
  localparam logic [7:0] ST_BAD_ADDR   = 8'd3;

  typedef enum logic [4:0] {
    IDLE, META, PAYLOAD, MEASURE, CHECK, ADDRESS, ADDRESS_TEST,
    WRITE_FETCH, WRITE_DATA, WRITE_LOAD, WRITE_CHECK, WRITE_ISSUE, WRITE_SETTLE, WRITE_WAIT,
    READ_ISSUE, READ_DRAIN, RESPOND, SEND
  } state_t;

  state_t      state;
  logic [1:0]  meta_index;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] length, remaining;
  logic [15:0] received;
  logic        pending, in_header, in_buffer;
  logic        frame_open;
  logic        short_frame;
  logic        header_ok, opcode_ok, count_ok, length_ok;
  // the opcode's direction and the last word's index, registered once the
  // header is complete, so that no header decode reaches the state register
  logic        write_op, read_op;
  logic [6:0]  count_last;

  // hold request header bytes 0 to 7
  logic [7:0]  header [8];
  logic [15:0] sequence_number, first_address;
  logic [7:0]  opcode, count;
  logic [7:0]  status;

  assign sequence_number = {header[0], header[1]};
  assign opcode          = header[2];
  assign count           = header[3];
  assign first_address   = {header[4], header[5]};

  // hold the payload word being taken apart
  logic [47:0] word;
  logic        have_word, word_last;
  logic [2:0]  byte_slot;
  logic [23:0] data_bytes;

  // count addresses into bit 16, which marks a run past the top of the map
  logic [6:0]  index;
  logic [16:0] address;
  logic [5:0]  read_index_1, read_index_2, read_index_3, read_index_4;
  logic        read_valid_1, read_valid_2, read_valid_3, read_valid_4;

  // track the response
  logic [8:0]  read_bytes, read_penult;
  logic [8:0]  response_bytes, response_penult, response_count;
  logic [23:0] current_word;
  logic [31:0] next_word;
  logic        fetch_q;
  logic [5:0]  fetch_index;

  assign check_address = address[15:0];

  assign reg_wr      = state == WRITE_ISSUE && reg_wr_ready;

  assign udp_dst_mac  = source_mac;
  assign udp_dst_ip   = source_ip;
  assign udp_src_port = UDP_PORT_CONTROL;
  assign udp_dst_port = source_port;
  assign udp_length   = {7'h0, response_bytes};

  always_comb begin
    rd_en = 1'b0;
    if (rd_valid)
      case (state)
        META:    rd_en = 1'b1;
        PAYLOAD: rd_en = !have_word;
        default: rd_en = 1'b0;
      endcase
  end

  // Select the byte after the one being sent and register it, so that the
  // transmit MAC beside its bank sees a flip-flop and no count decode.
  logic [7:0] header_after, data_after;

  always_comb begin
    case (response_count[2:0])
      3'd0:    header_after = sequence_number[7:0];
      3'd1:    header_after = opcode | 8'h80;
      3'd2:    header_after = count;
      3'd3:    header_after = first_address[15:8];
      3'd4:    header_after = first_address[7:0];
      3'd5:    header_after = status;
      default: header_after = 8'h00;
    endcase

    if (response_count < 9'd7)            data_after = header_after;
    else if (response_count[1:0] == 2'd3) data_after = next_word[31:24];
    else                                  data_after = current_word[23:16];
  end

  assign udp_valid = state == SEND;
  assign udp_start = state == RESPOND;

  // Reset the state and the strobes alone, and synchronously, because a
  // reset net to every data register of the endpoint was its slowest path.
  // Every data register is loaded before the state that reads it.
  always_ff @(posedge clk) begin
    buffer_wr <= 1'b0;
    buffer_rd <= 1'b0;
    reg_rd <= 1'b0;

    // collect read data three cycles after reg_rd
    read_valid_1 <= state == READ_ISSUE;
    read_index_1 <= index[5:0];
    read_valid_2 <= read_valid_1;
    read_index_2 <= read_index_1;
    read_valid_3 <= read_valid_2;
    read_index_3 <= read_index_2;
    read_valid_4 <= read_valid_3;
    read_index_4 <= read_index_3;
    if (read_valid_4) begin
      buffer_wr      <= 1'b1;
      buffer_wr_addr <= read_index_4;
      buffer_wr_data <= reg_rd_data;
    end

    // take buffer words one cycle after their read
    fetch_q <= buffer_rd;
    if (fetch_q) next_word <= buffer_rd_data;

    case (state)
      IDLE:
        if (rd_valid && !reg_busy) begin
          state       <= META;
          frame_open  <= 1'b1;
          meta_index  <= '0;
          received    <= '0;
          in_header   <= 1'b1;
          in_buffer   <= 1'b1;
          short_frame <= 1'b0;
          have_word   <= 1'b0;
          for (int i = 0; i < 8; i++) header[i] <= '0;
        end

      // take source MAC, source IP and port, and payload length
      META:
        if (rd_valid) begin
          case (meta_index)
            2'd0:    source_mac <= rd_data;
            2'd1:    {source_ip, source_port} <= rd_data;
            default: begin
              length    <= rd_data[15:0];
              remaining <= rd_data[15:0];
              pending   <= rd_data[15:0] != 16'd0;
            end
          endcase
          meta_index <= meta_index + 1'b1;
          if (rd_last) begin
            frame_open  <= 1'b0;
            short_frame <= 1'b1;
            state       <= MEASURE;
          end else if (meta_index == 2'd2) begin
            state <= PAYLOAD;
          end
        end

      // split six bytes a word from the high end, one byte a cycle
      PAYLOAD:
        if (!have_word) begin
          if (rd_valid) begin
            word       <= rd_data;
            word_last  <= rd_last;
            have_word  <= 1'b1;
            byte_slot  <= '0;
            frame_open <= !rd_last;
          end
        end else begin
          // keep the count compares in flags a byte ahead
          if (pending) begin
            remaining <= remaining - 1'b1;
            pending   <= remaining != 16'd1;
            received  <= received + 1'b1;
            in_header <= received < 16'd7;
            in_buffer <= received < 16'd263;
            if (in_header) begin
              header[received[2:0]] <= word[47:40];
            end else begin
              data_bytes <= {data_bytes[15:0], word[47:40]};
              if (received[1:0] == 2'd3 && in_buffer) begin
                buffer_wr      <= 1'b1;
                buffer_wr_addr <= 6'((received - 16'd8) >> 2);
                buffer_wr_data <= {data_bytes, word[47:40]};
              end
            end
          end
          word      <= {word[39:0], 8'h00};
          byte_slot <= byte_slot + 1'b1;
          if (byte_slot == 3'd5) begin
            have_word <= 1'b0;
            if (word_last) state <= MEASURE;
          end
        end

      // measure the request, then judge it from the registered results
      MEASURE: begin
        header_ok  <= !short_frame && received >= 16'd8;
        opcode_ok  <= opcode == OP_READ || opcode == OP_WRITE;
        write_op   <= opcode == OP_WRITE;
        read_op    <= opcode == OP_READ;
        read_bytes <= 9'd8 + {count[6:0], 2'b00};
        read_penult <= 9'd6 + {count[6:0], 2'b00};
        count_last <= 7'(count - 1'b1);
        count_ok   <= count != 8'd0 && count <= 8'd64;
        length_ok  <= remaining == 16'd0 &&
                      length == (opcode == OP_WRITE ? 16'd8 + {6'h0, count, 2'b00} : 16'd8);
        state      <= CHECK;
      end

      // Decide the response length with the status, so that the transmit
      // MAC takes the length and the last flag from registers.
      CHECK: begin
        index   <= '0;
        address <= {1'b0, first_address};
        state   <= RESPOND;
        response_bytes  <= 9'd8;
        response_penult <= 9'd6;
        if (header_ok && opcode_ok && count_ok && length_ok && read_op) begin
          response_bytes  <= read_bytes;
          response_penult <= read_penult;
        end
        if (!header_ok)
          status <= ST_BAD_COUNT;
        else if (!opcode_ok)
          status <= ST_BAD_OPCODE;
        else if (!count_ok || !length_ok)
          status <= ST_BAD_COUNT;
        else begin
          status <= ST_DONE;
          state  <= ADDRESS;
        end
      end

      // give the registered address decode a cycle
      ADDRESS:
        state <= ADDRESS_TEST;

      // check that every word of the request is mapped for its access
      ADDRESS_TEST:
        if (address[16] || !(write_op ? check_writable : check_readable)) begin
          status          <= ST_BAD_ADDR;
          response_bytes  <= 9'd8;
          response_penult <= 9'd6;
          state           <= RESPOND;
        end else if (index == count_last) begin
          index   <= '0;
          address <= {1'b0, first_address};
          if (write_op) state <= WRITE_FETCH;
          else                    state <= READ_ISSUE;
        end else begin
          index   <= index + 1'b1;
          address <= address + 1'b1;
          state   <= ADDRESS;
        end

      WRITE_FETCH: begin
        buffer_rd      <= 1'b1;
        buffer_rd_addr <= index[5:0];
        state       <= WRITE_DATA;
      end

      WRITE_DATA:
        state <= WRITE_LOAD;

      WRITE_LOAD: begin
        reg_address <= address[15:0];
        reg_wr_data <= buffer_rd_data;
        state       <= WRITE_CHECK;
      end

      // let the registered ready flag see the new address and data
      WRITE_CHECK:
        state <= WRITE_ISSUE;

      // hold address and data until the register file can take them
      WRITE_ISSUE:
        if (reg_wr_ready) state <= WRITE_SETTLE;

      WRITE_SETTLE:
        state <= WRITE_WAIT;

      WRITE_WAIT:
        if (!reg_busy) begin
          if (index == count_last) begin
            state <= RESPOND;
          end else begin
            index   <= index + 1'b1;
            address <= address + 1'b1;
            state   <= WRITE_FETCH;
          end
        end

      READ_ISSUE: begin
        reg_rd      <= 1'b1;
        reg_address <= address[15:0];
        address     <= address + 1'b1;
        if (index == count_last) state <= READ_DRAIN;
        else                            index <= index + 1'b1;
      end

      READ_DRAIN:
        if (!read_valid_1 && !read_valid_2 && !read_valid_3 && !read_valid_4 && !buffer_wr)
          state <= RESPOND;

      RESPOND: begin
        response_count  <= '0;
        udp_last        <= 1'b0;
        udp_data        <= sequence_number[15:8];
        fetch_index <= '0;
        if (udp_start_ready) state <= SEND;
      end

      // The first data word is fetched with the first header byte, and each
      // later one as the word before it is loaded, so no byte waits.
      SEND:
        if (udp_ready) begin
          response_count <= response_count + 1'b1;
          udp_last       <= response_count == response_penult;
          udp_data       <= data_after;
          if (response_count >= 9'd8) current_word <= {current_word[15:0], 8'h00};
          if (response_count == 9'd0) begin
            buffer_rd      <= 1'b1;
            buffer_rd_addr <= 6'd0;
            fetch_index <= 6'd1;
          end
          if (response_count >= 9'd7 && response_count[1:0] == 2'd3) begin
            current_word <= next_word[23:0];
            buffer_rd       <= 1'b1;
            buffer_rd_addr  <= fetch_index;
            fetch_index  <= fetch_index + 1'b1;
          end
          if (udp_last) state <= IDLE;
        end

      default: state <= IDLE;
    endcase

    // Drop a request whose frame a receive reset cut, without a response.
    // The FIFO holds no more of it, and its next word starts another frame.
    if (rd_cut && frame_open) begin
      state      <= IDLE;
      frame_open <= 1'b0;
    end

    if (rst) begin
      state          <= IDLE;
      frame_open     <= 1'b0;
      meta_index     <= '0;
      short_frame    <= 1'b0;
      status         <= '0;
      have_word      <= 1'b0;
      byte_slot      <= '0;
      index          <= '0;
      address        <= '0;
      reg_rd         <= 1'b0;
      reg_address    <= '0;
      buffer_wr      <= 1'b0;
      buffer_rd      <= 1'b0;
      read_valid_1   <= 1'b0;
      read_valid_2   <= 1'b0;
      read_valid_3   <= 1'b0;
      read_valid_4   <= 1'b0;
      response_count <= '0;
      udp_last       <= 1'b0;
      fetch_q        <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // check that the FIFO offers no word while the cut holds
  always @(posedge clk)
    if (!rst && rd_cut && rd_valid)
      $error("endpoint: request word offered during a cut");
`endif
endmodule
