// ----------------------------------------------------------------------------
// hqs_parent_pipe.sv : class and port shaper pipeline
// ----------------------------------------------------------------------------

module hqs_parent_pipe (
  input  logic              clk,
  input  logic              port_clk,
  input  logic              reset_n,
  input  logic [15:0]       tick,
  input  logic              grant_valid_g0,
  input  logic              grant_committed_g0,
  input  logic [5:0]        grant_class_g0,
  input  logic [13:0]       grant_length_g2,
  input  logic [63:0]       class_backlog,
  output logic [63:0]       class_committed_ok,
  output logic [63:0]       class_peak_ok,
  output logic [7:0]        port_committed_ok,
  output logic [7:0]        port_peak_ok,
  output logic [63:0]       class_peak_up,
  output logic [7:0]        port_peak_up,
  output logic [63:0][3:0]  class_weight,
  output logic [7:0][3:0]   port_weight,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,
  output logic              level_read_enable,
  output logic [5:0]        level_read_address,
  input  logic [63:0]       level_read_data,
  output logic              level_write_enable,
  output logic [5:0]        level_write_address,
  output logic [63:0]       level_write_data,
  output logic              rate_read_enable,
  output logic [5:0]        rate_read_address,
  input  logic [63:0]       rate_read_data,
  output logic              rate_write_enable,
  output logic [5:0]        rate_write_address,
  output logic [63:0]       rate_write_data,
  output logic              init_done,
  output logic              wake
);

  // Buckets 0 and 1 are the class committed and peak buckets, 2 and 3 the
  // port committed and peak buckets.
  localparam int BUCKETS    = 4;
  localparam int LAST_INDEX = 71;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_SLOT,
    CFG_READ,
    CFG_CAPTURE
  } cfg_state_t;

  // ==========================================================================
  // Port shaper state
  // ==========================================================================

  logic [7:0][15:0] port_committed_rate;
  logic [7:0][15:0] port_peak_rate;
  logic [7:0][15:0] port_committed_burst;
  logic [7:0][15:0] port_peak_burst;
  logic [7:0][23:0] port_committed_level;
  logic [7:0][23:0] port_peak_level;
  logic [7:0][15:0] port_stamp;

  // ==========================================================================
  // Initialization walk
  // ==========================================================================

  logic [5:0] init_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 6'd1;
      init_done <= &init_row;
    end
  end

  // ==========================================================================
  // Register access decode
  // ==========================================================================

  cfg_state_t  cfg_state;
  logic        cfg_mine;
  logic        cfg_is_port;
  logic [2:0]  cfg_offset;
  logic [5:0]  cfg_class;
  logic [2:0]  cfg_port;
  logic        cfg_rate_word;
  logic        cfg_level_word;
  logic        cfg_needs_file;
  logic        cfg_start;
  logic        cfg_flop_write;
  logic [31:0] cfg_flop_rdata;
  logic [31:0] cfg_file_rdata;
  logic [63:0] rate_merge;

  assign cfg_mine       = cfg_valid & ((cfg_addr[15:6] == 10'h004) | (cfg_addr[15:9] == 7'h01));
  assign cfg_is_port    = ~cfg_addr[9];
  assign cfg_offset     = cfg_addr[2:0];
  assign cfg_class      = cfg_addr[8:3];
  assign cfg_port       = cfg_addr[5:3];
  assign cfg_rate_word  = ~cfg_is_port & (cfg_offset[2:1] == 2'b00);
  assign cfg_level_word = ~cfg_is_port & ~cfg_write & cfg_offset[2] & (cfg_offset[1:0] != 2'b11);
  assign cfg_needs_file = cfg_rate_word | cfg_level_word;

  // cfg_valid stays high in the cycle of cfg_done, so that cycle starts nothing
  assign cfg_start      = cfg_mine & ~cfg_done & (cfg_state == CFG_IDLE);
  assign cfg_flop_write = cfg_start & ~cfg_needs_file & cfg_write;

  // Words held in flip-flops
  always_comb begin
    cfg_flop_rdata = '0;
    if (cfg_is_port) begin
      case (cfg_offset)
        3'd0:    cfg_flop_rdata = {port_peak_rate[cfg_port], port_committed_rate[cfg_port]};
        3'd1:    cfg_flop_rdata = {port_peak_burst[cfg_port], port_committed_burst[cfg_port]};
        3'd2:    cfg_flop_rdata = {28'd0, port_weight[cfg_port]};
        3'd3:    cfg_flop_rdata = {30'd0, port_peak_ok[cfg_port], port_committed_ok[cfg_port]};
        3'd4:    cfg_flop_rdata = {{8{port_committed_level[cfg_port][23]}}, port_committed_level[cfg_port]};
        3'd5:    cfg_flop_rdata = {{8{port_peak_level[cfg_port][23]}}, port_peak_level[cfg_port]};
        3'd6:    cfg_flop_rdata = {16'd0, port_stamp[cfg_port]};
        default: cfg_flop_rdata = '0;
      endcase
    end else begin
      case (cfg_offset)
        3'd2:    cfg_flop_rdata = {28'd0, class_weight[cfg_class]};
        3'd3:    cfg_flop_rdata = {30'd0, class_peak_ok[cfg_class], class_committed_ok[cfg_class]};
        default: cfg_flop_rdata = '0;
      endcase
    end
  end

  // Words held in the register files, converted to the register layout
  always_comb begin
    case (cfg_offset)
      3'd0:    cfg_file_rdata = {rate_read_data[47:32], rate_read_data[63:48]};
      3'd1:    cfg_file_rdata = {rate_read_data[15:0], rate_read_data[31:16]};
      3'd4:    cfg_file_rdata = {{8{level_read_data[63]}}, level_read_data[63:40]};
      3'd5:    cfg_file_rdata = {{8{level_read_data[39]}}, level_read_data[39:16]};
      default: cfg_file_rdata = {16'd0, level_read_data[15:0]};
    endcase
  end

  // Rate word merge for a write of RATES or BURSTS, written back at the end
  // of CFG_CAPTURE
  always_comb begin
    if (cfg_offset[0]) begin
      rate_merge = {rate_read_data[63:32], cfg_wdata[15:0], cfg_wdata[31:16]};
    end else begin
      rate_merge = {cfg_wdata[15:0], cfg_wdata[31:16], rate_read_data[31:0]};
    end
  end

  // ==========================================================================
  // Register access sequence
  // ==========================================================================

  // A file access first holds back the background operations for one cycle
  // without a grant (CFG_SLOT), so that the G1 read slot of the next cycle is
  // free for it (CFG_READ).
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_state <= CFG_IDLE;
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_start) begin
            if (cfg_needs_file) begin
              cfg_state <= CFG_SLOT;
            end else begin
              cfg_rdata <= cfg_flop_rdata;
              cfg_done  <= 1'b1;
            end
          end
        end
        CFG_SLOT: begin
          if (!grant_valid_g0) begin
            cfg_state <= CFG_READ;
          end
        end
        CFG_READ: begin
          cfg_state <= CFG_CAPTURE;
        end
        default: begin
          cfg_rdata <= cfg_file_rdata;
          cfg_done  <= 1'b1;
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Class weights
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      class_weight <= '0;
    end else if (cfg_flop_write & ~cfg_is_port & (cfg_offset == 3'd2)) begin
      class_weight[cfg_class] <= cfg_wdata[3:0];
    end
  end

  // ==========================================================================
  // Background operations
  // ==========================================================================

  // The slow walk visits one shaper every 16 ticks (128 cycles). The tick
  // counter keeps running while this clock is gated, so the walk is timed
  // from it rather than from a local counter.
  logic [11:0] walk_stamp;
  logic [6:0]  walk_index;
  logic        walk_due;

  // Refresh scan over the 72 shapers, one examined per cycle
  logic [7:0]  port_backlog;
  logic [63:0] class_candidate;
  logic [7:0]  port_candidate;
  logic        scan_candidate;
  logic        any_candidate;
  logic [6:0]  scan_index;
  logic        held_valid;
  logic [6:0]  held_index;

  logic        free_slot;
  logic        walk_issue;
  logic        refresh_issue;
  logic        background_issue;
  logic [6:0]  background_index;

  for (genvar p = 0; p < 8; p++) begin : g_port_backlog
    assign port_backlog[p] = |class_backlog[8*p +: 8];
  end

  assign class_candidate = class_backlog & ~class_committed_ok;
  assign port_candidate  = port_backlog & ~port_committed_ok;
  assign any_candidate   = (|class_candidate) | (|port_candidate);
  assign scan_candidate  = scan_index[6] ? port_candidate[scan_index[2:0]] : class_candidate[scan_index[5:0]];

  assign walk_due         = tick[15:4] != walk_stamp;
  // No background operation can be due during the walk: the tick stays
  // below 16 and no subscriber has backlog yet.
  assign free_slot        = ~grant_valid_g0 & (cfg_state != CFG_SLOT);
  assign walk_issue       = free_slot & walk_due;
  assign refresh_issue    = free_slot & ~walk_due & held_valid;
  assign background_issue = walk_issue | refresh_issue;
  assign background_index = walk_due ? walk_index : held_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_stamp <= '0;
      walk_index <= '0;
    end else if (walk_issue) begin
      walk_stamp <= tick[15:4];
      walk_index <= (walk_index == 7'(LAST_INDEX)) ? 7'd0 : walk_index + 7'd1;
    end
  end

  // A found candidate waits here for a free cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_index <= '0;
      held_valid <= 1'b0;
      held_index <= '0;
    end else if (!held_valid | refresh_issue) begin
      held_valid <= scan_candidate;
      held_index <= scan_index;
      scan_index <= (scan_index == 7'(LAST_INDEX)) ? 7'd0 : scan_index + 7'd1;
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // Operation tags, one set per stage
  logic       g1_class_valid, g2_class_valid, g3_class_valid, g4_class_valid;
  logic       g5_class_valid, g6_class_valid, g7_class_valid;
  logic       g1_port_valid, g2_port_valid, g3_port_valid, g4_port_valid;
  logic       g5_port_valid, g6_port_valid, g7_port_valid;
  logic [5:0] g1_class, g2_class, g3_class, g4_class, g5_class, g6_class, g7_class;
  logic [2:0] g1_port, g2_port, g3_port, g4_port, g5_port, g6_port, g7_port;
  logic       g1_grant, g2_grant, g3_grant, g4_grant, g5_grant;
  logic       g1_committed, g2_committed, g3_committed, g4_committed;

  // Sampled tick of each operation, written as its timestamp
  logic [15:0] g3_now, g4_now, g5_now, g6_now, g7_now, history1_now;

  // Older operations on the same shaper, by distance
  logic [6:1] g2_class_match;
  logic [5:1] g2_port_match;

  // Youngest older operation on the same shaper that writes back, one-hot
  logic [6:1] g2_class_distance, g3_class_distance, g4_class_distance;
  logic [5:1] g2_port_distance;
  logic [3:1] g3_port_distance, g4_port_distance;
  logic       g5_class_previous, g5_port_previous;

  // Elapsed time of at least 2^14 ticks
  logic       g4_class_long, g5_class_long;
  logic       g4_port_long, g5_port_long;

  // Write-back decided in G5
  logic       class_write, port_write;
  logic       g6_class_write, g7_class_write, history1_class_write;
  logic       g6_port_write, g7_port_write;

  // Class levels that left G7 in the last three cycles, history1 the latest
  logic [1:0][23:0] history1_level, history2_level, history3_level;

  // Bucket data
  logic [14:0]              g3_class_elapsed, g3_port_elapsed;
  logic [13:0]              g3_length, g4_length;
  logic [BUCKETS-1:0][15:0] g3_rate;
  logic [1:0][15:0]         g3_burst, g4_burst;
  logic [1:0][23:0]         g3_level, g4_level;
  logic [BUCKETS-1:0][14:0] g4_product_low;
  logic [BUCKETS-1:0][22:0] g4_product_high;
  logic [BUCKETS-1:0][24:0] g5_refill_less_debit;
  logic [BUCKETS-1:0][24:0] g5_cap_less_refill;
  logic [BUCKETS-1:0][23:0] g5_cap_less_debit;
  logic [BUCKETS-1:0]       g5_cap_positive;
  logic [BUCKETS-1:0][23:0] g5_level, g6_level, g7_level;
  logic [BUCKETS-1:0]       g6_conform;
  logic [1:0]               g6_up;

  // ==========================================================================
  // G0 : operation select
  // ==========================================================================

  logic       g0_class_valid;
  logic       g0_port_valid;
  logic [5:0] g0_class;
  logic [2:0] g0_port;

  assign g0_class_valid = grant_valid_g0 | (background_issue & ~background_index[6]);
  assign g0_port_valid  = grant_valid_g0 | (background_issue & background_index[6]);
  assign g0_class       = grant_valid_g0 ? grant_class_g0 : background_index[5:0];
  assign g0_port        = grant_valid_g0 ? grant_class_g0[5:3] : background_index[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g1_class_valid <= 1'b0;
      g1_port_valid  <= 1'b0;
      g1_class       <= '0;
      g1_port        <= '0;
      g1_grant       <= 1'b0;
      g1_committed   <= 1'b0;
    end else begin
      g1_class_valid <= g0_class_valid;
      g1_port_valid  <= g0_port_valid;
      g1_class       <= g0_class;
      g1_port        <= g0_port;
      g1_grant       <= grant_valid_g0;
      g1_committed   <= grant_valid_g0 & grant_committed_g0;
    end
  end

  // ==========================================================================
  // G1 : register file read, older operations on the same shaper
  // ==========================================================================

  logic [6:1] class_match;
  logic [5:1] port_match;

  // Both files capture the address at the end of G1
  assign level_read_enable  = g1_class_valid | ((cfg_state == CFG_READ) & cfg_level_word);
  assign rate_read_enable   = g1_class_valid | ((cfg_state == CFG_READ) & cfg_rate_word);
  assign level_read_address = (cfg_state == CFG_READ) ? cfg_class : g1_class;
  assign rate_read_address  = level_read_address;

  // The class file returns the word before the write of its read edge, so
  // the six operations ahead can be missing from it. The port timestamps are
  // sampled a cycle later and miss only the five ahead.
  assign class_match[1] = g2_class_valid & (g2_class == g1_class);
  assign class_match[2] = g3_class_valid & (g3_class == g1_class);
  assign class_match[3] = g4_class_valid & (g4_class == g1_class);
  assign class_match[4] = g5_class_valid & (g5_class == g1_class);
  assign class_match[5] = g6_class_valid & (g6_class == g1_class);
  assign class_match[6] = g7_class_valid & (g7_class == g1_class);

  assign port_match[1] = g2_port_valid & (g2_port == g1_port);
  assign port_match[2] = g3_port_valid & (g3_port == g1_port);
  assign port_match[3] = g4_port_valid & (g4_port == g1_port);
  assign port_match[4] = g5_port_valid & (g5_port == g1_port);
  assign port_match[5] = g6_port_valid & (g6_port == g1_port);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g2_class_valid    <= 1'b0;
      g2_port_valid     <= 1'b0;
      g2_class          <= '0;
      g2_port           <= '0;
      g2_grant          <= 1'b0;
      g2_committed      <= 1'b0;
      g2_class_match    <= '0;
      g2_port_match     <= '0;
    end else begin
      g2_class_valid    <= g1_class_valid;
      g2_port_valid     <= g1_port_valid;
      g2_class          <= g1_class;
      g2_port           <= g1_port;
      g2_grant          <= g1_grant;
      g2_committed      <= g1_committed;
      g2_class_match    <= class_match;
      g2_port_match     <= port_match;
    end
  end

  // ==========================================================================
  // G2 : source of the shaper state, timestamp forwarding, elapsed time
  // ==========================================================================

  logic [6:1]  class_writes;
  logic [5:1]  port_writes;
  logic [6:1]  class_source;
  logic [5:1]  port_source;
  logic [15:0] class_stamp;
  logic [15:0] port_stamp_forwarded;
  logic [15:0] class_age;
  logic [15:0] port_age;

  // An operation starts from the youngest older operation that writes back.
  // A refresh still in G3 or G4 has not decided yet, so it is passed over and
  // the younger operation starts from the state before it. Nothing is lost,
  // because a refresh has no debit, and whichever of the two writes last
  // leaves a level and timestamp that belong together.
  assign class_writes[1] = g3_grant;
  assign class_writes[2] = g4_grant;
  assign class_writes[3] = class_write;
  assign class_writes[4] = g6_class_write;
  assign class_writes[5] = g7_class_write;
  assign class_writes[6] = history1_class_write;

  assign port_writes[1] = g3_grant;
  assign port_writes[2] = g4_grant;
  assign port_writes[3] = port_write;
  assign port_writes[4] = g6_port_write;
  assign port_writes[5] = g7_port_write;

  assign class_source = g2_class_match & class_writes;
  assign port_source  = g2_port_match & port_writes;

  // Youngest source first
  always_comb begin
    g2_class_distance = '0;
    for (int k = 6; k >= 1; k--) begin
      if (class_source[k]) begin
        g2_class_distance    = '0;
        g2_class_distance[k] = 1'b1;
      end
    end
  end

  always_comb begin
    g2_port_distance = '0;
    for (int k = 5; k >= 1; k--) begin
      if (port_source[k]) begin
        g2_port_distance    = '0;
        g2_port_distance[k] = 1'b1;
      end
    end
  end

  always_comb begin
    if (g2_class_distance == '0) begin
      class_stamp = level_read_data[15:0];
    end else begin
      class_stamp = ({16{g2_class_distance[1]}} & g3_now)
                  | ({16{g2_class_distance[2]}} & g4_now)
                  | ({16{g2_class_distance[3]}} & g5_now)
                  | ({16{g2_class_distance[4]}} & g6_now)
                  | ({16{g2_class_distance[5]}} & g7_now)
                  | ({16{g2_class_distance[6]}} & history1_now);
    end
  end

  always_comb begin
    if (g2_port_distance == '0) begin
      port_stamp_forwarded = port_stamp[g2_port];
    end else begin
      port_stamp_forwarded = ({16{g2_port_distance[1]}} & g3_now)
                           | ({16{g2_port_distance[2]}} & g4_now)
                           | ({16{g2_port_distance[3]}} & g5_now)
                           | ({16{g2_port_distance[4]}} & g6_now)
                           | ({16{g2_port_distance[5]}} & g7_now);
    end
  end

  assign class_age = tick - class_stamp;
  assign port_age  = tick - port_stamp_forwarded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g3_class_valid    <= 1'b0;
      g3_port_valid     <= 1'b0;
      g3_class          <= '0;
      g3_port           <= '0;
      g3_grant          <= 1'b0;
      g3_committed      <= 1'b0;
      g3_class_distance <= '0;
      g3_port_distance  <= '0;
      g3_now            <= '0;
      g3_class_elapsed  <= '0;
      g3_port_elapsed   <= '0;
      g3_length         <= '0;
      g3_rate           <= '0;
      g3_burst          <= '0;
      g3_level          <= '0;
    end else begin
      g3_class_valid    <= g2_class_valid;
      g3_port_valid     <= g2_port_valid;
      g3_class          <= g2_class;
      g3_port           <= g2_port;
      g3_grant          <= g2_grant;
      g3_committed      <= g2_committed;
      g3_class_distance <= g2_class_distance;
      g3_port_distance  <= g2_port_distance[3:1];
      g3_now            <= tick;
      g3_class_elapsed  <= class_age[15] ? 15'h7fff : class_age[14:0];
      g3_port_elapsed   <= port_age[15] ? 15'h7fff : port_age[14:0];
      g3_length         <= grant_length_g2;
      g3_rate[0]        <= rate_read_data[63:48];
      g3_rate[1]        <= rate_read_data[47:32];
      g3_rate[2]        <= port_committed_rate[g2_port];
      g3_rate[3]        <= port_peak_rate[g2_port];
      g3_burst[0]       <= rate_read_data[31:16];
      g3_burst[1]       <= rate_read_data[15:0];
      g3_level[0]       <= level_read_data[63:40];
      g3_level[1]       <= level_read_data[39:16];
    end
  end

  // ==========================================================================
  // G3 : first multiplier stage
  // ==========================================================================

  // Each 15 x 16 product is split on the rate's bytes. Only bits 22:8 of the
  // low product reach the refill, which is the product shifted right by 8.
  logic [BUCKETS-1:0][22:0] product_low;
  logic [BUCKETS-1:0][22:0] product_high;

  for (genvar b = 0; b < BUCKETS; b++) begin : g_multiply
    logic [14:0] elapsed;

    assign elapsed         = (b < 2) ? g3_class_elapsed : g3_port_elapsed;
    assign product_low[b]  = elapsed * g3_rate[b][7:0];
    assign product_high[b] = elapsed * g3_rate[b][15:8];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g4_class_valid    <= 1'b0;
      g4_port_valid     <= 1'b0;
      g4_class          <= '0;
      g4_port           <= '0;
      g4_grant          <= 1'b0;
      g4_committed      <= 1'b0;
      g4_class_distance <= '0;
      g4_port_distance  <= '0;
      g4_class_long     <= 1'b0;
      g4_port_long      <= 1'b0;
      g4_now            <= '0;
      g4_length         <= '0;
      g4_burst          <= '0;
      g4_level          <= '0;
      g4_product_low    <= '0;
      g4_product_high   <= '0;
    end else begin
      g4_class_valid    <= g3_class_valid;
      g4_port_valid     <= g3_port_valid;
      g4_class          <= g3_class;
      g4_port           <= g3_port;
      g4_grant          <= g3_grant;
      g4_committed      <= g3_committed;
      g4_class_distance <= g3_class_distance;
      g4_port_distance  <= g3_port_distance;
      g4_class_long     <= g3_class_elapsed[14];
      g4_port_long      <= g3_port_elapsed[14];
      g4_now            <= g3_now;
      g4_length         <= g3_length;
      g4_burst          <= g3_burst;
      g4_level          <= g3_level;
      for (int b = 0; b < BUCKETS; b++) begin
        g4_product_low[b]  <= product_low[b][22:8];
        g4_product_high[b] <= product_high[b];
      end
    end
  end

  // ==========================================================================
  // G4 : second multiplier stage, level forwarding from older operations
  // ==========================================================================

  // The refill less the debit, and the room between refill and cap, are
  // formed here so that G5 holds one adder and one compare behind the
  // forwarded level.
  logic [BUCKETS-1:0][15:0] burst;
  logic [BUCKETS-1:0][24:0] refill_less_debit;
  logic [BUCKETS-1:0][24:0] cap_less_refill;
  logic [BUCKETS-1:0][23:0] cap_less_debit;
  logic [BUCKETS-1:0]       cap_positive;
  logic [BUCKETS-1:0][23:0] older_level;

  // Port bursts are read from their flip-flops here
  assign burst[0] = g4_burst[0];
  assign burst[1] = g4_burst[1];
  assign burst[2] = port_committed_burst[g4_port];
  assign burst[3] = port_peak_burst[g4_port];

  for (genvar b = 0; b < BUCKETS; b++) begin : g_refill
    logic        debit_enable;
    logic [13:0] debit;
    logic [21:0] cap;

    // Committed buckets take only committed grants
    assign debit_enable         = (b % 2 == 0) ? g4_committed : g4_grant;
    assign debit                = debit_enable ? g4_length : 14'd0;
    assign cap                  = {burst[b], 6'd0};
    assign refill_less_debit[b] = {10'd0, g4_product_low[b]} + {2'd0, g4_product_high[b]} - {11'd0, debit};
    assign cap_less_refill[b]   = {3'd0, cap} - {10'd0, g4_product_low[b]} - {2'd0, g4_product_high[b]};
    assign cap_less_debit[b]    = {2'd0, cap} - {10'd0, debit};
    assign cap_positive[b]      = cap > {8'd0, debit};
  end

  // An operation one ahead is forwarded in G5 instead
  for (genvar b = 0; b < 2; b++) begin : g_class_forward
    always_comb begin
      if (g4_class_distance[6:2] == '0) begin
        older_level[b] = g4_level[b];
      end else begin
        older_level[b] = ({24{g4_class_distance[2]}} & g6_level[b])
                       | ({24{g4_class_distance[3]}} & g7_level[b])
                       | ({24{g4_class_distance[4]}} & history1_level[b])
                       | ({24{g4_class_distance[5]}} & history2_level[b])
                       | ({24{g4_class_distance[6]}} & history3_level[b]);
      end
    end
  end

  // Port levels are sampled here, after the writes of all but the three
  // operations ahead
  assign older_level[2] = g4_port_distance[2] ? g6_level[2]
                        : g4_port_distance[3] ? g7_level[2]
                        : port_committed_level[g4_port];
  assign older_level[3] = g4_port_distance[2] ? g6_level[3]
                        : g4_port_distance[3] ? g7_level[3]
                        : port_peak_level[g4_port];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g5_class_valid       <= 1'b0;
      g5_port_valid        <= 1'b0;
      g5_class             <= '0;
      g5_port              <= '0;
      g5_grant             <= 1'b0;
      g5_class_previous    <= 1'b0;
      g5_port_previous     <= 1'b0;
      g5_class_long        <= 1'b0;
      g5_port_long         <= 1'b0;
      g5_now               <= '0;
      g5_level             <= '0;
      g5_refill_less_debit <= '0;
      g5_cap_less_refill   <= '0;
      g5_cap_less_debit    <= '0;
      g5_cap_positive      <= '0;
    end else begin
      g5_class_valid       <= g4_class_valid;
      g5_port_valid        <= g4_port_valid;
      g5_class             <= g4_class;
      g5_port              <= g4_port;
      g5_grant             <= g4_grant;
      g5_class_previous    <= g4_class_distance[1];
      g5_port_previous     <= g4_port_distance[1];
      g5_class_long        <= g4_class_long;
      g5_port_long         <= g4_port_long;
      g5_now               <= g4_now;
      g5_level             <= older_level;
      g5_refill_less_debit <= refill_less_debit;
      g5_cap_less_refill   <= cap_less_refill;
      g5_cap_less_debit    <= cap_less_debit;
      g5_cap_positive      <= cap_positive;
    end
  end

  // ==========================================================================
  // G5 : add, cap, debit and compare
  // ==========================================================================

  logic [BUCKETS-1:0][23:0] new_level;
  logic [BUCKETS-1:0]       conform;
  logic [1:0]               up;

  for (genvar b = 0; b < BUCKETS; b++) begin : g_update
    logic        previous;
    logic [23:0] level;
    logic [24:0] sum;
    logic        at_cap;
    logic        underflow;

    // The level of the operation one ahead comes straight from its G6 register
    assign previous  = (b < 2) ? g5_class_previous : g5_port_previous;
    assign level     = previous ? g6_level[b] : g5_level[b];
    assign sum       = {level[23], level} + g5_refill_less_debit[b];
    assign at_cap    = $signed({level[23], level}) >= $signed(g5_cap_less_refill[b]);
    assign underflow = sum[24] & ~sum[23];

    always_comb begin
      if (at_cap) begin
        new_level[b] = g5_cap_less_debit[b];
        conform[b]   = g5_cap_positive[b];
      end else begin
        new_level[b] = underflow ? 24'h800000 : sum[23:0];
        conform[b]   = ~sum[24] & (sum[23:0] != '0);
      end
    end

    // At a grant, a peak bucket overflows when its refill reaches the cap
    // and exceeds the debit: the grants of its class or port spend less than
    // it gathers, and the rest of its refill is lost.
    if (b % 2 == 1) begin : g_up
      logic rising;
      assign rising    = ~g5_refill_less_debit[b][24] & (|g5_refill_less_debit[b][23:0]);
      assign up[b / 2] = g5_grant & rising & at_cap;
    end
  end

  // Write-back decision
  logic [BUCKETS-1:0] gain;

  // A grant always writes back. A refresh writes back when both buckets'
  // additions, (elapsed * rate) >> 8 before the cap, are at least 64 bytes,
  // or when its elapsed time is at least 2^14 ticks. Otherwise it sets only the
  // eligibility bits, so that the truncation of small additions cannot hold a
  // slow shaper below zero. Without a debit the refill less the debit is the
  // addition itself.
  for (genvar b = 0; b < BUCKETS; b++) begin : g_gain
    assign gain[b] = |g5_refill_less_debit[b][24:6];
  end

  assign class_write = g5_grant | g5_class_long | (gain[0] & gain[1]);
  assign port_write  = g5_grant | g5_port_long | (gain[2] & gain[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g6_class_valid <= 1'b0;
      g6_port_valid  <= 1'b0;
      g6_class_write <= 1'b0;
      g6_port_write  <= 1'b0;
      g6_class       <= '0;
      g6_port        <= '0;
      g6_now         <= '0;
      g6_level       <= '0;
      g6_conform     <= '0;
      g6_up          <= '0;
    end else begin
      g6_class_valid <= g5_class_valid;
      g6_port_valid  <= g5_port_valid;
      g6_class_write <= class_write;
      g6_port_write  <= port_write;
      g6_class       <= g5_class;
      g6_port        <= g5_port;
      g6_now         <= g5_now;
      g6_level       <= new_level;
      g6_conform     <= conform;
      g6_up          <= up;
    end
  end

  // ==========================================================================
  // G6 : eligibility, write data staged
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      class_committed_ok <= '0;
      class_peak_ok      <= '0;
      class_peak_up      <= '0;
    end else if (g6_class_valid) begin
      class_committed_ok[g6_class] <= g6_conform[0] & g6_conform[1];
      class_peak_ok[g6_class]      <= g6_conform[1];
      class_peak_up[g6_class]      <= g6_up[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g7_class_valid <= 1'b0;
      g7_port_valid  <= 1'b0;
      g7_class_write <= 1'b0;
      g7_port_write  <= 1'b0;
      g7_class       <= '0;
      g7_port        <= '0;
      g7_now         <= '0;
      g7_level       <= '0;
    end else begin
      g7_class_valid <= g6_class_valid;
      g7_port_valid  <= g6_port_valid;
      g7_class_write <= g6_class_write;
      g7_port_write  <= g6_port_write;
      g7_class       <= g6_class;
      g7_port        <= g6_port;
      g7_now         <= g6_now;
      g7_level       <= g6_level;
    end
  end

  // ==========================================================================
  // G7 : write-back and history
  // ==========================================================================

  assign level_write_enable  = ~init_done | (g7_class_valid & g7_class_write);
  assign level_write_address = init_done ? g7_class : init_row;
  assign level_write_data    = {g7_level[0], g7_level[1], g7_now} & {64{init_done}};

  assign rate_write_enable   = ~init_done | ((cfg_state == CFG_CAPTURE) & cfg_write);
  assign rate_write_address  = init_done ? cfg_class : init_row;
  assign rate_write_data     = rate_merge & {64{init_done}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history1_now         <= '0;
      history1_class_write <= 1'b0;
      history1_level       <= '0;
      history2_level       <= '0;
      history3_level       <= '0;
    end else begin
      history1_now         <= g7_now;
      history1_class_write <= g7_class_write;
      history1_level       <= g7_level[1:0];
      history2_level       <= history1_level;
      history3_level       <= history2_level;
    end
  end

  // ==========================================================================
  // Port shapers
  // ==========================================================================

  logic port_rate_write;
  logic port_burst_write;
  logic port_weight_write;

  assign port_rate_write   = cfg_flop_write & cfg_is_port & (cfg_offset == 3'd0);
  assign port_burst_write  = cfg_flop_write & cfg_is_port & (cfg_offset == 3'd1);
  assign port_weight_write = cfg_flop_write & cfg_is_port & (cfg_offset == 3'd2);

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      port_committed_rate  <= '0;
      port_peak_rate       <= '0;
      port_committed_burst <= '0;
      port_peak_burst      <= '0;
      port_weight          <= '0;
    end else begin
      if (port_rate_write) begin
        port_committed_rate[cfg_port] <= cfg_wdata[15:0];
        port_peak_rate[cfg_port]      <= cfg_wdata[31:16];
      end
      if (port_burst_write) begin
        port_committed_burst[cfg_port] <= cfg_wdata[15:0];
        port_peak_burst[cfg_port]      <= cfg_wdata[31:16];
      end
      if (port_weight_write) begin
        port_weight[cfg_port] <= cfg_wdata[3:0];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      port_committed_ok <= '0;
      port_peak_ok      <= '0;
      port_peak_up      <= '0;
    end else if (g6_port_valid) begin
      port_committed_ok[g6_port] <= g6_conform[2] & g6_conform[3];
      port_peak_ok[g6_port]      <= g6_conform[3];
      port_peak_up[g6_port]      <= g6_up[1];
    end
  end

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      port_committed_level <= '0;
      port_peak_level      <= '0;
      port_stamp           <= '0;
    end else if (g7_port_valid & g7_port_write) begin
      port_committed_level[g7_port] <= g7_level[2];
      port_peak_level[g7_port]      <= g7_level[3];
      port_stamp[g7_port]           <= g7_now;
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  logic pipeline_busy;

  assign pipeline_busy = g1_class_valid | g1_port_valid
                       | g2_class_valid | g2_port_valid
                       | g3_class_valid | g3_port_valid
                       | g4_class_valid | g4_port_valid
                       | g5_class_valid | g5_port_valid
                       | g6_class_valid | g6_port_valid;

  assign wake = ~init_done | grant_valid_g0 | held_valid | walk_due | any_candidate
              | cfg_mine | pipeline_busy;

endmodule
