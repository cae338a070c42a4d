// ----------------------------------------------------------------------------
// reelfoot_hqs.sv : top level of the shaper-scheduler
// ----------------------------------------------------------------------------

module reelfoot_hqs
  import hqs_pkg::*;
#(
  parameter int SUBSCRIBERS_PER_CLASS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        qm_valid,
  input  logic [9:0]  qm_subscriber,
  input  logic [13:0] qm_length,
  input  logic        qm_backlog,
  output logic        qm_ready,

  output logic        gnt_valid,
  output logic [9:0]  gnt_subscriber,
  output logic [2:0]  gnt_port,
  output logic        gnt_committed,
  input  logic        gnt_ready,

  input  logic [7:0]  port_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic clk_raw_reset_n;
  logic reg_reset_n;
  logic reset_n;
  logic clk_stop;

  hqs_reset_sync u_reset_sync_clk (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (clk_raw_reset_n)
  );

  hqs_reset_sync u_reset_sync_reg (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .test_mode     (test_mode),
    .reset_n       (reg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  // These take their pins with no logic in front, as the port budgets
  // require, so they have no reset. Each loads at every edge, and nothing
  // uses them before reset has set qm_ready_seen_q.
  logic        qm_valid_q;
  logic [9:0]  qm_subscriber_q;
  logic [13:0] qm_length_q;
  logic        qm_backlog_q;
  logic [7:0]  port_ready_q;

  always_ff @(posedge clk) begin
    qm_valid_q      <= qm_valid;
    qm_subscriber_q <= qm_subscriber;
    qm_length_q     <= qm_length;
    qm_backlog_q    <= qm_backlog;
    port_ready_q    <= port_ready;
  end

  // ready as the queue manager saw it at the capturing edge
  logic qm_ready_seen_q;
  logic event_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) qm_ready_seen_q <= 1'b0;
    else          qm_ready_seen_q <= qm_ready;
  end

  assign event_valid = qm_valid_q & qm_ready_seen_q;

  // --------------------------------------------------------------------------
  // Tick counter and grant phase
  // --------------------------------------------------------------------------

  logic [2:0]  tick_prescale;
  logic [15:0] tick;
  logic        grant_edge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_prescale <= 3'd0;
      tick          <= 16'd0;
    end else begin
      tick_prescale <= tick_prescale + 3'd1;
      if (tick_prescale == 3'(TICK_CYCLES - 1)) tick <= tick + 16'd1;
    end
  end

  // The cycles that end at a grant edge are the odd counts of the prescaler.
  assign grant_edge = tick_prescale[0];

  // epoch of the held classes, every 64 ticks
  logic held_epoch;

  assign held_epoch = (tick_prescale == 3'(TICK_CYCLES - 1)) & (tick[5:0] == 6'h3f);

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  logic sub_pipe_enable_q;
  logic parent_pipe_enable_q;
  logic pick_enable_q;
  logic event_enable_q;
  logic csr_enable_q;
  logic port_shapers_enable_q;

  logic sub_pipe_clk;
  logic parent_pipe_clk;
  logic pick_clk;
  logic event_clk;
  logic csr_clk;
  logic port_shapers_clk;

  logic sub_pipe_wake;
  logic bank_arb_wake;
  logic select_wake;
  logic parent_wake;
  logic event_wake;
  logic csr_wake;
  logic picking;
  logic grant_coming;
  logic cfg_valid;

  // Each enable predicts the next cycle's work and is open in reset, so that
  // the synchronous reset reaches every flip-flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sub_pipe_enable_q     <= 1'b1;
      parent_pipe_enable_q  <= 1'b1;
      pick_enable_q         <= 1'b1;
      event_enable_q        <= 1'b1;
      csr_enable_q          <= 1'b1;
      port_shapers_enable_q <= 1'b1;
    end else begin
      sub_pipe_enable_q     <= sub_pipe_wake | bank_arb_wake | picking;
      parent_pipe_enable_q  <= parent_wake | grant_coming;
      pick_enable_q         <= select_wake | sub_pipe_wake;
      event_enable_q        <= event_wake;
      csr_enable_q          <= csr_wake | cfg_valid;
      port_shapers_enable_q <= parent_wake | grant_coming;
    end
  end

  hqs_clock_gate u_gate_sub_pipe (
    .clk         (clk),
    .enable      (sub_pipe_enable_q),
    .test_enable (scan_en),
    .gated_clk   (sub_pipe_clk)
  );

  hqs_clock_gate u_gate_parent_pipe (
    .clk         (clk),
    .enable      (parent_pipe_enable_q),
    .test_enable (scan_en),
    .gated_clk   (parent_pipe_clk)
  );

  hqs_clock_gate u_gate_pick (
    .clk         (clk),
    .enable      (pick_enable_q),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  hqs_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (event_enable_q),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  hqs_clock_gate u_gate_csr (
    .clk         (clk),
    .enable      (csr_enable_q),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  hqs_clock_gate u_gate_port_shapers (
    .clk         (clk),
    .enable      (port_shapers_enable_q),
    .test_enable (scan_en),
    .gated_clk   (port_shapers_clk)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        sub_cfg_done;
  logic [31:0] sub_cfg_rdata;
  logic        parent_cfg_done;
  logic [31:0] parent_cfg_rdata;
  logic        sub_init_done;
  logic        parent_init_done;
  logic        init_done;

  assign init_done = sub_init_done & parent_init_done;

  hqs_csr u_csr (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .rst_n            (rst_n),
    .clk              (clk),
    .decode_clk       (csr_clk),
    .clk_raw_reset_n  (clk_raw_reset_n),
    .clk_reset_n      (reset_n),
    .clk_stop         (clk_stop),
    .init_done        (init_done),
    .tick             (tick),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .sub_cfg_done     (sub_cfg_done),
    .sub_cfg_rdata    (sub_cfg_rdata),
    .parent_cfg_done  (parent_cfg_done),
    .parent_cfg_rdata (parent_cfg_rdata),
    .wake             (csr_wake)
  );

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic [63:0]              class_committed_ok;
  logic [63:0]              class_peak_ok;
  logic [7:0]               port_committed_ok;
  logic [7:0]               port_peak_ok;
  logic [63:0]              class_peak_up;
  logic [7:0]               port_peak_up;
  logic [63:0][3:0]         class_weight;
  logic [7:0][3:0]          port_weight;
  logic                     free_two;
  logic                     free_three;
  logic [2:0]               alloc_entry;
  logic                     pick_valid;
  logic [9:0]               pick_subscriber;
  op_t                      grant_op;
  logic                     taken;
  logic [2:0]               taken_entry;
  logic                     class_stage_valid;
  logic [BLOCKERS-1:0]      block_valid;
  logic [BLOCKERS-1:0][9:0] block_subscriber;
  logic [ENTRIES-1:0]       busy_valid;
  logic [ENTRIES-1:0][9:0]  busy_subscriber;
  logic [3:0]               bank_mask;
  logic [3:0]               class_outside;
  logic [3:0]               held_valid;
  logic [3:0][7:0]          held_row;
  bitmap_write_t            bitmap_write;
  op_t                      g0_op;
  logic                     g1_parked;
  logic [13:0]              g1_parked_length;
  logic [9:0]               head_subscriber;
  logic                     head_eligible;
  logic                     state_read;
  logic [5:0]               state_class;
  logic                     write_next_valid;
  logic [5:0]               write_next_class;
  logic                     g6_valid;
  logic                     g6_grant;
  logic [2:0]               g6_entry;
  logic [1:0]               g6_bank;
  prediction_t              expect_g4;
  prediction_t              expect_g6;
  logic                     start_valid;
  logic [5:0]               start_class;
  logic                     aux_valid;
  logic [5:0]               aux_class;
  logic [15:0]              aux_backlog;
  logic [15:0]              aux_committed;
  logic [15:0]              aux_credit;
  logic [15:0]              aux_next_round;
  logic [15:0]              aux_busy;
  logic [63:0]              class_backlog;
  logic [63:0][2:0]         class_round;
  logic [63:0]              class_alone;
  logic [63:0]              class_alone_g4;
  logic                     spent_g3_valid;
  logic [9:0]               spent_g3_subscriber;
  logic                     spent_g5_valid;
  logic [9:0]               spent_g5_subscriber;
  logic                     sweeper_view;
  logic [9:0]               sweeper_subscriber;
  logic                     sweeper_start;
  logic                     sweeper_conflict;

  hqs_select #(
    .SUBSCRIBERS_PER_CLASS (SUBSCRIBERS_PER_CLASS)
  ) u_select (
    .clk                (clk),
    .pick_clk           (pick_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .grant_edge         (grant_edge),
    .pick_allowed       (init_done & ~clk_stop),
    .clk_stop           (clk_stop),
    .epoch              (held_epoch),
    .port_ready_q       (port_ready_q),
    .gnt_ready          (gnt_ready),
    .class_committed_ok (class_committed_ok),
    .class_peak_ok      (class_peak_ok),
    .port_committed_ok  (port_committed_ok),
    .port_peak_ok       (port_peak_ok),
    .class_peak_up      (class_peak_up),
    .port_peak_up       (port_peak_up),
    .class_weight       (class_weight),
    .port_weight        (port_weight),
    .gnt_valid          (gnt_valid),
    .gnt_subscriber     (gnt_subscriber),
    .gnt_port           (gnt_port),
    .gnt_committed      (gnt_committed),
    .free_two           (free_two),
    .free_three         (free_three),
    .alloc_entry        (alloc_entry),
    .pick_valid         (pick_valid),
    .pick_subscriber    (pick_subscriber),
    .grant_op           (grant_op),
    .taken              (taken),
    .taken_entry        (taken_entry),
    .class_stage_valid  (class_stage_valid),
    .picking            (picking),
    .grant_coming       (grant_coming),
    .block_valid        (block_valid),
    .block_subscriber   (block_subscriber),
    .busy_valid         (busy_valid),
    .busy_subscriber    (busy_subscriber),
    .event_valid        (event_valid),
    .event_subscriber   (qm_subscriber_q),
    .bank_mask          (bank_mask),
    .class_outside      (class_outside),
    .held_valid         (held_valid),
    .held_row           (held_row),
    .bitmap_write       (bitmap_write),
    .write_next_valid   (write_next_valid),
    .write_next_class   (write_next_class),
    .start_valid        (start_valid),
    .start_class        (start_class),
    .clear_valid        (g0_op.valid & (g0_op.kind != OP_GRANT) & ~g0_op.quick),
    .clear_subscriber   (g0_op.subscriber),
    .expect_g4          (expect_g4),
    .expect_g6          (expect_g6),
    .spent_g3_valid      (spent_g3_valid),
    .spent_g3_subscriber (spent_g3_subscriber),
    .spent_g5_valid      (spent_g5_valid),
    .spent_g5_subscriber (spent_g5_subscriber),
    .head_subscriber    (head_subscriber),
    .head_eligible      (head_eligible),
    .sweeper_view       (sweeper_view),
    .sweeper_subscriber (sweeper_subscriber),
    .sweeper_start      (sweeper_start),
    .sweeper_conflict   (sweeper_conflict),
    .aux_valid          (aux_valid),
    .aux_class          (aux_class),
    .aux_backlog        (aux_backlog),
    .aux_committed      (aux_committed),
    .aux_credit         (aux_credit),
    .aux_next_round     (aux_next_round),
    .aux_busy           (aux_busy),
    .class_backlog      (class_backlog),
    .class_round        (class_round),
    .class_alone        (class_alone),
    .class_alone_g4     (class_alone_g4),
    .wake               (select_wake)
  );

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic                       event_in_list;
  logic                       event_queued;
  logic                       head_valid;
  logic                       head_backlog;
  logic [13:0]                head_length;
  logic                       head_pop;
  logic [FIFO_DEPTH:0]        queue_valid;
  logic [FIFO_DEPTH:0][9:0]   queue_subscriber;

  hqs_event_in u_event_in (
    .clk              (clk),
    .fifo_clk         (event_clk),
    .reset_n          (reset_n),
    .init_done        (init_done),
    .clk_stop         (clk_stop),
    .event_valid      (event_valid),
    .event_subscriber (qm_subscriber_q),
    .event_length     (qm_length_q),
    .event_backlog    (qm_backlog_q),
    .event_in_list    (event_in_list),
    .event_queued     (event_queued),
    .head_valid       (head_valid),
    .head_subscriber  (head_subscriber),
    .head_backlog     (head_backlog),
    .head_length      (head_length),
    .head_pop         (head_pop),
    .queue_valid      (queue_valid),
    .queue_subscriber (queue_subscriber),
    .qm_ready         (qm_ready),
    .wake             (event_wake)
  );

  // --------------------------------------------------------------------------
  // Bank arbiter and subscriber pipeline
  // --------------------------------------------------------------------------

  pending_t          g6_pending;
  logic              g6_grant_release;
  logic              g7_valid;
  logic              g7_background;
  logic [2:0]        g7_entry;
  logic [9:0]        g7_subscriber;
  logic              g7_bucket_write;
  logic              g7_rate_write;
  logic              g7_weight_write;
  logic [63:0]       g7_word64;
  logic [31:0]       g7_word32;
  logic              reg_done;
  logic [31:0]       reg_rdata;
  logic [13:0]       grant_length_g2;
  logic [8:0]        arb_block_valid;
  logic [8:0][9:0]   arb_block_subscriber;

  logic [3:0]        bucket_enable;
  logic [3:0]        bucket_write;
  logic [3:0]        rate_enable;
  logic [3:0]        rate_write;
  logic [3:0]        weight_enable;
  logic [3:0]        weight_write;
  logic [3:0][7:0]   memory_address;
  logic [3:0][63:0]  bucket_write_data;
  logic [3:0][63:0]  rate_write_data;
  logic [3:0][31:0]  weight_write_data;
  logic [3:0][63:0]  bucket_read_data;
  logic [3:0][63:0]  rate_read_data;
  logic [3:0][31:0]  weight_read_data;

  hqs_bank_arb #(
    .SUBSCRIBERS_PER_CLASS (SUBSCRIBERS_PER_CLASS)
  ) u_bank_arb (
    .clk               (clk),
    .pipe_clk          (sub_pipe_clk),
    .reset_n           (reset_n),
    .grant_edge        (grant_edge),
    .pick_clock_on     (pick_enable_q),
    .pipe_clock_on     (sub_pipe_enable_q),
    .event_clock_on    (event_enable_q),
    .pick_valid        (pick_valid),
    .pick_subscriber   (pick_subscriber),
    .grant_op          (grant_op),
    .taken             (taken),
    .taken_entry       (taken_entry),
    .class_stage_valid (class_stage_valid),
    .free_two          (free_two),
    .free_three        (free_three),
    .alloc_entry       (alloc_entry),
    .event_valid       (event_valid),
    .event_subscriber  (qm_subscriber_q),
    .event_length      (qm_length_q),
    .event_backlog     (qm_backlog_q),
    .event_queued      (event_queued),
    .event_in_list     (event_in_list),
    .head_valid        (head_valid),
    .head_subscriber   (head_subscriber),
    .head_backlog      (head_backlog),
    .head_length       (head_length),
    .head_eligible     (head_eligible),
    .head_pop          (head_pop),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_done          (sub_cfg_done),
    .cfg_rdata         (sub_cfg_rdata),
    .g0_op             (g0_op),
    .g1_parked         (g1_parked),
    .g1_parked_length  (g1_parked_length),
    .state_read        (state_read),
    .state_class       (state_class),
    .g6_valid          (g6_valid),
    .g6_grant          (g6_grant),
    .g6_entry          (g6_entry),
    .g6_bank           (g6_bank),
    .g6_pending        (g6_pending),
    .g6_grant_release  (g6_grant_release),
    .g7_valid          (g7_valid),
    .g7_background     (g7_background),
    .g7_entry          (g7_entry),
    .g7_subscriber     (g7_subscriber),
    .g7_bucket_write   (g7_bucket_write),
    .g7_rate_write     (g7_rate_write),
    .g7_weight_write   (g7_weight_write),
    .g7_word64         (g7_word64),
    .g7_word32         (g7_word32),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .class_outside     (class_outside),
    .bank_mask         (bank_mask),
    .held_valid        (held_valid),
    .held_row          (held_row),
    .block_valid       (arb_block_valid),
    .block_subscriber  (arb_block_subscriber),
    .busy_valid        (busy_valid),
    .busy_subscriber   (busy_subscriber),
    .start_valid       (start_valid),
    .start_class       (start_class),
    .aux_valid         (aux_valid),
    .aux_class         (aux_class),
    .aux_backlog       (aux_backlog),
    .aux_committed     (aux_committed),
    .aux_busy          (aux_busy),
    .class_backlog     (class_backlog),
    .sweeper_view      (sweeper_view),
    .sweeper_subscriber(sweeper_subscriber),
    .sweeper_start     (sweeper_start),
    .sweeper_conflict  (sweeper_conflict),
    .bucket_enable     (bucket_enable),
    .bucket_write      (bucket_write),
    .rate_enable       (rate_enable),
    .rate_write        (rate_write),
    .weight_enable     (weight_enable),
    .weight_write      (weight_write),
    .memory_address    (memory_address),
    .bucket_write_data (bucket_write_data),
    .rate_write_data   (rate_write_data),
    .weight_write_data (weight_write_data),
    .init_done         (sub_init_done),
    .wake              (bank_arb_wake)
  );

  // subscribers that the subscriber stage must not pick
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      block_valid[k]      = arb_block_valid[k];
      block_subscriber[k] = arb_block_subscriber[k];
    end
    block_valid[9]      = event_valid;
    block_subscriber[9] = qm_subscriber_q;
    for (int k = 0; k <= FIFO_DEPTH; k++) begin
      block_valid[10 + k]      = queue_valid[k];
      block_subscriber[10 + k] = queue_subscriber[k];
    end
  end

  hqs_sub_pipe u_sub_pipe (
    .clk              (sub_pipe_clk),
    .reset_n          (reset_n),
    .g0_op            (g0_op),
    .g1_parked        (g1_parked),
    .g1_parked_length (g1_parked_length),
    .tick             (tick),
    .class_round      (class_round),
    .class_alone      (class_alone),
    .class_alone_g4   (class_alone_g4),
    .bucket_read_data (bucket_read_data),
    .rate_read_data   (rate_read_data),
    .weight_read_data (weight_read_data),
    .g6_pending       (g6_pending),
    .g6_grant_release (g6_grant_release),
    .cfg_wdata        (cfg_wdata),
    .aux_backlog      (aux_backlog),
    .aux_credit       (aux_credit),
    .aux_next_round   (aux_next_round),
    .grant_length_g2  (grant_length_g2),
    .state_read       (state_read),
    .state_class      (state_class),
    .write_next_valid (write_next_valid),
    .write_next_class (write_next_class),
    .g6_valid         (g6_valid),
    .g6_grant         (g6_grant),
    .g6_entry         (g6_entry),
    .g6_bank          (g6_bank),
    .bitmap_write     (bitmap_write),
    .expect_g4        (expect_g4),
    .expect_g6        (expect_g6),
    .spent_g3_valid      (spent_g3_valid),
    .spent_g3_subscriber (spent_g3_subscriber),
    .spent_g5_valid      (spent_g5_valid),
    .spent_g5_subscriber (spent_g5_subscriber),
    .g7_valid         (g7_valid),
    .g7_background    (g7_background),
    .g7_entry         (g7_entry),
    .g7_subscriber    (g7_subscriber),
    .g7_bucket_write  (g7_bucket_write),
    .g7_rate_write    (g7_rate_write),
    .g7_weight_write  (g7_weight_write),
    .g7_word64        (g7_word64),
    .g7_word32        (g7_word32),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .wake             (sub_pipe_wake)
  );

  // --------------------------------------------------------------------------
  // Subscriber memories
  // --------------------------------------------------------------------------

  hqs_sram_256x64 u_bucket_ram_0 (
    .clk (sub_pipe_clk), .enable (bucket_enable[0]), .write (bucket_write[0]),
    .address (memory_address[0]), .write_data (bucket_write_data[0]),
    .read_data (bucket_read_data[0]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_bucket_ram_1 (
    .clk (sub_pipe_clk), .enable (bucket_enable[1]), .write (bucket_write[1]),
    .address (memory_address[1]), .write_data (bucket_write_data[1]),
    .read_data (bucket_read_data[1]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_bucket_ram_2 (
    .clk (sub_pipe_clk), .enable (bucket_enable[2]), .write (bucket_write[2]),
    .address (memory_address[2]), .write_data (bucket_write_data[2]),
    .read_data (bucket_read_data[2]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_bucket_ram_3 (
    .clk (sub_pipe_clk), .enable (bucket_enable[3]), .write (bucket_write[3]),
    .address (memory_address[3]), .write_data (bucket_write_data[3]),
    .read_data (bucket_read_data[3]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_rate_ram_0 (
    .clk (sub_pipe_clk), .enable (rate_enable[0]), .write (rate_write[0]),
    .address (memory_address[0]), .write_data (rate_write_data[0]),
    .read_data (rate_read_data[0]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_rate_ram_1 (
    .clk (sub_pipe_clk), .enable (rate_enable[1]), .write (rate_write[1]),
    .address (memory_address[1]), .write_data (rate_write_data[1]),
    .read_data (rate_read_data[1]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_rate_ram_2 (
    .clk (sub_pipe_clk), .enable (rate_enable[2]), .write (rate_write[2]),
    .address (memory_address[2]), .write_data (rate_write_data[2]),
    .read_data (rate_read_data[2]), .scan_en (scan_en)
  );

  hqs_sram_256x64 u_rate_ram_3 (
    .clk (sub_pipe_clk), .enable (rate_enable[3]), .write (rate_write[3]),
    .address (memory_address[3]), .write_data (rate_write_data[3]),
    .read_data (rate_read_data[3]), .scan_en (scan_en)
  );

  hqs_sram_256x32 u_weight_ram_0 (
    .clk (sub_pipe_clk), .enable (weight_enable[0]), .write (weight_write[0]),
    .address (memory_address[0]), .write_data (weight_write_data[0]),
    .read_data (weight_read_data[0]), .scan_en (scan_en)
  );

  hqs_sram_256x32 u_weight_ram_1 (
    .clk (sub_pipe_clk), .enable (weight_enable[1]), .write (weight_write[1]),
    .address (memory_address[1]), .write_data (weight_write_data[1]),
    .read_data (weight_read_data[1]), .scan_en (scan_en)
  );

  hqs_sram_256x32 u_weight_ram_2 (
    .clk (sub_pipe_clk), .enable (weight_enable[2]), .write (weight_write[2]),
    .address (memory_address[2]), .write_data (weight_write_data[2]),
    .read_data (weight_read_data[2]), .scan_en (scan_en)
  );

  hqs_sram_256x32 u_weight_ram_3 (
    .clk (sub_pipe_clk), .enable (weight_enable[3]), .write (weight_write[3]),
    .address (memory_address[3]), .write_data (weight_write_data[3]),
    .read_data (weight_read_data[3]), .scan_en (scan_en)
  );

  // --------------------------------------------------------------------------
  // Parent pipeline and class memories
  // --------------------------------------------------------------------------

  logic        level_read_enable;
  logic [5:0]  level_read_address;
  logic [63:0] level_read_data;
  logic        level_write_enable;
  logic [5:0]  level_write_address;
  logic [63:0] level_write_data;
  logic        rate_read_enable;
  logic [5:0]  rate_read_address;
  logic [63:0] class_rate_read_data;
  logic        class_rate_write_enable;
  logic [5:0]  class_rate_write_address;
  logic [63:0] class_rate_write_data;

  hqs_parent_pipe u_parent_pipe (
    .clk                 (parent_pipe_clk),
    .port_clk            (port_shapers_clk),
    .reset_n             (reset_n),
    .tick                (tick),
    .grant_valid_g0      (grant_op.valid),
    .grant_committed_g0  (grant_op.committed),
    .grant_class_g0      (grant_op.subscriber[9:4]),
    .grant_length_g2     (grant_length_g2),
    .class_backlog       (class_backlog),
    .class_committed_ok  (class_committed_ok),
    .class_peak_ok       (class_peak_ok),
    .port_committed_ok   (port_committed_ok),
    .port_peak_ok        (port_peak_ok),
    .class_peak_up       (class_peak_up),
    .port_peak_up        (port_peak_up),
    .class_weight        (class_weight),
    .port_weight         (port_weight),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (parent_cfg_done),
    .cfg_rdata           (parent_cfg_rdata),
    .level_read_enable   (level_read_enable),
    .level_read_address  (level_read_address),
    .level_read_data     (level_read_data),
    .level_write_enable  (level_write_enable),
    .level_write_address (level_write_address),
    .level_write_data    (level_write_data),
    .rate_read_enable    (rate_read_enable),
    .rate_read_address   (rate_read_address),
    .rate_read_data      (class_rate_read_data),
    .rate_write_enable   (class_rate_write_enable),
    .rate_write_address  (class_rate_write_address),
    .rate_write_data     (class_rate_write_data),
    .init_done           (parent_init_done),
    .wake                (parent_wake)
  );

  hqs_rf_64x64 u_class_level_rf (
    .clk           (parent_pipe_clk),
    .read_enable   (level_read_enable),
    .read_address  (level_read_address),
    .read_data     (level_read_data),
    .write_enable  (level_write_enable),
    .write_address (level_write_address),
    .write_data    (level_write_data),
    .scan_en       (scan_en)
  );

  hqs_rf_64x64 u_class_rate_rf (
    .clk           (parent_pipe_clk),
    .read_enable   (rate_read_enable),
    .read_address  (rate_read_address),
    .read_data     (class_rate_read_data),
    .write_enable  (class_rate_write_enable),
    .write_address (class_rate_write_address),
    .write_data    (class_rate_write_data),
    .scan_en       (scan_en)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in layout; the outputs stay low until then.
  assign scan_out = 9'd0;

endmodule
