// Reset checks on good and bad inputs

module l0tp_reset_checks_test;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // one scenario per instance, named by its hierarchy in the report
  logic [15:0] frame_rst, frame_transfer;
  logic [7:0]  async_rst, async_transfer;
  logic [5:0]  event_src, event_dst, event_rst;
  logic [1:0]  unit_rst, unit_transfer;
  logic        tx_en, phy_reset_n, sob, sob_crossing_rst;
  logic [15:0] written = '0;

  initial begin
    frame_rst = '0;
    frame_transfer = '0;
    async_rst = '0;
    async_transfer = '0;
    event_src = '0;
    event_dst = '0;
    event_rst = '0;
    unit_rst = '0;
    unit_transfer = '0;
    {tx_en, phy_reset_n, sob, sob_crossing_rst} = 4'b0100;
  end

  // frame FIFO: good write, write in read reset, read in write reset, torn frame
  l0tp_check_frame_fifo good_frame (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(1'b0),
    .wr_rst(1'b0), .rd_rst(1'b0), .write_word(frame_transfer[0]), .commit(frame_transfer[0]),
    .wr_ready(1'b1), .take(frame_transfer[0]), .rd_en(frame_transfer[0]),
    .rd_valid(frame_transfer[0]), .rd_last(1'b1), .frame_start(written));
  l0tp_check_frame_fifo bad_frame_write (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(1'b0),
    .wr_rst(1'b0), .rd_rst(frame_rst[1]), .write_word(frame_transfer[1]), .commit(1'b0),
    .wr_ready(1'b1), .take(1'b0), .rd_en(1'b0), .rd_valid(1'b0), .rd_last(1'b0),
    .frame_start('0));
  l0tp_check_frame_fifo bad_frame_read (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(frame_rst[2]), .rd_domain_rst(1'b0),
    .wr_rst(1'b0), .rd_rst(1'b0), .write_word(1'b0), .commit(1'b0),
    .wr_ready(1'b0), .take(frame_transfer[2]), .rd_en(1'b0), .rd_valid(1'b0), .rd_last(1'b0),
    .frame_start('0));
  l0tp_check_frame_fifo bad_frame_torn (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(1'b0),
    .wr_rst(1'b0), .rd_rst(frame_rst[3]), .write_word(1'b0), .commit(1'b0),
    .wr_ready(1'b0), .take(1'b0), .rd_en(frame_transfer[3]), .rd_valid(frame_transfer[3]),
    .rd_last(1'b0), .frame_start('0));
  l0tp_check_frame_fifo bad_frame_phantom (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(1'b0),
    .wr_rst(1'b0), .rd_rst(1'b0), .write_word(1'b0), .commit(1'b0),
    .wr_ready(1'b1), .take(1'b0), .rd_en(frame_transfer[4]), .rd_valid(frame_transfer[4]),
    .rd_last(1'b1), .frame_start('0));

  // asynchronous FIFO: write and read while the other side is in reset
  l0tp_check_async_fifo bad_async_write (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(async_rst[0]),
    .wr_rst(1'b0), .rd_rst(1'b0), .wr_en(async_transfer[0]), .wr_full(1'b0),
    .rd_en(1'b0), .rd_empty(1'b1));
  l0tp_check_async_fifo bad_async_read (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(1'b0),
    .wr_rst(async_rst[1]), .rd_rst(1'b0), .wr_en(1'b0), .wr_full(1'b1),
    .rd_en(async_transfer[1]), .rd_empty(1'b0));

  // record crossing: record written and slot freed while a side is in reset
  l0tp_check_farm_crossing bad_farm_write (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(1'b0), .rd_domain_rst(async_rst[2]),
    .wr_rst(1'b0), .rd_rst(1'b0), .write(async_transfer[2]), .commit(1'b0), .rd_free(1'b0));
  l0tp_check_farm_crossing bad_farm_free (
    .wr_clk(clk), .rd_clk(clk), .wr_domain_rst(async_rst[3]), .rd_domain_rst(1'b0),
    .wr_rst(1'b0), .rd_rst(1'b0), .write(1'b0), .commit(1'b0), .rd_free(async_transfer[3]));

  // event crossing: matched event, unexplained event, event made by a source reset
  l0tp_check_event_crossing good_event (
    .src_clk(clk), .dst_clk(clk), .src_rst(1'b0), .dst_rst(1'b0),
    .src_event(event_src[0]), .dst_event(event_dst[0]));
  l0tp_check_event_crossing bad_event_extra (
    .src_clk(clk), .dst_clk(clk), .src_rst(1'b0), .dst_rst(1'b0),
    .src_event(1'b0), .dst_event(event_dst[1]));
  l0tp_check_event_crossing bad_event_reset (
    .src_clk(clk), .dst_clk(clk), .src_rst(event_rst[2]), .dst_rst(1'b0),
    .src_event(event_src[2]), .dst_event(event_dst[2]));

  // unit: transfer in reset
  l0tp_check_unit good_unit (.clk(clk), .rst(unit_rst[0]), .transfer(unit_transfer[0]));
  l0tp_check_unit bad_unit (.clk(clk), .rst(unit_rst[1]), .transfer(unit_transfer[1]));

  // top level: a frame to a PHY in reset, and an SOB the crossing cannot carry
  l0tp_check_top bad_top (
    .local_clk(clk), .core_clk(clk), .ttc_clk(clk), .rx_clk({7{clk}}),
    .local_rst(1'b0), .core_rst(1'b0), .ttc_rst(1'b0), .rx_rst('0), .tx_rst('0),
    .unit_rst('0), .rx_dv('0), .rx_ctl_pin('0), .tx_en({1'b0, tx_en, 5'b0}), .udp_start('0), .arp_valid('0),
    .phy_reset_n({1'b1, phy_reset_n, 5'h1F}), .frame_valid('0), .request_valid(1'b0),
    .sob_pin(1'b0), .eob_pin(1'b0), .sob_at_ttc(sob), .sob_crossing_rst(sob_crossing_rst),
    .sob_ignored_at_ttc(sob), .eob_at_ttc(1'b0),
    .sob_pulse(1'b0), .cfg_swap(1'b0), .trigger_valid(1'b0));

  // drive each scenario in turn
  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    step(2);
    written = 16'd1;
    step(2);
    frame_transfer[0] = 1'b1;
    event_src[0] = 1'b1;
    unit_transfer[0] = 1'b1;
    step(1);
    frame_transfer[0] = 1'b0;
    event_src[0] = 1'b0;
    event_dst[0] = 1'b1;
    unit_transfer[0] = 1'b0;
    unit_rst[0] = 1'b1;
    step(1);
    event_dst[0] = 1'b0;
    unit_rst[0] = 1'b0;

    {frame_rst[1], frame_transfer[1]} = 2'b11;
    {frame_rst[2], frame_transfer[2]} = 2'b11;
    frame_transfer[3] = 1'b1;
    frame_transfer[4] = 1'b1;
    async_rst[3:0] = '1;
    async_transfer[3:0] = '1;
    event_dst[1] = 1'b1;
    {unit_rst[1], unit_transfer[1]} = 2'b11;
    {tx_en, phy_reset_n} = 2'b10;
    {sob, sob_crossing_rst} = 2'b11;
    event_src[2] = 1'b1;
    step(1);
    frame_transfer = '0;
    frame_rst = '0;
    async_rst = '0;
    async_transfer = '0;
    event_dst[1] = 1'b0;
    event_src[2] = 1'b0;
    unit_transfer = '0;
    unit_rst = '0;
    {tx_en, phy_reset_n, sob, sob_crossing_rst} = 4'b0100;
    frame_rst[3] = 1'b1;
    event_rst[2] = 1'b1;
    step(2);
    event_dst[2] = 1'b1;
    step(1);
    event_dst[2] = 1'b0;
    step(2);
    $display("reset checks test: done");
    $finish;
  end
endmodule
