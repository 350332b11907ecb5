// Candidate ordering and burst buffer

module l0tp_order #(
  parameter int SOURCES        = 5,
  parameter int PAYLOAD_BITS   = 138,
  parameter int META_BITS      = 33,
  parameter int TICK_META_BITS = 59,
  parameter int SLOT_BITS      = 3,
  parameter int CAND_DELAY     = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // payload of every reference entry, phase 0 then phase 1 of a tick
  input  logic                                 load_valid,
  input  logic                                 load_phase,
  input  logic [31:0]                          load_tick,
  input  logic [SOURCES-1:0][7:0]              load_fine,
  input  logic [SOURCES-1:0][PAYLOAD_BITS-1:0] load_payload,

  // candidate flags of the same entries, CAND_DELAY cycles later, with the
  // flags of the phase and the settings of the tick that all sources share
  input  logic [SOURCES-1:0]                   cand,
  input  logic [META_BITS-1:0]                 cand_meta,
  input  logic [TICK_META_BITS-1:0]            tick_meta,

  output logic                                 out_valid,
  output logic [31:0]                          out_tick,
  output logic [2:0]                           out_source,
  output logic [PAYLOAD_BITS-1:0]              out_payload,
  output logic [META_BITS-1:0]                 out_meta,
  output logic [TICK_META_BITS-1:0]            out_tick_meta,
  // ticks from the previous candidate to this one, and from the latest
  // candidate to the first tick that may still send one: [0] same, [1] next
  output logic [1:0]                           out_step,
  output logic [1:0]                           out_next_step,

  output logic [3:0]                           tick_candidates,
  output logic [3:0]                           tick_lost,
  output logic                                 holding
);

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int CANDS = 2 * SOURCES;

  localparam int PAIRS = CANDS * (CANDS - 1) / 2;

  typedef logic [PAIRS-1:0] pairs_t;

  // position of pair (low, high) in a packed upper triangle
  function automatic int pair(int low, int high);
    return low * (2 * CANDS - low - 1) / 2 + high - low - 1;
  endfunction

  function automatic logic [3:0] ones(logic [CANDS-1:0] bits);
    ones = '0;
    for (int k = 0; k < CANDS; k++)
      ones = ones + 4'(bits[k]);
  endfunction

  typedef struct packed {
    logic [31:0]                tick;
    logic [SLOT_BITS-1:0]       slot;
    logic [3:0]                 count;
    logic [CANDS-1:0][3:0]      order;
  } bundle_t;

  // keep the first free slot ready
  logic [SLOTS-1:0]     busy, busy_set, busy_clear_empty, busy_clear_done;
  logic                 free_ok;
  logic [SLOT_BITS-1:0] free_slot;

  always_ff @(posedge clk) begin
    free_ok   <= ~&busy;
    free_slot <= '0;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (!busy[k])
        free_slot <= SLOT_BITS'(k);
  end

  always_ff @(posedge clk)
    if (rst) busy <= '0;
    else     busy <= (busy | busy_set) & ~busy_clear_empty & ~busy_clear_done;

  // claim a slot at phase 0, keep it for phase 1
  logic                 tick_has, use_has;
  logic [SLOT_BITS-1:0] tick_slot, use_slot;

  assign use_has  = load_phase ? tick_has : free_ok;
  assign use_slot = load_phase ? tick_slot : free_slot;

  assign busy_set = load_valid && !load_phase && free_ok ? SLOTS'(1) << free_slot : '0;

  always_ff @(posedge clk)
    if (load_valid && !load_phase) begin
      tick_has  <= free_ok;
      tick_slot <= free_slot;
    end

  // compare the fine times of the tick's entries
  logic [SOURCES-1:0][7:0] fine_first;
  logic [CANDS-1:0][7:0]   fine_all;
  pairs_t                  before_now;

  always_ff @(posedge clk)
    if (load_valid && !load_phase)
      fine_first <= load_fine;

  for (genvar s = 0; s < SOURCES; s++) begin : fine
    assign fine_all[2 * s]     = fine_first[s];
    assign fine_all[2 * s + 1] = load_fine[s];
  end

  for (genvar i = 0; i < CANDS; i++) begin : compare_row
    for (genvar k = i + 1; k < CANDS; k++) begin : compare_column
      assign before_now[pair(i, k)] = fine_all[i] <= fine_all[k];
    end
  end

  // carry the tick to the candidate port
  logic [CAND_DELAY-1:0]                line_valid, line_phase, line_has;
  logic [CAND_DELAY-1:0][SLOT_BITS-1:0] line_slot;
  logic [CAND_DELAY-1:0][31:0]          line_tick;
  pairs_t [CAND_DELAY-1:0]              line_before;

  always_ff @(posedge clk) begin
    line_valid[0]  <= load_valid & ~rst;
    line_phase[0]  <= load_phase;
    line_has[0]    <= use_has;
    line_slot[0]   <= use_slot;
    line_tick[0]   <= load_tick;
    line_before[0] <= before_now;
    for (int k = 1; k < CAND_DELAY; k++) begin
      line_valid[k]  <= line_valid[k-1] & ~rst;
      line_phase[k]  <= line_phase[k-1];
      line_has[k]    <= line_has[k-1];
      line_slot[k]   <= line_slot[k-1];
      line_tick[k]   <= line_tick[k-1];
      line_before[k] <= line_before[k-1];
    end
  end

  logic                 tap_valid, tap_phase, tap_has;
  logic [SLOT_BITS-1:0] tap_slot;

  assign tap_valid = line_valid[CAND_DELAY-1];
  assign tap_phase = line_phase[CAND_DELAY-1];
  assign tap_has   = line_has[CAND_DELAY-1];
  assign tap_slot  = line_slot[CAND_DELAY-1];

  // store the payload per source, the flags per phase and the settings per tick
  logic [SOURCES-1:0][PAYLOAD_BITS-1:0] payload_read;
  logic [META_BITS-1:0]                 meta_mem [2 * SLOTS];
  logic [TICK_META_BITS-1:0]            tick_meta_mem [SLOTS];
  logic [SLOT_BITS:0]                   read_address, payload_address;

  // Keep the payload in block RAM, read one cycle ahead from the entry that
  // the select stage takes next. Distributed RAM for it took the densest
  // wiring of the core. A slot is written at the earliest two cycles after
  // its last read, so a read never meets a write to its own address.
  for (genvar s = 0; s < SOURCES; s++) begin : bank
    (* ram_style = "block", no_rw_check *)
    logic [PAYLOAD_BITS-1:0] payload_mem [2 * SLOTS];

    always_ff @(posedge clk)
      if (load_valid && use_has)
        payload_mem[{use_slot, load_phase}] <= load_payload[s];

    always_ff @(posedge clk)
      payload_read[s] <= payload_mem[payload_address];
  end

  always_ff @(posedge clk)
    if (tap_valid && tap_has)
      meta_mem[{tap_slot, tap_phase}] <= cand_meta;

  always_ff @(posedge clk)
    if (tap_valid && tap_phase && tap_has)
      tick_meta_mem[tap_slot] <= tick_meta;

  // gather the tick's candidate flags
  logic [SOURCES-1:0]   cand_first;
  logic                 first_pending;
  logic                 rank_valid, rank_has;
  logic [CANDS-1:0]     rank_cand;
  pairs_t               rank_before;
  logic [31:0]          rank_tick;
  logic [SLOT_BITS-1:0] rank_slot;

  always_ff @(posedge clk)
    if (tap_valid && !tap_phase)
      cand_first <= cand;

  always_ff @(posedge clk)
    if (rst) begin
      first_pending <= 1'b0;
      rank_valid    <= 1'b0;
    end else begin
      first_pending <= tap_valid && !tap_phase && |cand;
      rank_valid    <= tap_valid && tap_phase;
    end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      rank_cand[2 * s]     <= cand_first[s];
      rank_cand[2 * s + 1] <= cand[s];
    end
    rank_before <= line_before[CAND_DELAY-1];
    rank_tick   <= line_tick[CAND_DELAY-1];
    rank_slot   <= tap_slot;
    rank_has    <= tap_has;
  end

  // rank by fine time, then stream, then entry
  logic [CANDS-1:0][3:0] rank_now;
  logic [3:0]            count_now;

  for (genvar i = 0; i < CANDS; i++) begin : rank
    logic [CANDS-1:0] ahead;

    for (genvar other = 0; other < CANDS; other++) begin : versus
      if (other < i) begin : earlier
        assign ahead[other] = rank_cand[other] & rank_before[pair(other, i)];
      end else if (other > i) begin : later
        assign ahead[other] = rank_cand[other] & !rank_before[pair(i, other)];
      end else begin : itself
        assign ahead[other] = 1'b0;
      end
    end

    assign rank_now[i] = ones(ahead);
  end

  assign count_now = ones(rank_cand);

  logic                  commit_valid, commit_has;
  logic [CANDS-1:0]      commit_cand;
  logic [CANDS-1:0][3:0] commit_rank;
  logic [3:0]            commit_count;
  logic [31:0]           commit_tick;
  logic [SLOT_BITS-1:0]  commit_slot;

  always_ff @(posedge clk) begin
    commit_valid <= rank_valid & ~rst;
    commit_cand  <= rank_cand;
    commit_rank  <= rank_now;
    commit_count <= count_now;
    commit_tick  <= rank_tick;
    commit_slot  <= rank_slot;
    commit_has   <= rank_has;
  end

  // invert the ranks into a sending order
  bundle_t commit_bundle;
  logic    push;

  logic [CANDS-1:0][3:0] commit_order;

  assign commit_bundle = {commit_tick, commit_slot, commit_count, commit_order};

  for (genvar k = 0; k < CANDS; k++) begin : position
    logic [CANDS:0][3:0] index;

    assign index[0] = '0;
    for (genvar i = 0; i < CANDS; i++) begin : candidate
      assign index[i + 1] = index[i]
                            | (commit_cand[i] && commit_rank[i] == 4'(k) ? 4'(i) : 4'd0);
    end

    assign commit_order[k] = index[CANDS];
  end

  assign push = commit_valid && commit_has && commit_count != 4'd0;

  assign busy_clear_empty = commit_valid && commit_has && commit_count == 4'd0
                            ? SLOTS'(1) << commit_slot : '0;

  // count every candidate, and those without a slot as lost
  logic [31:0] done_next;

  always_ff @(posedge clk)
    if (rst) begin
      tick_candidates <= '0;
      tick_lost       <= '0;
      done_next       <= '0;
    end else begin
      tick_candidates <= commit_valid ? commit_count : 4'd0;
      tick_lost       <= commit_valid && !commit_has ? commit_count : 4'd0;
      if (commit_valid)
        done_next <= commit_tick + 32'd1;
    end

`ifdef L0TP_TRACE
  // report every tick whose candidates found no slot
  always @(posedge clk)
    if (!rst && commit_valid && !commit_has && commit_count != 4'd0)
      $display("COVF %0h %0h", commit_tick, commit_count);
`endif

  // queue the bundles of non-empty ticks
  bundle_t              queue_mem [SLOTS];
  logic [SLOT_BITS:0]   write_pointer, read_pointer;
  logic                 queue_empty;
  bundle_t              head;

  assign queue_empty = write_pointer == read_pointer;
  assign head        = queue_mem[read_pointer[SLOT_BITS-1:0]];

  always_ff @(posedge clk)
    if (push)
      queue_mem[write_pointer[SLOT_BITS-1:0]] <= commit_bundle;

  // send one candidate a cycle
  logic                  current_valid;
  logic [31:0]           current_tick;
  logic [SLOT_BITS-1:0]  current_slot;
  logic [3:0]            current_left;
  logic [CANDS-1:0][3:0] current_order;
  logic                  last, take, load;

  assign last = current_valid && current_left == 4'd1;
  assign take = !current_valid || last;
  assign load = take && !queue_empty;

  assign busy_clear_done = last ? SLOTS'(1) << current_slot : '0;

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      current_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (load) begin
        read_pointer  <= read_pointer + 1'b1;
        current_valid <= 1'b1;
      end else if (take) begin
        current_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (load) begin
      current_tick  <= head.tick;
      current_slot  <= head.slot;
      current_left  <= head.count;
      current_order <= head.order;
    end else begin
      current_left  <= current_left - 4'd1;
      current_order <= current_order >> 4;
    end

  // the next tick that may still send a candidate
  logic                 select_valid;
  logic [3:0]           select_index;
  logic [SLOT_BITS-1:0] select_slot;
  logic [31:0]          select_tick, select_tick_after, select_next;

  always_ff @(posedge clk) begin
    select_valid      <= current_valid & ~rst;
    select_index      <= current_order[0];
    select_slot       <= current_slot;
    select_tick       <= current_tick;
    select_tick_after <= current_tick + 32'd1;
    select_next       <= load ? head.tick : take ? done_next : current_tick;
  end

  // measure tick steps against the last candidate sent
  logic [31:0] last_tick, last_tick_after, latest_tick, latest_tick_after;

  always_ff @(posedge clk)
    if (select_valid) begin
      last_tick       <= select_tick;
      last_tick_after <= select_tick_after;
    end

  assign latest_tick       = select_valid ? select_tick : last_tick;
  assign latest_tick_after = select_valid ? select_tick_after : last_tick_after;

  function automatic logic [1:0] step(logic [31:0] tick, logic [31:0] from, logic [31:0] after);
    return {tick == after, tick == from};
  endfunction

  // read the payload and flags
  assign payload_address = {current_slot, current_order[0][0]};
  assign read_address    = {select_slot, select_index[0]};

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && current_valid && load_valid && use_has && {use_slot, load_phase} == payload_address)
      $error("payload read meets a write to its own address");
`endif

  always_ff @(posedge clk) begin
    out_valid     <= select_valid & ~rst;
    out_tick      <= select_tick;
    out_source    <= 3'(select_index[3:1]);
    out_step      <= step(select_tick, last_tick, last_tick_after);
    out_next_step <= step(select_next, latest_tick, latest_tick_after);
    out_payload   <= payload_read[select_index[3:1]];
    out_meta      <= meta_mem[read_address];
    out_tick_meta <= tick_meta_mem[select_slot];
  end

  assign holding = (rank_valid && |rank_cand) || (commit_valid && commit_count != 4'd0)
                   || !queue_empty || current_valid || select_valid || out_valid
                   || first_pending || (tap_valid && |cand);

endmodule
