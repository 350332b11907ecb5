// L0TP top level

module l0tp_top
  import l0tp_pkg::*;
#(
  parameter int VARIANT = 0
) (
  // RGMII, port p on bits [p] and [4p+3:4p]
  input  logic [6:0]  phy_rxc,
  input  logic [6:0]  phy_rx_ctl,
  input  logic [27:0] phy_rxd,
  output logic [6:0]  phy_txc,
  output logic [6:0]  phy_tx_ctl,
  output logic [27:0] phy_txd,
  output logic [6:0]  phy_reset_n,
  input  logic [6:0]  phy_int_n,

  // management, 0 left side, 1 right side
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,

  // clocks
  input  logic        osc_clk,
  input  logic        ttc_clk_in,

  // TTC
  input  logic        ttc_sob,
  input  logic        ttc_eob,
  input  logic        ttc_choke,
  input  logic        ttc_error,
  input  logic        ttc_busy,
  output logic        ttc_trig_valid,
  output logic [15:0] ttc_trig_data,

  output logic [3:0]  led
`ifdef L0TP_SIM
  ,
  input  logic        sim_core_clk,
  input  logic        sim_ttc_clk,
  input  logic        sim_ttc_lock,
  input  logic        sim_local_clk,
  input  logic        sim_local_lock
`endif
);

endmodule
