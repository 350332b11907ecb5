// Scaler counter bank

module l0tp_control_scaler_bank #(
  parameter int COUNT    = 8,
  parameter int LOW_BITS = 8,
  parameter int INC_BITS = 1,
  parameter logic [COUNT-1:0]   EOB_CLASS = '0,
  parameter logic [COUNT*8-1:0] INDEX     = '0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             advance,
  input  logic [COUNT-1:0][INC_BITS-1:0]   inc,
  input  logic                             freeze,
  input  logic                             clear_sob,
  input  logic                             clear_eob,
  // the values that clear_sob and clear_eob take at the next edge
  input  logic                             clear_sob_next,
  input  logic                             clear_eob_next,
  output logic                             ready,
  output logic                             busy,
  output logic                             emit_valid,
  output logic                             emit_last,
  output logic [7:0]                       emit_index,
  output logic [31:0]                      emit_value
);
  localparam int POS_BITS  = (COUNT > 8) ? $clog2(COUNT) : 3;
  localparam int GROUPS    = (COUNT + 7) / 8;
  localparam int UNIT_BITS = 32 - LOW_BITS;

  typedef struct packed {
    logic                wrapped;
    logic [LOW_BITS-1:0] low;
  } held_t;

  logic [COUNT-1:0][LOW_BITS-1:0] low, sum;
  logic [COUNT-1:0]    wrap, pending, pending_next, visit, flush, restart;
  held_t [COUNT-1:0]   frozen;
  logic [1:0]          epoch, frozen_epoch;
  logic [POS_BITS-1:0] pos;
  logic [POS_BITS:0]   round_left;
  logic                init;
  logic [POS_BITS:0]   init_left;

  // store RAM words as {epoch of the class, units}
  logic [UNIT_BITS:0] units_ram [COUNT];
  logic [UNIT_BITS:0] ram_q;

  // declare stage registers
  logic                 s1_valid, s2_valid, s3_valid;
  logic                 s1_emit, s2_emit, s3_emit;
  logic                 s1_last, s2_last, s3_last;
  logic                 s1_init, s2_init;
  logic                 s1_pending, s2_pending;
  logic [POS_BITS-1:0]  s1_pos, s2_pos, s3_pos;
  held_t                s1_held, s2_held;
  logic                 s1_epoch, s2_epoch, s3_epoch;
  logic                 s1_held_epoch, s2_held_epoch;
  logic [UNIT_BITS:0]   s2_q;
  logic [UNIT_BITS-1:0] s3_units;
  logic [31:0]          s3_value;

  assign ready = !init;
  assign busy  = init || round_left != 0 || s1_emit || s2_emit || s3_emit;

  // A count is RAM units of 2^LOW_BITS plus a free-running live counter with
  // a wrap flag. The sweep moves one pending wrap into RAM per visit, so only
  // one bit is read per counter. Live counters clear through the synchronous
  // reset of their flip-flops, in the cycle after the domain reset and in
  // every cycle with the clear of their class.
  //
  // Each group of eight counters takes its restart from kept flip-flops of
  // its own, one per class, set by the domain reset and loaded with the
  // class's next clear, so that each equals rst_q || clear of the bank
  // before, with rst_q the reset held for one edge. A single restart LUT
  // for the whole bank sat 5.14 ns of routing away from counters on the
  // other side of the shell (runs/local_clk.md).
  (* keep *) logic [GROUPS-1:0] restart_sob_q, restart_eob_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_restart
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        restart_sob_q[g] <= 1'b1;
        restart_eob_q[g] <= 1'b1;
      end else begin
        restart_sob_q[g] <= clear_sob_next;
        restart_eob_q[g] <= clear_eob_next;
      end
  end

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      {wrap[i], sum[i]} = {1'b0, low[i]} + (LOW_BITS+1)'(inc[i]);
      flush[i]          = advance && visit[i];
      pending_next[i]   = wrap[i] || (pending[i] && !flush[i]);
      restart[i]        = EOB_CLASS[i] ? restart_eob_q[i / 8] : restart_sob_q[i / 8];
    end

  // clear after the cycle, whose events belong before the clear
  always_ff @(posedge clk)
    for (int i = 0; i < COUNT; i++) begin
      if (restart[i]) begin
        low[i]     <= '0;
        pending[i] <= 1'b0;
      end else begin
        low[i]     <= sum[i];
        pending[i] <= pending_next[i];
      end
      if (freeze) frozen[i] <= {pending_next[i], sum[i]};
    end

  // toggle class epochs
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      epoch        <= '0;
      frozen_epoch <= '0;
    end else begin
      if (freeze) frozen_epoch <= epoch;
      if (clear_sob) epoch[0] <= ~epoch[0];
      if (clear_eob) epoch[1] <= ~epoch[1];
    end

  // advance the sweep, one-hot and binary, and count init and round
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      visit      <= COUNT'(1);
      pos        <= '0;
      round_left <= '0;
      init       <= 1'b1;
      init_left  <= (POS_BITS+1)'(COUNT);
    end else begin
      if (advance) begin
        visit <= {visit[COUNT-2:0], visit[COUNT-1]};
        pos   <= (pos == POS_BITS'(COUNT - 1)) ? '0 : pos + 1'b1;
        if (init) begin
          init_left <= init_left - 1'b1;
          if (init_left == 1) init <= 1'b0;
        end
      end
      if (freeze)                          round_left <= (POS_BITS+1)'(COUNT);
      else if (advance && round_left != 0) round_left <= round_left - 1'b1;
    end

  // read RAM, take the wrap flag, and select captured values within groups of
  // eight (stage 0), leaving the choice between groups to stage 1
  held_t [GROUPS-1:0]   group_held;
  held_t [GROUPS*8-1:0] frozen_padded;

  always_comb begin
    frozen_padded = '0;
    frozen_padded[COUNT-1:0] = frozen;
  end

  // Each group selects with a kept copy of the sweep position, which counts
  // as pos does and so equals it in every cycle. The central position took
  // 5.6 to 5.9 ns of routing to the selects of groups across the shell
  // (runs/local_clk.md). The pending flags are selected the same way.
  logic [GROUPS-1:0]   group_pending;
  logic [GROUPS*8-1:0] pending_padded;

  always_comb begin
    pending_padded = '0;
    pending_padded[COUNT-1:0] = pending;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    held_t [7:0]         members;
    logic [7:0]          member_pending;
    (* keep *) logic [POS_BITS-1:0] pos_copy;

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)          pos_copy <= '0;
      else if (advance) pos_copy <= (pos_copy == POS_BITS'(COUNT - 1)) ? '0 : pos_copy + 1'b1;

    assign members        = frozen_padded[8 * g +: 8];
    assign member_pending = pending_padded[8 * g +: 8];
    always_ff @(posedge clk) begin
      group_held[g]    <= members[pos_copy[2:0]];
      group_pending[g] <= member_pending[pos_copy[2:0]];
    end
  end

  always_ff @(posedge clk)
    ram_q <= units_ram[pos];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid      <= 1'b0;
      s1_emit       <= 1'b0;
      s1_last       <= 1'b0;
      s1_init       <= 1'b0;
      s1_pos        <= '0;
      s1_epoch      <= 1'b0;
      s1_held_epoch <= 1'b0;
    end else begin
      s1_valid      <= advance;
      s1_emit       <= advance && round_left != 0 && !freeze;
      s1_last       <= round_left == 1;
      s1_init       <= init;
      s1_pos        <= pos;
      s1_epoch      <= EOB_CLASS[pos] ? epoch[1] : epoch[0];
      s1_held_epoch <= EOB_CLASS[pos] ? frozen_epoch[1] : frozen_epoch[0];
    end

  assign s1_held    = group_held[s1_pos[POS_BITS-1:3]];
  assign s1_pending = group_pending[s1_pos[POS_BITS-1:3]];

  // register the RAM word (stage 1)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_valid      <= 1'b0;
      s2_emit       <= 1'b0;
      s2_last       <= 1'b0;
      s2_init       <= 1'b0;
      s2_pending    <= 1'b0;
      s2_pos        <= '0;
      s2_held       <= '0;
      s2_epoch      <= 1'b0;
      s2_held_epoch <= 1'b0;
      s2_q          <= '0;
    end else begin
      s2_valid      <= s1_valid;
      s2_emit       <= s1_emit && !freeze;
      s2_last       <= s1_last;
      s2_init       <= s1_init;
      s2_pending    <= s1_pending;
      s2_pos        <= s1_pos;
      s2_held       <= s1_held;
      s2_epoch      <= s1_epoch;
      s2_held_epoch <= s1_held_epoch;
      s2_q          <= ram_q;
    end

  // add (stage 2)
  logic [UNIT_BITS-1:0] base, held_base;

  // drop a word from another epoch of its class, which belongs to a finished burst
  assign base      = (s2_init || s2_q[UNIT_BITS] != s2_epoch)      ? '0 : s2_q[UNIT_BITS-1:0];
  assign held_base = (s2_init || s2_q[UNIT_BITS] != s2_held_epoch) ? '0 : s2_q[UNIT_BITS-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s3_valid <= 1'b0;
      s3_emit  <= 1'b0;
      s3_last  <= 1'b0;
      s3_pos   <= '0;
      s3_epoch <= 1'b0;
      s3_units <= '0;
      s3_value <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_emit  <= s2_emit && !freeze;
      s3_last  <= s2_last;
      s3_pos   <= s2_pos;
      s3_epoch <= s2_epoch;
      s3_units <= base + UNIT_BITS'(s2_pending);
      s3_value <= {held_base + UNIT_BITS'(s2_held.wrapped), s2_held.low};
    end

  // write back and emit (stage 3)
  always_ff @(posedge clk)
    if (s3_valid) units_ram[s3_pos] <= {s3_epoch, s3_units};

  assign emit_valid = s3_emit;
  assign emit_last  = s3_last;
  assign emit_value = s3_value;
  assign emit_index = INDEX[8*s3_pos +: 8];

`ifndef SYNTHESIS
  // hold the copies to what they replace: the restart of each group to the
  // domain reset of one edge before or the clear of its class, and each
  // position copy to the sweep position
  logic rst_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) rst_q <= 1'b1;
    else     rst_q <= 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy_check
    always @(posedge clk) begin
      if (restart_sob_q[g] != (rst_q || clear_sob) || restart_eob_q[g] != (rst_q || clear_eob))
        $error("scaler bank: restart copy %0d differs from reset or clear", g);
      if (g_group[g].pos_copy != pos)
        $error("scaler bank: position copy %0d differs from the sweep position", g);
    end
  end

  // flag a second wrap before the sweep has taken the first, which would be lost
  always @(posedge clk)
    for (int i = 0; i < COUNT; i++)
      if (wrap[i] && pending[i] && !flush[i] && !restart[i])
        $error("scaler bank: counter %0d wrapped twice between visits", i);
`endif
endmodule
