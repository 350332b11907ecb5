// Configuration words into the core

module l0tp_config_take
  import l0tp_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  cfg_word_t word,
  input  logic      swap,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic      loading,
  /* verilator lint_on UNUSEDSIGNAL */
  output core_cfg_t cfg
);

  // synchronize the time base's reset beside the copies
  (* keep *) logic [1:0] rst_stage;
  logic                  unit_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) rst_stage <= 2'b11;
    else     rst_stage <= {rst_stage[0], 1'b0};

  assign unit_rst = rst_stage[1];

  // register the shell's word and swap
  logic        valid_q, swap_q;
  logic [7:0]  index_q;
  logic [31:0] data_q;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      valid_q <= 1'b0;
      swap_q  <= 1'b0;
    end else begin
      valid_q <= word.valid;
      swap_q  <= swap;
    end

  always_ff @(posedge clk) begin
    index_q <= word.index;
    data_q  <= word.data;
  end

  // Groups of eight words: 0 holds the control and merge settings, 1 the
  // half windows, 8 to 23 one mask each. Every group has its own registered
  // hit, data and swap, kept apart in synthesis, so that no word or swap bit
  // has to reach the whole copy.
  localparam int MASK_GROUP = CFG_W_MASK / 8;

  logic [2:0]  stream_in, stream_st;
  logic [15:0] control_in, factor_st;
  logic [7:0]  merge_in, merge_st;
  logic [7:0]  half_in [NUM_STREAMS];
  logic [7:0]  half_st [NUM_STREAMS];
  mask_cfg_t [NUM_MASKS-1:0] mask_st;

  for (genvar g = 0; g < 2 + NUM_MASKS; g++) begin : g_group
    localparam int GROUP = g < 2 ? g : MASK_GROUP + g - 2;

    logic        hit, take;
    logic [2:0]  sub;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] data;
    /* verilator lint_on UNUSEDSIGNAL */

    (* keep *)
    always_ff @(posedge clk or posedge unit_rst)
      if (unit_rst) begin
        hit  <= 1'b0;
        take <= 1'b0;
      end else begin
        hit  <= valid_q && index_q[7:3] == 5'(GROUP);
        take <= swap_q;
      end

    (* keep *)
    always_ff @(posedge clk) begin
      sub  <= index_q[2:0];
      data <= data_q;
    end

    // write the incoming words, swap them to the staged copy
    if (g == 0) begin : g_control
      always_ff @(posedge clk) begin
        if (hit && sub == 3'(CFG_W_CONTROL)) begin
          stream_in <= data[2:0];
          control_in <= data[31:16];
        end
        if (hit && sub == 3'(CFG_W_MERGE_WINDOW))
          merge_in <= data[7:0];
      end

      always_ff @(posedge clk or posedge unit_rst)
        if (unit_rst) begin
          stream_st <= '0;
          factor_st <= '0;
          merge_st  <= '0;
        end else if (take) begin
          stream_st <= stream_in;
          factor_st <= control_in;
          merge_st  <= merge_in;
        end
    end else if (g == 1) begin : g_stream
      for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_window
        always_ff @(posedge clk)
          if (hit && sub == 3'(j)) half_in[j] <= data[23:16];

        always_ff @(posedge clk or posedge unit_rst)
          if (unit_rst)  half_st[j] <= '0;
          else if (take) half_st[j] <= half_in[j];
      end
    end else begin : g_mask
      localparam int M = g - 2;

      // write the incoming words of one mask
      logic                         enable_in;
      logic [2:0]                   reference_in;
      logic [15:0]                  factor_in;
      logic [2*NUM_STREAMS-1:0]     presence_in;
      logic [15:0]                  require_in [NUM_STREAMS];
      logic [15:0]                  forbid_in [NUM_STREAMS];
      logic [NUM_STREAMS-1:0][15:0] require_packed, forbid_packed;

      always_ff @(posedge clk) begin
        if (hit && sub == 3'd0) begin
          enable_in    <= data[0];
          reference_in <= data[6:4];
          factor_in    <= data[31:16];
        end
        if (hit && sub == 3'd1)
          presence_in <= data[2*NUM_STREAMS-1:0];
      end

      for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_condition
        always_ff @(posedge clk)
          if (hit && sub == 3'(2 + j)) begin
            require_in[j] <= data[15:0];
            forbid_in[j]  <= data[31:16];
          end

        assign require_packed[j] = require_in[j];
        assign forbid_packed[j]  = forbid_in[j];
      end

      // Reset only the enable and reference. The conditions and the factor
      // act only through an enabled mask on a window, so they are left out
      // of the reset net, which would otherwise reach 2,900 flip-flops.
      logic       enable_st;
      logic [2:0] reference_st;
      logic [2*NUM_STREAMS+32*NUM_STREAMS+15:0] rest_st;

      always_ff @(posedge clk or posedge unit_rst)
        if (unit_rst) begin
          enable_st    <= 1'b0;
          reference_st <= '0;
        end else if (take) begin
          enable_st    <= enable_in;
          reference_st <= reference_in;
        end

      always_ff @(posedge clk)
        if (take) rest_st <= {factor_in, presence_in, require_packed, forbid_packed};

      assign mask_st[M] = {enable_st, reference_st, rest_st};
    end
  end

  // Leave the horizon, offsets and grace time to the time base. The copy is
  // put together in one assignment, because a simulator may not take
  // continuous assignments to parts of one struct.
  logic [NUM_STREAMS-1:0][7:0] half_packed;

  for (genvar j = 0; j < NUM_STREAMS; j++) begin : g_half
    assign half_packed[j] = half_st[j];
  end

  assign cfg = {11'd0, stream_st, factor_st, merge_st, 20'd0, half_packed,
                {NUM_STREAMS{16'd0}}, mask_st};

`ifndef SYNTHESIS
  // Follow the sequence number of the copy for the testbench, and check that
  // the staged copy never changes once the stages may load it for an SOB. A
  // swap in the SOB's own cycle lands while the core still sees the SOB,
  // before the first load, and is allowed.
  logic [15:0] incoming_seq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] staged_seq;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (valid_q && index_q == 8'(CFG_W_SEQUENCE)) incoming_seq <= data_q[15:0];
    if (g_group[0].take) staged_seq <= incoming_seq;
  end

  always @(posedge clk)
    if (!unit_rst && g_group[0].take && loading)
      $error("configuration take: staged copy changed while the core loads it");
`endif

endmodule
