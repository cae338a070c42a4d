// ----------------------------------------------------------------------------
// hqs_class_bitmap.sv : bitmaps, round count and summaries of one class
// ----------------------------------------------------------------------------

module hqs_class_bitmap #(
  parameter int SUBSCRIBERS_PER_CLASS = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable_next,

  // pick in this class
  input  logic        pick_hit,
  input  logic        pick_go,
  input  logic [15:0] pick_onehot,
  input  logic [3:0]  pick_index,
  input  logic        start_hit,
  input  logic        jump_hit,
  input  logic        round_double,

  // background operation in its G0
  input  logic        clear_hit,
  input  logic [15:0] clear_onehot,

  // stage G6 write
  input  logic        write_hit,
  input  logic [15:0] write_onehot,
  input  logic        write_backlog,
  input  logic        write_backlog_value,
  input  logic        write_eligible,
  input  logic        write_idle_kept,
  input  logic        write_committed_ok,
  input  logic        write_peak_ok,
  input  logic        write_credit,
  input  logic        write_credit_value,
  input  logic        write_next_round,
  input  logic [1:0]  write_park,

  // subscribers expected back from stages G4 and G6
  input  logic        expect_committed,
  input  logic        expect_peak,

  // subscribers whose background write waits for its bank
  input  logic [15:0] held,

  output logic [15:0] backlog,
  output logic [15:0] eligible_committed,
  output logic [15:0] eligible_peak,
  output logic [15:0] cand_committed,
  output logic [15:0] cand_peak,
  output logic [15:0] side_a,
  output logic [15:0] side_b,
  output logic [15:0] two_starts,
  output logic [15:0] credit_cand,
  output logic        all_parked,
  output logic        credit_side,
  output logic [2:0]  round,
  output logic [3:0]  pointer,

  output logic        any_committed,
  output logic        any_peak,
  output logic        any_backlog,
  output logic        backlog_rise,
  output logic        backlog_fall
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic enable_q;
  logic class_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) enable_q <= 1'b1;
    else          enable_q <= enable_next;
  end

  hqs_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  // --------------------------------------------------------------------------
  // Bitmap bits
  // --------------------------------------------------------------------------

  // The credit and next-round bits of the class are held in two sides, A
  // and B. The credit side bit tells which side holds the credit bits; the
  // other holds the next-round bits. A round start makes the next-round side
  // the credit side and sets the bits of the side that becomes the next-round
  // side. A double start is two starts at once. A subscriber with neither bit
  // sits out the next start, and a parked one, whose park count is not zero,
  // sits out every start until the count is zero. The count steps down at
  // each wrap of the round count, every eighth start. A class whose
  // candidates are all parked jumps to the wrap and two starts past it.
  logic round_hit;
  logic round_jump;
  logic wrap_first;
  logic wrap_any;
  logic value_a;
  logic value_b;

  assign round_hit  = start_hit;
  assign round_jump = jump_hit & enable_q;
  assign wrap_first = round == 3'd7;
  assign wrap_any   = wrap_first | (round_double & (round == 3'd6));
  assign value_a    = credit_side ? write_next_round : write_credit_value;
  assign value_b    = credit_side ? write_credit_value : write_next_round;

  for (genvar j = 0; j < 16; j++) begin : g_index
    if (j < SUBSCRIBERS_PER_CLASS) begin : g_mapped
      logic       write_here;
      logic       clear_here;
      logic       backlog_next;
      logic       backlog_q;
      logic       committed_q;
      logic       peak_q;
      logic       side_a_q;
      logic       side_b_q;
      logic [1:0] park_q;
      logic       unparked;
      logic       set_credit_side;
      logic       set_next_side;

      assign write_here      = write_hit & write_onehot[j];
      assign clear_here      = (pick_go & pick_onehot[j]) | (clear_hit & clear_onehot[j]);
      assign backlog_next    = (write_here & write_backlog) ? write_backlog_value : backlog_q;
      assign unparked        = park_q == 2'd0;
      assign set_credit_side = (round_hit & unparked) | (round_jump & ~park_q[1]);
      assign set_next_side   = (round_hit & round_double & (unparked | ((park_q == 2'd1) & wrap_first)))
                             | (round_jump & ~park_q[1]);

      always_ff @(posedge class_clk) begin
        if (!reset_n) begin
          backlog_q   <= 1'b0;
          committed_q <= 1'b0;
          peak_q      <= 1'b0;
          side_a_q    <= 1'b0;
          side_b_q    <= 1'b1;
          park_q      <= 2'd0;
        end else begin
          backlog_q <= backlog_next;

          // The bits of a subscriber without backlog keep the outcome of its
          // last refresh, which stays true until its next grant, except after
          // a rate or burst write.
          if (write_here & write_eligible) begin
            committed_q <= write_committed_ok & (backlog_next | write_idle_kept);
            peak_q      <= write_peak_ok & (backlog_next | write_idle_kept);
          end else if (clear_here) begin
            committed_q <= 1'b0;
            peak_q      <= 1'b0;
          end

          // Grants write their bits at odd edges and rounds start at even
          // ones, so the two never meet.
          if (write_here & write_credit) begin
            side_a_q <= value_a;
            side_b_q <= value_b;
            park_q   <= write_park;
          end else begin
            side_a_q <= side_a_q | (credit_side ? set_next_side : set_credit_side);
            side_b_q <= side_b_q | (credit_side ? set_credit_side : set_next_side);
            if (((round_hit & wrap_any) | round_jump) & ~unparked) begin
              park_q <= park_q - 2'd1;
            end
          end
        end
      end

      assign backlog[j]            = backlog_q;
      assign eligible_committed[j] = committed_q;
      assign eligible_peak[j]      = peak_q;
      assign cand_committed[j]     = committed_q & backlog_q & ~held[j];
      assign cand_peak[j]          = peak_q & backlog_q & ~held[j];
      assign side_a[j]             = side_a_q;
      assign side_b[j]             = side_b_q;
      assign two_starts[j]         = unparked;
    end else begin : g_unmapped
      assign backlog[j]            = 1'b0;
      assign eligible_committed[j] = 1'b0;
      assign eligible_peak[j]      = 1'b0;
      assign cand_committed[j]     = 1'b0;
      assign cand_peak[j]          = 1'b0;
      assign side_a[j]             = 1'b0;
      assign side_b[j]             = 1'b0;
      assign two_starts[j]         = 1'b0;
    end
  end

  // candidates with credit in either mode, for the wait of a held class
  assign credit_cand = cand_peak & (credit_side ? side_b : side_a);
  assign all_parked  = (|cand_peak) & ~(|(cand_peak & two_starts));

  // --------------------------------------------------------------------------
  // Round count and rotating pointer
  // --------------------------------------------------------------------------

  // The round count counts round starts modulo eight, a double start as two,
  // so that an update can tell how many starts fell in its flight: up to
  // three picks, each a double start, fall in a flight. A jump sets it two
  // past the wrap, and only a class with no grant in flight jumps.
  // The pointer holds the index served last, and the next pick starts above
  // it.
  always_ff @(posedge class_clk) begin
    if (!reset_n) begin
      round       <= 3'd0;
      pointer     <= 4'hf;
      credit_side <= 1'b0;
    end else begin
      if (round_hit) begin
        round       <= round + (round_double ? 3'd2 : 3'd1);
        credit_side <= credit_side ^ ~round_double;
      end else if (round_jump) begin
        round       <= 3'd2;
      end
      if (pick_hit) begin
        pointer <= pick_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Summaries
  // --------------------------------------------------------------------------

  assign any_committed = (|cand_committed) | expect_committed;
  assign any_peak      = (|cand_peak) | expect_peak;
  assign any_backlog   = |backlog;

  // a write that sets or clears a backlog bit, for the block's count
  logic old_backlog;

  assign old_backlog  = |(write_onehot & backlog);
  assign backlog_rise = write_hit & write_backlog & write_backlog_value & ~old_backlog;
  assign backlog_fall = write_hit & write_backlog & ~write_backlog_value & old_backlog;

endmodule
