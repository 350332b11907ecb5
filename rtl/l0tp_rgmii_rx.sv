// RGMII receive

module l0tp_rgmii_rx #(
  parameter        DELAY_MODE = "SCLK_ZEROHOLD",
  parameter int    DELAY_TAPS = 0
) (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_clk,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data
);
  logic [4:0] rise, fall;

  // use the PHY clock as it arrives, the PHY already centres it in the data eye
  assign rx_clk = rxc;

  // capture data and control on both edges
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    l0tp_ddr_in #(.DELAY_MODE(DELAY_MODE), .DELAY_TAPS(DELAY_TAPS)) u_rxd (
      .pad(rxd[i]), .clk(rx_clk), .q_rise(rise[i]), .q_fall(fall[i]));
  end

  l0tp_ddr_in #(.DELAY_MODE(DELAY_MODE), .DELAY_TAPS(DELAY_TAPS)) u_rx_ctl (
    .pad(rx_ctl), .clk(rx_clk), .q_rise(rise[4]), .q_fall(fall[4]));

  // decode the control pair and join the nibbles
  always_ff @(posedge rx_clk) begin
    rx_dv   <= rise[4];
    rx_er   <= rise[4] ^ fall[4];
    rx_data <= {fall[3:0], rise[3:0]};
  end
endmodule
