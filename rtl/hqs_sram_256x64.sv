// ----------------------------------------------------------------------------
// hqs_sram_256x64.sv : single-port 256x64 SRAM wrapper
// ----------------------------------------------------------------------------

module hqs_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  logic chip_enable;

  // Macro held idle during scan shift
  assign chip_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
