// Configuration copy check

module l0tp_check_config_copy (
  input logic        clk,
  input logic        rst,
  input logic        fresh,
  input logic [15:0] taken_seq,
  input logic [15:0] staged_seq
);
  int loads;

  initial loads = 0;

  // compare the core's copy with the time base's at every load of a stage
  always @(posedge clk)
    if (!rst && fresh) begin
      loads <= loads + 1;
      if (staged_seq !== taken_seq)
        $error("config check: a core stage loads copy %0d, the time base took copy %0d at the SOB",
               staged_seq, taken_seq);
    end

  final $display("config check: %0d stage loads compared", loads);
endmodule

bind l0tp_top l0tp_check_config_copy u_config_check (
  .clk(core_clk), .rst(core_rst), .fresh(|u_core.stage_fresh),
  .taken_seq(u_timebase.taken_seq), .staged_seq(u_core.u_config.staged_seq));
