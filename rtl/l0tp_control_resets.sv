// Domain resets and PHY reset hold

module l0tp_control_resets
  import l0tp_pkg::*;
#(
  parameter int PHY_HOLD_CYCLES = 1_250_000,
  parameter int PULSE_CYCLES    = 16
) (
  input  logic                 local_clk,
  input  logic                 base_rst,
  input  logic                 core_clk,
  input  logic                 ttc_clk,
  input  logic [NUM_PORTS-1:0] rx_clk,
  input  logic [8:0]           pulse_request,
  input  logic [NUM_PORTS-1:0] rx_present,
  input  logic                 ttc_lost,
  input  logic                 ttc_quiet,
  output logic                 ttc_stop,
  output logic                 local_rst,
  output logic                 core_side_rst,
  output logic                 ttc_side_rst,
  output logic                 core_rst,
  output logic                 ttc_rst,
  output logic [NUM_PORTS-1:0] rx_rst,
  output logic [NUM_PORTS-1:0] rx_rst_source,
  output logic [NUM_PORTS-1:0] rx_rst_at_local,
  output logic [8:0]           pulse_active,
  output logic                 phy_hold
);
  localparam int PULSE_BITS = $clog2(PULSE_CYCLES + 1);
  localparam int HOLD_BITS  = $clog2(PHY_HOLD_CYCLES + 1);

  // synchronize the base reset into every domain for scalers and configuration
  l0tp_reset_sync u_local (.clk(local_clk), .rst_in(base_rst), .rst_out(local_rst));
  l0tp_reset_sync u_core_side (.clk(core_clk), .rst_in(base_rst), .rst_out(core_side_rst));
  l0tp_reset_sync u_ttc_side (.clk(ttc_clk), .rst_in(base_rst), .rst_out(ttc_side_rst));

  // Hold the TTC domain reset until the sender is quiet. The sender starts
  // no message once it sees ttc_stop, finishes the one on the pins and
  // returns every outcome that it holds, so the reset cuts no message and
  // drops no outcome. During a TTC loss the reset acts at once, as ttc_clk
  // may have stopped.
  logic       ttc_waiting, ttc_quiet_local;
  logic [8:0] pulse_start, pulse_running;

  l0tp_sync u_ttc_quiet (.clk(local_clk), .rst(local_rst), .d(ttc_quiet), .q(ttc_quiet_local));

  assign pulse_start = {ttc_waiting && (ttc_quiet_local || ttc_lost), pulse_request[7:0]};

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst)             ttc_waiting <= 1'b0;
    else if (pulse_request[8]) ttc_waiting <= 1'b1;
    else if (pulse_start[8])   ttc_waiting <= 1'b0;

  // stretch each DOMAIN_RESET bit over several ttc_clk periods
  for (genvar d = 0; d < 9; d++) begin : g_pulse
    logic [PULSE_BITS-1:0] left;
    always_ff @(posedge local_clk or posedge local_rst)
      if (local_rst)           left <= '0;
      else if (pulse_start[d]) left <= PULSE_BITS'(PULSE_CYCLES);
      else if (left != 0)      left <= left - 1'b1;
    assign pulse_running[d] = left != 0;
  end

  // a TTC reset reads as running while it waits for the sender
  assign pulse_active = pulse_running | {ttc_waiting, 8'd0};

  // keep the sender stopped until the reset pulse ends
  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) ttc_stop <= 1'b0;
    else           ttc_stop <= ttc_waiting || pulse_running[8];

  // register the sources so that no gate output reaches an asynchronous reset
  logic [NUM_PORTS-1:0] rx_source;
  logic                 core_source, ttc_source;

  always_ff @(posedge local_clk or posedge base_rst)
    if (base_rst) begin
      rx_source   <= '1;
      core_source <= 1'b1;
      ttc_source  <= 1'b1;
    end else begin
      rx_source   <= pulse_running[NUM_PORTS-1:0] | ~rx_present;
      core_source <= pulse_running[7];
      ttc_source  <= pulse_running[8];
    end

  // each receive port's own units synchronize the source beside themselves
  assign rx_rst_source = rx_source;

  l0tp_reset_sync u_core (.clk(core_clk), .rst_in(core_source), .rst_out(core_rst));
  l0tp_reset_sync u_ttc (.clk(ttc_clk), .rst_in(ttc_source), .rst_out(ttc_rst));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx
    l0tp_reset_sync u_rx (.clk(rx_clk[p]), .rst_in(rx_source[p]), .rst_out(rx_rst[p]));
    l0tp_reset_sync u_at_local (.clk(local_clk), .rst_in(rx_source[p]),
                                .rst_out(rx_rst_at_local[p]));
  end

  // Hold every PHY in reset for PHY_HOLD_CYCLES after the local PLL locks.
  // The end of the count is kept in a flag set with the last step, so that
  // the count's enable comes from a flip-flop and not from the compare of
  // all its bits, which took five LUT levels (runs/local_clk.md).
  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      hold_count <= '0;
      hold_done  <= PHY_HOLD_CYCLES == 0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
      hold_done  <= hold_count == HOLD_BITS'(PHY_HOLD_CYCLES - 1);
    end

  assign phy_hold = !hold_done;

`ifndef SYNTHESIS
  // the flag stands for the compare it replaces
  always @(posedge local_clk)
    if (hold_done != (hold_count == HOLD_BITS'(PHY_HOLD_CYCLES)))
      $error("resets: PHY hold flag differs from the end of its count");
`endif
endmodule
