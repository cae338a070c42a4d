// ----------------------------------------------------------------------------
// hqs_select.sv : backlog bitmaps, summaries and pick stages
// ----------------------------------------------------------------------------

module hqs_select
  import hqs_pkg::*;
#(
  parameter int SUBSCRIBERS_PER_CLASS = 16
) (
  input  logic                      clk,
  input  logic                      pick_clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      grant_edge,
  input  logic                      pick_allowed,
  input  logic                      clk_stop,

  input  logic [7:0]                port_ready_q,
  input  logic                      gnt_ready,
  input  logic [63:0]               class_committed_ok,
  input  logic [63:0]               class_peak_ok,
  input  logic [7:0]                port_committed_ok,
  input  logic [7:0]                port_peak_ok,
  input  logic [63:0][3:0]          class_weight,
  input  logic [7:0][3:0]           port_weight,

  output logic                      gnt_valid,
  output logic [9:0]                gnt_subscriber,
  output logic [2:0]                gnt_port,
  output logic                      gnt_committed,

  input  logic                      free_two,
  input  logic                      free_three,
  input  logic [2:0]                alloc_entry,
  output logic                      pick_valid,
  output logic [9:0]                pick_subscriber,
  output op_t                       grant_op,
  output logic                      taken,
  output logic [2:0]                taken_entry,
  output logic                      class_stage_valid,
  output logic                      picking,
  output logic                      grant_coming,

  input  logic [BLOCKERS-1:0]       block_valid,
  input  logic [BLOCKERS-1:0][9:0]  block_subscriber,
  input  logic [ENTRIES-1:0]        busy_valid,
  input  logic [ENTRIES-1:0][9:0]   busy_subscriber,
  input  logic                      event_valid,
  input  logic [9:0]                event_subscriber,
  input  logic [3:0]                bank_mask,
  input  logic [3:0]                held_valid,
  input  logic [3:0][7:0]           held_row,

  input  bitmap_write_t             bitmap_write,
  input  logic                      write_next_valid,
  input  logic [5:0]                write_next_class,
  input  logic                      start_valid,
  input  logic [5:0]                start_class,
  input  logic                      clear_valid,
  input  logic [9:0]                clear_subscriber,
  input  prediction_t               expect_g4,
  input  prediction_t               expect_g6,

  input  logic                      sweeper_view,
  input  logic [9:0]                sweeper_subscriber,
  input  logic                      sweeper_start,
  output logic                      sweeper_conflict,

  input  logic                      aux_valid,
  input  logic [5:0]                aux_class,
  output logic [15:0]               aux_backlog,
  output logic [15:0]               aux_committed,
  output logic [15:0]               aux_credit,
  output logic [15:0]               aux_busy,

  output logic [63:0]               class_backlog,
  output logic [63:0]               class_round,
  output logic                      wake
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [63:0][15:0] backlog_bits;
  logic [63:0][15:0] committed_bits;
  logic [63:0][15:0] peak_bits;
  logic [63:0][15:0] credit_bits;
  logic [63:0][3:0]  class_pointer_bits;
  logic [63:0]       any_committed;
  logic [63:0]       any_peak;
  logic [63:0]       expect_committed4;
  logic [63:0]       expect_committed6;
  logic [63:0]       expect_peak4;
  logic [63:0]       expect_peak6;

  logic [63:0]       sum_any_committed_q;
  logic [63:0]       sum_any_peak_q;
  logic              sum_two_committed_q;
  logic              sum_two_peak_q;

  // port stage to class stage
  logic              ps_valid;
  logic [7:0]        ps_port;
  logic              ps_mode;
  logic [7:0]        ps_avail;

  // class stage to subscriber stage, or the auxiliary read
  logic              cs_valid;
  logic              cs_mode;
  logic [63:0]       sel_onehot;
  logic [5:0]        sel_class;

  // round robin state
  logic [7:0][4:0]   port_count;
  logic [2:0]        port_pointer;
  logic [63:0][4:0]  class_count;
  logic [7:0][2:0]   class_pointer;

  // grant and skid registers
  logic              skid_valid;
  logic [9:0]        skid_subscriber;
  logic              skid_committed;
  logic [2:0]        skid_entry;
  logic [2:0]        grant_entry;
  logic              grant_loaded_q;

  // --------------------------------------------------------------------------
  // Port stage
  // --------------------------------------------------------------------------

  logic [63:0] class_ok_committed;
  logic [63:0] class_ok_peak;
  logic [7:0]  port_cand_committed;
  logic [7:0]  port_cand_peak;
  logic        port_mode;
  logic [7:0]  port_cand;
  logic [7:0]  port_nonzero;
  logic        port_any_nonzero;
  logic [7:0]  port_winner;
  logic        room;
  logic        entries_ok;
  logic        pick_start;
  logic [7:0]  port_avail;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic previous;
      previous              = cs_valid & sel_onehot[c];
      class_ok_committed[c] = sum_any_committed_q[c] & class_committed_ok[c]
                            & ~(previous & ~sum_two_committed_q);
      class_ok_peak[c]      = sum_any_peak_q[c] & class_peak_ok[c]
                            & ~(previous & ~sum_two_peak_q);
    end
    for (int p = 0; p < 8; p++) begin
      port_cand_committed[p] = port_ready_q[p] & port_committed_ok[p]
                             & (|class_ok_committed[p*8 +: 8]);
      port_cand_peak[p]      = port_ready_q[p] & port_peak_ok[p]
                             & (|class_ok_peak[p*8 +: 8]);
      port_nonzero[p]        = port_count[p] != 5'd0;
    end
  end

  assign port_mode        = |port_cand_committed;
  assign port_cand        = port_mode ? port_cand_committed : port_cand_peak;
  assign port_any_nonzero = |(port_cand & port_nonzero);
  assign port_winner      = rotate_pick8(port_any_nonzero ? (port_cand & port_nonzero) : port_cand,
                                         port_pointer);

  // Start a pick only when the grant and skid registers can hold it and the
  // pick now in the subscriber stage, assuming no grant is taken meanwhile.
  assign room       = ~((gnt_valid & skid_valid) | (gnt_valid & cs_valid) | (skid_valid & cs_valid));
  // A pick leaves one entry free, so that a status event can always start
  // and the answers queued behind it get through.
  assign entries_ok = cs_valid ? free_three : free_two;
  assign pick_start = grant_edge & pick_allowed & (|port_cand) & room & entries_ok;

  always_comb begin
    port_avail = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (port_winner[p]) begin
        port_avail = port_avail | (port_mode ? class_ok_committed[p*8 +: 8]
                                             : class_ok_peak[p*8 +: 8]);
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      ps_valid     <= 1'b0;
      ps_port      <= 8'd0;
      ps_mode      <= 1'b0;
      ps_avail     <= 8'd0;
      port_count   <= '0;
      port_pointer <= 3'd7;
    end else if (grant_edge) begin
      ps_valid <= pick_start;
      if (pick_start) begin
        ps_port      <= port_winner;
        ps_mode      <= port_mode;
        ps_avail     <= port_avail;
        port_pointer <= encode8(port_winner);
        for (int p = 0; p < 8; p++) begin
          if (!port_any_nonzero) begin
            port_count[p] <= {1'b0, port_weight[p]} + (port_winner[p] ? 5'd0 : 5'd1);
          end else if (port_winner[p]) begin
            port_count[p] <= port_count[p] - 5'd1;
          end
        end
      end
    end else begin
      ps_valid <= 1'b0;
    end
  end

  assign class_stage_valid = ps_valid;

  // --------------------------------------------------------------------------
  // Class stage
  // --------------------------------------------------------------------------

  logic [7:0][4:0] port_class_count;
  logic [2:0]      port_class_pointer;
  logic [2:0]      ps_port_index;
  logic [7:0]      class_nonzero;
  logic            class_any_nonzero;
  logic [7:0]      class_winner;
  logic [63:0]     class_choice;

  assign ps_port_index = encode8(ps_port);

  always_comb begin
    port_class_count   = '0;
    port_class_pointer = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (ps_port[p]) begin
        for (int i = 0; i < 8; i++) begin
          port_class_count[i] = port_class_count[i] | class_count[p*8 + i];
        end
        port_class_pointer = port_class_pointer | class_pointer[p];
      end
    end
    for (int i = 0; i < 8; i++) begin
      class_nonzero[i] = port_class_count[i] != 5'd0;
    end
  end

  assign class_any_nonzero = |(ps_avail & class_nonzero);
  assign class_winner      = rotate_pick8(class_any_nonzero ? (ps_avail & class_nonzero) : ps_avail,
                                          port_class_pointer);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        class_choice[p*8 + i] = ps_valid & ps_port[p] & class_winner[i];
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      class_count   <= '0;
      class_pointer <= {8{3'd7}};
    end else if (!grant_edge && ps_valid) begin
      for (int p = 0; p < 8; p++) begin
        if (ps_port[p]) begin
          class_pointer[p] <= encode8(class_winner);
          for (int i = 0; i < 8; i++) begin
            if (!class_any_nonzero) begin
              class_count[p*8 + i] <= {1'b0, class_weight[p*8 + i]} + (class_winner[i] ? 5'd0 : 5'd1);
            end else if (class_winner[i]) begin
              class_count[p*8 + i] <= class_count[p*8 + i] - 5'd1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selected class register
  // --------------------------------------------------------------------------

  // Loaded from the class stage for the subscriber stage in the cycle that
  // ends at a grant edge, and with the auxiliary class for the cycle between.
  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      cs_valid   <= 1'b0;
      cs_mode    <= 1'b0;
      sel_onehot <= 64'd0;
      sel_class  <= 6'd0;
    end else if (!grant_edge) begin
      cs_valid <= ps_valid;
      if (ps_valid) begin
        cs_mode    <= ps_mode;
        sel_onehot <= class_choice;
        sel_class  <= {ps_port_index, encode8(class_winner)};
      end
    end else begin
      cs_valid <= 1'b0;
      if (aux_valid) begin
        sel_onehot <= 64'd1 << aux_class;
        sel_class  <= aux_class;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group read of the selected class
  // --------------------------------------------------------------------------

  logic [15:0] group_backlog;
  logic [15:0] group_committed;
  logic [15:0] group_peak;
  logic [15:0] group_credit;
  logic [3:0]  group_pointer;
  logic [15:0] group_blocked;
  logic [15:0] group_bank_mask;

  always_comb begin
    group_backlog   = 16'd0;
    group_committed = 16'd0;
    group_peak      = 16'd0;
    group_credit    = 16'd0;
    group_pointer   = 4'd0;
    for (int c = 0; c < 64; c++) begin
      group_backlog   = group_backlog   | ({16{sel_onehot[c]}} & backlog_bits[c]);
      group_committed = group_committed | ({16{sel_onehot[c]}} & committed_bits[c]);
      group_peak      = group_peak      | ({16{sel_onehot[c]}} & peak_bits[c]);
      group_credit    = group_credit    | ({16{sel_onehot[c]}} & credit_bits[c]);
      group_pointer   = group_pointer   | ({4{sel_onehot[c]}}  & class_pointer_bits[c]);
    end
  end

  // The subscribers that the class stage's choice must not pick are found in
  // the class stage, from the list as it will be after the coming edge. Only
  // an event that arrives at that edge is compared in the subscriber stage.
  logic [15:0] blocked_next;
  logic [15:0] blocked_q;
  logic [15:0] event_blocked;

  always_comb begin
    blocked_next = 16'd0;
    for (int k = 0; k < BLOCKERS; k++) begin
      if (block_valid[k] && block_subscriber[k][9:7] == ps_port_index
          && class_winner[block_subscriber[k][6:4]]) begin
        blocked_next = blocked_next | (16'd1 << block_subscriber[k][3:0]);
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!reset_n)         blocked_q <= 16'd0;
    else if (!grant_edge) blocked_q <= blocked_next;
  end

  always_comb begin
    event_blocked = 16'd0;
    if (event_valid && event_subscriber[9:4] == sel_class) begin
      event_blocked = 16'd1 << event_subscriber[3:0];
    end
    for (int j = 0; j < 16; j++) begin
      group_bank_mask[j] = bank_mask[j % 4];
    end
  end

  assign group_blocked = blocked_q | event_blocked;

  // auxiliary read: subscribers with an operation in flight
  always_comb begin
    aux_busy = 16'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (busy_valid[k] && busy_subscriber[k][9:4] == sel_class) begin
        aux_busy = aux_busy | (16'd1 << busy_subscriber[k][3:0]);
      end
    end
  end

  assign aux_backlog   = group_backlog;
  assign aux_committed = group_committed;
  assign aux_credit    = group_credit;

  // --------------------------------------------------------------------------
  // Subscriber stage
  // --------------------------------------------------------------------------

  logic [15:0] sub_cand;
  logic [15:0] sub_with_credit;
  logic        sub_any_credit;
  logic        sub_any_cand;
  logic [15:0] sub_winner;
  logic [3:0]  sub_index;
  logic        pick_commit;
  logic        round_start;

  assign sub_cand        = (cs_mode ? group_committed : group_peak) & ~group_blocked & ~group_bank_mask;
  assign sub_with_credit = sub_cand & group_credit;
  assign sub_any_credit  = |sub_with_credit;
  assign sub_any_cand    = |sub_cand;
  assign sub_winner      = rotate_pick16(sub_any_credit ? sub_with_credit : sub_cand, group_pointer);
  assign sub_index       = encode16(sub_winner);

  assign pick_commit        = grant_edge & cs_valid & sub_any_cand & ~clk_stop;
  assign round_start        = ~sub_any_credit;

  assign pick_valid      = pick_commit;
  assign pick_subscriber = {sel_class, sub_index};

  // --------------------------------------------------------------------------
  // Grant and skid registers
  // --------------------------------------------------------------------------

  // gnt_ready reaches the hold enable without a register, so that a grant is
  // taken exactly once at the first edge with gnt_valid and gnt_ready high.
  logic hold;
  logic load_grant;

  assign hold       = gnt_valid & ~gnt_ready;
  assign load_grant = grant_edge & ~clk_stop & ~hold & (skid_valid | pick_commit);

  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      gnt_valid           <= 1'b0;
      gnt_subscriber      <= 10'd0;
      gnt_committed       <= 1'b0;
      grant_entry         <= 3'd0;
      grant_loaded_q      <= 1'b0;
      skid_valid          <= 1'b0;
      skid_subscriber     <= 10'd0;
      skid_committed      <= 1'b0;
      skid_entry          <= 3'd0;
    end else begin
      gnt_valid      <= load_grant | hold;
      grant_loaded_q <= load_grant;

      if (load_grant) begin
        if (skid_valid) begin
          gnt_subscriber      <= skid_subscriber;
          gnt_committed       <= skid_committed;
          grant_entry         <= skid_entry;
        end else begin
          gnt_subscriber      <= pick_subscriber;
          gnt_committed       <= cs_mode;
          grant_entry         <= alloc_entry;
        end
      end

      if (load_grant && skid_valid) begin
        skid_valid <= pick_commit;
      end else if (pick_commit && !load_grant) begin
        skid_valid <= 1'b1;
      end

      if (pick_commit && (skid_valid || !load_grant)) begin
        skid_subscriber    <= pick_subscriber;
        skid_committed     <= cs_mode;
        skid_entry         <= alloc_entry;
      end
    end
  end

  assign gnt_port = gnt_subscriber[9:7];

  always_comb begin
    grant_op               = '0;
    grant_op.valid         = grant_loaded_q;
    grant_op.kind          = OP_GRANT;
    grant_op.committed     = gnt_committed;
    grant_op.subscriber    = gnt_subscriber;
    grant_op.entry         = grant_entry;
  end

  // Registered copy of the handshake for the in-flight list.
  logic gnt_ready_q;
  logic shown_q;
  logic [2:0] shown_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gnt_ready_q   <= 1'b0;
      shown_q       <= 1'b0;
      shown_entry_q <= 3'd0;
    end else begin
      gnt_ready_q   <= gnt_ready;
      shown_q       <= gnt_valid;
      shown_entry_q <= grant_entry;
    end
  end

  assign taken       = gnt_ready_q & shown_q;
  assign taken_entry = shown_entry_q;

  // --------------------------------------------------------------------------
  // Class bitmaps
  // --------------------------------------------------------------------------

  logic [15:0] write_onehot;
  logic [15:0] clear_onehot;
  logic [15:0] held_index;

  assign write_onehot = 16'd1 << bitmap_write.subscriber[3:0];
  assign clear_onehot = 16'd1 << clear_subscriber[3:0];

  // subscribers with a background write waiting, one per bank
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      held_index[j] = held_valid[j % 4] & (held_row[j % 4][1:0] == 2'(j / 4));
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_class
    logic        enable_next;
    logic        expect4;
    logic        expect6;
    logic [15:0] held;

    assign enable_next = (!grant_edge & class_choice[c])
                       | (!grant_edge & start_valid & (start_class == 6'(c)))
                       | (write_next_valid & (write_next_class == 6'(c)));

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        held[j] = held_index[j] & (held_row[j % 4][7:2] == 6'(c));
      end
    end

    assign expect4              = expect_g4.valid & (expect_g4.class_id == 6'(c));
    assign expect6              = expect_g6.valid & (expect_g6.class_id == 6'(c));
    assign expect_committed4[c] = expect4 & expect_g4.committed;
    assign expect_committed6[c] = expect6 & expect_g6.committed;
    assign expect_peak4[c]      = expect4 & expect_g4.peak;
    assign expect_peak6[c]      = expect6 & expect_g6.peak;

    hqs_class_bitmap #(
      .SUBSCRIBERS_PER_CLASS (SUBSCRIBERS_PER_CLASS)
    ) u_bitmap (
      .clk                  (clk),
      .reset_n              (reset_n),
      .scan_en              (scan_en),
      .enable_next          (enable_next),
      .pick_hit             (pick_commit & sel_onehot[c]),
      .pick_onehot          (sub_winner),
      .pick_index           (sub_index),
      .round_start          (round_start),
      .clear_hit            (clear_valid & (clear_subscriber[9:4] == 6'(c))),
      .clear_onehot         (clear_onehot),
      .write_hit            (bitmap_write.valid & (bitmap_write.subscriber[9:4] == 6'(c))),
      .write_onehot         (write_onehot),
      .write_backlog        (bitmap_write.write_backlog),
      .write_backlog_value  (bitmap_write.backlog),
      .write_eligible       (bitmap_write.write_eligible),
      .write_committed_ok   (bitmap_write.committed_ok),
      .write_peak_ok        (bitmap_write.peak_ok),
      .write_credit         (bitmap_write.write_credit),
      .write_credit_value   (bitmap_write.credit),
      .expect_committed     (expect_committed4[c] | expect_committed6[c]),
      .expect_peak          (expect_peak4[c] | expect_peak6[c]),
      .held                 (held),
      .backlog              (backlog_bits[c]),
      .cand_committed       (committed_bits[c]),
      .cand_peak            (peak_bits[c]),
      .credit               (credit_bits[c]),
      .round                (class_round[c]),
      .pointer              (class_pointer_bits[c]),
      .any_committed        (any_committed[c]),
      .any_peak             (any_peak[c]),
      .any_backlog          (class_backlog[c])
    );
  end

  // --------------------------------------------------------------------------
  // Class summaries
  // --------------------------------------------------------------------------

  // The two-or-more bit is needed only for the class that the class stage
  // chooses, which the next port stage masks. It is counted over the eight
  // classes of the chosen port and taken for the winner.
  function automatic logic [1:0] count_two(logic [15:0] bits);
    logic [7:0] any1, two1;
    logic [3:0] any2, two2;
    logic [1:0] any3, two3;
    for (int i = 0; i < 8; i++) begin
      any1[i] = bits[2*i] | bits[2*i+1];
      two1[i] = bits[2*i] & bits[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      any2[i] = any1[2*i] | any1[2*i+1];
      two2[i] = two1[2*i] | two1[2*i+1] | (any1[2*i] & any1[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      any3[i] = any2[2*i] | any2[2*i+1];
      two3[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
    end
    return {two3[0] | two3[1] | (any3[0] & any3[1]), any3[0] | any3[1]};
  endfunction

  logic [7:0][15:0] port_committed_bits;
  logic [7:0][15:0] port_peak_bits;
  logic [7:0]       port_expect_committed4;
  logic [7:0]       port_expect_committed6;
  logic [7:0]       port_expect_peak4;
  logic [7:0]       port_expect_peak6;
  logic             chosen_two_committed;
  logic             chosen_two_peak;

  always_comb begin
    port_committed_bits    = '0;
    port_peak_bits         = '0;
    port_expect_committed4 = 8'd0;
    port_expect_committed6 = 8'd0;
    port_expect_peak4      = 8'd0;
    port_expect_peak6      = 8'd0;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        port_committed_bits[i]    = port_committed_bits[i] | ({16{ps_port[p]}} & committed_bits[p*8 + i]);
        port_peak_bits[i]         = port_peak_bits[i] | ({16{ps_port[p]}} & peak_bits[p*8 + i]);
        port_expect_committed4[i] = port_expect_committed4[i] | (ps_port[p] & expect_committed4[p*8 + i]);
        port_expect_committed6[i] = port_expect_committed6[i] | (ps_port[p] & expect_committed6[p*8 + i]);
        port_expect_peak4[i]      = port_expect_peak4[i] | (ps_port[p] & expect_peak4[p*8 + i]);
        port_expect_peak6[i]      = port_expect_peak6[i] | (ps_port[p] & expect_peak6[p*8 + i]);
      end
    end
  end

  always_comb begin
    chosen_two_committed = 1'b0;
    chosen_two_peak      = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] committed_count;
      logic [1:0] peak_count;
      logic       committed_two;
      logic       peak_two;
      committed_count = count_two(port_committed_bits[i]);
      peak_count      = count_two(port_peak_bits[i]);
      committed_two   = committed_count[1]
                      | (committed_count[0] & (port_expect_committed4[i] | port_expect_committed6[i]))
                      | (port_expect_committed4[i] & port_expect_committed6[i]);
      peak_two        = peak_count[1]
                      | (peak_count[0] & (port_expect_peak4[i] | port_expect_peak6[i]))
                      | (port_expect_peak4[i] & port_expect_peak6[i]);
      chosen_two_committed = chosen_two_committed | (class_winner[i] & committed_two);
      chosen_two_peak      = chosen_two_peak | (class_winner[i] & peak_two);
    end
  end

  // --------------------------------------------------------------------------
  // Walk and sweeper refresh checks
  // --------------------------------------------------------------------------

  // A walk or sweeper refresh that starts at an odd edge blocks its subscriber
  // at once, while the pick in the class stage and the port stage after it
  // decide on summaries that still count the subscriber. The refresh waits
  // while it would take the last candidate of a class that the class stage
  // may choose, and otherwise the summaries registered at its start leave the
  // subscriber out. The group read of this cycle shows the refresh's class.
  logic [15:0] sweeper_onehot;
  logic        sweeper_committed;
  logic        sweeper_peak;
  logic [1:0]  rest_committed;
  logic [1:0]  rest_peak;
  logic        sole_committed;
  logic        sole_peak;
  logic        sweeper_class_open;
  logic        sweeper_chosen;
  logic        sweeper_expect_committed4;
  logic        sweeper_expect_committed6;
  logic        sweeper_expect_peak4;
  logic        sweeper_expect_peak6;
  logic        keep_two_committed;
  logic        keep_two_peak;
  logic        lose_two_committed;
  logic        lose_two_peak;
  logic [63:0] sweeper_class_onehot;
  logic [63:0] drop_committed;
  logic [63:0] drop_peak;

  // subscriber and the rest of its class
  assign sweeper_onehot    = 16'd1 << sweeper_subscriber[3:0];
  assign sweeper_committed = sweeper_view & (|(group_committed & sweeper_onehot));
  assign sweeper_peak      = sweeper_view & (|(group_peak & sweeper_onehot));
  assign rest_committed    = count_two(group_committed & ~sweeper_onehot);
  assign rest_peak         = count_two(group_peak & ~sweeper_onehot);
  assign sole_committed    = sweeper_committed & ~rest_committed[0];
  assign sole_peak         = sweeper_peak & ~rest_peak[0];

  // class stage conflict
  assign sweeper_class_open = ps_valid & ps_port[sweeper_subscriber[9:7]] & ps_avail[sweeper_subscriber[6:4]];
  assign sweeper_conflict   = sweeper_class_open & (ps_mode ? sole_peak : sole_committed);

  // two-or-more bit of the chosen class
  assign sweeper_chosen            = ps_valid & ps_port[sweeper_subscriber[9:7]]
                                   & class_winner[sweeper_subscriber[6:4]];
  assign sweeper_expect_committed4 = expect_g4.valid & expect_g4.committed
                                   & (expect_g4.class_id == sweeper_subscriber[9:4]);
  assign sweeper_expect_committed6 = expect_g6.valid & expect_g6.committed
                                   & (expect_g6.class_id == sweeper_subscriber[9:4]);
  assign sweeper_expect_peak4      = expect_g4.valid & expect_g4.peak
                                   & (expect_g4.class_id == sweeper_subscriber[9:4]);
  assign sweeper_expect_peak6      = expect_g6.valid & expect_g6.peak
                                   & (expect_g6.class_id == sweeper_subscriber[9:4]);
  assign keep_two_committed        = rest_committed[1]
                                   | (rest_committed[0] & (sweeper_expect_committed4 | sweeper_expect_committed6))
                                   | (sweeper_expect_committed4 & sweeper_expect_committed6);
  assign keep_two_peak             = rest_peak[1]
                                   | (rest_peak[0] & (sweeper_expect_peak4 | sweeper_expect_peak6))
                                   | (sweeper_expect_peak4 & sweeper_expect_peak6);
  assign lose_two_committed        = sweeper_start & sweeper_chosen & sweeper_committed & ~keep_two_committed;
  assign lose_two_peak             = sweeper_start & sweeper_chosen & sweeper_peak & ~keep_two_peak;

  // one-or-more bit of the subscriber's class
  assign sweeper_class_onehot = 64'd1 << sweeper_subscriber[9:4];
  assign drop_committed       = {64{sweeper_start & sole_committed
                                    & ~sweeper_expect_committed4 & ~sweeper_expect_committed6}}
                              & sweeper_class_onehot;
  assign drop_peak            = {64{sweeper_start & sole_peak
                                    & ~sweeper_expect_peak4 & ~sweeper_expect_peak6}}
                              & sweeper_class_onehot;

  // Registered at the edge after a grant edge, for the port stage that starts
  // there.
  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      sum_any_committed_q <= 64'd0;
      sum_any_peak_q      <= 64'd0;
      sum_two_committed_q <= 1'b0;
      sum_two_peak_q      <= 1'b0;
    end else if (!grant_edge) begin
      sum_any_committed_q <= any_committed & ~drop_committed;
      sum_any_peak_q      <= any_peak & ~drop_peak;
      sum_two_committed_q <= chosen_two_committed & ~lose_two_committed;
      sum_two_peak_q      <= chosen_two_peak & ~lose_two_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign picking      = ps_valid | cs_valid;
  assign grant_coming = cs_valid | skid_valid;
  assign wake         = ps_valid | cs_valid | gnt_valid | skid_valid | (|class_backlog);

endmodule
