// ----------------------------------------------------------------------------
// hqs_activity_tb.sv : testbench wrapper that dumps the design's nets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hqs_activity_tb;

  hqs_tb bench ();

  // Only the nets of the design's own level are dumped. Power analysis gives
  // each net's activity to every pin on it, so the cells' insides are not needed.
  string dump_file;

  initial
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end

endmodule
