// ----------------------------------------------------------------------------
// hqs_rf_64x64.sv : two-port 64x64 register file wrapper
// ----------------------------------------------------------------------------

module hqs_rf_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        scan_en
);

  logic read_port_enable;
  logic write_port_enable;

  // Both ports held idle during scan shift
  assign read_port_enable  = read_enable & ~scan_en;
  assign write_port_enable = write_enable & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_port_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_port_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
