// ----------------------------------------------------------------------------
// hqs_class_bitmap.sv : bitmaps, round bit and summaries of one class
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
  input  logic [15:0] pick_onehot,
  input  logic [3:0]  pick_index,
  input  logic        round_start,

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
  output logic [15:0] credit,
  output logic        round,
  output logic [3:0]  pointer,

  output logic        any_committed,
  output logic        any_peak,
  output logic        any_backlog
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

  for (genvar j = 0; j < 16; j++) begin : g_index
    if (j < SUBSCRIBERS_PER_CLASS) begin : g_mapped
      logic write_here;
      logic clear_here;
      logic backlog_next;
      logic backlog_q;
      logic committed_q;
      logic peak_q;
      logic credit_q;

      assign write_here   = write_hit & write_onehot[j];
      assign clear_here   = (pick_hit & pick_onehot[j]) | (clear_hit & clear_onehot[j]);
      assign backlog_next = (write_here & write_backlog) ? write_backlog_value : backlog_q;

      always_ff @(posedge class_clk) begin
        if (!reset_n) begin
          backlog_q   <= 1'b0;
          committed_q <= 1'b0;
          peak_q      <= 1'b0;
          credit_q    <= 1'b0;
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

          if (write_here & write_credit) credit_q <= write_credit_value;
          else if (pick_hit & round_start) credit_q <= 1'b1;
        end
      end

      assign backlog[j]            = backlog_q;
      assign eligible_committed[j] = committed_q;
      assign eligible_peak[j]      = peak_q;
      assign cand_committed[j]     = committed_q & backlog_q & ~held[j];
      assign cand_peak[j]          = peak_q & backlog_q & ~held[j];
      assign credit[j]             = credit_q;
    end else begin : g_unmapped
      assign backlog[j]            = 1'b0;
      assign eligible_committed[j] = 1'b0;
      assign eligible_peak[j]      = 1'b0;
      assign cand_committed[j]     = 1'b0;
      assign cand_peak[j]          = 1'b0;
      assign credit[j]             = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Round bit and rotating pointer
  // --------------------------------------------------------------------------

  // The pointer holds the index served last, and the next pick starts above it.
  always_ff @(posedge class_clk) begin
    if (!reset_n) begin
      round   <= 1'b0;
      pointer <= 4'hf;
    end else if (pick_hit) begin
      round   <= round ^ round_start;
      pointer <= pick_index;
    end
  end

  // --------------------------------------------------------------------------
  // Summaries
  // --------------------------------------------------------------------------

  assign any_committed = (|cand_committed) | expect_committed;
  assign any_peak      = (|cand_peak) | expect_peak;
  assign any_backlog   = |backlog;

endmodule
