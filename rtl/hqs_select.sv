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
  input  logic                      epoch,

  input  logic [7:0]                port_ready_q,
  input  logic                      gnt_ready,
  input  logic [63:0]               class_committed_ok,
  input  logic [63:0]               class_peak_ok,
  input  logic [7:0]                port_committed_ok,
  input  logic [7:0]                port_peak_ok,
  input  logic [63:0]               class_peak_up,
  input  logic [7:0]                port_peak_up,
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
  output logic [3:0]                class_outside,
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
  input  logic                      spent_g3_valid,
  input  logic [9:0]                spent_g3_subscriber,
  input  logic                      spent_g5_valid,
  input  logic [9:0]                spent_g5_subscriber,

  input  logic [9:0]                head_subscriber,
  output logic                      head_eligible,

  input  logic                      sweeper_view,
  input  logic [9:0]                sweeper_subscriber,
  input  logic                      sweeper_start,
  output logic                      sweeper_conflict,

  input  logic                      aux_valid,
  input  logic [5:0]                aux_class,
  output logic [15:0]               aux_backlog,
  output logic [15:0]               aux_committed,
  output logic [15:0]               aux_credit,
  output logic [15:0]               aux_next_round,
  output logic [15:0]               aux_busy,

  output logic [63:0]               class_backlog,
  output logic [63:0][2:0]          class_round,
  output logic [63:0]               class_alone,
  output logic [63:0]               class_alone_g4,
  output logic                      wake
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [63:0][15:0] backlog_bits;
  logic [63:0][15:0] eligible_committed_bits;
  logic [63:0][15:0] eligible_peak_bits;
  logic [63:0][15:0] committed_bits;
  logic [63:0][15:0] peak_bits;
  logic [63:0][15:0] side_a_bits;
  logic [63:0][15:0] side_b_bits;
  logic [63:0][15:0] two_starts_bits;
  logic [63:0][15:0] credit_cand_bits;
  logic [63:0]       credit_any;
  logic [7:0]        port_excess_any;
  logic [7:0][3:0]   port_in_bank;
  logic [3:0]        chosen_in_bank;
  logic [63:0]       all_parked;
  logic [63:0]       in_flight;
  logic [63:0]       jump_onehot;
  logic [63:0]       credit_side_bits;
  logic [63:0][3:0]  class_pointer_bits;
  logic [63:0]       any_committed;
  logic [63:0]       any_peak;
  logic [63:0]       expect_committed4;
  logic [63:0]       expect_committed6;
  logic [63:0]       expect_peak4;
  logic [63:0]       expect_peak6;
  logic [63:0]       backlog_rise;
  logic [63:0]       backlog_fall;

  logic [63:0]       sum_any_committed_q;
  logic [63:0]       sum_any_peak_q;
  logic              sum_two_committed_q;
  logic              sum_two_peak_q;
  logic              sum_two_credit_q;

  // subscribers of the block with backlog, activity beside the chosen
  // class, and the grants of the last three picks
  logic [10:0]       backlog_count;
  logic [63:0]       class_open;
  logic              others_next;
  logic              others_q;
  logic              block_busy;
  logic [63:0]       class_closed;
  logic [63:0]       class_closing;
  logic [63:0]       closed_by_class;
  logic [63:0]       class_release;
  logic [63:0]       class_open_q;
  logic [63:0]       held_now;
  logic [63:0]       held_last;
  logic [63:0]       class_held;
  logic              sel_held;
  logic [63:0]       holders_new;
  logic [63:0]       wait_predicted;
  logic [63:0]       start_onehot;
  logic [2:0]        update_valid;
  logic [2:0][9:0]   update_subscriber;

  // port stage to class stage
  logic              ps_valid;
  logic [7:0]        ps_port;
  logic              ps_mode;
  logic [7:0]        ps_avail;
  logic [7:0]        ps_commit_ok;

  // class stage to subscriber stage, or the auxiliary read
  logic              cs_valid;
  logic              cs_mode;
  logic              sel_exclude;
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
  logic              pick_q;
  logic              pick_skid_q;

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
  logic [7:0]  port_commit_ok;
  logic [63:0] class_commit_ok;

  // The class that the previous pick's class stage chose is masked in a mode
  // unless a candidate of that mode is left for this pick once the previous
  // pick has taken one (the two-or-more bits). In committed mode this holds
  // only where the previous pick can take a committed candidate: an excess
  // pick that leaves committed candidates out cannot. A held class is masked
  // unless it has two candidates with credit.
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic previous;
      previous              = cs_valid & sel_onehot[c];
      class_ok_committed[c] = sum_any_committed_q[c] & class_committed_ok[c]
                            & ~(previous & (cs_mode | ~sel_exclude) & ~sum_two_committed_q)
                            & ~(previous & class_held[c] & ~sum_two_credit_q);
      class_ok_peak[c]      = sum_any_peak_q[c] & class_peak_ok[c]
                            & ~(previous & ~sum_two_peak_q)
                            & ~(previous & class_held[c] & ~sum_two_credit_q);
    end
    for (int c = 0; c < 64; c++) begin
      class_commit_ok[c] = class_committed_ok[c] & port_committed_ok[c / 8];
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
    port_avail     = 8'd0;
    port_commit_ok = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (port_winner[p]) begin
        port_avail     = port_avail | (port_mode ? class_ok_committed[p*8 +: 8]
                                                 : class_ok_peak[p*8 +: 8]);
        port_commit_ok = port_commit_ok | class_commit_ok[p*8 +: 8];
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      ps_valid     <= 1'b0;
      ps_port      <= 8'd0;
      ps_mode      <= 1'b0;
      ps_avail     <= 8'd0;
      ps_commit_ok <= 8'd0;
      port_count   <= '0;
      port_pointer <= 3'd7;
    end else if (grant_edge) begin
      ps_valid <= pick_start;
      if (pick_start) begin
        ps_port      <= port_winner;
        ps_mode      <= port_mode;
        ps_avail     <= port_avail;
        ps_commit_ok <= port_commit_ok;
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
      cs_valid    <= 1'b0;
      cs_mode     <= 1'b0;
      sel_onehot  <= 64'd0;
      sel_class   <= 6'd0;
      sel_held    <= 1'b0;
      sel_exclude <= 1'b0;
    end else if (!grant_edge) begin
      cs_valid <= ps_valid;
      if (ps_valid) begin
        cs_mode     <= ps_mode;
        sel_onehot  <= class_choice;
        sel_class   <= {ps_port_index, encode8(class_winner)};
        sel_held    <= |(class_choice & class_held);
        sel_exclude <= (|(ps_commit_ok & class_winner)) & (|(class_winner & port_excess_any));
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
  logic [15:0] group_eligible_committed;
  logic [15:0] group_eligible_peak;
  logic [15:0] group_held;
  logic [15:0] group_committed;
  logic [15:0] group_peak;
  logic [15:0] group_excess;
  logic [15:0] group_mode;
  logic [15:0] group_side_a;
  logic [15:0] group_side_b;
  logic [15:0] group_two_starts;
  logic        group_credit_side;
  logic [15:0] group_credit;
  logic [15:0] group_next_round;
  logic [3:0]  group_pointer;
  logic [15:0] group_blocked;
  logic [15:0] group_bank_mask;

  always_comb begin
    group_backlog            = 16'd0;
    group_eligible_committed = 16'd0;
    group_eligible_peak      = 16'd0;
    group_side_a             = 16'd0;
    group_side_b             = 16'd0;
    group_two_starts         = 16'd0;
    group_credit_side        = 1'b0;
    group_pointer            = 4'd0;
    for (int c = 0; c < 64; c++) begin
      group_backlog            = group_backlog            | ({16{sel_onehot[c]}} & backlog_bits[c]);
      group_eligible_committed = group_eligible_committed | ({16{sel_onehot[c]}} & eligible_committed_bits[c]);
      group_eligible_peak      = group_eligible_peak      | ({16{sel_onehot[c]}} & eligible_peak_bits[c]);
      group_side_a             = group_side_a             | ({16{sel_onehot[c]}} & side_a_bits[c]);
      group_side_b             = group_side_b             | ({16{sel_onehot[c]}} & side_b_bits[c]);
      group_two_starts         = group_two_starts         | ({16{sel_onehot[c]}} & two_starts_bits[c]);
      group_credit_side        = group_credit_side        | (sel_onehot[c] & credit_side_bits[c]);
      group_pointer            = group_pointer            | ({4{sel_onehot[c]}}  & class_pointer_bits[c]);
    end
  end

  assign group_credit     = group_credit_side ? group_side_b : group_side_a;
  assign group_next_round = group_credit_side ? group_side_a : group_side_b;

  // The held writes, which are late in the cycle, mask the group after the
  // class select rather than each bit before it.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      group_held[j] = held_valid[j % 4] & (held_row[j % 4] == {sel_class, 2'(j / 4)});
    end
  end

  assign group_committed = group_eligible_committed & group_backlog & ~group_held;
  assign group_peak      = group_eligible_peak & group_backlog & ~group_held;

  // The candidates of the pick's mode. Committed work is never served in
  // excess mode: where the port stage found the class and its port
  // committed-eligible and the class stage found an excess-only candidate,
  // an excess pick leaves out the subscribers that are committed-eligible,
  // which a committed pick takes.
  assign group_excess    = group_peak & ~(group_eligible_committed & {16{sel_exclude}});
  assign group_mode      = cs_mode ? group_committed : group_excess;

  // The subscribers that the class stage's choice must not pick are found in
  // the class stage, from the list as it will be after the coming edge. Only
  // an event that arrives at that edge is compared in the subscriber stage.
  logic [15:0] blocked_next;
  logic [15:0] blocked_q;
  logic [15:0] updating_next;
  logic [15:0] updating_q;
  logic [15:0] event_blocked;

  always_comb begin
    updating_next = 16'd0;
    for (int u = 0; u < 3; u++) begin
      if (update_valid[u] && update_subscriber[u][9:7] == ps_port_index
          && class_winner[update_subscriber[u][6:4]]) begin
        updating_next = updating_next | (16'd1 << update_subscriber[u][3:0]);
      end
    end
  end

  always_comb begin
    blocked_next = 16'd0;
    for (int k = 0; k < BLOCKERS; k++) begin
      if (block_valid[k] && block_subscriber[k][9:7] == ps_port_index
          && class_winner[block_subscriber[k][6:4]]) begin
        blocked_next = blocked_next | (16'd1 << block_subscriber[k][3:0]);
      end
    end
  end

  // Another class that can take picks: one open to picks with a candidate
  // or one returning, or one with a grant of the last three picks in its
  // update
  always_comb begin
    others_next = |((sum_any_committed_q | sum_any_peak_q) & class_open & ~class_choice);
    for (int u = 0; u < 3; u++) begin
      if (update_valid[u] && !(update_subscriber[u][9:7] == ps_port_index
                               && class_winner[update_subscriber[u][6:4]])) begin
        others_next = 1'b1;
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      blocked_q  <= 16'd0;
      updating_q <= 16'd0;
      others_q   <= 1'b0;
    end else if (!grant_edge) begin
      blocked_q  <= blocked_next;
      updating_q <= updating_next;
      others_q   <= others_next;
    end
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

  assign aux_backlog    = group_backlog;
  assign aux_committed  = group_committed;
  assign aux_credit     = group_credit;
  assign aux_next_round = group_next_round;

  // stored eligibility of the subscriber at the head of the event FIFO
  assign head_eligible = eligible_committed_bits[head_subscriber[9:4]][head_subscriber[3:0]];

  // --------------------------------------------------------------------------
  // Subscriber stage
  // --------------------------------------------------------------------------

  logic [15:0] sub_cand;
  logic [15:0] sub_with_credit;
  logic [15:0] sub_with_next_round;
  logic [15:0] sub_with_two_starts;
  logic        sub_any_credit;
  logic        sub_any_next_round;
  logic        sub_any_two_starts;
  logic        sub_any_cand;
  logic [15:0] sub_spent;
  logic [15:0] sub_updating;
  logic [15:0] sub_away;
  logic [15:0] sub_holders;
  logic [15:0] sub_in_play;
  logic        sub_wait;
  logic [15:0] sub_winner;
  logic [3:0]  sub_index;
  logic        pick_commit;
  logic        round_start;
  logic        round_double;
  logic        sub_go;
  logic        sub_clear;
  logic        deep_start;

  // four or more bits set
  function automatic logic four_or_more(logic [15:0] bits);
    logic [2:0] count [4];
    logic [4:0] total;
    for (int q = 0; q < 4; q++) begin
      count[q] = 3'(bits[4*q]) + 3'(bits[4*q+1]) + 3'(bits[4*q+2]) + 3'(bits[4*q+3]);
    end
    total = 5'(count[0]) + 5'(count[1]) + 5'(count[2]) + 5'(count[3]);
    return total >= 5'd4;
  endfunction

  // Grants of the class in their update, picked at the last three picks and
  // now in G1, G3 and G5, and those in G3 and G5 whose update leaves them
  // without credit. Their bits show what they were picked with until G6
  // writes them. The first are found in the class stage.
  assign sub_updating = updating_q;

  always_comb begin
    sub_spent = 16'd0;
    if (spent_g3_valid && spent_g3_subscriber[9:4] == sel_class) begin
      sub_spent = sub_spent | (16'd1 << spent_g3_subscriber[3:0]);
    end
    if (spent_g5_valid && spent_g5_subscriber[9:4] == sel_class) begin
      sub_spent = sub_spent | (16'd1 << spent_g5_subscriber[3:0]);
    end
  end

  assign sub_cand            = group_mode & ~group_blocked & ~group_bank_mask;
  assign sub_with_credit     = sub_cand & group_credit;
  assign sub_with_next_round = sub_cand & group_next_round;
  assign sub_with_two_starts = sub_cand & group_two_starts;
  assign sub_any_credit      = |sub_with_credit;
  assign sub_any_next_round  = |sub_with_next_round;
  assign sub_any_two_starts  = |sub_with_two_starts;
  assign sub_any_cand        = |sub_cand;

  // Subscribers of the class that this pick cannot take for a moment: a
  // grant in its update, or an eligible one in a masked bank. Those among
  // them that hold credit still have it unless their update is known to
  // spend it. A subscriber blocked for longer, by its answer or a background
  // operation, is not waited for.
  assign sub_away    = sub_updating | (group_mode & group_bank_mask);
  assign sub_holders = sub_away & group_credit & ~sub_spent;

  // subscribers of the class that are candidates, blocked or not, or in
  // their update
  assign sub_in_play = group_mode | sub_updating;

  // With no candidate with credit, the class waits for a subscriber that
  // holds credit rather than start a round. With no candidate with the
  // next-round bit either, it waits for every subscriber that is away, whose
  // bits may give one, rather than start two rounds at once. A class that
  // its shapers hold always waits. Any other class waits only while the
  // block is not busy, so that section 3.4 holds.
  assign sub_wait     = ~sub_any_credit & (sel_held | ~block_busy)
                      & ((|sub_holders) | (~sub_any_next_round & (|sub_away)));

  // subscribers of the block with backlog
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backlog_count <= 11'd0;
    end else begin
      backlog_count <= backlog_count + 11'(|backlog_rise) - 11'(|backlog_fall);
    end
  end

  // classes whose class and port shapers and port let them be picked
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      class_open[c] = port_ready_q[c / 8]
                    & ((class_committed_ok[c] & port_committed_ok[c / 8])
                       | (class_peak_ok[c] & port_peak_ok[c / 8]));
    end
  end

  // Four or more subscribers of the block with backlog, and another class
  // that can take picks or four of this class in play: the pick must then
  // not be lost.
  assign block_busy = (backlog_count >= 11'd4) & (others_q | four_or_more(sub_in_play));

  // grants of the last three picks
  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      update_valid      <= 3'd0;
      update_subscriber <= '0;
    end else if (grant_edge) begin
      update_valid      <= {update_valid[1:0], pick_commit};
      update_subscriber <= {update_subscriber[1:0], {sel_class, sub_index}};
    end
  end

  // A round start takes the candidates with the next-round bit, or, as a
  // double start, those that two starts give credit. When every candidate
  // sits out more than two starts, the double start takes place and the pick
  // loads nothing.
  assign round_start  = ~sub_any_credit;
  assign round_double = ~sub_any_next_round;
  assign sub_winner   = rotate_pick16(sub_any_credit     ? sub_with_credit
                                    : sub_any_next_round ? sub_with_next_round
                                    :                      sub_with_two_starts, group_pointer);
  assign sub_index    = encode16(sub_winner);

  assign sub_go       = grant_edge & cs_valid & sub_any_cand & ~sub_wait & ~clk_stop;

  // The winner is empty when the pick loads nothing, so the winner's clear
  // in the bitmaps needs neither the candidate tests nor the load.
  assign sub_clear    = grant_edge & cs_valid & ~sub_wait & ~clk_stop;
  assign pick_commit  = sub_go & (sub_any_credit | sub_any_next_round | sub_any_two_starts);
  assign deep_start   = sub_go & ~sub_any_credit & ~sub_any_next_round & ~sub_any_two_starts;
  assign start_onehot = {64{sub_go & round_start}} & sel_onehot;

  // A class that its class or port shaper closed, with backlog, in this
  // epoch of 512 cycles or the one before is held, since its shaper and not
  // the picks may then set its rate, and it waits for its subscriber with
  // credit to serve by weight. The class keeps which of its peak buckets
  // closed it, its own or its port's. A grant that finds that bucket going
  // up at half its cap or more releases the class until it closes again:
  // the bucket gathers more than the grants spend, and a wait would cost
  // grants that it passes.
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      class_closed[c]  = ~((class_committed_ok[c] & port_committed_ok[c / 8])
                           | (class_peak_ok[c] & port_peak_ok[c / 8]));
      class_closing[c] = class_open_q[c] & class_closed[c] & class_backlog[c];
      class_release[c] = closed_by_class[c] ? class_peak_up[c] : port_peak_up[c / 8];
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      class_open_q    <= 64'd0;
      closed_by_class <= 64'd0;
      held_now        <= 64'd0;
      held_last       <= 64'd0;
    end else begin
      class_open_q    <= ~class_closed;
      closed_by_class <= (closed_by_class & ~class_closing) | (class_closing & ~class_peak_ok);
      if (epoch) begin
        held_now  <= class_closing;
        held_last <= held_now & ~class_release;
      end else begin
        held_now  <= (held_now & ~class_release) | class_closing;
        held_last <= held_last & ~class_release;
      end
    end
  end

  assign class_held = held_now | held_last;

  // A class whose candidates are all parked, with no grant in flight, jumps
  // its rounds at a grant edge without a pick, unless the subscriber stage
  // serves it then. The summaries leave it out meanwhile.
  always_comb begin
    in_flight = 64'd0;
    for (int u = 0; u < 3; u++) begin
      if (update_valid[u]) begin
        in_flight = in_flight | (64'd1 << update_subscriber[u][9:4]);
      end
    end
  end

  assign jump_onehot = {64{grant_edge & ~clk_stop}} & all_parked & ~in_flight & ~({64{cs_valid}} & sel_onehot);

  // Classes with no candidate and no grant in flight, for G6, and with no
  // grant of the last two picks, for the grant of the third in G4
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      class_alone[c]    = ~(|peak_bits[c]) & ~in_flight[c];
      class_alone_g4[c] = ~(|peak_bits[c]) & ~holders_new[c];
    end
  end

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
      pick_q              <= 1'b0;
      pick_skid_q         <= 1'b0;
      skid_valid          <= 1'b0;
      skid_subscriber     <= 10'd0;
      skid_committed      <= 1'b0;
      skid_entry          <= 3'd0;
    end else begin
      gnt_valid   <= load_grant | hold;
      pick_q      <= pick_commit;
      pick_skid_q <= pick_commit & (skid_valid | ~load_grant);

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

  // Every pick starts its update at its own pick edge. A pick into the skid
  // register finds that G0 slot free, because the grant register holds, and
  // its update then does not wait for gnt_ready.
  always_comb begin
    grant_op               = '0;
    grant_op.valid         = pick_q;
    grant_op.kind          = OP_GRANT;
    grant_op.committed     = pick_skid_q ? skid_committed : gnt_committed;
    grant_op.subscriber    = pick_skid_q ? skid_subscriber : gnt_subscriber;
    grant_op.entry         = pick_skid_q ? skid_entry : grant_entry;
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
                       | (!grant_edge & all_parked[c])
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
      .pick_go              (sub_clear & sel_onehot[c]),
      .pick_onehot          (sub_winner),
      .pick_index           (sub_index),
      .start_hit            (start_onehot[c]),
      .jump_hit             (jump_onehot[c]),
      .round_double         (round_double),
      .clear_hit            (clear_valid & (clear_subscriber[9:4] == 6'(c))),
      .clear_onehot         (clear_onehot),
      .write_hit            (bitmap_write.valid & (bitmap_write.subscriber[9:4] == 6'(c))),
      .write_onehot         (write_onehot),
      .write_backlog        (bitmap_write.write_backlog),
      .write_backlog_value  (bitmap_write.backlog),
      .write_eligible       (bitmap_write.write_eligible),
      .write_idle_kept      (bitmap_write.idle_kept),
      .write_committed_ok   (bitmap_write.committed_ok),
      .write_peak_ok        (bitmap_write.peak_ok),
      .write_credit         (bitmap_write.write_credit),
      .write_credit_value   (bitmap_write.credit),
      .write_next_round     (bitmap_write.next_round),
      .write_park           (bitmap_write.park),
      .expect_committed     (expect_committed4[c] | expect_committed6[c]),
      .expect_peak          (expect_peak4[c] | expect_peak6[c]),
      .held                 (held),
      .backlog              (backlog_bits[c]),
      .eligible_committed   (eligible_committed_bits[c]),
      .eligible_peak        (eligible_peak_bits[c]),
      .cand_committed       (committed_bits[c]),
      .cand_peak            (peak_bits[c]),
      .side_a               (side_a_bits[c]),
      .side_b               (side_b_bits[c]),
      .two_starts           (two_starts_bits[c]),
      .credit_cand          (credit_cand_bits[c]),
      .all_parked           (all_parked[c]),
      .credit_side          (credit_side_bits[c]),
      .round                (class_round[c]),
      .pointer              (class_pointer_bits[c]),
      .any_committed        (any_committed[c]),
      .any_peak             (any_peak[c]),
      .any_backlog          (class_backlog[c]),
      .backlog_rise         (backlog_rise[c]),
      .backlog_fall         (backlog_fall[c])
    );
  end

  // --------------------------------------------------------------------------
  // Class summaries
  // --------------------------------------------------------------------------

  // The two-or-more bit is needed only for the class that the class stage
  // chooses, which the next port stage masks. It is counted over the eight
  // classes of the chosen port and taken for the winner. It tells whether a
  // candidate is left for the next pick once the pick now in the subscriber
  // stage has taken one: two candidates, or one and the grant now in G6,
  // which writes its bits before that pick's subscriber stage, or the grant
  // now in G4, which returns after that pick and before the next.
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
  logic [7:0][15:0] port_credit_bits;
  logic             chosen_two_credit;

  always_comb begin
    port_committed_bits    = '0;
    port_peak_bits         = '0;
    port_credit_bits       = '0;
    port_expect_committed4 = 8'd0;
    port_expect_committed6 = 8'd0;
    port_expect_peak4      = 8'd0;
    port_expect_peak6      = 8'd0;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        port_committed_bits[i]    = port_committed_bits[i] | ({16{ps_port[p]}} & committed_bits[p*8 + i]);
        port_peak_bits[i]         = port_peak_bits[i] | ({16{ps_port[p]}} & peak_bits[p*8 + i]);
        port_credit_bits[i]       = port_credit_bits[i] | ({16{ps_port[p]}} & credit_cand_bits[p*8 + i]);
        port_expect_committed4[i] = port_expect_committed4[i] | (ps_port[p] & expect_committed4[p*8 + i]);
        port_expect_committed6[i] = port_expect_committed6[i] | (ps_port[p] & expect_committed6[p*8 + i]);
        port_expect_peak4[i]      = port_expect_peak4[i] | (ps_port[p] & expect_peak4[p*8 + i]);
        port_expect_peak6[i]      = port_expect_peak6[i] | (ps_port[p] & expect_peak6[p*8 + i]);
      end
    end
  end

  // Classes of the chosen port with an excess-only candidate, or one that G6
  // returns before the subscriber stage, which tell the class stage whether
  // an excess pick may leave committed candidates out; and the banks outside
  // which the chosen class has a peak candidate. A bank masked for the pick
  // that the bank arbiter decides at the end of the class stage's cycle
  // would leave the pick without a candidate unless the class has one
  // outside it; with no pick in the class stage the mask costs nothing.
  always_comb begin
    chosen_in_bank = 4'd0;
    for (int i = 0; i < 8; i++) begin
      port_excess_any[i] = (|(port_peak_bits[i] & ~port_committed_bits[i]))
                         | (port_expect_peak6[i] & ~port_expect_committed6[i]);
      for (int k = 0; k < 4; k++) begin
        port_in_bank[i][k] = port_peak_bits[i][k] | port_peak_bits[i][k + 4]
                           | port_peak_bits[i][k + 8] | port_peak_bits[i][k + 12];
      end
      chosen_in_bank = chosen_in_bank | ({4{class_winner[i]}} & port_in_bank[i]);
    end
    for (int b = 0; b < 4; b++) begin
      class_outside[b] = ~ps_valid | (|(chosen_in_bank & ~(4'd1 << b)));
    end
  end

  always_comb begin
    chosen_two_committed = 1'b0;
    chosen_two_peak      = 1'b0;
    chosen_two_credit    = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] credit_count;
      logic [1:0] committed_count;
      logic [1:0] peak_count;
      logic       committed_two;
      logic       peak_two;
      committed_count = count_two(port_committed_bits[i]);
      peak_count      = count_two(port_peak_bits[i]);
      committed_two   = committed_count[1]
                      | (committed_count[0] & port_expect_committed6[i])
                      | port_expect_committed4[i];
      peak_two        = peak_count[1]
                      | (peak_count[0] & port_expect_peak6[i])
                      | port_expect_peak4[i];
      credit_count         = count_two(port_credit_bits[i]);
      chosen_two_committed = chosen_two_committed | (class_winner[i] & committed_two);
      chosen_two_peak      = chosen_two_peak | (class_winner[i] & peak_two);
      chosen_two_credit    = chosen_two_credit | (class_winner[i] & credit_count[1]);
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
  assign sweeper_conflict   = sweeper_class_open & (ps_mode ? sole_committed : sole_peak);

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
                                   | (rest_committed[0] & sweeper_expect_committed6)
                                   | sweeper_expect_committed4;
  assign keep_two_peak             = rest_peak[1]
                                   | (rest_peak[0] & sweeper_expect_peak6)
                                   | sweeper_expect_peak4;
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

  // A held class without a candidate with credit, whose grant of the last
  // two picks holds credit in its update, would wait at the pick that this
  // port stage starts. It is left out, so that the pick goes to another
  // class. The grant of the pick in the subscriber stage now is not yet
  // known, and a wait that it causes costs that pick.
  always_comb begin
    holders_new = 64'd0;
    for (int u = 0; u < 2; u++) begin
      if (update_valid[u]) begin
        holders_new = holders_new | (64'd1 << update_subscriber[u][9:4]);
      end
    end
  end

  // A committed pick may still wait where only an excess candidate has
  // credit, and then costs its slot.
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      credit_any[c] = |credit_cand_bits[c];
    end
  end

  assign wait_predicted = class_held & holders_new & ~credit_any;

  // Registered at the edge after a grant edge, for the port stage that starts
  // there.
  always_ff @(posedge pick_clk) begin
    if (!reset_n) begin
      sum_any_committed_q <= 64'd0;
      sum_any_peak_q      <= 64'd0;
      sum_two_committed_q <= 1'b0;
      sum_two_peak_q      <= 1'b0;
      sum_two_credit_q    <= 1'b0;
    end else if (!grant_edge) begin
      sum_any_committed_q <= any_committed & ~drop_committed & ~wait_predicted & ~all_parked;
      sum_any_peak_q      <= any_peak & ~drop_peak & ~wait_predicted & ~all_parked;
      sum_two_committed_q <= chosen_two_committed & ~lose_two_committed;
      sum_two_peak_q      <= chosen_two_peak & ~lose_two_peak;
      sum_two_credit_q    <= chosen_two_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign picking      = ps_valid | cs_valid;
  assign grant_coming = cs_valid | skid_valid;
  assign wake         = ps_valid | cs_valid | gnt_valid | skid_valid | (|class_backlog);

endmodule
