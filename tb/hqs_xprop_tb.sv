// ----------------------------------------------------------------------------
// hqs_xprop_tb.sv : unknown control outputs after reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hqs_xprop_tb;

  localparam real CLK_HALF_NS     = 0.625;
  localparam real REG_CLK_HALF_NS = 5.0;
  localparam real REG_CLK_SKEW_NS = 0.37;
  localparam int  IDLE_CYCLES     = 600;
  localparam int  ACCESS_LIMIT    = 200;
  localparam logic [31:0] ID      = 32'h4851_5301;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  wire         qm_ready;
  wire         gnt_valid;
  wire  [9:0]  gnt_subscriber;
  wire  [2:0]  gnt_port;
  wire         gnt_committed;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire  [8:0]  scan_out;

  reelfoot_hqs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .qm_valid       (1'b0),
    .qm_subscriber  (10'd0),
    .qm_length      (14'd0),
    .qm_backlog     (1'b0),
    .qm_ready       (qm_ready),
    .gnt_valid      (gnt_valid),
    .gnt_subscriber (gnt_subscriber),
    .gnt_port       (gnt_port),
    .gnt_committed  (gnt_committed),
    .gnt_ready      (1'b1),
    .port_ready     (8'hff),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .test_mode      (1'b0)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  longint clk_cycle;
  longint reg_cycle;

  initial begin
    clk       = 1'b0;
    clk_cycle = 0;
    forever begin
      #(CLK_HALF_NS) clk = 1'b1;
      clk_cycle++;
      #(CLK_HALF_NS) clk = 1'b0;
    end
  end

  initial begin
    reg_clk   = 1'b0;
    reg_cycle = 0;
    #(REG_CLK_SKEW_NS);
    forever begin
      #(REG_CLK_HALF_NS) reg_clk = 1'b1;
      reg_cycle++;
      #(REG_CLK_HALF_NS) reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Watched outputs
  // ==========================================================================

  // 0 qm_ready and 1 gnt_valid in clk, 2 csr_ack in reg_clk
  localparam int WATCHED = 3;

  string   name       [WATCHED] = '{"qm_ready ", "gnt_valid", "csr_ack  "};
  bit      known      [WATCHED];
  realtime known_time [WATCHED];
  longint  known_cycle[WATCHED];
  realtime released    [WATCHED];
  int      unknown    [WATCHED];
  realtime first_bad  [WATCHED];

  function automatic void observe(int which, logic value, longint cycle);
    if (!$isunknown(value)) begin
      if (!known[which]) begin
        known[which]       = 1;
        known_time[which]  = $realtime;
        known_cycle[which] = cycle;
      end
    end else if (known[which]) begin
      if (unknown[which] == 0)
        first_bad[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  always @(negedge clk) begin
    observe(0, qm_ready, clk_cycle);
    observe(1, gnt_valid, clk_cycle);
  end
  always @(negedge reg_clk)
    observe(2, csr_ack, reg_cycle);
  always @(qm_ready)  observe(0, qm_ready, clk_cycle);
  always @(gnt_valid) observe(1, gnt_valid, clk_cycle);
  always @(csr_ack)   observe(2, csr_ack, reg_cycle);

  // ==========================================================================
  // Reset, idle run and one register read
  // ==========================================================================

  initial begin
    real     rst_ns;
    real     reg_rst_ns;
    longint  released_cycle;
    longint  ready_cycle;
    longint  asked_cycle;
    int      failed;
    logic [31:0] read_data;

    if ($value$plusargs("rst_ns=%f", rst_ns) == 0)
      rst_ns = 70.0;
    if ($value$plusargs("reg_rst_ns=%f", reg_rst_ns) == 0)
      reg_rst_ns = 40.0;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 16'h0000;
    csr_wdata = 32'd0;
    failed    = 0;

    // Resets from time 0, with both clocks running. The outputs must start
    // unknown, or the run is not the four-state one that this check needs.
    #0.01;
    $display("start: qm_ready %b, gnt_valid %b, csr_ack %b", qm_ready, gnt_valid, csr_ack);
    if (!$isunknown({qm_ready, gnt_valid, csr_ack})) begin
      $display("FAIL: the watched outputs start known");
      failed++;
    end
    fork
      begin
        #(reg_rst_ns - 0.01) reg_rst_n = 1'b1;
      end
      begin
        #(rst_ns - 0.01) rst_n = 1'b1;
      end
    join
    released[0]     = rst_ns;
    released[1]     = rst_ns;
    released[2]     = reg_rst_ns;
    released_cycle = clk_cycle;
    $display("rst_n low for %0.1f ns, reg_rst_n for %0.1f ns, released at clk cycle %0d",
             rst_ns, reg_rst_ns, released_cycle);

    // Idle
    ready_cycle = -1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (ready_cycle < 0 && qm_ready === 1'b1)
        ready_cycle = clk_cycle;
      if (gnt_valid === 1'b1) begin
        $display("FAIL: gnt_valid high at clk cycle %0d with no subscriber configured", clk_cycle);
        failed++;
      end
    end
    if (ready_cycle < 0) begin
      $display("FAIL: qm_ready still low %0d clk cycles after rst_n released", IDLE_CYCLES);
      failed++;
    end else begin
      $display("qm_ready rose %0d clk cycles after rst_n released", ready_cycle - released_cycle);
    end
    $display("data outputs after the idle run (not checked): gnt_subscriber %b, gnt_port %b, gnt_committed %b, csr_rdata %h",
             gnt_subscriber, gnt_port, gnt_committed, csr_rdata);

    // Read of ID
    @(negedge reg_clk);
    csr_req     = 1'b1;
    asked_cycle = reg_cycle;
    while (csr_ack !== 1'b1 && reg_cycle - asked_cycle < ACCESS_LIMIT)
      @(negedge reg_clk);
    read_data = csr_rdata;
    csr_req   = 1'b0;
    if (csr_ack !== 1'b1) begin
      $display("FAIL: no csr_ack within %0d reg_clk cycles of a read of ID", ACCESS_LIMIT);
      failed++;
    end else if (read_data !== ID) begin
      $display("FAIL: ID read as %h, %h expected", read_data, ID);
      failed++;
    end else begin
      $display("ID read as %h after %0d reg_clk cycles", read_data, reg_cycle - asked_cycle);
    end
    repeat (4) @(negedge reg_clk);
    if (csr_ack !== 1'b0) begin
      $display("FAIL: csr_ack still %b four reg_clk cycles after csr_req fell", csr_ack);
      failed++;
    end
    repeat (4) @(negedge reg_clk);

    // Unknowns
    for (int which = 0; which < WATCHED; which++) begin
      string clock;
      bit    pass;
      clock = (which == 2) ? "reg_clk" : "clk";
      pass  = known[which] && known_time[which] <= released[which] && unknown[which] == 0;
      if (!known[which])
        $display("%s never known  FAIL", name[which]);
      else
        $display("%s known from %0.2f ns (%s cycle %0d), reset released %0.1f ns, unknown %0d times%s  %s",
                 name[which], known_time[which], clock, known_cycle[which], released[which], unknown[which],
                 unknown[which] ? $sformatf(", first at %0.2f ns", first_bad[which]) : "",
                 pass ? "PASS" : "FAIL");
      failed += pass ? 0 : 1;
    end
    $display("checked at every falling edge and change from first known to the end, %0.1f ns (clk cycle %0d)",
             $realtime, clk_cycle);

    if (failed != 0) begin
      $display("XPROP FAIL");
      $fatal(1, "%0d checks failed", failed);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
