// Four-state top-level run

`timescale 1ps / 1ps

module tb_fourstate;
  parameter int VARIANT = 0;

  // window checked after the last domain reset is released, in ps
  parameter longint CHECK_PS = 100_000_000;

  // PLL lock, in reference periods, as the Verilator testbench models it
  localparam int LOCK_PERIODS = 64;

  longint frames_played = 0;
  longint events_applied = 0;

  // open a file of the stimulus folder given as +stimulus=DIR
  function automatic integer open_stimulus(string name);
    string folder;
    if (!$value$plusargs("stimulus=%s", folder)) begin
      $display("fourstate: FAIL, no +stimulus=DIR given");
      $finish;
    end
    open_stimulus = $fopen({folder, "/", name}, "r");
    if (open_stimulus == 0) begin
      $display("fourstate: FAIL, cannot open %s/%s", folder, name);
      $finish;
    end
  endfunction

  logic [6:0]  phy_rxc = '0;
  logic [6:0]  phy_rx_ctl = '0;
  logic [27:0] phy_rxd = '0;
  logic [6:0]  phy_int_n = '1;
  logic        osc_clk = 1'b0;
  logic        ttc_clk_in = 1'b0;
  logic        ttc_sob = 1'b0, ttc_eob = 1'b0;
  logic        ttc_choke = 1'b0, ttc_error = 1'b0, ttc_busy = 1'b0;
  logic        sim_core_clk = 1'b0, sim_ttc_clk = 1'b0, sim_local_clk = 1'b0;
  logic        sim_ttc_lock = 1'b0, sim_local_lock = 1'b0;

  wire  [6:0]  phy_txc, phy_tx_ctl, phy_reset_n;
  wire  [27:0] phy_txd;
  wire  [1:0]  mdc;
  wire  [15:0] ttc_trig_data;
  wire         ttc_trig_valid;
  wire  [3:0]  led;

  // The board pulls each MDIO line up, as clause 22 requires, so a released
  // line reads 1 and only an unknown drive from the design shows as X.
  tri1  [1:0]  mdio;

  l0tp_top #(.VARIANT(VARIANT)) dut (
    .phy_rxc, .phy_rx_ctl, .phy_rxd, .phy_txc, .phy_tx_ctl, .phy_txd, .phy_reset_n, .phy_int_n,
    .mdc, .mdio, .osc_clk, .ttc_clk_in,
    .ttc_sob, .ttc_eob, .ttc_choke, .ttc_error, .ttc_busy, .ttc_trig_valid, .ttc_trig_data,
    .led,
    .sim_core_clk, .sim_ttc_clk, .sim_ttc_lock, .sim_local_clk, .sim_local_lock);

  // core and TTC clocks, rising together from time 0
  initial
    forever begin
      sim_core_clk = 1'b1;
      sim_ttc_clk  = ~sim_ttc_clk;
      ttc_clk_in   = sim_ttc_clk;
      #6250 sim_core_clk = 1'b0;
      #6250;
    end

  // local clock and oscillator, first edge 3.3 ns in
  initial begin
    #3300;
    forever begin
      sim_local_clk = ~sim_local_clk;
      #4000;
    end
  end

  initial begin
    #3300;
    forever begin
      osc_clk = ~osc_clk;
      #20000;
    end
  end

  // receive clocks, 1.13 ns apart
  for (genvar p = 0; p < 7; p++) begin : g_rx
    initial begin
      #(1000 + 1130 * p + 2000);
      forever begin
        phy_rxc[p] = ~phy_rxc[p];
        #4000;
      end
    end

    // play the port's frames, each nibble launched on the opposite clock edge
    integer file, status, count, error_byte, data;
    longint start_ps;
    logic [7:0] frame [$];

    task automatic send_byte(input logic [7:0] value, input logic dv, input logic er);
      @(negedge phy_rxc[p]);
      phy_rxd[4*p +: 4] = value[3:0];
      phy_rx_ctl[p]     = dv;
      @(posedge phy_rxc[p]);
      phy_rxd[4*p +: 4] = value[7:4];
      phy_rx_ctl[p]     = dv ^ er;
    endtask

    initial begin
      file = open_stimulus($sformatf("frames_%0d.txt", p));
      while ($fscanf(file, "%d %d %d", start_ps, count, error_byte) == 3) begin
        frame.delete();
        for (int i = 0; i < count; i++) begin
          status = $fscanf(file, "%h", data);
          frame.push_back(data[7:0]);
        end
        if ($time < start_ps) #(start_ps - $time);
        for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1, 1'b0);
        send_byte(8'hD5, 1'b1, 1'b0);
        for (int i = 0; i < count; i++) send_byte(frame[i], 1'b1, i == error_byte);
        send_byte(8'h00, 1'b0, 1'b0);
        frames_played++;
      end
      $fclose(file);
    end
  end

  // apply TTC events half a TTC period after a rising edge
  initial begin
    integer file;
    longint at_ps;
    string kind;
    integer level;

    file = open_stimulus("events.txt");
    while ($fscanf(file, "%d %s %d", at_ps, kind, level) == 3) begin
      if ($time < at_ps) #(at_ps - $time);
      case (kind)
        "SOB":   ttc_sob = 1'b1;
        "EOB":   ttc_eob = 1'b1;
        "CHOKE": ttc_choke = level[0];
        "ERROR": ttc_error = level[0];
        "BUSY":  ttc_busy = level[0];
        default: begin
          $display("fourstate: FAIL, unknown TTC event %s", kind);
          $finish;
        end
      endcase
      events_applied++;
      if (kind == "SOB" || kind == "EOB") begin
        #25000;
        ttc_sob = 1'b0;
        ttc_eob = 1'b0;
      end
    end
    $fclose(file);
  end

  // lock both PLLs after their reference has run
  initial begin
    repeat (LOCK_PERIODS) @(posedge ttc_clk_in);
    sim_ttc_lock = 1'b1;
  end

  initial begin
    repeat (LOCK_PERIODS) @(posedge osc_clk);
    sim_local_lock = 1'b1;
  end

  // every domain reset, transmit resets included
  wire [6:0] tx_rst = {dut.g_tx[6].tx_rst, dut.g_tx[5].tx_rst, dut.g_tx[4].tx_rst,
                       dut.g_tx[3].tx_rst, dut.g_tx[2].tx_rst, dut.g_tx[1].tx_rst,
                       dut.g_tx[0].tx_rst};
  wire [3:0] domain_rst = {dut.local_rst, dut.core_rst, dut.ttc_rst, |dut.rx_rst};

  logic in_reset;
  assign in_reset = (|domain_rst) !== 1'b0 || (|tx_rst) !== 1'b0;

  // count unknown samples of each output group
  localparam int GROUPS = 8;

  string group_name [GROUPS];

  longint unknown_count [GROUPS];
  longint first_unknown [GROUPS];
  longint release_ps = -1;
  longint samples = 0;
  logic [GROUPS-1:0] unknown;

  assign unknown = {$isunknown({phy_txd, led}), $isunknown(phy_reset_n), $isunknown(mdio),
                    $isunknown(mdc), $isunknown(phy_txc), $isunknown(phy_tx_ctl),
                    $isunknown(ttc_trig_data), $isunknown(ttc_trig_valid)};

  initial begin
    group_name = '{"ttc_trig_valid", "ttc_trig_data", "phy_tx_ctl", "phy_txc", "mdc", "mdio",
                   "phy_reset_n", "phy_txd and led"};
    for (int g = 0; g < GROUPS; g++) begin
      unknown_count[g] = 0;
      first_unknown[g] = -1;
    end
  end

  // note the release of the last reset
  always @(in_reset)
    if (!in_reset && release_ps < 0) begin
      release_ps = $time;
      $display("fourstate: every domain reset released at %0.3f us", $time / 1.0e6);
    end

  // Sample on both edges of the local and core clocks and 1 ns after each,
  // which sees every output between its launching edges.
  task automatic sample();
    if (release_ps >= 0) begin
      samples++;
      for (int g = 0; g < GROUPS; g++)
        if (unknown[g]) begin
          if (unknown_count[g] == 0) first_unknown[g] = $time;
          unknown_count[g]++;
        end
    end
  endtask

  always @(sim_local_clk) begin
    sample();
    #1000 sample();
  end

  always @(sim_core_clk) begin
    sample();
    #1000 sample();
  end

  // count output activity, so that a quiet run cannot pass unnoticed
  longint ttc_messages = 0;
  longint tx_frames [7];
  longint mdc_edges [2];

  initial begin
    foreach (tx_frames[p]) tx_frames[p] = 0;
    foreach (mdc_edges[b]) mdc_edges[b] = 0;
  end

  always @(posedge ttc_trig_valid) ttc_messages++;

  for (genvar p = 0; p < 7; p++) begin : g_tx_count
    always @(posedge phy_tx_ctl[p]) if (release_ps >= 0) tx_frames[p]++;
  end

  // Record each bus as a PHY samples it, at the rising edge of MDC, with the
  // shortest MDC period, so that the run can check every management frame.
  localparam int MDIO_BITS = 1024;

  logic [MDIO_BITS-1:0] mdio_bits [2];
  longint               mdc_last [2], mdc_shortest [2];

  initial
    for (int b = 0; b < 2; b++) begin
      mdio_bits[b]    = '0;
      mdc_last[b]     = -1;
      mdc_shortest[b] = 0;
    end

  for (genvar b = 0; b < 2; b++) begin : g_mdio_record
    always @(posedge mdc[b]) begin
      mdc_edges[b]++;
      if (mdc_edges[b] <= MDIO_BITS)
        mdio_bits[b][MDIO_BITS - mdc_edges[b]] = mdio[b];
      if (mdc_last[b] >= 0 && (mdc_shortest[b] == 0 || $time - mdc_last[b] < mdc_shortest[b]))
        mdc_shortest[b] = $time - mdc_last[b];
      mdc_last[b] = $time;
    end
  end

  // Answer reads as a clause 22 PHY at every address does: release the
  // first turnaround bit, drive 0 in the second and then the register, which
  // reads 0x5800 plus the PHY and register address. Each change follows the
  // rising edge of MDC by 1 ns. A station that still drives then makes the
  // line unknown.
  logic [1:0] phy_drive = '0, phy_value = '1;

  for (genvar b = 0; b < 2; b++) begin : g_phy
    int          ones = 0, field = 0, count = 0;
    logic [12:0] header;
    logic [15:0] value;

    assign mdio[b] = phy_drive[b] ? phy_value[b] : 1'bz;

    always @(posedge mdc[b]) begin
      if (count != 0) begin
        count++;
        if (count == 2) begin
          phy_drive[b] <= #1000 1'b1;
          phy_value[b] <= #1000 1'b0;
        end else if (count <= 18) begin
          phy_value[b] <= #1000 value[18 - count];
        end else begin
          phy_drive[b] <= #1000 1'b0;
          count = 0;
        end
      end else if (field != 0) begin
        header = {header[11:0], mdio[b] === 1'b1};
        field++;
        if (field == 14) begin
          field = 0;
          ones  = 0;
          if (header[12:10] == 3'b110) begin
            value = 16'h5800 | 16'(header[9:5]) << 5 | 16'(header[4:0]);
            count = 1;
          end
        end
      end else if (mdio[b] === 1'b1) begin
        ones++;
      end else begin
        if (ones >= 32) begin
          header = '0;
          field  = 1;
        end
        ones = 0;
      end
    end
  end

  // report progress, stop after the window
  initial begin
    wait (release_ps >= 0);
    for (int step = 1; step <= 10; step++) begin
      #(CHECK_PS / 10);
      $display("fourstate: %0.1f us after release, %0d samples, %0d frames and %0d TTC events played",
               ($time - release_ps) / 1.0e6, samples, frames_played, events_applied);
    end
    finish_check();
  end

  // give up when the resets are not released within 200 us
  initial begin
    #200_000_000;
    if (release_ps < 0) begin
      $display("fourstate: FAIL, resets still asserted at %0.1f us (local %b core %b ttc %b rx %b tx %b)",
               $time / 1.0e6, dut.local_rst, dut.core_rst, dut.ttc_rst, dut.rx_rst, tx_rst);
      $finish;
    end
  end

  task automatic finish_check();
    int failed;
    failed = 0;
    for (int g = 0; g < GROUPS; g++)
      if (unknown_count[g] != 0) begin
        failed = 1;
        $display("fourstate: %s unknown in %0d samples, first at %0.3f us", group_name[g],
                 unknown_count[g], first_unknown[g] / 1.0e6);
      end else begin
        $display("fourstate: %s known in every sample", group_name[g]);
      end
    $display("fourstate: activity %0d TTC messages, TX_CTL rises %0d %0d %0d %0d %0d %0d %0d, MDC rises %0d %0d",
             ttc_messages, tx_frames[0], tx_frames[1], tx_frames[2], tx_frames[3], tx_frames[4],
             tx_frames[5], tx_frames[6], mdc_edges[0], mdc_edges[1]);
    for (int b = 0; b < 2; b++)
      $display("fourstate: mdio %0d, %0d bits, shortest MDC period %0d ps, %b", b, mdc_edges[b],
               mdc_shortest[b], mdio_bits[b]);
    if (samples == 0) failed = 1;
    $display("fourstate: %s, %0d samples from %0.3f to %0.3f us", failed ? "FAIL" : "PASS", samples,
             release_ps / 1.0e6, $time / 1.0e6);
    $finish;
  endtask
endmodule
