// Configuration take at SOB

module l0tp_config_take
  import l0tp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  core_cfg_t             cfg_staged,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CFG_SLICES-1:0] take,
  output core_cfg_t             cfg
);

  // The wide part of the configuration (masks, windows, control and merge
  // settings) is taken one cycle after the SOB from a copy of the staged
  // configuration delayed by one cycle, through the time base's kept enable
  // for each slice. The horizon, offsets and grace time stay in the time
  // base and are left at zero here.
  logic [CFG_WIDE_BITS-1:0] wide_staged, wide_delayed, wide_active;

  assign wide_staged = {cfg_staged.control_stream, cfg_staged.control_factor,
                        cfg_staged.merge_window, cfg_staged.half_window, cfg_staged.mask};

  always_ff @(posedge clk)
    wide_delayed <= wide_staged;

  // synchronize the time base's reset beside the copy
  (* keep *) logic [1:0] rst_stage;
  logic                  unit_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) rst_stage <= 2'b11;
    else     rst_stage <= {rst_stage[0], 1'b0};

  assign unit_rst = rst_stage[1];

  // take each slice on its own enable
  for (genvar k = 0; k < CFG_SLICES; k++) begin : g_slice
    localparam int LOW   = k * CFG_SLICE;
    localparam int WIDTH = (CFG_WIDE_BITS - LOW < CFG_SLICE) ? CFG_WIDE_BITS - LOW : CFG_SLICE;
    logic [WIDTH-1:0] part;

    always_ff @(posedge clk or posedge unit_rst)
      if (unit_rst)     part <= '0;
      else if (take[k]) part <= wide_delayed[LOW +: WIDTH];

    assign wide_active[LOW +: WIDTH] = part;
  end

  always_comb begin
    cfg = '0;
    {cfg.control_stream, cfg.control_factor, cfg.merge_window, cfg.half_window,
     cfg.mask} = wide_active;
  end

endmodule
