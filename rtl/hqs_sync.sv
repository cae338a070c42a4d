// ----------------------------------------------------------------------------
// hqs_sync.sv : two-stage level synchronizer
// ----------------------------------------------------------------------------

module hqs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage0;
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0 <= '0;
      stage1 <= '0;
    end else begin
      stage0 <= async_in;
      stage1 <= stage0;
    end
  end

  assign sync_out = stage1;

endmodule
