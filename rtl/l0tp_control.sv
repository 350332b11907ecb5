// Control endpoint and register file

module l0tp_control
  import l0tp_pkg::*;
#(
  parameter int PHY_HOLD_CYCLES  = 1_250_000,
  parameter int MDIO_HALF_PERIOD = 26,
  parameter int CLOCK_SETTLE     = 4096
) (
  // variant number from the core, constant after configuration
  input  logic [7:0]                        variant_id,
  // clocks and base reset
  input  logic                              local_clk,
  input  logic                              local_pll_unlocked,
  input  logic                              core_clk,
  input  logic                              ttc_clk,
  input  logic                              ttc_pll_lock,
  input  logic [NUM_PORTS-1:0]              rx_clk,

  // domain resets and TTC loss
  output logic                              local_rst,
  output logic                              core_rst,
  output logic                              ttc_rst,
  output logic [NUM_PORTS-1:0]              rx_rst,
  output logic [NUM_PORTS-1:0]              rx_rst_source,
  output logic                              ttc_lost_local,
  output logic                              ttc_lost_core,
  output logic                              ttc_lost_ttc,
  output logic                              ttc_stop,
  input  logic                              ttc_quiet,

  // register requests, PHY6 frame FIFO read side
  input  logic                              rd_valid,
  input  logic [47:0]                       rd_data,
  input  logic                              rd_last,
  output logic                              rd_en,
  // reset of the PHY6 FIFO's write side, rx_clk[6], which empties its read side
  input  logic                              rd_fifo_rst,

  // responses, PHY6 UDP source
  output logic                              udp_start,
  input  logic                              udp_start_ready,
  output logic [47:0]                       udp_dst_mac,
  output logic [31:0]                       udp_dst_ip,
  output logic [15:0]                       udp_src_port,
  output logic [15:0]                       udp_dst_port,
  output logic [15:0]                       udp_length,
  output logic                              udp_valid,
  output logic [7:0]                        udp_data,
  output logic                              udp_last,
  input  logic                              udp_ready,

  // configuration
  output cfg_word_t                         cfg_word,
  output logic                              cfg_ready,
  output logic [15:0]                       cfg_ready_seq,
  input  logic                              cfg_swap,
  input  logic                              cfg_reload_request,
  input  logic                              cfg_taken,
  input  logic [15:0]                       cfg_taken_seq,
  output logic [31:0]                       ttc_max_age,
  output logic                              ttc_max_age_strobe,
  output logic [47:0]                       farm_mac,
  output logic [31:0]                       farm_ip,
  output logic [15:0]                       farm_port,
  output logic [15:0]                       farm_flush,

  // core state, core_clk
  input  logic                              core_running,
  input  logic                              in_burst,
  input  logic                              sob_accepted,
  output logic [31:0]                       burst_number,
  output logic                              sob_forced,

  // scaler events
  input  logic [NUM_SCALERS-1:0][2:0]       core_count,
  input  logic [NUM_PORTS-1:0][3:0]         rx_frame_event,
  input  logic                              farm_record_sent,
  input  logic                              farm_frame_sent,

  // end-of-burst bank
  input  logic                              eob_copy_request,
  output logic                              eob_copy_done,
  output logic                              eob_copy_forced,
  input  logic                              eob_records_sent,
  input  logic [7:0]                        eob_bank_addr,
  output logic [31:0]                       eob_bank_data,

  // PHY management, bus 0 left and bus 1 right
  output logic [NUM_PORTS-1:0]              phy_reset_n,
  input  logic [NUM_PORTS-1:0]              phy_int_n,
  output logic [1:0]                        mdc,
  output logic [1:0]                        mdio_out,
  output logic [1:0]                        mdio_oe,
  input  logic [1:0]                        mdio_in
);
  // bring the variant number into local_clk
  logic [7:0] variant_local;
  l0tp_sync #(.WIDTH(8)) u_variant (
    .clk(local_clk), .rst(local_rst), .d(variant_id), .q(variant_local));

  // define registers beyond the common map
  localparam logic [15:0] REG_COMMIT_ERROR = 16'h0006;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0025;
  localparam int          STATUS_SNAPSHOT_ERROR = 9;

  localparam logic [15:0] CONFIG_LAST    = REG_HORIZON + 16'h00BF;
  localparam logic [15:0] COMMITTED_BASE = REG_HORIZON + REG_COMMITTED;
  localparam logic [15:0] COMMITTED_LAST = CONFIG_LAST + REG_COMMITTED;

  // generate resets and watch the clocks
  logic                 core_side_rst, ttc_side_rst;
  logic [NUM_PORTS-1:0] rx_rst_at_local, rx_present;
  logic [8:0]           domain_request, domain_active;
  logic                 phy_hold;
  logic                 ttc_edges, ttc_locked, ttc_loss_event;

  l0tp_control_resets #(.PHY_HOLD_CYCLES(PHY_HOLD_CYCLES)) u_resets (
    .local_clk(local_clk), .base_rst(local_pll_unlocked), .core_clk(core_clk),
    .ttc_clk(ttc_clk), .rx_clk(rx_clk), .pulse_request(domain_request),
    .rx_present(rx_present), .ttc_lost(ttc_lost_local), .ttc_quiet(ttc_quiet), .ttc_stop(ttc_stop),
    .local_rst(local_rst), .core_side_rst(core_side_rst),
    .ttc_side_rst(ttc_side_rst), .core_rst(core_rst), .ttc_rst(ttc_rst), .rx_rst(rx_rst),
    .rx_rst_source(rx_rst_source), .rx_rst_at_local(rx_rst_at_local), .pulse_active(domain_active), .phy_hold(phy_hold));

  // Synchronize the base reset once for every unit, next to the unit. A
  // central copy of local_rst missed timing on its way across the die. The
  // copies may be released a cycle apart, which no unit can see, because the
  // PHYs are held in reset for PHY_HOLD_CYCLES after the release.
  // The two MDIO masters sit beside their pins on opposite sides of the die,
  // so each has a copy of its own: one copy for both crossed the die in
  // 7.16 ns of routing (runs/local_clk.md).
  localparam int UNITS = 7;
  localparam int ENDPOINT = 0, CONFIG = 1, SCALERS = 2, MONITOR = 3, MDIO = 4, REGISTERS = 5,
                 MDIO_B = 6;

  logic [UNITS-1:0] unit_rst;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_rst
    l0tp_reset_sync u_sync (.clk(local_clk), .rst_in(local_pll_unlocked), .rst_out(unit_rst[u]));
  end

  logic register_rst;
  assign register_rst = unit_rst[REGISTERS];

  l0tp_clock_monitor #(.SETTLE(CLOCK_SETTLE)) u_monitor (
    .local_clk(local_clk), .local_rst(unit_rst[MONITOR]), .base_rst(local_pll_unlocked),
    .rx_clk(rx_clk), .ttc_clk(ttc_clk), .ttc_pll_lock(ttc_pll_lock),
    .rx_present(rx_present), .ttc_edges(ttc_edges), .ttc_locked(ttc_locked),
    .ttc_lost(ttc_lost_local), .loss_event(ttc_loss_event));

  // synchronize TTC loss, which the core and the TTC block use as a synchronous hold
  l0tp_sync #(.RESET_VALUE(1'b1)) u_lost_core (
    .clk(core_clk), .rst(core_side_rst), .d(ttc_lost_local), .q(ttc_lost_core));
  l0tp_sync #(.RESET_VALUE(1'b1)) u_lost_ttc (
    .clk(ttc_clk), .rst(ttc_side_rst), .d(ttc_lost_local), .q(ttc_lost_ttc));

  // serve requests
  logic [15:0] check_address, reg_address;
  logic        check_readable, check_writable;
  logic        reg_rd, reg_wr, reg_wr_ready, reg_busy;
  logic [31:0] reg_wr_data, reg_rd_data;
  logic        buffer_wr, buffer_rd;
  logic [5:0]  buffer_wr_addr, buffer_rd_addr;
  logic [31:0] buffer_wr_data, config_q;

  // Follow the FIFO's read side into a receive reset, which cuts the frame
  // being read. The endpoint reads the cut in its state logic, so it comes
  // through a plain synchronizer. It rises two cycles after the FIFO has
  // emptied and falls as the FIFO's read side leaves reset.
  logic request_cut;

  l0tp_sync u_request_cut (
    .clk(local_clk), .rst(local_rst), .d(rd_fifo_rst), .q(request_cut));

  l0tp_control_endpoint u_endpoint (
    .clk(local_clk), .rst(unit_rst[ENDPOINT]),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_en(rd_en),
    .rd_cut(request_cut),
    .udp_start(udp_start), .udp_start_ready(udp_start_ready), .udp_dst_mac(udp_dst_mac),
    .udp_dst_ip(udp_dst_ip), .udp_src_port(udp_src_port), .udp_dst_port(udp_dst_port),
    .udp_length(udp_length), .udp_valid(udp_valid), .udp_data(udp_data),
    .udp_last(udp_last), .udp_ready(udp_ready),
    .check_address(check_address), .check_readable(check_readable),
    .check_writable(check_writable), .reg_rd(reg_rd), .reg_wr(reg_wr),
    .reg_address(reg_address), .reg_wr_data(reg_wr_data), .reg_rd_data(reg_rd_data),
    .reg_wr_ready(reg_wr_ready), .reg_busy(reg_busy),
    .buffer_wr(buffer_wr), .buffer_wr_addr(buffer_wr_addr), .buffer_wr_data(buffer_wr_data),
    .buffer_rd(buffer_rd), .buffer_rd_addr(buffer_rd_addr), .buffer_rd_data(config_q));

  // decode the address map
  function automatic logic in_range(logic [15:0] a, logic [15:0] first, logic [15:0] last);
    return a >= first && a <= last;
  endfunction

  function automatic logic is_config(logic [15:0] a);
    return in_range(a, REG_HORIZON, CONFIG_LAST);
  endfunction

  function automatic logic is_bank(logic [15:0] a);
    return in_range(a, REG_SCALER_REQ, REG_SCALER_REQ + 16'h00FF) ||
           in_range(a, REG_SCALER_EOB, REG_SCALER_EOB + 16'h00FF);
  endfunction

  function automatic logic is_readable(logic [15:0] a);
    return in_range(a, REG_ID, REG_COMMIT_ERROR) || in_range(a, REG_MDIO_CMD, REG_CLOCK_STATUS) ||
           is_config(a) || in_range(a, COMMITTED_BASE, COMMITTED_LAST) || is_bank(a);
  endfunction

  function automatic logic is_writable(logic [15:0] a);
    return a == REG_CONTROL || a == REG_MDIO_CMD || a == REG_PHY_RESET ||
           a == REG_DOMAIN_RESET || is_config(a);
  endfunction

  // decode one cycle after the address, which the endpoint waits for
  always_ff @(posedge local_clk or posedge register_rst)
    if (register_rst) begin
      check_readable <= 1'b0;
      check_writable <= 1'b0;
    end else begin
      check_readable <= is_readable(check_address);
      check_writable <= is_writable(check_address);
    end

  // keep the configuration
  logic        config_busy, config_error, config_pending, clear_sticky, commit;
  logic [15:0] error_address;
  logic [31:0] commit_count;

  l0tp_control_config u_config (
    .clk(local_clk), .rst(unit_rst[CONFIG]),
    .reg_rd_committed(reg_address[9]), .reg_rd_word(reg_address[7:0]),
    .reg_wr(reg_wr && is_config(reg_address)), .reg_wr_word(reg_address[7:0]),
    .reg_wr_data(reg_wr_data),
    .buffer_wr(buffer_wr), .buffer_wr_addr(buffer_wr_addr), .buffer_wr_data(buffer_wr_data),
    .buffer_rd(buffer_rd), .buffer_rd_addr(buffer_rd_addr), .mem_q(config_q),
    .commit(commit), .clear_error(clear_sticky), .busy(config_busy),
    .config_error(config_error), .error_address(error_address),
    .commit_count(commit_count), .config_pending(config_pending),
    .farm_mac(farm_mac), .farm_ip(farm_ip), .farm_port(farm_port), .farm_flush(farm_flush),
    .core_clk(core_clk), .core_side_rst(core_side_rst), .core_rst(core_rst),
    .cfg_reload_request(cfg_reload_request), .cfg_swap(cfg_swap),
    .cfg_taken(cfg_taken), .cfg_taken_seq(cfg_taken_seq),
    .cfg_word(cfg_word), .cfg_ready(cfg_ready), .cfg_ready_seq(cfg_ready_seq),
    .ttc_clk(ttc_clk), .ttc_side_rst(ttc_side_rst),
    .ttc_max_age(ttc_max_age), .ttc_max_age_strobe(ttc_max_age_strobe));

  // count and copy scalers
  logic        snapshot_request, snapshot_busy, sob_without_eob, copy_error, eob_bank_valid;
  logic [31:0] burst_local, bank_q;

  l0tp_scalers u_scalers (
    .local_clk(local_clk), .local_rst(unit_rst[SCALERS]),
    .core_clk(core_clk), .core_side_rst(core_side_rst),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_rst_at_local(rx_rst_at_local),
    .core_count(core_count), .rx_frame_event(rx_frame_event),
    .farm_record_sent(farm_record_sent), .farm_frame_sent(farm_frame_sent),
    .ttc_loss_event(ttc_loss_event),
    .sob_accepted(sob_accepted), .burst_number(burst_number), .sob_forced(sob_forced),
    .snapshot_request(snapshot_request), .snapshot_busy(snapshot_busy),
    .sob_without_eob(sob_without_eob), .copy_error(copy_error), .burst_local(burst_local),
    .bank_rd(reg_rd), .bank_rd_eob(reg_address[13]), .bank_rd_index(reg_address[7:0]),
    .bank_rd_data(bank_q),
    .eob_copy_request(eob_copy_request), .eob_copy_done(eob_copy_done),
    .eob_copy_forced(eob_copy_forced), .eob_bank_valid(eob_bank_valid),
    .eob_records_sent(eob_records_sent),
    .eob_bank_addr(eob_bank_addr), .eob_bank_data(eob_bank_data));

  // run one MDIO master per side
  logic [31:0]      mdio_command;
  logic [1:0]       mdio_start, mdio_busy;
  logic [1:0][15:0] mdio_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    l0tp_mdio #(.HALF_PERIOD(MDIO_HALF_PERIOD)) u_mdio (
      .clk(local_clk), .rst(unit_rst[b == 0 ? MDIO : MDIO_B]), .start(mdio_start[b]),
      .read(mdio_command[26]), .phy_address(mdio_command[25:21]),
      .reg_address(mdio_command[20:16]), .write_data(mdio_command[15:0]),
      .busy(mdio_busy[b]), .read_data(mdio_read_data[b]),
      .mdc(mdc[b]), .mdio_out(mdio_out[b]), .mdio_oe(mdio_oe[b]), .mdio_in(mdio_in[b]));
  end

  // synchronize inputs from other domains
  logic [NUM_PORTS-1:0] phy_int_local;
  logic                 core_running_local, in_burst_local;

  l0tp_sync #(.WIDTH(NUM_PORTS), .RESET_VALUE('1)) u_int (
    .clk(local_clk), .rst(register_rst), .d(phy_int_n), .q(phy_int_local));
  l0tp_sync #(.WIDTH(2)) u_core_state (
    .clk(local_clk), .rst(register_rst), .d({core_running, in_burst}),
    .q({core_running_local, in_burst_local}));

  // apply register writes
  logic [NUM_PORTS-1:0] phy_reset_register;
  logic                 lost_sticky, sob_sticky, copy_sticky;
  logic                 control_write;

  assign control_write = reg_wr && reg_address == REG_CONTROL;
  assign clear_sticky  = control_write && reg_wr_data[CONTROL_CLEAR_STICKY];
  assign commit        = control_write && reg_wr_data[CONTROL_COMMIT];
  assign reg_busy      = config_busy;

  // Hold a command for a busy MDIO bus, so that none is lost. The ready flag is
  // registered, because only a write of ours can make either bus or the
  // configuration busy, and the endpoint waits a cycle before it looks.
  always_ff @(posedge local_clk or posedge register_rst)
    if (register_rst) reg_wr_ready <= 1'b0;
    else           reg_wr_ready <= !config_busy && !reg_wr &&
                                   !(reg_address == REG_MDIO_CMD && mdio_busy[reg_wr_data[27]]);

  // Decode an MDIO command write a cycle before the MDIO registers take it,
  // because both masters sit beside their pins at the edges of the die. Busy
  // then rises one cycle later, still before the endpoint issues its next word.
  logic        mdio_write;
  logic [31:0] mdio_write_data;

  always_ff @(posedge local_clk or posedge register_rst)
    if (register_rst) mdio_write <= 1'b0;
    else              mdio_write <= reg_wr && reg_address == REG_MDIO_CMD;

  always_ff @(posedge local_clk)
    mdio_write_data <= reg_wr_data;

  always_ff @(posedge local_clk or posedge register_rst)
    if (register_rst) begin
      snapshot_request   <= 1'b0;
      mdio_start         <= '0;
      mdio_command       <= '0;
      phy_reset_register <= '0;
      domain_request     <= '0;
      lost_sticky        <= 1'b0;
      sob_sticky         <= 1'b0;
      copy_sticky        <= 1'b0;
    end else begin
      snapshot_request <= control_write && reg_wr_data[CONTROL_SNAPSHOT];
      mdio_start       <= '0;
      domain_request   <= '0;

      if (mdio_write) begin
        mdio_command <= mdio_write_data;
        mdio_start[mdio_write_data[27]] <= 1'b1;
      end

      if (reg_wr)
        case (reg_address)
          REG_PHY_RESET:    phy_reset_register <= reg_wr_data[NUM_PORTS-1:0];
          REG_DOMAIN_RESET: domain_request     <= reg_wr_data[8:0];
          default: ;
        endcase

      lost_sticky <= ttc_lost_local  || (lost_sticky && !clear_sticky);
      sob_sticky  <= sob_without_eob || (sob_sticky  && !clear_sticky);
      copy_sticky <= copy_error      || (copy_sticky && !clear_sticky);
    end

  // Register the PHY reset requests, because every transmit port takes them
  // across the die.
  always_ff @(posedge local_clk)
    phy_reset_n <= ~(phy_reset_register | {NUM_PORTS{phy_hold}});

  // read in three cycles: decode the address while the RAMs read, select, then
  // choose between register, configuration and bank
  localparam int SMALL = 13;

  logic [31:0]            status, small_q2, config_q2, bank_q2, reg_rd_q;
  logic [1:0]             region_q, region_q2;
  logic [SMALL-1:0]       select_q;
  logic [SMALL-1:0][31:0] small_value;
  logic [15:0]            small_address [SMALL];

  assign small_address = '{REG_ID, REG_VERSION, REG_STATUS, REG_BURST, REG_COMMIT_COUNT,
                           REG_COMMIT_ERROR, REG_MDIO_CMD, REG_MDIO_STATUS, REG_PHY_RESET,
                           REG_PHY_INT, REG_DOMAIN_RESET, REG_CLOCK_STATUS, REG_CONTROL};

  assign small_value = {32'h0, {21'h0, ttc_lost_local, ttc_locked, ttc_edges, 1'b0, rx_present},
                        32'(domain_active), {25'h0, ~phy_int_local}, 32'(phy_reset_register),
                        {15'h0, mdio_busy[mdio_command[27]], mdio_read_data[mdio_command[27]]},
                        mdio_command, {16'h0, error_address}, commit_count, burst_local,
                        status, {16'h0001, 8'h00, variant_local}, ID_WORD};

  always_comb begin
    status = '0;
    status[STATUS_TTC_LOCK]        = ttc_locked;
    status[STATUS_TTC_LOST]        = lost_sticky;
    status[STATUS_CORE_RUNNING]    = core_running_local;
    status[STATUS_IN_BURST]        = in_burst_local;
    status[STATUS_CONFIG_PENDING]  = config_pending;
    status[STATUS_CONFIG_ERROR]    = config_error;
    status[STATUS_SNAPSHOT_BUSY]   = snapshot_busy;
    status[STATUS_EOB_BANK_VALID]  = eob_bank_valid;
    status[STATUS_SOB_WITHOUT_EOB] = sob_sticky;
    status[STATUS_SNAPSHOT_ERROR]  = copy_sticky;
  end

  // The read pipeline loads in every cycle and needs no reset.
  always_ff @(posedge local_clk) begin
    region_q <= is_config(reg_address) || in_range(reg_address, COMMITTED_BASE, COMMITTED_LAST)
                ? 2'd1 : is_bank(reg_address) ? 2'd2 : 2'd0;
    for (int i = 0; i < SMALL; i++) select_q[i] <= reg_address == small_address[i];
    small_q2 <= '0;
    for (int i = 0; i < SMALL; i++)
      if (select_q[i]) small_q2 <= small_value[i];
    config_q2 <= config_q;
    bank_q2   <= bank_q;
    region_q2 <= region_q;
    case (region_q2)
      2'd1:    reg_rd_q <= config_q2;
      2'd2:    reg_rd_q <= bank_q2;
      default: reg_rd_q <= small_q2;
    endcase
  end

  assign reg_rd_data = reg_rd_q;
endmodule
