// ----------------------------------------------------------------------------
// hqs_scan_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hqs_scan_tb;

  localparam int  CHAINS      = 9;
  localparam real HALF_NS     = 5.0;
  localparam int  MIN_OVERLAP = 64;

  logic              clk;
  logic              reg_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  reelfoot_hqs dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .qm_valid       (1'b0),
    .qm_subscriber  (10'd0),
    .qm_length      (14'd0),
    .qm_backlog     (1'b0),
    .qm_ready       (),
    .gnt_valid      (),
    .gnt_subscriber (),
    .gnt_port       (),
    .gnt_committed  (),
    .gnt_ready      (1'b0),
    .port_ready     (8'd0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b1),
    .csr_req        (1'b0),
    .csr_write      (1'b0),
    .csr_addr       (16'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (),
    .csr_rdata      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  // Both clocks at the shift rate, in phase
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk     = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Traced chains
  // ==========================================================================

  int                length [CHAINS];
  bit                parity [CHAINS];
  logic [CHAINS-1:0] sent   [$];
  logic [CHAINS-1:0] seen   [$];

  function automatic bit carries(int chain, int lag, int from);
    for (int n = from; n < seen.size(); n++)
      if (seen[n][chain] !== (sent[n - lag][chain] ^ parity[chain]))
        return 0;
    return 1;
  endfunction

  initial begin
    int     cycles;
    int     longest;
    int     missing;
    int     failed;
    int     known_from;
    realtime started;

    missing = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) == 0 ||
          $value$plusargs($sformatf("scan_parity_%0d=%%d", chain), value) == 0) begin
        $display("FAIL: chain %0d has no traced length or parity", chain);
        missing++;
      end else begin
        parity[chain] = value[0];
        longest = (length[chain] > longest) ? length[chain] : longest;
      end
    end
    if (missing != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains not traced", missing, CHAINS);
    end

    // Shift
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    cycles    = 2 * longest + MIN_OVERLAP;
    started   = $realtime;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      scan_in = $urandom;
      sent.push_back(scan_in);
    end
    $display("shifted %0d cycles of %0.1f ns in %0.1f us", cycles, 2.0 * HALF_NS, ($realtime - started) / 1000.0);

    // Compare each output with its input one chain length earlier
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int measured;

      unknown = 0;
      wrong   = 0;
      for (int n = length[chain]; n < cycles; n++) begin
        if ($isunknown(seen[n][chain]))
          unknown++;
        else if (seen[n][chain] !== (sent[n - length[chain]][chain] ^ parity[chain]))
          wrong++;
      end

      // The measured length is the first cycle from which every output bit
      // is the input bit that many cycles earlier.
      measured = -1;
      for (int lag = 0; lag <= cycles - MIN_OVERLAP; lag++)
        if (carries(chain, lag, lag)) begin
          measured = lag;
          break;
        end

      if (unknown == 0 && wrong == 0 && measured == length[chain]) begin
        $display("chain %0d  length %5d  parity %0d  measured %5s  unknown %0d  wrong %0d  PASS",
                 chain, length[chain], parity[chain], $sformatf("%0d", measured), unknown, wrong);
      end else begin
        $display("chain %0d  length %5d  parity %0d  measured %5s  unknown %0d  wrong %0d  FAIL",
                 chain, length[chain], parity[chain], measured < 0 ? "none" : $sformatf("%0d", measured),
                 unknown, wrong);
        failed++;
      end
    end

    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
