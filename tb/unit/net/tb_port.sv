// Network port testbench
`timescale 1ps / 1ps

module tb_port;
  parameter int PORT = 0;

  localparam bit DETECTOR = PORT < 5;

  // run settings, overridden by plusargs. RXC and local_clk are 500 ppm
  // either side of 125 MHz, so their phase slips through a full cycle
  // every 8 us.
  string stim_file = "stim.txt";
  int rx_period    = 8004;
  int local_period = 7996;
  int core_period  = 12500;

  // pins and clocks
  logic       rxc = 0, rx_ctl = 0;
  logic [3:0] rxd = 0;
  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic       local_clk = 0, core_clk = 0;
  logic       rx_reset_in = 1, rd_reset_in = 1, local_reset_in = 1;

  // receive path
  logic        rx_clk, rx_dv, rx_er;
  logic [7:0]  rx_data;
  logic        rx_rst, rd_rst, local_rst, rd_clk;
  logic [47:0] wr_data, rd_data;
  logic        wr_en, wr_last, commit, abort, wr_ready, wr_full;
  logic        rd_valid, rd_last, rd_en;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        frame_good, frame_bad_fcs, frame_rejected, frame_dropped;

  // transmit path
  logic        udp_start_valid = 0, udp_start_ready;
  logic [47:0] udp_dst_mac = '0;
  logic [31:0] udp_dst_ip = '0;
  logic [15:0] udp_src_port = '0, udp_dst_port = '0, udp_length = '0;
  logic        udp_data_valid = 0, udp_data_ready;
  logic [7:0]  udp_data = '0;
  logic        tx_en, tx_er;
  logic [7:0]  tx_data;
  logic        frame_sent, arp_sent, underrun;

  assign rd_clk = DETECTOR ? core_clk : local_clk;

  // assert the receive reset with the local one, as the top level does
  l0tp_reset_sync u_rx_rst (.clk(rx_clk), .rst_in(rx_reset_in | local_reset_in), .rst_out(rx_rst));
  l0tp_reset_sync u_rd_rst (.clk(rd_clk), .rst_in(rd_reset_in), .rst_out(rd_rst));
  l0tp_reset_sync u_local_rst (.clk(local_clk), .rst_in(local_reset_in), .rst_out(local_rst));

  l0tp_rgmii_rx u_rgmii_rx (
    .rxc, .rx_ctl, .rxd, .rx_clk, .rx_dv, .rx_er, .rx_data);

  l0tp_mac_rx #(.PORT(PORT)) u_mac_rx (
    .rx_clk, .rx_rst_request(rx_rst), .rx_dv, .rx_er, .rx_data,
    .wr_data, .wr_en, .wr_last, .commit, .abort, .wr_ready, .wr_full,
    .local_clk, .arp_valid, .arp_mac, .arp_ip,
    .frame_good, .frame_bad_fcs, .frame_rejected, .frame_dropped);

  l0tp_frame_fifo u_fifo (
    .wr_clk(rx_clk), .wr_domain_rst(rx_rst), .wr_data, .wr_en, .wr_last, .commit, .abort,
    .wr_ready, .wr_full,
    .rd_clk, .rd_domain_rst(rd_rst), .rd_valid, .rd_data, .rd_last, .rd_en);

  l0tp_mac_tx #(.PORT(PORT)) u_mac_tx (
    .local_clk, .local_rst, .arp_valid, .arp_mac, .arp_ip,
    .udp_start_valid, .udp_start_ready, .udp_dst_mac, .udp_dst_ip, .udp_src_port,
    .udp_dst_port, .udp_length, .udp_data_valid, .udp_data_ready, .udp_data, .hold(1'b0),
    .tx_en, .tx_er, .tx_data, .frame_sent, .arp_sent, .underrun);

  l0tp_rgmii_tx u_rgmii_tx (
    .local_clk, .tx_en, .tx_er, .tx_data, .txc, .tx_ctl, .txd, .quiet());

  int errors = 0;
  int words_read = 0, tx_frames = 0;
  bit stall = 0, running = 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t %s", $time, text);
  endtask

  // free-running clocks
  initial begin
    void'($value$plusargs("stim=%s", stim_file));
    void'($value$plusargs("rx_period=%d", rx_period));
    void'($value$plusargs("local_period=%d", local_period));
    void'($value$plusargs("core_period=%d", core_period));
  end

  always #(local_period / 2) local_clk = ~local_clk;
  always #(core_period / 2) core_clk = ~core_clk;

  // frame outcomes
  always @(posedge rx_clk) begin
    if (frame_good)     $display("EV GOOD");
    if (frame_bad_fcs)  $display("EV BADFCS");
    if (frame_rejected) $display("EV REJECT");
    if (frame_dropped)  $display("EV DROP");
    if (frame_good + frame_bad_fcs + frame_rejected + frame_dropped > 1)
      fail("two outcomes in one cycle");
  end

  // no unknown control value once the resets are released
  bit settled = 0;

  function automatic bit unknown(logic [31:0] value);
    // reduce by XOR, which any X or Z bit turns into X
    return (^value) === 1'bx;
  endfunction

  always @(posedge local_clk)
    if (settled && unknown({txc, tx_ctl, txd, udp_start_ready, udp_data_ready, arp_valid,
                               frame_sent, arp_sent, underrun}))
      fail("unknown value on a transmit control output");

  always @(posedge rx_clk)
    if (settled && unknown({wr_en, wr_last, commit, abort, wr_ready, wr_full, frame_good,
                               frame_bad_fcs, frame_rejected, frame_dropped}))
      fail("unknown value on a receive control output");

  always @(posedge rd_clk)
    if (settled && unknown({rd_valid, rd_valid ? rd_last : 1'b0}))
      fail("unknown value on a read control output");

  // commits the FIFO takes, seen from inside on the same edge
  always @(posedge rx_clk)
    if (u_fifo.commit && u_fifo.wr_ready && !u_fifo.wr_rst && !u_fifo.abort &&
        u_fifo.frame_open)
      $display("COMMIT");

  // reader, every cycle unless stalled
  assign rd_en = !stall;

  always @(posedge rd_clk)
    if (rd_valid && rd_en) begin
      $display("RD %012x %0d", rd_data, rd_last);
      words_read++;
    end

  always @(posedge local_clk) begin
    if (arp_valid) $display("ARPREQ %012x %08x", arp_mac, arp_ip);
    if (underrun)  $display("UNDERRUN");
  end

  // RGMII transmit capture, sampled 2 ns after each TXC edge as the PHY does
  initial begin : capture
    byte unsigned frame [$];
    int gap;
    bit en, err, erred;
    logic [3:0] low;
    gap = 100;
    erred = 0;
    forever begin
      @(posedge txc);
      #2000;
      en  = tx_ctl;
      low = txd;
      @(negedge txc);
      #2000;
      err = tx_ctl ^ en;
      if (en) begin
        if (frame.size() == 0 && gap < 12) fail($sformatf("transmit gap of %0d bytes", gap));
        frame.push_back({txd, low});
        if (err) erred = 1;
        gap = 0;
      end else begin
        if (frame.size() != 0) begin
          string text;
          text = "";
          if (frame.size() < 8) begin
            fail("transmit frame shorter than its preamble");
          end else begin
            for (int i = 0; i < 7; i++)
              if (frame[i] != 8'h55) fail("bad transmit preamble");
            if (frame[7] != 8'hD5) fail("bad transmit SFD");
            for (int i = 8; i < frame.size(); i++) text = {text, $sformatf("%02x", frame[i])};
          end
          if (erred) $display("TXER %0s", text);
          else       $display("TX %0s", text);
          tx_frames++;
          frame.delete();
          erred = 0;
        end
        if (gap < 1000) gap++;
      end
    end
  end

  // datagram source in local_clk, fed by queues from the driver
  logic [47:0] queued_mac [$];
  logic [31:0] queued_ip [$];
  logic [15:0] queued_source [$], queued_destination [$];
  int          queued_length [$], queued_hole [$];
  byte unsigned queued_data [$];

  initial begin : source
    int length, hole;
    forever begin
      @(posedge local_clk);
      if (queued_length.size() != 0) begin
        length = queued_length.pop_front();
        hole   = queued_hole.pop_front();
        #1;
        udp_start_valid = 1;
        udp_dst_mac     = queued_mac.pop_front();
        udp_dst_ip      = queued_ip.pop_front();
        udp_src_port    = queued_source.pop_front();
        udp_dst_port    = queued_destination.pop_front();
        udp_length      = 16'(length);
        do @(posedge local_clk); while (!(udp_start_valid && udp_start_ready));
        #1;
        udp_start_valid = 0;
        // hold valid low at byte hole to make an underrun, give up on a reset
        for (int i = 0; i < length; i++) begin
          udp_data_valid = i != hole;
          udp_data = queued_data.pop_front();
          do @(posedge local_clk); while (!udp_data_ready && !local_rst);
          #1;
          if (local_rst) begin
            for (int k = i + 1; k < length; k++) void'(queued_data.pop_front());
            break;
          end
        end
        udp_data_valid = 0;
      end
    end
  end

  // RGMII receive driver, one byte per RXC period, data centred on the edges
  task automatic send_byte(input bit dv, input bit er, input logic [7:0] data);
    int quarter;
    quarter = rx_period / 4;
    rx_ctl = dv;
    rxd    = data[3:0];
    #(quarter) rxc = 1;
    #(quarter);
    rx_ctl = dv ^ er;
    rxd    = data[7:4];
    #(quarter) rxc = 0;
    #(quarter);
  endtask

  task automatic idle(input int count);
    repeat (count) send_byte(0, 0, 8'h00);
  endtask

  task automatic pulse_reset(input int domain, input int delay_ns, input int length_ns);
    #(delay_ns * 1000);
    if (domain == 0) rx_reset_in = 1;
    else if (domain == 1) rd_reset_in = 1;
    else local_reset_in = 1;
    #(length_ns * 1000);
    if (domain == 0) rx_reset_in = 0;
    else if (domain == 1) rd_reset_in = 0;
    else local_reset_in = 0;
  endtask

  // commands from the stimulus file
  initial begin : driver
    int fd, code, count, er_index, gap, value, domain, delay_ns, length_ns;
    logic [8*8-1:0] command;
    byte unsigned bytes [$];
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] source, destination;
    int hole;

    fd = $fopen(stim_file, "r");
    if (fd == 0) begin
      $display("RESULT FAIL cannot open %s", stim_file);
      $finish;
    end

    // reset released after a few idle bytes
    idle(8);
    rx_reset_in = 0;
    rd_reset_in = 0;
    local_reset_in = 0;
    idle(40);
    settled = 1;

    while (running) begin
      code = $fscanf(fd, "%s", command);
      if (code != 1) begin
        $display("RESULT FAIL stimulus ends without END");
        $finish;
      end
      if (command == "FRAME" || command == "RAW") begin
        code = $fscanf(fd, "%d %d %d", er_index, gap, count);
        bytes.delete();
        for (int i = 0; i < count; i++) begin
          code = $fscanf(fd, "%h", value);
          bytes.push_back(8'(value));
        end
        if (command == "FRAME") begin
          repeat (7) send_byte(1, 0, 8'h55);
          send_byte(1, 0, 8'hD5);
        end
        foreach (bytes[i]) send_byte(1, i == er_index, bytes[i]);
        idle(gap);
      end else if (command == "IDLE") begin
        code = $fscanf(fd, "%d", count);
        idle(count);
      end else if (command == "STALL") begin
        code = $fscanf(fd, "%d", value);
        stall = value != 0;
      end else if (command == "RESET") begin
        code = $fscanf(fd, "%d %d %d", domain, delay_ns, length_ns);
        fork
          pulse_reset(domain, delay_ns, length_ns);
        join_none
      end else if (command == "UDP") begin
        code = $fscanf(fd, "%h %h %h %h %d %d", mac, ip, source, destination, hole, count);
        for (int i = 0; i < count; i++) begin
          code = $fscanf(fd, "%h", value);
          queued_data.push_back(8'(value));
        end
        queued_mac.push_back(mac);
        queued_ip.push_back(ip);
        queued_source.push_back(source);
        queued_destination.push_back(destination);
        queued_hole.push_back(hole);
        queued_length.push_back(count);
      end else if (command == "WAITTX") begin
        code = $fscanf(fd, "%d", count);
        for (int i = 0; i < 40000 && tx_frames < count; i++) idle(1);
        if (tx_frames < count) fail($sformatf("only %0d transmit frames", tx_frames));
      end else if (command == "WAITRD") begin
        code = $fscanf(fd, "%d", count);
        for (int i = 0; i < 40000 && words_read < count; i++) idle(1);
        if (words_read < count) fail($sformatf("only %0d words read", words_read));
      end else if (command == "END") begin
        idle(400);
        running = 0;
      end else begin
        $display("RESULT FAIL unknown command %0s", command);
        $finish;
      end
      if (code <= 0) begin
        $display("RESULT FAIL unreadable stimulus after %s", command);
        $finish;
      end
    end
    if (errors == 0) $display("RESULT DONE");
    else $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("RESULT FAIL time-out");
    $finish;
  end
endmodule
