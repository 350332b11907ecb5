// RGMII transmit

module l0tp_rgmii_tx (
  input  logic       local_clk,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);
  logic       en_q, er_q;
  logic [7:0] data_q;

  // register the byte next to the output cells
  always_ff @(posedge local_clk) begin
    en_q   <= tx_en;
    er_q   <= tx_er;
    data_q <= tx_data;
  end

  // forward the clock edge aligned, the PHY adds the 2 ns delay
  l0tp_ddr_out u_txc (
    .clk(local_clk), .d_rise(1'b1), .d_fall(1'b0), .pad(txc));

  l0tp_ddr_out u_tx_ctl (
    .clk(local_clk), .d_rise(en_q), .d_fall(en_q ^ er_q), .pad(tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    l0tp_ddr_out u_txd (
      .clk(local_clk), .d_rise(data_q[i]), .d_fall(data_q[i + 4]), .pad(txd[i]));
  end
endmodule
