// ----------------------------------------------------------------------------
// hqs_reset_sync.sv : reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module hqs_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage0_qn;
  logic stage1_qn;

  // The cells have only an inverted output. Stage 0 is cleared through RESETN,
  // so its QN reads 1 while in reset and 0 once it has clocked in the tied-high
  // D. Stage 1 is set through SETN, so its QN reads 0 in reset and follows the
  // inverse of its D, which is stage 0's QN, one edge later.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (stage1_qn)
  );

  // Test bypass
  assign reset_n = test_mode ? async_reset_n : stage1_qn;

endmodule
