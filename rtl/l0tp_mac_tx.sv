// Ethernet transmit MAC with ARP reply and UDP

module l0tp_mac_tx
  import l0tp_pkg::*;
#(
  parameter int PORT = 5
) (
  input  logic        local_clk,
  input  logic        local_rst,

  // ARP reply requests
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  // datagram source, used on ports 5 and 6
  input  logic        udp_start_valid,
  output logic        udp_start_ready,
  input  logic [47:0] udp_dst_mac,
  input  logic [31:0] udp_dst_ip,
  input  logic [15:0] udp_src_port,
  input  logic [15:0] udp_dst_port,
  input  logic [15:0] udp_length,
  input  logic        udp_data_valid,
  output logic        udp_data_ready,
  input  logic [7:0]  udp_data,

  // start no frame while the PHY is held in reset
  input  logic        hold,

  // byte stream to the RGMII transmitter
  output logic        tx_en,
  output logic        tx_er,
  output logic [7:0]  tx_data,

  // events
  output logic        frame_sent,
  output logic        arp_sent,
  output logic        underrun
);
  localparam bit          SENDS_UDP = PORT == 5 || PORT == 6;
  localparam logic [47:0] OWN_MAC   = 48'h02_4C_30_00_00_00 + 48'(PORT);
  localparam logic [31:0] OWN_IP    = 32'h0A_30_00_0A + 32'(PORT);

  // sum the header words that do not depend on the datagram
  localparam logic [19:0] CHECKSUM_BASE = 20'h4500 + 20'h4000 + 20'h4011 +
                                          20'(OWN_IP[31:16]) + 20'(OWN_IP[15:0]);

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  typedef enum logic [2:0] {
    GAP,
    IDLE,
    PREAMBLE,
    HEADER,
    PAYLOAD,
    PAD,
    FCS
  } state_t;

  typedef enum logic [1:0] {
    EMIT_NONE,
    EMIT_PREAMBLE,
    EMIT_BODY,
    EMIT_FCS
  } emit_t;

  state_t      state;
  logic [10:0] count;
  logic [15:0] payload_left;
  logic        payload_ending, padding, in_payload;
  logic        sending_arp;
  // payload length of none and of one byte, registered from payload_length,
  // which holds from the last idle cycle through the preamble, so both are
  // settled when the header reads them
  logic        payload_none, payload_one;

  // ARP request waiting, the newest wins
  logic        arp_pending;
  logic [47:0] arp_wait_mac;
  logic [31:0] arp_wait_ip;

  // datagram being sent
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port, dst_port, payload_length;
  logic [15:0] ip_total, udp_total;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum;

  logic start_arp, start_udp;
  assign start_arp       = state == IDLE && !hold && arp_pending;
  assign start_udp       = state == IDLE && !hold && !arp_pending && SENDS_UDP && udp_start_valid;
  assign udp_start_ready = state == IDLE && !hold && !arp_pending && SENDS_UDP;
  // drive data ready from a flip-flop of its own
  assign udp_data_ready  = in_payload;

  // pick the header byte at position index of the frame body
  function automatic logic [7:0] header_byte(logic [5:0] index);
    logic [7:0] value = 8'h00;
    case (index)
      6'd0:  value = dst_mac[47:40];
      6'd1:  value = dst_mac[39:32];
      6'd2:  value = dst_mac[31:24];
      6'd3:  value = dst_mac[23:16];
      6'd4:  value = dst_mac[15:8];
      6'd5:  value = dst_mac[7:0];
      6'd6:  value = OWN_MAC[47:40];
      6'd7:  value = OWN_MAC[39:32];
      6'd8:  value = OWN_MAC[31:24];
      6'd9:  value = OWN_MAC[23:16];
      6'd10: value = OWN_MAC[15:8];
      6'd11: value = OWN_MAC[7:0];
      6'd12: value = 8'h08;
      6'd13: value = sending_arp ? 8'h06 : 8'h00;
      default:
        if (sending_arp) begin
          case (index)
            6'd15: value = 8'h01;
            6'd16: value = 8'h08;
            6'd18: value = 8'h06;
            6'd19: value = 8'h04;
            6'd21: value = 8'h02;
            6'd22: value = OWN_MAC[47:40];
            6'd23: value = OWN_MAC[39:32];
            6'd24: value = OWN_MAC[31:24];
            6'd25: value = OWN_MAC[23:16];
            6'd26: value = OWN_MAC[15:8];
            6'd27: value = OWN_MAC[7:0];
            6'd28: value = OWN_IP[31:24];
            6'd29: value = OWN_IP[23:16];
            6'd30: value = OWN_IP[15:8];
            6'd31: value = OWN_IP[7:0];
            6'd32: value = dst_mac[47:40];
            6'd33: value = dst_mac[39:32];
            6'd34: value = dst_mac[31:24];
            6'd35: value = dst_mac[23:16];
            6'd36: value = dst_mac[15:8];
            6'd37: value = dst_mac[7:0];
            6'd38: value = dst_ip[31:24];
            6'd39: value = dst_ip[23:16];
            6'd40: value = dst_ip[15:8];
            6'd41: value = dst_ip[7:0];
            default: value = 8'h00;
          endcase
        end else begin
          case (index)
            6'd14: value = 8'h45;
            6'd16: value = ip_total[15:8];
            6'd17: value = ip_total[7:0];
            6'd20: value = 8'h40;
            6'd22: value = 8'd64;
            6'd23: value = 8'd17;
            6'd24: value = checksum[15:8];
            6'd25: value = checksum[7:0];
            6'd26: value = OWN_IP[31:24];
            6'd27: value = OWN_IP[23:16];
            6'd28: value = OWN_IP[15:8];
            6'd29: value = OWN_IP[7:0];
            6'd30: value = dst_ip[31:24];
            6'd31: value = dst_ip[23:16];
            6'd32: value = dst_ip[15:8];
            6'd33: value = dst_ip[7:0];
            6'd34: value = src_port[15:8];
            6'd35: value = src_port[7:0];
            6'd36: value = dst_port[15:8];
            6'd37: value = dst_port[7:0];
            6'd38: value = udp_total[15:8];
            6'd39: value = udp_total[7:0];
            default: value = 8'h00;
          endcase
        end
    endcase
    return value;
  endfunction

  // Look up each header byte two cycles ahead in two steps: the low three
  // index bits pick a byte in each group of eight, then the high three bits
  // pick the group, which splits the selection between two registers. The
  // index starts two cycles before the header, and every field it reads
  // is loaded in the idle cycle, or four cycles after it for the checksum.
  logic [5:0] header_index;
  logic [2:0] header_group;
  logic [7:0] group_byte [8];
  logic [7:0] header_next;

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      header_index <= '0;
      header_group <= '0;
      header_next  <= '0;
      for (int g = 0; g < 8; g++) group_byte[g] <= '0;
    end else begin
      for (int g = 0; g < 8; g++) group_byte[g] <= header_byte({3'(g), header_index[2:0]});
      header_group <= header_index[5:3];
      header_next  <= group_byte[header_group];
      if (state == HEADER || (state == PREAMBLE && count[2:0] >= 3'd6))
        header_index <= header_index + 1'b1;
      else
        header_index <= '0;
    end

  // sequence the frame, one byte a cycle
  emit_t      emit;
  logic [7:0] emit_byte;
  logic       emit_er;

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      state          <= GAP;
      count          <= '0;
      payload_left   <= '0;
      payload_ending <= 1'b0;
      padding        <= 1'b0;
      in_payload     <= 1'b0;
      sending_arp    <= 1'b0;
      arp_pending    <= 1'b0;
      arp_wait_mac   <= '0;
      arp_wait_ip    <= '0;
      dst_mac        <= '0;
      dst_ip         <= '0;
      src_port       <= '0;
      dst_port       <= '0;
      payload_length <= '0;
      payload_none   <= 1'b1;
      payload_one    <= 1'b0;
      emit           <= EMIT_NONE;
      emit_byte      <= '0;
      emit_er        <= 1'b0;
      frame_sent     <= 1'b0;
      arp_sent       <= 1'b0;
      underrun       <= 1'b0;
    end else begin
      emit       <= EMIT_NONE;
      emit_byte  <= 8'h00;
      emit_er    <= 1'b0;
      frame_sent <= 1'b0;
      arp_sent   <= 1'b0;
      underrun   <= 1'b0;

      if (arp_valid) begin
        arp_wait_mac <= arp_mac;
        arp_wait_ip  <= arp_ip;
      end
      arp_pending <= arp_valid || (arp_pending && !start_arp);

      // Flag the last payload byte and the need for padding a cycle ahead.
      // The count steps by one in every state that leads to PAD, so padding
      // is still needed while the count is below 59 before the step.
      payload_none   <= payload_length == 16'd0;
      payload_one    <= payload_length == 16'd1;
      payload_ending <= state == HEADER ? payload_one : payload_left == 16'd2;
      padding        <= count < 11'd59;

      case (state)
        // keep 12 idle bytes after every frame and after reset
        GAP: begin
          count <= count + 1'b1;
          if (count[3:0] == 4'd10) state <= IDLE;
        end

        // Load the addresses in every idle cycle, chosen by the pending ARP
        // flag alone, so that the request of the UDP source only moves the
        // state and enables none of these registers.
        IDLE: begin
          count          <= '0;
          sending_arp    <= arp_pending;
          dst_mac        <= arp_pending ? arp_wait_mac : udp_dst_mac;
          dst_ip         <= arp_pending ? arp_wait_ip : udp_dst_ip;
          src_port       <= udp_src_port;
          dst_port       <= udp_dst_port;
          payload_length <= arp_pending ? 16'd0 : udp_length;
          if (start_arp || start_udp) state <= PREAMBLE;
        end

        PREAMBLE: begin
          emit      <= EMIT_PREAMBLE;
          emit_byte <= count[2:0] == 3'd7 ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;
          if (count[2:0] == 3'd7) begin
            state <= HEADER;
            count <= '0;
          end
        end

        HEADER: begin
          emit         <= EMIT_BODY;
          emit_byte    <= header_next;
          count        <= count + 1'b1;
          payload_left <= payload_length;
          if (count[5:0] == 6'd41) begin
            in_payload <= !payload_none;
            if (!payload_none) state <= PAYLOAD;
            else               state <= PAD;
          end
        end

        PAYLOAD: begin
          emit         <= EMIT_BODY;
          emit_byte    <= udp_data_valid ? udp_data : 8'h00;
          emit_er      <= !udp_data_valid;
          underrun     <= !udp_data_valid;
          count        <= count + 1'b1;
          payload_left <= payload_left - 1'b1;
          if (payload_ending) begin
            state      <= PAD;
            in_payload <= 1'b0;
          end
        end

        // pad with zeros to 60 bytes, then send the FCS
        PAD: begin
          if (padding) begin
            emit      <= EMIT_BODY;
            emit_byte <= 8'h00;
            count     <= count + 1'b1;
          end else begin
            emit  <= EMIT_FCS;
            state <= FCS;
            count <= 11'd1;
          end
        end

        FCS: begin
          emit  <= EMIT_FCS;
          count <= count + 1'b1;
          if (count[1:0] == 2'd3) begin
            state      <= GAP;
            count      <= '0;
            frame_sent <= !sending_arp;
            arp_sent   <= sending_arp;
          end
        end

        default:
          state <= GAP;
      endcase
    end

  // compute lengths and header checksum, settled long before byte 16
  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      ip_total      <= '0;
      udp_total     <= '0;
      checksum_sum  <= '0;
      checksum_fold <= '0;
      checksum      <= '0;
    end else begin
      ip_total      <= payload_length + 16'd28;
      udp_total     <= payload_length + 16'd8;
      checksum_sum  <= CHECKSUM_BASE + 20'(ip_total) + 20'(dst_ip[31:16]) + 20'(dst_ip[15:0]);
      checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
      checksum      <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
    end

  // register the output, run the CRC over the body
  logic [31:0] crc;

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      crc     <= '1;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_en   <= emit != EMIT_NONE;
      tx_er   <= emit_er;
      tx_data <= emit_byte;
      case (emit)
        EMIT_PREAMBLE: crc <= '1;
        EMIT_BODY:     crc <= crc_byte(crc, emit_byte);
        EMIT_FCS: begin
          tx_data <= ~crc[7:0];
          crc     <= {8'hFF, crc[31:8]};
        end
        default: ;
      endcase
    end
`ifndef SYNTHESIS
  // the registered length flags stand for the compares they replace
  always @(posedge local_clk)
    if (state == HEADER &&
        (payload_none != (payload_length == 16'd0) || payload_one != (payload_length == 16'd1)))
      $error("mac_tx: payload length flags differ from the length in the header");
`endif
endmodule
