// ----------------------------------------------------------------------------
// hqs_sub_pipe.sv : subscriber bucket pipeline, stages G1 to G7
// ----------------------------------------------------------------------------

module hqs_sub_pipe
  import hqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  op_t                  g0_op,
  input  logic                 g1_parked,
  input  logic [13:0]          g1_parked_length,
  input  logic [15:0]          tick,
  input  logic [63:0][2:0]     class_round,
  input  logic [63:0]          class_alone,
  input  logic [63:0]          class_alone_g4,

  input  logic [3:0][63:0]     bucket_read_data,
  input  logic [3:0][63:0]     rate_read_data,
  input  logic [3:0][31:0]     weight_read_data,

  input  pending_t             g6_pending,
  input  logic                 g6_grant_release,
  input  logic [31:0]          cfg_wdata,
  input  logic [15:0]          aux_backlog,
  input  logic [15:0]          aux_credit,
  input  logic [15:0]          aux_next_round,

  output logic [13:0]          grant_length_g2,
  output logic                 state_read,
  output logic [5:0]           state_class,
  output logic                 write_next_valid,
  output logic [5:0]           write_next_class,
  output logic                 g6_valid,
  output logic                 g6_grant,
  output logic [2:0]           g6_entry,
  output logic [1:0]           g6_bank,
  output bitmap_write_t        bitmap_write,
  output prediction_t          expect_g4,
  output prediction_t          expect_g6,
  output logic                 spent_g3_valid,
  output logic [9:0]           spent_g3_subscriber,
  output logic                 spent_g5_valid,
  output logic [9:0]           spent_g5_subscriber,

  output logic                 g7_valid,
  output logic                 g7_background,
  output logic [2:0]           g7_entry,
  output logic [9:0]           g7_subscriber,
  output logic                 g7_bucket_write,
  output logic                 g7_rate_write,
  output logic                 g7_weight_write,
  output logic [63:0]          g7_word64,
  output logic [31:0]          g7_word32,
  output logic                 reg_done,
  output logic [31:0]          reg_rdata,

  output logic                 wake
);

  // --------------------------------------------------------------------------
  // Deficit limits
  // --------------------------------------------------------------------------

  localparam logic signed [13:0] DEFICIT_MAX = 14'sd8191;
  localparam logic signed [13:0] DEFICIT_MIN = -14'sd8192;
  localparam logic signed [23:0] LEVEL_MIN   = -24'sd8388608;

  function automatic logic signed [13:0] clip_deficit(logic signed [15:0] value);
    if (value > 16'(DEFICIT_MAX))      return DEFICIT_MAX;
    else if (value < 16'(DEFICIT_MIN)) return DEFICIT_MIN;
    else                               return value[13:0];
  endfunction

  // Whole quanta in a debt of 'units' kilobytes, at most 15, and the
  // kilobytes that they make
  function automatic logic [8:0] split_debt(logic [4:0] units, logic [3:0] weight);
    logic [3:0] quanta;
    logic [4:0] kilobytes;
    quanta    = 4'd0;
    kilobytes = 5'd0;
    for (int q = 1; q < 16; q++) begin
      if (9'(q) * 9'({1'b0, weight} + 5'd1) <= 9'(units)) begin
        quanta    = 4'(q);
        kilobytes = 5'(q * (int'(weight) + 1));
      end
    end
    return {quanta, kilobytes};
  endfunction

  // --------------------------------------------------------------------------
  // G1: read in the macros
  // --------------------------------------------------------------------------

  op_t        g1_op;
  logic [2:0] g1_round;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g1_op    <= '0;
      g1_round <= 3'd0;
    end else begin
      g1_op    <= g0_op;
      g1_round <= class_round[g0_op.subscriber[9:4]];
    end
  end

  // --------------------------------------------------------------------------
  // G2: read data beside the macros, bank select, elapsed time
  // --------------------------------------------------------------------------

  op_t                g2_op;
  logic [2:0]         g2_round;
  logic [13:0]        g2_parked_length;
  logic [3:0][63:0]   bucket_q;
  logic [3:0][63:0]   rate_q;
  logic [3:0][31:0]   weight_q;

  // The read registers load at every edge: the word that a read put out at
  // the edge before is still on the macro's output at this one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g2_op            <= '0;
      g2_round         <= 3'd0;
      g2_parked_length <= 14'd0;
      bucket_q         <= '0;
      rate_q           <= '0;
      weight_q         <= '0;
    end else begin
      g2_op            <= g1_op;
      g2_op.parked     <= g1_parked;
      g2_round         <= g1_round;
      g2_parked_length <= g1_parked_length;
      bucket_q         <= bucket_read_data;
      rate_q           <= rate_read_data;
      weight_q         <= weight_read_data;
    end
  end

  logic [63:0]        g2_bucket;
  logic [63:0]        g2_rate;
  logic [31:0]        g2_weight_read;
  logic [31:0]        g2_weight;
  logic signed [23:0] g2_clevel;
  logic signed [23:0] g2_plevel;
  logic [15:0]        g2_stamp;
  logic [15:0]        g2_crate;
  logic [15:0]        g2_prate;
  logic [15:0]        g2_cburst;
  logic [15:0]        g2_pburst;
  logic [3:0]         g2_weight_field;
  logic signed [13:0] g2_deficit;
  logic [13:0]        g2_head;
  logic [15:0]        g2_difference;
  logic [14:0]        g2_elapsed;
  logic [12:0]        g2_cost;
  logic [31:0]        g2_reg_word;

  assign g2_bucket       = bucket_q[g2_op.subscriber[1:0]];
  assign g2_rate         = rate_q[g2_op.subscriber[1:0]];
  assign g2_weight_read  = weight_q[g2_op.subscriber[1:0]];
  assign g2_weight       = g2_op.parked ? {g2_parked_length, g2_weight_read[HEAD_LSB-1:0]} : g2_weight_read;
  assign g2_clevel       = g2_bucket[CLEVEL_LSB +: 24];
  assign g2_plevel       = g2_bucket[PLEVEL_LSB +: 24];
  assign g2_stamp        = g2_bucket[STAMP_LSB +: 16];
  assign g2_crate        = g2_rate[CRATE_LSB +: 16];
  assign g2_prate        = g2_rate[PRATE_LSB +: 16];
  assign g2_cburst       = g2_rate[CBURST_LSB +: 16];
  assign g2_pburst       = g2_rate[PBURST_LSB +: 16];
  assign g2_weight_field = g2_weight[WEIGHT_LSB +: 4];
  assign g2_deficit      = g2_weight[DEFICIT_LSB +: 14];
  assign g2_head         = g2_weight[HEAD_LSB +: 14];

  assign g2_difference = tick - g2_stamp;
  assign g2_elapsed    = g2_difference[15] ? 15'h7fff : g2_difference[14:0];
  assign g2_cost       = 13'((15'(g2_head) + 15'd3) >> 2);

  assign grant_length_g2 = g2_head;

  // register word: read data, or the half of the rate word that a write keeps
  always_comb begin
    g2_reg_word = 32'd0;
    if (g2_op.write) begin
      if (g2_op.offset == WORD_RATES)  g2_reg_word = {g2_cburst, g2_pburst};
      else                             g2_reg_word = {g2_crate, g2_prate};
    end else begin
      case (g2_op.offset)
        WORD_RATES:  g2_reg_word = {g2_prate, g2_crate};
        WORD_BURSTS: g2_reg_word = {g2_pburst, g2_cburst};
        WORD_WEIGHT: g2_reg_word = g2_weight;
        WORD_CLEVEL: g2_reg_word = 32'(g2_clevel);
        WORD_PLEVEL: g2_reg_word = 32'(g2_plevel);
        WORD_STAMP:  g2_reg_word = {16'd0, g2_stamp};
        default:     g2_reg_word = 32'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // G3: first multiplier stage, quantum owed
  // --------------------------------------------------------------------------

  op_t                g3_op;
  logic [2:0]         g3_round;
  logic [14:0]        g3_elapsed;
  logic [15:0]        g3_crate;
  logic [15:0]        g3_prate;
  logic [15:0]        g3_cburst;
  logic [15:0]        g3_pburst;
  logic signed [23:0] g3_clevel;
  logic signed [23:0] g3_plevel;
  logic [15:0]        g3_now;
  logic [3:0]         g3_weight_field;
  logic signed [13:0] g3_deficit;
  logic [13:0]        g3_head;
  logic [12:0]        g3_cost;
  logic [31:0]        g3_reg_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g3_op           <= '0;
      g3_round        <= 3'd0;
      g3_elapsed      <= 15'd0;
      g3_crate        <= 16'd0;
      g3_prate        <= 16'd0;
      g3_cburst       <= 16'd0;
      g3_pburst       <= 16'd0;
      g3_clevel       <= 24'sd0;
      g3_plevel       <= 24'sd0;
      g3_now          <= 16'd0;
      g3_weight_field <= 4'd0;
      g3_deficit      <= 14'sd0;
      g3_head         <= 14'd0;
      g3_cost         <= 13'd0;
      g3_reg_word     <= 32'd0;
    end else begin
      g3_op           <= g2_op;
      g3_round        <= g2_round;
      g3_elapsed      <= g2_elapsed;
      g3_crate        <= g2_crate;
      g3_prate        <= g2_prate;
      g3_cburst       <= g2_cburst;
      g3_pburst       <= g2_pburst;
      g3_clevel       <= g2_clevel;
      g3_plevel       <= g2_plevel;
      g3_now          <= tick;
      g3_weight_field <= g2_weight_field;
      g3_deficit      <= g2_deficit;
      g3_head         <= g2_head;
      g3_cost         <= g2_cost;
      g3_reg_word     <= g2_reg_word;
    end
  end

  // Each 15 x 16 product is split into two 15 x 8 products here and added
  // in G4. The low eight bits of the lower product fall away in the shift by
  // eight.
  logic [22:0]        g3_committed_high;
  logic [14:0]        g3_committed_low;
  logic [22:0]        g3_peak_high;
  logic [14:0]        g3_peak_low;
  logic [12:0]        g3_quantum;
  logic signed [13:0] g3_deficit_owed;

  assign g3_committed_high = 23'(g3_elapsed) * 23'(g3_crate[15:8]);
  assign g3_committed_low  = 15'((23'(g3_elapsed) * 23'(g3_crate[7:0])) >> 8);
  assign g3_peak_high      = 23'(g3_elapsed) * 23'(g3_prate[15:8]);
  assign g3_peak_low       = 15'((23'(g3_elapsed) * 23'(g3_prate[7:0])) >> 8);
  assign g3_quantum        = {g3_weight_field, 8'd0} + 13'd256;

  // A deficit that is not positive is owed the quantum of the round that set
  // the credit bit, and cannot overflow by it.
  assign g3_deficit_owed = (g3_deficit <= 14'sd0) ? (g3_deficit + $signed({1'b0, g3_quantum}))
                                                  : g3_deficit;

  // A grant whose debit will use up its credit, for the subscriber stage,
  // whose credit bits show the credit it was picked with until G6.
  assign spent_g3_valid      = g3_op.valid & (g3_op.kind == OP_GRANT)
                             & (16'(g3_deficit_owed) <= $signed({3'd0, g3_cost}));
  assign spent_g3_subscriber = g3_op.subscriber;

  // --------------------------------------------------------------------------
  // G4: second multiplier stage, debit amounts, deficit
  // --------------------------------------------------------------------------

  op_t                g4_op_q;
  logic [2:0]         g4_round;
  logic [22:0]        g4_committed_high;
  logic [14:0]        g4_committed_low;
  logic [22:0]        g4_peak_high;
  logic [14:0]        g4_peak_low;
  logic [15:0]        g4_cburst;
  logic [15:0]        g4_pburst;
  logic signed [23:0] g4_clevel;
  logic signed [23:0] g4_plevel;
  logic [15:0]        g4_now;
  logic               g4_long_elapsed;
  logic [3:0]         g4_weight_field;
  logic signed [13:0] g4_deficit;
  logic signed [13:0] g4_deficit_owed;
  logic [12:0]        g4_quantum;
  logic [13:0]        g4_head;
  logic [12:0]        g4_cost;
  logic [31:0]        g4_reg_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g4_op_q           <= '0;
      g4_round          <= 3'd0;
      g4_committed_high <= 23'd0;
      g4_committed_low  <= 15'd0;
      g4_peak_high      <= 23'd0;
      g4_peak_low       <= 15'd0;
      g4_cburst         <= 16'd0;
      g4_pburst         <= 16'd0;
      g4_clevel         <= 24'sd0;
      g4_plevel         <= 24'sd0;
      g4_now            <= 16'd0;
      g4_long_elapsed   <= 1'b0;
      g4_weight_field   <= 4'd0;
      g4_deficit        <= 14'sd0;
      g4_deficit_owed   <= 14'sd0;
      g4_quantum        <= 13'd0;
      g4_head           <= 14'd0;
      g4_cost           <= 13'd0;
      g4_reg_word       <= 32'd0;
    end else begin
      g4_op_q           <= g3_op;
      g4_round          <= g3_round;
      g4_committed_high <= g3_committed_high;
      g4_committed_low  <= g3_committed_low;
      g4_peak_high      <= g3_peak_high;
      g4_peak_low       <= g3_peak_low;
      g4_cburst         <= g3_cburst;
      g4_pburst         <= g3_pburst;
      g4_clevel         <= g3_clevel;
      g4_plevel         <= g3_plevel;
      g4_now            <= g3_now;
      g4_long_elapsed   <= g3_elapsed[14];
      g4_weight_field   <= g3_weight_field;
      g4_deficit        <= g3_deficit;
      g4_deficit_owed   <= g3_deficit_owed;
      g4_quantum        <= g3_quantum;
      g4_head           <= g3_head;
      g4_cost           <= g3_cost;
      g4_reg_word       <= g3_reg_word;
    end
  end

  // a register read of STATE takes its backlog, credit and next-round bits
  // from the group read in G5
  assign state_read  = g4_op_q.valid & (g4_op_q.kind == OP_REGISTER) & ~g4_op_q.write
                     & (g4_op_q.offset == WORD_STATE);
  assign state_class = g4_op_q.subscriber[9:4];

  logic               g4_grant;
  logic [22:0]        g4_committed_add;
  logic [22:0]        g4_peak_add;
  logic [21:0]        g4_committed_cap;
  logic [21:0]        g4_peak_cap;
  logic [13:0]        g4_committed_debit;
  logic [13:0]        g4_peak_debit;
  logic signed [24:0] g4_committed_less_debit;
  logic signed [24:0] g4_peak_less_debit;
  logic signed [23:0] g4_committed_cap_less_debit;
  logic signed [23:0] g4_peak_cap_less_debit;
  logic signed [24:0] g4_committed_less_cap;
  logic signed [24:0] g4_peak_less_cap;
  logic               g4_write_back;
  logic signed [13:0] g4_deficit_new;

  assign g4_grant           = g4_op_q.kind == OP_GRANT;
  assign g4_committed_add   = g4_committed_high + 23'(g4_committed_low);
  assign g4_peak_add        = g4_peak_high + 23'(g4_peak_low);
  assign g4_committed_cap   = {g4_cburst, 6'd0};
  assign g4_peak_cap        = {g4_pburst, 6'd0};
  assign g4_committed_debit = (g4_grant && g4_op_q.committed) ? g4_head : 14'd0;
  assign g4_peak_debit      = g4_grant ? g4_head : 14'd0;

  assign g4_committed_less_debit     = 25'(g4_clevel) - $signed({11'd0, g4_committed_debit});
  assign g4_peak_less_debit          = 25'(g4_plevel) - $signed({11'd0, g4_peak_debit});
  assign g4_committed_cap_less_debit = $signed({2'd0, g4_committed_cap}) - $signed({10'd0, g4_committed_debit});
  assign g4_peak_cap_less_debit      = $signed({2'd0, g4_peak_cap}) - $signed({10'd0, g4_peak_debit});
  assign g4_committed_less_cap       = 25'(g4_clevel) - $signed({3'd0, g4_committed_cap});
  assign g4_peak_less_cap            = 25'(g4_plevel) - $signed({3'd0, g4_peak_cap});

  // A refresh writes its bucket word back only when it adds 64 bytes or more
  // to both buckets or its elapsed time has reached 2^14 ticks; otherwise
  // the stored level and timestamp stand and only the eligibility changes.
  assign g4_write_back = g4_grant | ((|g4_committed_add[22:6]) & (|g4_peak_add[22:6])) | g4_long_elapsed;

  // the deficit after the debit; G5 and G6 settle what is stored with it
  assign g4_deficit_new = g4_grant ? clip_deficit(16'(g4_deficit_owed) - $signed({3'd0, g4_cost})) : g4_deficit;

  // --------------------------------------------------------------------------
  // G5: add, cap, debit, compare
  // --------------------------------------------------------------------------

  late_op_t           g5_op_q;
  logic [22:0]        g5_committed_add;
  logic [22:0]        g5_peak_add;
  logic signed [24:0] g5_committed_less_debit;
  logic signed [24:0] g5_peak_less_debit;
  logic signed [23:0] g5_committed_cap_less_debit;
  logic signed [23:0] g5_peak_cap_less_debit;
  logic signed [24:0] g5_committed_less_cap;
  logic signed [24:0] g5_peak_less_cap;
  logic [15:0]        g5_now;
  logic [3:0]         g5_weight_field;
  logic signed [13:0] g5_deficit;
  logic [12:0]        g5_quantum;
  logic [2:0]         g5_round;
  logic [13:0]        g5_head;
  logic               g5_write_back;
  logic [31:0]        g5_reg_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g5_op_q                     <= '0;
      g5_committed_add            <= 23'd0;
      g5_peak_add                 <= 23'd0;
      g5_committed_less_debit     <= 25'sd0;
      g5_peak_less_debit          <= 25'sd0;
      g5_committed_cap_less_debit <= 24'sd0;
      g5_peak_cap_less_debit      <= 24'sd0;
      g5_committed_less_cap       <= 25'sd0;
      g5_peak_less_cap            <= 25'sd0;
      g5_now                      <= 16'd0;
      g5_weight_field             <= 4'd0;
      g5_deficit                  <= 14'sd0;
      g5_quantum                  <= 13'd0;
      g5_round                    <= 3'd0;
      g5_head                     <= 14'd0;
      g5_write_back               <= 1'b0;
      g5_reg_word                 <= 32'd0;
    end else begin
      g5_op_q.valid               <= g4_op_q.valid;
      g5_op_q.kind                <= g4_op_q.kind;
      g5_op_q.subscriber          <= g4_op_q.subscriber;
      g5_op_q.entry               <= g4_op_q.entry;
      g5_op_q.offset              <= g4_op_q.offset;
      g5_op_q.write               <= g4_op_q.write;
      g5_op_q.quick               <= g4_op_q.quick;
      g5_op_q.parked              <= g4_op_q.parked;
      g5_committed_add            <= g4_committed_add;
      g5_peak_add                 <= g4_peak_add;
      g5_committed_less_debit     <= g4_committed_less_debit;
      g5_peak_less_debit          <= g4_peak_less_debit;
      g5_committed_cap_less_debit <= g4_committed_cap_less_debit;
      g5_peak_cap_less_debit      <= g4_peak_cap_less_debit;
      g5_committed_less_cap       <= g4_committed_less_cap;
      g5_peak_less_cap            <= g4_peak_less_cap;
      g5_now                      <= g4_now;
      g5_weight_field             <= g4_weight_field;
      g5_deficit                  <= g4_deficit_new;
      g5_quantum                  <= g4_quantum;
      g5_round                    <= g4_round;
      g5_head                     <= g4_head;
      g5_write_back               <= g4_write_back;
      g5_reg_word                 <= g4_reg_word;
    end
  end

  assign write_next_valid = g5_op_q.valid;
  assign write_next_class = g5_op_q.subscriber[9:4];

  logic               g5_committed_over;
  logic               g5_peak_over;
  logic signed [25:0] g5_committed_sum;
  logic signed [25:0] g5_peak_sum;
  logic signed [23:0] g5_clevel_new;
  logic signed [23:0] g5_plevel_new;

  // Register operations refresh too, for the eligibility bits, but never
  // write the bucket word back, so a read returns the stored levels.
  assign g5_committed_over = (26'(g5_committed_less_cap) + $signed({3'd0, g5_committed_add})) > 26'sd0;
  assign g5_peak_over      = (26'(g5_peak_less_cap) + $signed({3'd0, g5_peak_add})) > 26'sd0;
  assign g5_committed_sum  = 26'(g5_committed_less_debit) + $signed({3'd0, g5_committed_add});
  assign g5_peak_sum       = 26'(g5_peak_less_debit) + $signed({3'd0, g5_peak_add});

  assign g5_clevel_new = g5_committed_over                 ? g5_committed_cap_less_debit
                       : (g5_committed_sum < 26'(LEVEL_MIN)) ? LEVEL_MIN
                       :                                      g5_committed_sum[23:0];
  assign g5_plevel_new = g5_peak_over                      ? g5_peak_cap_less_debit
                       : (g5_peak_sum < 26'(LEVEL_MIN))      ? LEVEL_MIN
                       :                                      g5_peak_sum[23:0];

  // register STATE bits, read in the cycle between grant edges
  logic g5_state_backlog;
  logic g5_state_credit;
  logic g5_state_next_round;

  assign g5_state_backlog    = aux_backlog[g5_op_q.subscriber[3:0]];
  assign g5_state_credit     = aux_credit[g5_op_q.subscriber[3:0]];
  assign g5_state_next_round = aux_next_round[g5_op_q.subscriber[3:0]];

  // Deficit round robin after a grant's debit d. With d positive the
  // subscriber keeps its credit. Otherwise it owes k whole quanta beyond the
  // next round start (k = 0 while d + quantum is positive): it sits out k
  // round starts and takes credit at the start after them, which owes it the
  // next quantum. Round starts of the class since the grant's read count as
  // having happened: the first k are sat out and the next gives credit,
  // whose quantum is then added now. G6 adds the quanta of the starts that
  // the subscriber will sit out.
  logic [4:0]         g5_debt_units;
  logic [8:0]         g5_split;
  logic [3:0]         g5_sit_out;
  logic signed [15:0] g5_deficit_base;
  logic signed [15:0] g5_deficit_next;
  logic               g5_credit_zero;
  logic [2:0]         g5_rounds_since;
  logic               g5_credit_now;

  always_comb begin
    logic [13:0] debt;
    debt = (g5_deficit < 14'sd0) ? 14'(-g5_deficit) : 14'd0;
    g5_debt_units = (debt[13:8] > 6'd31) ? 5'd31 : debt[12:8];
  end

  assign g5_split        = split_debt(g5_debt_units, g5_weight_field);
  assign g5_sit_out      = g5_split[8:5];
  assign g5_deficit_base = 16'(g5_deficit) + $signed({3'd0, g5_split[4:0], 8'd0});
  assign g5_deficit_next = g5_deficit_base + $signed({3'd0, g5_quantum});
  assign g5_credit_zero  = g5_deficit > 14'sd0;

  // for the subscriber stage, as for G3, with the round starts seen so far
  assign g5_rounds_since = class_round[g5_op_q.subscriber[9:4]] - g5_round;
  assign g5_credit_now   = g5_credit_zero | ({2'd0, g5_rounds_since} > {1'b0, g5_sit_out});
  assign spent_g5_valid      = g5_op_q.valid & (g5_op_q.kind == OP_GRANT) & ~g5_credit_now;
  assign spent_g5_subscriber = g5_op_q.subscriber;

  // --------------------------------------------------------------------------
  // G6: bitmap update, merge of events, write data
  // --------------------------------------------------------------------------

  late_op_t           g6_op_q;
  logic signed [23:0] g6_clevel;
  logic signed [23:0] g6_plevel;
  logic [15:0]        g6_now;
  logic               g6_committed_ok;
  logic               g6_peak_ok;
  logic [3:0]         g6_weight_field;
  logic signed [13:0] g6_deficit;
  logic signed [13:0] g6_deficit_base;
  logic signed [13:0] g6_deficit_next;
  logic [3:0]         g6_sit_out;
  logic               g6_credit_zero;
  logic [2:0]         g6_round;
  logic [13:0]        g6_head;
  logic               g6_write_back;
  logic [31:0]        g6_reg_word;
  logic               g6_state_backlog;
  logic               g6_state_credit;
  logic               g6_state_next_round;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g6_op_q          <= '0;
      g6_clevel        <= 24'sd0;
      g6_plevel        <= 24'sd0;
      g6_now           <= 16'd0;
      g6_committed_ok  <= 1'b0;
      g6_peak_ok       <= 1'b0;
      g6_weight_field  <= 4'd0;
      g6_deficit       <= 14'sd0;
      g6_deficit_base  <= 14'sd0;
      g6_deficit_next  <= 14'sd0;
      g6_sit_out       <= 4'd0;
      g6_credit_zero   <= 1'b0;
      g6_round         <= 3'd0;
      g6_head          <= 14'd0;
      g6_write_back    <= 1'b0;
      g6_reg_word      <= 32'd0;
      g6_state_backlog <= 1'b0;
      g6_state_credit  <= 1'b0;
      g6_state_next_round <= 1'b0;
    end else begin
      g6_op_q          <= g5_op_q;
      g6_clevel        <= g5_clevel_new;
      g6_plevel        <= g5_plevel_new;
      g6_now           <= g5_now;
      g6_committed_ok  <= (g5_clevel_new > 24'sd0) & (g5_plevel_new > 24'sd0);
      g6_peak_ok       <= g5_plevel_new > 24'sd0;
      g6_weight_field  <= g5_weight_field;
      g6_deficit       <= g5_deficit;
      g6_deficit_base  <= clip_deficit(g5_deficit_base);
      g6_deficit_next  <= clip_deficit(g5_deficit_next);
      g6_sit_out       <= g5_sit_out;
      g6_credit_zero   <= g5_credit_zero;
      g6_round         <= g5_round;
      g6_head          <= g5_head;
      g6_write_back    <= g5_write_back;
      g6_reg_word      <= g5_reg_word;
      g6_state_backlog <= g5_state_backlog;
      g6_state_credit  <= g5_state_credit;
      g6_state_next_round <= g5_state_next_round;
    end
  end

  // A quick event owns no entry and changes only the bitmap.
  assign g6_valid = g6_op_q.valid & ~g6_op_q.quick;
  assign g6_grant = g6_op_q.kind == OP_GRANT;
  assign g6_entry = g6_op_q.entry;
  assign g6_bank  = g6_op_q.subscriber[1:0];

  logic        g6_register;
  logic        g6_release;
  logic        g6_backlog;
  logic [13:0] g6_head_new;
  logic [3:0]  g6_weight_new;
  logic [2:0]  g6_rounds_since;
  logic [1:0]  g6_park;
  logic signed [13:0] g6_deficit_stored;
  logic        g6_credit;
  logic        g6_next_round;
  logic        g6_bucket_write;
  logic        g6_rate_write;
  logic        g6_weight_write;
  logic [63:0] g6_word64;
  logic [31:0] g6_word32;
  logic [31:0] g6_rdata;

  assign g6_register   = g6_op_q.kind == OP_REGISTER;
  assign g6_release    = !g6_grant || g6_grant_release;
  assign g6_backlog    = g6_pending.valid ? g6_pending.backlog : 1'b1;
  assign g6_head_new   = (g6_pending.valid && g6_pending.length_valid) ? g6_pending.length : g6_head;
  assign g6_weight_new = (g6_register && g6_op_q.write && g6_op_q.offset == WORD_WEIGHT)
                       ? cfg_wdata[3:0] : g6_weight_field;

  // The round starts of the class since the read, seen here in the cycle
  // that ends at the bitmap write. A subscriber that still owes k' starts
  // sits out the next one with neither bit set, or is parked: with park
  // count c it sits out the starts up to the c-th wrap of the class's round
  // count and the one after. Of the sit-outs that fit within k', the most
  // are taken, and the quanta of the rest stay owed in the deficit.
  logic [3:0] g6_rounds_left;
  logic [3:0] g6_to_wrap;
  logic [4:0] g6_first_park;
  logic [4:0] g6_second_park;
  logic [2:0] g6_owed_rounds;
  logic [7:0] g6_owed_kilobytes;

  // A subscriber alone in its class, with no other candidate and no other
  // grant in flight, takes credit at once: the starts that it would sit out
  // would find nobody else to serve.
  logic g6_alone;

  assign g6_alone          = class_alone[g6_op_q.subscriber[9:4]];
  assign g6_rounds_since   = class_round[g6_op_q.subscriber[9:4]] - g6_round;
  assign g6_rounds_left    = g6_sit_out - {1'b0, g6_rounds_since};
  assign g6_to_wrap        = 4'd8 - {1'b0, class_round[g6_op_q.subscriber[9:4]]};
  assign g6_first_park     = {1'b0, g6_to_wrap} + 5'd1;
  assign g6_second_park    = {1'b0, g6_to_wrap} + 5'd9;
  assign g6_owed_kilobytes = 8'(g6_owed_rounds) * (8'(g6_weight_field) + 8'd1);

  always_comb begin
    g6_credit      = 1'b1;
    g6_next_round  = 1'b1;
    g6_park        = 2'd0;
    g6_owed_rounds = 3'd0;
    if (!g6_grant || g6_credit_zero) begin
      g6_credit      = 1'b1;
    end else if (({1'b0, g6_rounds_since} > g6_sit_out) || (g6_alone && g6_rounds_left != 4'd0)) begin
      g6_credit      = 1'b1;
    end else if (g6_rounds_left == 4'd0) begin
      g6_credit      = 1'b0;
    end else begin
      g6_credit      = 1'b0;
      g6_next_round  = 1'b0;
      if ({1'b0, g6_rounds_left} >= g6_second_park) begin
        g6_park        = 2'd2;
        g6_owed_rounds = 3'({1'b0, g6_rounds_left} - g6_second_park);
      end else if ({1'b0, g6_rounds_left} >= g6_first_park) begin
        g6_park        = 2'd1;
        g6_owed_rounds = 3'({1'b0, g6_rounds_left} - g6_first_park);
      end else begin
        g6_owed_rounds = 3'(g6_rounds_left - 4'd1);
      end
    end
  end

  always_comb begin
    if (!g6_grant || g6_credit_zero) begin
      g6_deficit_stored = g6_deficit;
    end else if (g6_credit) begin
      g6_deficit_stored = g6_deficit_next;
    end else begin
      g6_deficit_stored = clip_deficit(16'(g6_deficit_base) - $signed({g6_owed_kilobytes, 8'd0}));
    end
  end

  always_comb begin
    bitmap_write                = '0;
    bitmap_write.valid          = g6_op_q.valid;
    bitmap_write.subscriber     = g6_op_q.subscriber;
    bitmap_write.write_backlog  = g6_pending.valid;
    bitmap_write.backlog        = g6_pending.backlog;
    bitmap_write.write_eligible = g6_release;
    bitmap_write.idle_kept      = ~g6_rate_write;
    bitmap_write.committed_ok   = g6_committed_ok;
    bitmap_write.peak_ok        = g6_peak_ok;
    bitmap_write.write_credit   = g6_grant;
    bitmap_write.credit         = g6_credit;
    bitmap_write.next_round     = g6_next_round;
    bitmap_write.park           = g6_park;
    if (g6_op_q.quick) begin
      bitmap_write.write_backlog  = 1'b1;
      bitmap_write.backlog        = 1'b1;
      bitmap_write.write_eligible = 1'b0;
      bitmap_write.write_credit   = 1'b0;
    end
  end

  // A grant in G4 is expected back as the candidate that its pick found; an
  // excess pick counts as peak-eligible only. A grant that owes two quanta
  // or more may come back parked, unless it is alone in its class, and one
  // that G6 parks does, so neither is expected: a class of parked candidates
  // is left to its jump.
  logic signed [15:0] g4_two_quanta_left;

  assign g4_two_quanta_left = 16'(g4_deficit_new) + $signed({2'd0, g4_quantum, 1'b0});

  always_comb begin
    expect_g4           = '0;
    expect_g4.valid     = g4_op_q.valid & (g4_op_q.kind == OP_GRANT)
                        & ((g4_two_quanta_left > 16'sd0) | class_alone_g4[g4_op_q.subscriber[9:4]]);
    expect_g4.class_id  = g4_op_q.subscriber[9:4];
    expect_g4.committed = g4_op_q.committed;
    expect_g4.peak      = 1'b1;

    expect_g6           = '0;
    expect_g6.valid     = g6_op_q.valid & g6_grant & g6_release & (g6_park == 2'd0);
    expect_g6.class_id  = g6_op_q.subscriber[9:4];
    expect_g6.committed = g6_committed_ok & g6_backlog;
    expect_g6.peak      = g6_peak_ok & g6_backlog;
  end

  assign g6_bucket_write = !g6_register && !g6_op_q.quick && g6_write_back;
  assign g6_rate_write   = g6_register && g6_op_q.write
                         && (g6_op_q.offset == WORD_RATES || g6_op_q.offset == WORD_BURSTS);
  assign g6_weight_write = !g6_op_q.quick
                         && ((g6_op_q.kind == OP_GRANT) || (g6_op_q.kind == OP_EVENT) || g6_pending.valid
                             || g6_op_q.parked || (g6_register && g6_op_q.write && g6_op_q.offset == WORD_WEIGHT));

  // The rate word of a register write takes the written half from the
  // register port and the other half as read.
  always_comb begin
    if (g6_rate_write) begin
      if (g6_op_q.offset == WORD_RATES) g6_word64 = {cfg_wdata[15:0], cfg_wdata[31:16], g6_reg_word};
      else                              g6_word64 = {g6_reg_word, cfg_wdata[15:0], cfg_wdata[31:16]};
    end else begin
      g6_word64 = {g6_clevel, g6_plevel, g6_now};
    end
  end

  assign g6_word32 = {g6_head_new, g6_deficit_stored, g6_weight_new};

  always_comb begin
    if (g6_op_q.write) begin
      g6_rdata = 32'd0;
    end else if (g6_op_q.offset == WORD_STATE) begin
      g6_rdata = {27'd0, g6_state_next_round, g6_state_credit,
                  g6_pending.valid ? g6_pending.backlog : g6_state_backlog, g6_peak_ok, g6_committed_ok};
    end else begin
      g6_rdata = g6_reg_word;
    end
  end

  // --------------------------------------------------------------------------
  // G7: write to the macros, register answer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g7_valid        <= 1'b0;
      g7_background   <= 1'b0;
      g7_entry        <= 3'd0;
      g7_subscriber   <= 10'd0;
      g7_bucket_write <= 1'b0;
      g7_rate_write   <= 1'b0;
      g7_weight_write <= 1'b0;
      g7_word64       <= 64'd0;
      g7_word32       <= 32'd0;
      reg_done        <= 1'b0;
      reg_rdata       <= 32'd0;
    end else begin
      g7_valid        <= g6_op_q.valid;
      g7_background   <= g6_op_q.valid & (g6_op_q.kind != OP_GRANT) & ~g6_op_q.quick;
      g7_entry        <= g6_op_q.entry;
      g7_subscriber   <= g6_op_q.subscriber;
      g7_bucket_write <= g6_op_q.valid & g6_bucket_write;
      g7_rate_write   <= g6_op_q.valid & g6_rate_write;
      g7_weight_write <= g6_op_q.valid & g6_weight_write;
      g7_word64       <= g6_word64;
      g7_word32       <= g6_word32;
      reg_done        <= g6_op_q.valid & g6_register;
      reg_rdata       <= g6_register ? g6_rdata : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign wake = g0_op.valid | g1_op.valid | g2_op.valid | g3_op.valid | g4_op_q.valid
              | g5_op_q.valid | g6_op_q.valid | g7_valid;

endmodule
