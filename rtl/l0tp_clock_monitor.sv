// Clock activity monitor

module l0tp_clock_monitor
  import l0tp_pkg::*;
#(
  parameter int RX_MISSING  = 64,
  parameter int TTC_MISSING = 104,
  parameter int SETTLE      = 4096
) (
  input  logic                 local_clk,
  input  logic                 local_rst,
  input  logic                 base_rst,
  input  logic [NUM_PORTS-1:0] rx_clk,
  input  logic                 ttc_clk,
  input  logic                 ttc_pll_lock,
  output logic [NUM_PORTS-1:0] rx_present,
  output logic                 ttc_edges,
  output logic                 ttc_locked,
  output logic                 ttc_lost,
  output logic                 loss_event
);
  // count times in ticks of eight local cycles
  localparam int CLOCKS      = NUM_PORTS + 1;
  localparam int QUIET_BITS  = $clog2(TTC_MISSING / 8 + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE / 8 + 1);

  logic [2:0] prescale;
  logic       tick;

  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) prescale <= '0;
    else           prescale <= prescale + 1'b1;

  assign tick = prescale == 3'd7;

  logic [CLOCKS-1:0] watched_clk, toggle, toggle_rst, toggle_local, toggle_last, missing;

  assign watched_clk = {ttc_clk, rx_clk};

  // Toggle a flop in each watched domain. Only the base reset clears it, so that
  // a port held in reset for a missing clock can still show its return.
  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    localparam int LIMIT = ((c == NUM_PORTS) ? TTC_MISSING : RX_MISSING) / 8;
    logic [QUIET_BITS-1:0] quiet;

    l0tp_reset_sync u_rst (.clk(watched_clk[c]), .rst_in(base_rst), .rst_out(toggle_rst[c]));

    always_ff @(posedge watched_clk[c] or posedge toggle_rst[c])
      if (toggle_rst[c]) toggle[c] <= 1'b0;
      else               toggle[c] <= ~toggle[c];

    l0tp_sync u_sync (.clk(local_clk), .rst(local_rst), .d(toggle[c]), .q(toggle_local[c]));

    // count ticks since the toggle last moved
    always_ff @(posedge local_clk or posedge local_rst)
      if (local_rst) begin
        toggle_last[c] <= 1'b0;
        quiet          <= '0;
        missing[c]     <= 1'b1;
      end else begin
        toggle_last[c] <= toggle_local[c];
        if (toggle_local[c] != toggle_last[c]) begin
          quiet      <= '0;
          missing[c] <= 1'b0;
        end else if (quiet == QUIET_BITS'(LIMIT)) begin
          missing[c] <= 1'b1;
        end else if (tick) begin
          quiet <= quiet + 1'b1;
        end
      end
  end

  // declare a clock present once it has run for SETTLE cycles without a gap
  logic [CLOCKS-1:0] good, present;
  assign good = ~missing & {ttc_locked, {NUM_PORTS{1'b1}}};

  l0tp_sync u_lock (.clk(local_clk), .rst(local_rst), .d(ttc_pll_lock), .q(ttc_locked));

  for (genvar c = 0; c < CLOCKS; c++) begin : g_settle
    logic [SETTLE_BITS-1:0] run;
    always_ff @(posedge local_clk or posedge local_rst)
      if (local_rst) begin
        run        <= '0;
        present[c] <= 1'b0;
      end else if (!good[c]) begin
        run        <= '0;
        present[c] <= 1'b0;
      end else if (run == SETTLE_BITS'(SETTLE / 8)) begin
        present[c] <= 1'b1;
      end else if (tick) begin
        run <= run + 1'b1;
      end
  end

  assign rx_present = present[NUM_PORTS-1:0];
  assign ttc_edges  = !missing[NUM_PORTS];

  // count a loss only when a settled TTC clock falls
  always_ff @(posedge local_clk or posedge local_rst)
    if (local_rst) begin
      ttc_lost   <= 1'b1;
      loss_event <= 1'b0;
    end else begin
      ttc_lost   <= !present[NUM_PORTS];
      loss_event <= present[NUM_PORTS] && !good[NUM_PORTS];
    end
endmodule
