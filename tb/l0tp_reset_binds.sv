// Reset checks attached to the design

bind l0tp_frame_fifo l0tp_check_frame_fifo u_reset_check (
  .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_domain_rst(wr_domain_rst),
  .rd_domain_rst(rd_domain_rst), .wr_rst(wr_rst), .rd_rst(rd_rst),
  .write_word(write_word), .commit(commit), .wr_ready(wr_ready), .take(take),
  .rd_en(rd_en), .rd_valid(rd_valid), .rd_last(rd_last),
  .frame_start(16'(frame_start)));

bind l0tp_async_fifo l0tp_check_async_fifo u_reset_check (
  .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_domain_rst(wr_domain_rst),
  .rd_domain_rst(rd_domain_rst), .wr_rst(wr_rst), .rd_rst(rd_rst),
  .wr_en(wr_en), .wr_full(wr_full), .rd_en(rd_en), .rd_empty(rd_empty));

bind l0tp_farm_crossing l0tp_check_farm_crossing u_reset_check (
  .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_domain_rst(wr_domain_rst),
  .rd_domain_rst(rd_domain_rst), .wr_rst(wr_rst), .rd_rst(rd_rst),
  .write(write), .commit(commit), .rd_free(rd_free));

bind l0tp_pulse_sync l0tp_check_event_crossing u_reset_check (
  .src_clk(src_clk), .dst_clk(dst_clk), .src_rst(src_rst), .dst_rst(dst_rst),
  .src_event(src_pulse), .dst_event(dst_pulse));

bind l0tp_bus_sync l0tp_check_event_crossing u_reset_check (
  .src_clk(src_clk), .dst_clk(dst_clk), .src_rst(src_rst), .dst_rst(dst_rst),
  .src_event(src_load && !src_busy), .dst_event(dst_strobe));

bind l0tp_mac_rx l0tp_check_unit u_reset_check (
  .clk(rx_clk), .rst(rx_rst),
  .transfer(wr_en || commit || frame_good || frame_bad_fcs || frame_rejected || frame_dropped));

bind l0tp_mac_tx l0tp_check_unit u_reset_check (
  .clk(local_clk), .rst(local_rst),
  .transfer(tx_en || (udp_start_valid && udp_start_ready) || (udp_data_valid && udp_data_ready)));

bind l0tp_unpack l0tp_check_unit u_reset_check (
  .clk(clk), .rst(rst), .transfer((rd_en && rd_valid) || (out_valid && out_ready)));

bind l0tp_slot_store l0tp_check_unit u_reset_check (
  .clk(clk), .rst(rst), .transfer(in_valid && in_ready));

bind l0tp_ttc l0tp_check_unit u_reset_check (
  .clk(clk), .rst(rst), .transfer(trig_valid || sob_accepted || queue_pop || outcome_push));

bind l0tp_control_endpoint l0tp_check_unit u_reset_check (
  .clk(clk), .rst(rst), .transfer((rd_en && rd_valid) || reg_wr || (udp_start && udp_start_ready)));

bind l0tp_mdio l0tp_check_unit u_reset_check (
  .clk(clk), .rst(rst), .transfer(start || mdc));

bind l0tp_control l0tp_check_unit u_register_check (
  .clk(local_clk), .rst(register_rst || unit_rst[CONFIG]), .transfer(reg_wr));

bind l0tp_top l0tp_check_top u_reset_check (
  .local_clk(local_clk), .core_clk(core_clk), .ttc_clk(ttc_clk), .rx_clk(rx_clk),
  .local_rst(local_rst), .core_rst(core_rst), .ttc_rst(ttc_rst), .rx_rst(rx_rst),
  .tx_rst({g_tx[6].tx_rst, g_tx[5].tx_rst, g_tx[4].tx_rst, g_tx[3].tx_rst,
           g_tx[2].tx_rst, g_tx[1].tx_rst, g_tx[0].tx_rst}),
  .unit_rst(u_control.unit_rst), .rx_dv(rx_dv), .rx_ctl_pin(phy_rx_ctl), .tx_en(tx_en), .udp_start(udp_start),
  .arp_valid(arp_valid), .phy_reset_n(phy_reset_n), .frame_valid(frame_valid),
  .request_valid(request_valid), .sob_pin(ttc_sob), .eob_pin(ttc_eob),
  .sob_at_ttc(u_trigger_path.sob_at_ttc),
  .sob_crossing_rst(u_trigger_path.ttc_core_rst_at_ttc),
  .sob_ignored_at_ttc(u_trigger_path.sob_ignored_at_ttc),
  .eob_at_ttc(u_trigger_path.eob_at_ttc), .sob_pulse(sob_pulse), .cfg_swap(cfg_swap),
  .trigger_valid(trigger_valid));
