// Network port placement check

module io_check (
  input  logic [6:0]  phy_rxc,
  input  logic [6:0]  phy_rx_ctl,
  input  logic [27:0] phy_rxd,
  output logic [6:0]  phy_txc,
  output logic [6:0]  phy_tx_ctl,
  output logic [27:0] phy_txd,
  input  logic        osc_clk,
  input  logic        ttc_clk_in,
  output logic [3:0]  led
);
  logic core_clk, ttc_clk, ttc_lock, local_clk, local_lock;
  logic rx_clk, rx_dv, rx_er, rx_rst, core_rst, local_rst;
  logic [7:0] rx_data;

  l0tp_pll_ttc u_pll_ttc (
    .clk_in(ttc_clk_in), .core_clk, .ttc_clk, .lock(ttc_lock),
    .sim_core_clk(1'b0), .sim_ttc_clk(1'b0), .sim_lock(1'b0));

  l0tp_pll_local u_pll_local (
    .clk_in(osc_clk), .local_clk, .lock(local_lock),
    .sim_local_clk(1'b0), .sim_lock(1'b0));

  l0tp_reset_sync u_rx_rst (.clk(rx_clk), .rst_in(!local_lock), .rst_out(rx_rst));
  l0tp_reset_sync u_core_rst (.clk(core_clk), .rst_in(!ttc_lock), .rst_out(core_rst));
  l0tp_reset_sync u_local_rst (.clk(local_clk), .rst_in(!local_lock), .rst_out(local_rst));

  l0tp_rgmii_rx u_rgmii_rx (
    .rxc(phy_rxc[0]), .rx_ctl(phy_rx_ctl[0]), .rxd(phy_rxd[3:0]),
    .rx_clk, .rx_dv, .rx_er, .rx_data);

  logic [47:0] wr_data, rd_data;
  logic wr_en, wr_last, commit, abort, wr_ready, wr_full, rd_valid, rd_last;
  logic arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic [3:0] outcome;

  l0tp_mac_rx #(.PORT(0)) u_mac_rx (
    .rx_clk, .rx_rst_request(rx_rst), .rx_dv, .rx_er, .rx_data,
    .wr_data, .wr_en, .wr_last, .commit, .abort, .wr_ready, .wr_full,
    .local_clk, .arp_valid, .arp_mac, .arp_ip,
    .frame_good(outcome[0]), .frame_bad_fcs(outcome[1]), .frame_rejected(outcome[2]),
    .frame_dropped(outcome[3]));

  l0tp_frame_fifo u_fifo (
    .wr_clk(rx_clk), .wr_domain_rst(rx_rst), .wr_data, .wr_en, .wr_last, .commit, .abort,
    .wr_ready, .wr_full,
    .rd_clk(core_clk), .rd_domain_rst(core_rst), .rd_valid, .rd_data, .rd_last,
    .rd_en(1'b1));

  // fold the read words and outcomes into the LEDs so nothing is removed
  logic [47:0] folded;
  logic [3:0]  seen;

  always_ff @(posedge core_clk)
    if (rd_valid) folded <= {folded[46:0], folded[47]} ^ rd_data ^ {47'h0, rd_last};

  always_ff @(posedge rx_clk)
    seen <= seen ^ outcome;

  logic tx_en, tx_er;
  logic [7:0] tx_data;
  logic frame_sent, arp_sent, underrun, udp_start_ready, udp_data_ready;

  l0tp_mac_tx #(.PORT(0)) u_mac_tx (
    .local_clk, .local_rst, .arp_valid, .arp_mac, .arp_ip,
    .udp_start_valid(1'b0), .udp_start_ready, .udp_dst_mac('0), .udp_dst_ip('0),
    .udp_src_port('0), .udp_dst_port('0), .udp_length('0), .udp_data_valid(1'b0),
    .udp_data_ready, .udp_data('0), .hold(1'b0),
    .tx_en, .tx_er, .tx_data, .frame_sent, .arp_sent, .underrun);

  l0tp_rgmii_tx u_rgmii_tx (
    .local_clk, .tx_en, .tx_er, .tx_data,
    .txc(phy_txc[0]), .tx_ctl(phy_tx_ctl[0]), .txd(phy_txd[3:0]), .quiet());

  assign phy_txc[6:1]    = '0;
  assign phy_tx_ctl[6:1] = '0;
  assign phy_txd[27:4]   = '0;
  logic ttc_toggle;
  always_ff @(posedge ttc_clk) ttc_toggle <= !ttc_toggle;

  assign led = {^folded, ^seen, arp_sent ^ frame_sent ^ underrun, ttc_toggle};
endmodule
