// RGMII transmit

module l0tp_rgmii_tx (
  input  logic       local_clk,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,
  // TX_EN low on the pins in this cycle and the two before it
  output logic       quiet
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

  // Follow TX_EN through the output cell with a copy of its register, which
  // the device does not let the fabric read. Because en_q reaches the pins
  // one cycle later, quiet covers the pins up to the cycle it is high in.
  logic en_pin, en_pin_q;

  always_ff @(posedge local_clk) begin
    en_pin   <= en_q;
    en_pin_q <= en_pin;
    quiet    <= !en_q && !en_pin && !en_pin_q;
  end

`ifndef SYNTHESIS
`ifndef L0TP_ECP5
  // hold the copy to the register of the output cell
  always @(posedge local_clk)
    if (en_pin !== u_tx_ctl.rise_hold)
      $error("rgmii_tx: copy of TX_EN differs from the output cell");
`endif
`endif
endmodule
