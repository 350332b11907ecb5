// Lane testbench against the general search rule

`timescale 1ps / 1ps

module tb_lane
  import l0tp_pkg::*;
;

  localparam int LATENCY = 3;

  logic         clk = 1'b0;
  logic         reference_live;
  logic [7:0]   reference_fine;
  window_t      window, window_late;
  logic [7:0]   half_window;
  lane_result_t result;
  logic [3:0][16:0] copies;

  always #6250 clk = ~clk;

  l0tp_lane dut (
    .clk            (clk),
    .reference_live (reference_live),
    .reference_fine (reference_fine),
    .window         (window),
    .window_late    (window_late),
    .half_window    (half_window),
    .result         (result),
    .copies         (copies)
  );

  // the rule as written: smallest |d|, then negative d, slot offset, entry
  function automatic lane_result_t expected(input window_t w, input logic live, input int fine,
                                            input int half, input bit wrong_tie);
    lane_result_t               best;
    int                         best_key, key, d;
    logic [$bits(window_t)-1:0] flat;
    hit_t                       hit;
    best     = '0;
    best_key = 1 << 30;
    flat     = w;
    for (int s = 0; s < 3; s++)
      for (int e = 0; e < 2; e++) begin
        hit = flat[(2 * s + e) * $bits(hit_t) +: $bits(hit_t)];
        d   = 256 * (s - 1) + int'(hit.fine) - fine;
        key = (d < 0 ? -d : d) * 16 + ((d >= 0) != wrong_tie) * 8 + s * 2 + e;
        if (live && hit.live && (d < 0 ? -d : d) <= half && key < best_key) begin
          best_key   = key;
          best.found = 1'b1;
          best.fine  = hit.fine;
          best.id    = hit.id;
          best.diff  = 10'(d);
        end
      end
    return best;
  endfunction

  // draw a fine time near the reference, so that edges and ties are common
  function automatic int draw_fine(input int centre, input int half);
    int pick;
    pick = $urandom_range(0, 5);
    case (pick)
      0: return $urandom_range(0, 255);
      1: return (centre + half) & 255;
      2: return (centre - half) & 255;
      3: return (centre + half + 1) & 255;
      4: return (centre - half - 1) & 255;
      default: return centre;
    endcase
  endfunction

  lane_result_t want [LATENCY + 1];
  lane_result_t due;
  window_t      past [LATENCY + 1];
  int           cases, errors, limit, seed;
  logic [$bits(window_t)-1:0] flat_window;
  bit           wrong_tie, unsorted;

  initial begin
    errors    = 0;
    wrong_tie = $test$plusargs("break");
    unsorted  = $test$plusargs("unsorted");
    if (!$value$plusargs("cases=%d", limit))
      limit = 100000;
    seed = 12345;
    void'($urandom(seed));
    for (int k = 0; k <= LATENCY; k++) begin
      want[k] = '0;
      past[k] = '0;
    end
    reference_live = 1'b0;
    reference_fine = '0;
    window         = '0;
    window_late    = '0;
    half_window    = '0;
    $display("lane: %0d random cases%s", limit, wrong_tie ? " against a wrong tie rule" : "");

    for (cases = 0; cases < limit + LATENCY; cases++) begin
      int half, centre;
      @(negedge clk);

      // compare the result of the case three cycles back
      due = want[LATENCY - 1];
      if (cases >= LATENCY && result !== due) begin
        if (errors < 10)
          $display("ERROR lane case %0d: got %0d/%0d/%h/%0d, expected %0d/%0d/%h/%0d",
                   cases - LATENCY, result.found, result.fine, result.id, $signed(result.diff),
                   due.found, due.fine, due.id, $signed(due.diff));
        errors++;
      end

      // every copy for the masks carries the found bit and ID of the result,
      // counted once a case and only where the result itself is right
      if (cases >= LATENCY && result === due && copies !== {4{due.found, due.id}}) begin
        if (errors < 10)
          $display("ERROR lane case %0d: copies %h, expected four of %h", cases - LATENCY,
                   copies, {due.found, due.id});
        errors++;
      end
      for (int k = LATENCY; k > 0; k--) begin
        want[k] = want[k - 1];
        past[k] = past[k - 1];
      end

      // the half-window is sampled one cycle after the entries
      half           = $urandom_range(0, 3) == 0 ? ($urandom_range(0, 1) ? 0 : 255)
                                                 : $urandom_range(0, 255);
      centre         = $urandom_range(0, 255);
      reference_live = $urandom_range(0, 15) != 0;
      reference_fine = 8'(centre);
      for (int s = 0; s < 3; s++) begin
        int   first, second, swap;
        hit_t low, high;
        first  = draw_fine(centre, half);
        second = $urandom_range(0, 3) == 0 ? first : draw_fine(centre, half);
        if (second < first && !unsorted) begin
          swap   = first;
          first  = second;
          second = swap;
        end
        low.live  = $urandom_range(0, 3) != 0;
        high.live = low.live ? $urandom_range(0, 1) : $urandom_range(0, 7) == 0;
        low.fine  = 8'(first);
        high.fine = 8'(second);
        low.id    = 16'($urandom);
        high.id   = 16'($urandom);
        flat_window[2 * s * $bits(hit_t) +: 2 * $bits(hit_t)] = {high, low};
      end
      window = flat_window;
      want[0]     = expected(window, reference_live, centre, half, wrong_tie);
      past[0]     = window;
      window_late = past[2];
      @(posedge clk);
      #1 half_window = 8'(half);
    end

    if (errors == 0)
      $display("PASS lane");
    else
      $display("FAIL lane (%0d of %0d cases differ)", errors, limit);
    $finish;
  end

endmodule
