// Reset checks bound into the design

// frame FIFO with commit
module l0tp_check_frame_fifo (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_domain_rst,
  input logic rd_domain_rst,
  input logic wr_rst,
  input logic rd_rst,
  input logic write_word,
  input logic commit,
  input logic wr_ready,
  input logic take,
  input logic rd_en,
  input logic rd_valid,
  input logic rd_last,
  input logic [15:0] frame_start
);
  logic any_rst;
  assign any_rst = wr_domain_rst | rd_domain_rst | wr_rst | rd_rst;

  // refuse words and commits while either side is in reset
  always @(posedge wr_clk) begin
    if (write_word && any_rst)
      $error("reset check: %m took a frame word while a side is in reset");
    if (commit && wr_ready && any_rst)
      $error("reset check: %m committed a frame while a side is in reset");
  end

  // refuse reads while either side is in reset
  always @(posedge rd_clk)
    if ((take || (rd_en && rd_valid)) && any_rst)
      $error("reset check: %m gave a frame word while a side is in reset");

  // Count frames committed and frames read out. The reader may never finish
  // more frames than were committed since either side last entered reset.
  longint unsigned committed, finished;
  logic [15:0]     start_q;
  logic            any_rst_q;

  initial begin
    committed = 0;
    finished  = 0;
    start_q   = '0;
    any_rst_q = 1'b0;
  end

  // the start of the open frame moves once for every frame committed
  always @(posedge wr_clk) begin
    if (!wr_rst && frame_start != start_q) committed <= committed + 1;
    start_q <= frame_start;
  end

  always @(posedge rd_clk) begin
    if (rd_en && rd_valid && rd_last && !any_rst) begin
      if (finished >= committed)
        $error("reset check: %m gave a frame that was never committed");
      else
        finished <= finished + 1;
    end
    if (any_rst && !any_rst_q) finished <= committed;
    any_rst_q <= any_rst;
  end

  // A reset from the write side must not cut a frame that the reader has
  // started, because the reader is not reset with it and would take the
  // next frame as the rest of this one. The unpack behind the detector FIFOs
  // and the endpoint behind the request FIFO are told of the cut and drop
  // the rest of the frame, which the compare with the model checks, so only
  // the configuration transfer FIFO's reader is held to it.
  logic reading, rd_rst_q, reader_drops_cut;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    reading          = 1'b0;
    rd_rst_q         = 1'b0;
    reader_drops_cut = contains($sformatf("%m"), "g_frame_fifo") ||
                       contains($sformatf("%m"), "u_request_fifo");
  end

  always @(posedge rd_clk) begin
    if (rd_rst && !rd_rst_q && reading && !rd_domain_rst && !reader_drops_cut)
      $error("reset check: %m was reset in the middle of a frame that its reader goes on reading");
    if (rd_domain_rst)          reading <= 1'b0;
    else if (rd_en && rd_valid) reading <= !rd_last;
    rd_rst_q <= rd_rst;
  end
endmodule

// asynchronous FIFO of the trigger path and the scalers
module l0tp_check_async_fifo (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_domain_rst,
  input logic rd_domain_rst,
  input logic wr_rst,
  input logic rd_rst,
  input logic wr_en,
  input logic wr_full,
  input logic rd_en,
  input logic rd_empty
);
  logic any_rst;
  assign any_rst = wr_domain_rst | rd_domain_rst | wr_rst | rd_rst;

  always @(posedge wr_clk)
    if (wr_en && !wr_full && any_rst)
      $error("reset check: %m accepted a write while a side is in reset");

  always @(posedge rd_clk)
    if (rd_en && !rd_empty && any_rst)
      $error("reset check: %m gave a word while a side is in reset");
endmodule

// record crossing to the farm packetizer
module l0tp_check_farm_crossing (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_domain_rst,
  input logic rd_domain_rst,
  input logic wr_rst,
  input logic rd_rst,
  input logic write,
  input logic commit,
  input logic rd_free
);
  logic any_rst;
  assign any_rst = wr_domain_rst | rd_domain_rst | wr_rst | rd_rst;

  always @(posedge wr_clk)
    if ((write || commit) && any_rst)
      $error("reset check: %m took a record while a side is in reset");

  always @(posedge rd_clk)
    if (rd_free && any_rst)
      $error("reset check: %m freed a record slot while a side is in reset");
endmodule

// Pulse and handshake crossings. Every destination event must match an
// accepted source event. The count is brought level whenever either side
// enters reset, because events in flight are then lost by design.
module l0tp_check_event_crossing (
  input logic src_clk,
  input logic dst_clk,
  input logic src_rst,
  input logic dst_rst,
  input logic src_event,
  input logic dst_event
);
  longint unsigned sent, taken;
  logic            rst_seen;

  initial begin
    sent     = 0;
    taken    = 0;
    rst_seen = 1'b1;
  end

  always @(posedge src_clk)
    if (src_event && !src_rst) sent <= sent + 1;

  always @(posedge dst_clk) begin
    if (dst_event && !dst_rst) begin
      if (taken >= sent)
        $error("reset check: %m gave an event that no accepted source event explains");
      else
        taken <= taken + 1;
    end
    if ((src_rst || dst_rst) && (!rst_seen || dst_rst)) taken <= sent;
    rst_seen <= src_rst || dst_rst;
  end
endmodule

// unit interfaces held by their own reset
module l0tp_check_unit (
  input logic clk,
  input logic rst,
  input logic transfer
);
  always @(posedge clk)
    if (transfer && rst) $error("reset check: %m accepted a transfer in reset");
endmodule

// Reset releases and the access in the first cycle after each
module l0tp_check_release #(
  parameter string NAME = "domain"
) (
  input logic       clk,
  input logic       rst,
  input logic [7:0] access
);
  logic rst_q;

  initial rst_q = 1'b0;

  always @(posedge clk) begin
    if (rst && !rst_q) $display("reset: %s asserted", NAME);
    if (!rst && rst_q) $display("reset: %s released, first cycle %b", NAME, access);
    rst_q <= rst;
  end
endmodule

// Top-level checks: every domain's release and the PHY resets
module l0tp_check_top (
  input logic        local_clk,
  input logic        core_clk,
  input logic        ttc_clk,
  input logic [6:0]  rx_clk,
  input logic        local_rst,
  input logic        core_rst,
  input logic        ttc_rst,
  input logic [6:0]  rx_rst,
  input logic [6:0]  tx_rst,
  input logic [5:0]  unit_rst,
  input logic [6:0]  rx_dv,
  input logic [6:0]  rx_ctl_pin,
  input logic [6:0]  tx_en,
  input logic [6:0]  udp_start,
  input logic [6:0]  arp_valid,
  input logic [6:0]  phy_reset_n,
  input logic [4:0]  frame_valid,
  input logic        request_valid,
  input logic        sob_pin,
  input logic        eob_pin,
  input logic        sob_at_ttc,
  input logic        sob_crossing_rst,
  input logic        sob_ignored_at_ttc,
  input logic        eob_at_ttc,
  input logic        sob_pulse,
  input logic        cfg_swap,
  input logic        trigger_valid
);
  // name each access bit
  //   rx: [0] frame byte at the MAC, PHY: [0] frame byte on the pins
  //   core:  [0] SOB on the TTC pin, [1] SOB at the core, [2] frame word, [3] configuration, [4] trigger
  //   ttc:   [0] SOB on the TTC pin, [1] EOB on the TTC pin
  //   local and units: [0] register request, [1] ARP request
  //   tx:    [0] datagram offered, [1] ARP reply due
  logic [6:0] phy_reset_n_q;

  always @(posedge local_clk) phy_reset_n_q <= phy_reset_n;

  for (genvar p = 0; p < 7; p++) begin : g_port
    l0tp_check_release #(.NAME($sformatf("rx%0d", p))) u_rx (
      .clk(rx_clk[p]), .rst(rx_rst[p]), .access({7'b0, rx_dv[p]}));
    l0tp_check_release #(.NAME($sformatf("phy%0d", p))) u_phy (
      .clk(rx_clk[p]), .rst(!phy_reset_n[p]), .access({7'b0, rx_ctl_pin[p]}));
    l0tp_check_release #(.NAME($sformatf("tx%0d", p))) u_tx (
      .clk(local_clk), .rst(tx_rst[p]), .access({6'b0, arp_valid[p], udp_start[p]}));

    // Send nothing to a PHY that is held in reset. Only the first byte of
    // each such frame is reported, to keep the log readable.
    logic tx_en_q;

    always @(posedge local_clk) begin
      if (tx_en[p] && !tx_en_q && !phy_reset_n[p])
        $error("reset check: port %0d started a frame to its PHY in reset", p);
      else if (tx_en[p] && tx_en_q && !phy_reset_n[p] && phy_reset_n_q[p])
        $error("reset check: port %0d sent a frame into its PHY reset", p);
      tx_en_q <= tx_en[p];
    end
  end

  l0tp_check_release #(.NAME("core")) u_core (
    .clk(core_clk), .rst(core_rst),
    .access({3'b0, trigger_valid, cfg_swap, |frame_valid, sob_pulse, sob_pin}));
  l0tp_check_release #(.NAME("ttc")) u_ttc (
    .clk(ttc_clk), .rst(ttc_rst), .access({6'b0, eob_pin, sob_pin}));
  l0tp_check_release #(.NAME("local")) u_local (
    .clk(local_clk), .rst(local_rst), .access({6'b0, |arp_valid, request_valid}));

  for (genvar u = 0; u < 6; u++) begin : g_unit
    l0tp_check_release #(.NAME($sformatf("unit%0d", u))) u_unit (
      .clk(local_clk), .rst(unit_rst[u]), .access({6'b0, |arp_valid, request_valid}));
  end

  // take no SOB into the core while it is in reset
  always @(posedge core_clk)
    if ((sob_pulse || trigger_valid || |frame_valid) && core_rst)
      $error("reset check: the core took a transfer in reset");

  // The TTC block takes no SOB in reset, and none that the SOB crossing to
  // the core cannot carry, because the TTC timestamp restarts on it.
  always @(posedge ttc_clk) begin
    if (sob_at_ttc && ttc_rst)
      $error("reset check: the TTC block took an SOB in reset");
    if (sob_at_ttc && !ttc_rst && sob_crossing_rst)
      $error("reset check: the TTC block took an SOB while the crossing to the core is in reset");
    if ((sob_ignored_at_ttc || eob_at_ttc) && !ttc_rst && sob_crossing_rst)
      $error("reset check: the TTC block passed an SOB or EOB event to a crossing in reset");
  end
endmodule
