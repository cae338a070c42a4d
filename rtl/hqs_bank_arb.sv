// ----------------------------------------------------------------------------
// hqs_bank_arb.sv : bank slots, in-flight list, sweeper and walk
// ----------------------------------------------------------------------------

module hqs_bank_arb
  import hqs_pkg::*;
#(
  parameter int SUBSCRIBERS_PER_CLASS = 16
) (
  input  logic                 clk,
  input  logic                 pipe_clk,
  input  logic                 reset_n,
  input  logic                 grant_edge,
  input  logic                 pick_clock_on,
  input  logic                 pipe_clock_on,
  input  logic                 event_clock_on,

  // picks and grants
  input  logic                 pick_valid,
  input  logic [9:0]           pick_subscriber,
  input  op_t                  grant_op,
  input  logic                 taken,
  input  logic [2:0]           taken_entry,
  input  logic                 class_stage_valid,
  output logic                 free_two,
  output logic                 free_three,
  output logic [2:0]           alloc_entry,

  // events
  input  logic                 event_valid,
  input  logic [9:0]           event_subscriber,
  input  logic [13:0]          event_length,
  input  logic                 event_backlog,
  input  logic                 event_queued,
  output logic                 event_in_list,
  input  logic                 head_valid,
  input  logic [9:0]           head_subscriber,
  input  logic                 head_backlog,
  input  logic [13:0]          head_length,
  input  logic                 head_eligible,
  output logic                 head_pop,

  // register port
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  output logic                 cfg_done,
  output logic [31:0]          cfg_rdata,

  // subscriber pipeline
  output op_t                  g0_op,
  output logic                 g1_parked,
  output logic [13:0]          g1_parked_length,
  input  logic                 state_read,
  input  logic [5:0]           state_class,
  input  logic                 g6_valid,
  input  logic                 g6_grant,
  input  logic [2:0]           g6_entry,
  input  logic [1:0]           g6_bank,
  output pending_t             g6_pending,
  output logic                 g6_grant_release,
  input  logic                 g7_valid,
  input  logic                 g7_background,
  input  logic [2:0]           g7_entry,
  input  logic [9:0]           g7_subscriber,
  input  logic                 g7_bucket_write,
  input  logic                 g7_rate_write,
  input  logic                 g7_weight_write,
  input  logic [63:0]          g7_word64,
  input  logic [31:0]          g7_word32,
  input  logic                 reg_done,
  input  logic [31:0]          reg_rdata,

  // selection
  input  logic [3:0]           class_outside,
  output logic [3:0]           bank_mask,
  output logic [3:0]           held_valid,
  output logic [3:0][7:0]      held_row,
  output logic [8:0]           block_valid,
  output logic [8:0][9:0]      block_subscriber,
  output logic [7:0]           busy_valid,
  output logic [7:0][9:0]      busy_subscriber,
  output logic                 start_valid,
  output logic [5:0]           start_class,
  output logic                 aux_valid,
  output logic [5:0]           aux_class,
  input  logic [15:0]          aux_backlog,
  input  logic [15:0]          aux_committed,
  input  logic [15:0]          aux_busy,
  input  logic [63:0]          class_backlog,
  output logic                 sweeper_view,
  output logic [9:0]           sweeper_subscriber,
  output logic                 sweeper_start,
  input  logic                 sweeper_conflict,

  // memories
  output logic [3:0]           bucket_enable,
  output logic [3:0]           bucket_write,
  output logic [3:0]           rate_enable,
  output logic [3:0]           rate_write,
  output logic [3:0]           weight_enable,
  output logic [3:0]           weight_write,
  output logic [3:0][7:0]      memory_address,
  output logic [3:0][63:0]     bucket_write_data,
  output logic [3:0][63:0]     rate_write_data,
  output logic [3:0][31:0]     weight_write_data,

  output logic                 init_done,
  output logic                 wake
);

  // --------------------------------------------------------------------------
  // In-flight list
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][9:0]      entry_subscriber;
  logic [ENTRIES-1:0]           entry_grant;
  logic [ENTRIES-1:0]           entry_taken;
  logic [ENTRIES-1:0]           entry_answered;
  logic [ENTRIES-1:0]           entry_running;
  pending_t [ENTRIES-1:0]       entry_pending;

  function automatic logic [ENTRIES-1:0] match_list(logic [9:0] subscriber,
                                                    logic [ENTRIES-1:0] valid,
                                                    logic [ENTRIES-1:0][9:0] list);
    logic [ENTRIES-1:0] hit;
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = valid[i] & (list[i] == subscriber);
    end
    return hit;
  endfunction

  function automatic logic [2:0] first_entry(logic [ENTRIES-1:0] request);
    logic [2:0] index;
    index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (request[i]) index = 3'(i);
    end
    return index;
  endfunction

  logic [3:0] free_count;

  always_comb begin
    free_count = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + 4'(!entry_valid[i]);
    end
  end

  // A request that has waited for an entry holds off the next pick start.
  logic entry_hold;

  assign free_two    = (free_count >= 4'd2) & ~entry_hold;
  assign free_three  = (free_count >= 4'd3) & ~entry_hold;
  assign alloc_entry = first_entry(~entry_valid);

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] event_hit;
  logic               event_merge;
  logic [ENTRIES-1:0] event_answer;
  logic [ENTRIES-1:0] taken_now;

  assign event_hit     = match_list(event_subscriber, entry_valid, entry_subscriber);
  assign event_in_list = |event_hit;
  assign event_merge   = event_valid & ~event_queued & event_in_list;

  // The first event after a grant is taken is its answer, whichever path it
  // takes to the subscriber.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      taken_now[i]    = taken & (taken_entry == 3'(i));
      event_answer[i] = event_valid & event_hit[i] & entry_grant[i]
                      & (entry_taken[i] | taken_now[i]) & ~entry_answered[i];
    end
  end

  logic [ENTRIES-1:0] head_hit;
  logic               head_in_list;
  logic               head_merge;

  assign head_hit     = match_list(head_subscriber, entry_valid, entry_subscriber);
  assign head_in_list = |head_hit;
  assign head_merge   = head_valid & head_in_list & pipe_clock_on & event_clock_on;

  // --------------------------------------------------------------------------
  // Initialization walk
  // --------------------------------------------------------------------------

  logic       walking;
  logic [7:0] walk_row;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      walking  <= 1'b1;
      walk_row <= 8'd0;
    end else if (walking) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'hff) walking <= 1'b0;
    end
  end

  assign init_done = ~walking;

  // --------------------------------------------------------------------------
  // Register requests
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REG_IDLE    = 2'd0,
    REG_PENDING = 2'd1,
    REG_RUNNING = 2'd2,
    REG_CLOSING = 2'd3
  } reg_state_t;

  reg_state_t  reg_state;
  logic [9:0]  reg_subscriber;
  logic [2:0]  reg_offset;
  logic        reg_write;
  logic        reg_quick_done;

  logic        cfg_mine;
  logic        cfg_mapped;
  logic        cfg_needs_op;

  assign cfg_mine     = cfg_valid & (cfg_addr[15:13] == SUBSCRIBER_BLOCK);
  assign cfg_mapped   = int'(cfg_addr[6:3]) < SUBSCRIBERS_PER_CLASS;
  assign cfg_needs_op = cfg_mapped & (cfg_write ? (cfg_addr[2:0] <= WORD_WEIGHT)
                                                : (cfg_addr[2:0] != 3'd7));

  logic reg_start;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      reg_state      <= REG_IDLE;
      reg_subscriber <= 10'd0;
      reg_offset     <= 3'd0;
      reg_write      <= 1'b0;
      reg_quick_done <= 1'b0;
    end else begin
      reg_quick_done <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (cfg_mine && !walking) begin
            reg_subscriber <= cfg_addr[12:3];
            reg_offset     <= cfg_addr[2:0];
            reg_write      <= cfg_write;
            if (cfg_needs_op) begin
              reg_state <= REG_PENDING;
            end else begin
              reg_quick_done <= 1'b1;
              reg_state      <= REG_CLOSING;
            end
          end
        end
        REG_PENDING: if (reg_start) reg_state <= REG_RUNNING;
        REG_RUNNING: if (reg_done)  reg_state <= REG_CLOSING;
        REG_CLOSING: if (!cfg_valid) reg_state <= REG_IDLE;
        default:     reg_state <= REG_IDLE;
      endcase
    end
  end

  assign cfg_done  = reg_done | reg_quick_done;
  assign cfg_rdata = reg_quick_done ? 32'd0 : reg_rdata;

  // --------------------------------------------------------------------------
  // Sweeper
  // --------------------------------------------------------------------------

  // Slow walk: one subscriber every 128 cycles in index order, counted in the
  // ungated clock. A request still waiting at the next count is kept and goes
  // first at its bank's next free edge, and the next request follows as soon
  // as it starts, so that the walk keeps its pace.
  logic [6:0] sweep_count;
  logic [9:0] walk_index;
  logic [9:0] walk_subscriber;
  logic       walk_request;
  logic       walk_late;
  logic       walk_start;
  logic       walk_drop;
  logic       walk_due;
  logic       walk_waiting;
  logic       walk_shown;

  assign walk_due     = sweep_count == 7'(WALK_CYCLES - 1);
  assign walk_waiting = walk_request & ~walk_start & ~walk_drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_count     <= 7'd0;
      walk_index      <= 10'd0;
      walk_subscriber <= 10'd0;
      walk_request    <= 1'b0;
      walk_late       <= 1'b0;
    end else if (init_done) begin
      sweep_count <= sweep_count + 7'd1;
      if (walk_due && walk_waiting) begin
        walk_late <= 1'b1;
      end else if (walk_due || (walk_late && !walk_waiting)) begin
        walk_late       <= 1'b0;
        walk_index      <= walk_index + 10'd1;
        walk_subscriber <= walk_index;
        walk_request    <= int'(walk_index[3:0]) < SUBSCRIBERS_PER_CLASS;
      end else if (walk_start || walk_drop) begin
        walk_request <= 1'b0;
      end
    end
  end

  // Refresh of backlogged subscribers that are not committed-eligible: one
  // class is examined in each cycle between grant edges, through the group
  // read of the selection.
  logic [5:0]  sweep_class;
  logic [3:0]  sweep_offset;
  logic        sweep_request;
  logic [9:0]  sweep_subscriber;
  logic        sweep_start;
  logic        sweep_drop;
  logic        examine_q;
  logic        examine;
  logic [15:0] sweep_cand;
  logic [15:0] mapped;
  logic        sweeper_valid;
  logic        sweeper_read;
  logic        sweeper_read_q;
  logic [5:0]  sweeper_read_class_q;
  logic        sweeper_safe;

  always_comb begin
    for (int j = 0; j < 16; j++) mapped[j] = j < SUBSCRIBERS_PER_CLASS;
  end

  assign examine    = grant_edge & pick_clock_on & ~state_read & ~walk_request & ~sweep_request
                    & (|class_backlog) & init_done;
  assign aux_valid  = grant_edge & (state_read | examine | sweeper_read);
  assign aux_class  = state_read ? state_class
                    : sweeper_read ? sweeper_subscriber[9:4]
                    : sweep_class;
  assign sweep_cand = aux_backlog & ~aux_committed & ~aux_busy & mapped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      examine_q        <= 1'b0;
      sweep_class      <= 6'd0;
      sweep_offset     <= 4'd0;
      sweep_request    <= 1'b0;
      sweep_subscriber <= 10'd0;
    end else begin
      examine_q <= examine;
      if (examine_q) begin
        sweep_class <= sweep_class + 6'd1;
        if (sweep_class == 6'd63) sweep_offset <= sweep_offset + 4'd1;
        if (sweep_cand != 16'd0) begin
          sweep_request    <= 1'b1;
          sweep_subscriber <= {sweep_class, encode16(rotate_pick16(sweep_cand, sweep_offset))};
        end
      end else if (sweep_start || sweep_drop) begin
        sweep_request <= 1'b0;
      end
    end
  end

  // A walk or sweeper request that has waited 128 cycles is aged and goes
  // first at its bank's next free edge.
  logic [6:0] sweeper_wait;
  logic       sweeper_aged;
  logic       sweeper_restart;

  // A walk start that is not aged leaves a waiting refresh its age. With a
  // walk request at every slot the refresh would otherwise never age, and in
  // a bank that answers and register accesses keep busy it would never start.
  assign sweeper_restart = ~(walk_request | sweep_request) | sweep_start | sweep_drop
                         | ((walk_start | walk_drop) & (sweeper_aged | ~sweep_request));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeper_wait <= 7'd0;
      sweeper_aged <= 1'b0;
    end else if (sweeper_restart) begin
      sweeper_wait <= 7'd0;
      sweeper_aged <= 1'b0;
    end else if (sweeper_wait == 7'd127) begin
      sweeper_aged <= 1'b1;
    end else begin
      sweeper_wait <= sweeper_wait + 7'd1;
    end
  end

  // A status event that has waited 32 cycles at the head of the FIFO goes
  // ahead of answers, so that the events behind it, which may be for a free
  // bank, are not held for as long as a busy bank's answers last.
  logic [4:0] head_wait;
  logic       head_aged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_wait <= 5'd0;
      head_aged <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_wait <= 5'd0;
      head_aged <= 1'b0;
    end else if (head_wait == 5'd31) begin
      head_aged <= 1'b1;
    end else begin
      head_wait <= head_wait + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Parked head lengths
  // --------------------------------------------------------------------------

  // A quick status event parks its head length here instead of writing it.
  // The next operation on the subscriber takes it at G1 and writes it back
  // with the weight word, so a slot is never read by two operations.
  logic [PARKED_SLOTS-1:0]       parked_valid;
  logic [PARKED_SLOTS-1:0][9:0]  parked_subscriber;
  logic [PARKED_SLOTS-1:0][13:0] parked_length;
  logic [PARKED_SLOTS-1:0]       parked_head_hit;
  logic [PARKED_SLOTS-1:0]       parked_taken;
  logic [PARKED_SLOTS-1:0]       parked_fill;
  logic                          parked_room;
  logic                          taker_valid;
  logic [9:0]                    taker_subscriber;
  logic                          quick_start;

  // operation in G1
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      taker_valid      <= 1'b0;
      taker_subscriber <= 10'd0;
    end else begin
      taker_valid      <= g0_op.valid & ~g0_op.quick;
      taker_subscriber <= g0_op.subscriber;
    end
  end

  always_comb begin
    g1_parked_length = 14'd0;
    for (int i = 0; i < PARKED_SLOTS; i++) begin
      parked_head_hit[i] = parked_valid[i] & (parked_subscriber[i] == head_subscriber);
      parked_taken[i]    = parked_valid[i] & taker_valid & (parked_subscriber[i] == taker_subscriber);
      g1_parked_length   = g1_parked_length | ({14{parked_taken[i]}} & parked_length[i]);
    end
  end

  assign g1_parked   = |parked_taken;
  assign parked_room = (|parked_head_hit) | ~(&parked_valid);
  assign parked_fill = (|parked_head_hit) ? parked_head_hit
                                          : (~parked_valid & (parked_valid + PARKED_SLOTS'(1)));

  // The head's eligibility and slot are looked up a cycle ahead of the
  // decision, to keep the bitmap read off the decision's path. Between the
  // two cycles the bits of a subscriber outside the list do not change, and
  // no slot fills.
  logic                    checked_valid;
  logic [9:0]              checked_subscriber;
  logic                    checked_eligible;
  logic                    checked_room;
  logic [PARKED_SLOTS-1:0] checked_fill;
  logic                    head_checked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked_valid      <= 1'b0;
      checked_subscriber <= 10'd0;
      checked_eligible   <= 1'b0;
      checked_room       <= 1'b0;
      checked_fill       <= '0;
    end else begin
      checked_valid      <= head_valid;
      checked_subscriber <= head_subscriber;
      checked_eligible   <= head_eligible;
      checked_room       <= parked_room;
      checked_fill       <= parked_fill;
    end
  end

  assign head_checked = checked_valid & (checked_subscriber == head_subscriber);

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      parked_valid      <= '0;
      parked_subscriber <= '0;
      parked_length     <= '0;
    end else begin
      for (int i = 0; i < PARKED_SLOTS; i++) begin
        if (parked_taken[i]) parked_valid[i] <= 1'b0;
        if (quick_start && checked_fill[i]) begin
          parked_valid[i]      <= 1'b1;
          parked_subscriber[i] <= head_subscriber;
          parked_length[i]     <= head_length;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Background operation start
  // --------------------------------------------------------------------------

  // Decided in the cycle before an odd edge: the operation reads at the next
  // even edge, which the grant now in G6 must not be writing in its bank.
  logic [3:0]          bank_busy;
  logic [3:0]          bank_ok;
  logic                new_entry_ok;
  logic [ENTRIES-1:0]  answer_ready;
  logic [ENTRIES-1:0]  answer_go;
  logic                answer_start;
  logic [ENTRIES-1:0]  answer_first;
  logic [2:0]          answer_last;
  logic [ENTRIES-1:0]  answer_onehot;
  logic [2:0]          answer_entry;
  logic [ENTRIES-1:0]  reg_hit;
  logic                reg_in_list;
  logic                reg_busy;
  logic                reg_own_answer;
  logic                reg_yielded;
  logic                head_first;
  logic                head_go;
  logic                reg_go;
  logic                sweep_go;
  logic [ENTRIES-1:0]  sweeper_hit;
  logic                sweeper_in_list;
  logic                sweeper_busy;
  logic                sweeper_granted;
  logic                sweeper_first;
  logic                sweeper_now;
  logic                head_start;
  logic                event_start;
  logic                new_start;
  logic                reuse_entry;
  logic [2:0]          start_entry;
  op_t                 bg_g0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ok[b] = ~bank_busy[b]
                 & ~(g6_valid & g6_grant & (g6_bank == 2'(b)));
    end
  end

  // While a pick is on its way, two entries stay for it and the pick after,
  // so that background work does not stall the grant rate. Otherwise the last
  // entry is taken, which picks leave free.
  assign new_entry_ok = class_stage_valid ? free_three : (free_count != 4'd0);

  // An entry that has written back but waits for its grant's answer takes
  // further operations on its subscriber itself. An event that reaches it
  // after its G6 is applied by an operation of its own.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      answer_ready[i] = entry_valid[i] & ~entry_running[i] & entry_pending[i].valid;
      answer_go[i]    = answer_ready[i] & bank_ok[entry_subscriber[i][1:0]];
    end
  end

  assign reg_hit            = match_list(reg_subscriber, entry_valid, entry_subscriber);
  assign reg_in_list        = |reg_hit;
  assign reg_busy           = |(reg_hit & entry_running);
  assign reg_own_answer     = |(reg_hit & answer_ready) & ~reg_yielded;
  assign sweeper_valid      = walk_request | sweep_request;
  // An aged refresh goes ahead of a walk request that is not late, so that
  // a walk start cannot take the refresh's age.
  assign walk_shown         = walk_request & ~(sweep_request & sweeper_aged & ~walk_late);
  assign sweeper_subscriber = walk_shown ? walk_subscriber : sweep_subscriber;
  assign sweeper_hit        = match_list(sweeper_subscriber, entry_valid, entry_subscriber);
  assign sweeper_in_list    = |sweeper_hit;
  assign sweeper_busy       = |(sweeper_hit & entry_running);
  assign sweeper_granted    = |(sweeper_hit & entry_grant);

  // A subscriber with a grant in the list is refreshed by that grant, so a
  // sweeper request for it is dropped rather than held against the picks.
  assign walk_drop  = walk_shown & sweeper_granted;
  assign sweep_drop = ~walk_shown & sweep_request & sweeper_granted;

  // A waiting walk or sweeper request points the group read at its class at
  // each grant edge, for the check of the picks in progress in the decision
  // cycle after it. Without that read it starts only on a class with no
  // backlog.
  assign sweeper_read = grant_edge & pick_clock_on & ~state_read & sweeper_valid & init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeper_read_q       <= 1'b0;
      sweeper_read_class_q <= 6'd0;
    end else begin
      sweeper_read_q       <= sweeper_read;
      sweeper_read_class_q <= sweeper_subscriber[9:4];
    end
  end

  assign sweeper_view = sweeper_read_q & (sweeper_read_class_q == sweeper_subscriber[9:4]);
  assign sweeper_safe = sweeper_view ? ~sweeper_conflict : ~class_backlog[sweeper_subscriber[9:4]];

  logic active;
  logic reg_ready;
  logic head_ready;
  logic head_quick;
  logic sweep_ready;

  // A status event that sets the backlog of a subscriber outside the list,
  // whose buckets conformed at its last refresh, needs neither a bank nor an
  // entry. It sets the backlog bit at G6 and parks its head length.
  assign head_quick = head_valid & head_checked & ~head_in_list & event_clock_on & head_backlog
                    & checked_eligible & checked_room;

  // Starts move state in the gated and ungated clocks alike, so they happen
  // only at an edge that the list's clock gate passes.
  assign active      = ~grant_edge & ~walking & pipe_clock_on;
  assign reg_ready   = (reg_state == REG_PENDING) & ~reg_busy & ~reg_own_answer & (reg_in_list | new_entry_ok);
  assign head_ready  = head_valid & head_checked & ~head_in_list & new_entry_ok & event_clock_on & ~head_quick;
  assign sweep_ready = sweeper_valid & ~sweeper_busy & ~sweeper_granted & (sweeper_in_list | new_entry_ok)
                     & sweeper_safe;

  // Order: an aged sweeper request, register accesses, an aged status event,
  // answers, status events, the sweeper. A register access waits once for
  // its own subscriber's answer, which then takes the access's place.
  assign reg_go        = reg_ready & bank_ok[reg_subscriber[1:0]];
  assign head_go       = (head_ready & bank_ok[head_subscriber[1:0]]) | head_quick;
  assign sweep_go      = sweep_ready & bank_ok[sweeper_subscriber[1:0]];
  assign sweeper_first = sweep_go & sweeper_aged;
  assign head_first    = head_go & head_aged;

  assign answer_first  = answer_go & reg_hit & {ENTRIES{(reg_state == REG_PENDING) & ~reg_yielded}};
  assign answer_start  = active & ~sweeper_first & ~reg_go & ((|answer_first) | ((|answer_go) & ~head_first));
  assign answer_onehot = (|answer_first) ? (answer_first & (~answer_first + 8'd1))
                                         : rotate_pick8(answer_go, answer_last);
  assign answer_entry  = encode8(answer_onehot);

  assign sweeper_now = active & sweep_go & (sweeper_aged | (~reg_go & ~(|answer_go) & ~head_go));
  assign reg_start   = active & ~sweeper_first & reg_go;
  assign head_start  = active & ~sweeper_first & ~reg_go & ~(|answer_first) & head_go & (head_aged | ~(|answer_go));
  assign event_start = head_start & ~head_quick;
  assign quick_start = head_start & head_quick;
  assign sweep_start = sweeper_now & ~walk_shown;
  assign walk_start  = sweeper_now & walk_shown;
  assign new_start   = reg_start | event_start | sweep_start | walk_start;
  assign sweeper_start = sweep_start | walk_start;
  assign head_pop    = head_merge | head_start;

  assign reuse_entry = (reg_start & reg_in_list) | ((sweep_start | walk_start) & sweeper_in_list);
  assign start_entry = !reuse_entry ? alloc_entry
                     : reg_start    ? encode8(reg_hit)
                     :                encode8(sweeper_hit);

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      bg_g0 <= '0;
    end else begin
      bg_g0 <= '0;
      if (answer_start) begin
        bg_g0.valid      <= 1'b1;
        bg_g0.kind       <= OP_EVENT;
        bg_g0.subscriber <= entry_subscriber[answer_entry];
        bg_g0.entry      <= answer_entry;
      end else if (new_start) begin
        bg_g0.valid      <= 1'b1;
        bg_g0.entry      <= start_entry;
        if (reg_start) begin
          bg_g0.kind       <= OP_REGISTER;
          bg_g0.subscriber <= reg_subscriber;
          bg_g0.offset     <= reg_offset;
          bg_g0.write      <= reg_write;
        end else if (event_start) begin
          bg_g0.kind       <= OP_EVENT;
          bg_g0.subscriber <= head_subscriber;
        end else begin
          bg_g0.kind       <= OP_REFRESH;
          bg_g0.subscriber <= sweeper_subscriber;
        end
      end else if (quick_start) begin
        bg_g0.valid      <= 1'b1;
        bg_g0.kind       <= OP_EVENT;
        bg_g0.quick      <= 1'b1;
        bg_g0.subscriber <= head_subscriber;
      end
    end
  end

  assign g0_op = grant_op.valid ? grant_op : bg_g0;

  // class of the operation that starts at this edge; its candidate bits are
  // cleared at the next
  assign start_valid = answer_start | new_start;
  assign start_class = answer_start ? entry_subscriber[answer_entry][9:4] : bg_subscriber_next[9:4];

  // --------------------------------------------------------------------------
  // Bank access and write buffers
  // --------------------------------------------------------------------------

  logic [3:0]        bank_read;
  logic [3:0]        bank_g7_write;
  logic [3:0]        bank_retire;
  logic [3:0]        bank_conflict;

  logic [3:0]        buffer_valid;
  logic [3:0][7:0]   buffer_row;
  logic [3:0]        buffer_bucket;
  logic [3:0]        buffer_rate;
  logic [3:0]        buffer_weight;
  logic [3:0][63:0]  buffer_word64;
  logic [3:0][31:0]  buffer_word32;
  logic [3:0][2:0]   buffer_entry;

  logic              g7_writes;

  assign g7_writes = g7_bucket_write | g7_rate_write | g7_weight_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]     = g0_op.valid & ~g0_op.quick & (g0_op.subscriber[1:0] == 2'(b));
      bank_g7_write[b] = g7_valid & g7_writes & (g7_subscriber[1:0] == 2'(b));
      bank_conflict[b] = bank_read[b] & bank_g7_write[b];
      bank_retire[b]   = buffer_valid[b] & ~bank_read[b] & ~bank_g7_write[b];
    end
  end

  // A grant read wins the odd edge, and the background write waits in the
  // bank's buffer until the next edge that no grant uses.
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      buffer_valid  <= 4'd0;
      buffer_row    <= '0;
      buffer_bucket <= 4'd0;
      buffer_rate   <= 4'd0;
      buffer_weight <= 4'd0;
      buffer_word64 <= '0;
      buffer_word32 <= '0;
      buffer_entry  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_conflict[b]) begin
          buffer_valid[b]  <= 1'b1;
          buffer_row[b]    <= g7_subscriber[9:2];
          buffer_bucket[b] <= g7_bucket_write;
          buffer_rate[b]   <= g7_rate_write;
          buffer_weight[b] <= g7_weight_write;
          buffer_word64[b] <= g7_word64;
          buffer_word32[b] <= g7_word32;
          buffer_entry[b]  <= g7_entry;
        end else if (bank_retire[b]) begin
          buffer_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bucket_enable[b]     = 1'b0;
      bucket_write[b]      = 1'b0;
      rate_enable[b]       = 1'b0;
      rate_write[b]        = 1'b0;
      weight_enable[b]     = 1'b0;
      weight_write[b]      = 1'b0;
      memory_address[b]    = g0_op.subscriber[9:2];
      bucket_write_data[b] = g7_word64;
      rate_write_data[b]   = g7_word64;
      weight_write_data[b] = g7_word32;
      if (walking) begin
        bucket_enable[b]     = 1'b1;
        bucket_write[b]      = 1'b1;
        rate_enable[b]       = 1'b1;
        rate_write[b]        = 1'b1;
        weight_enable[b]     = 1'b1;
        weight_write[b]      = 1'b1;
        memory_address[b]    = walk_row;
        bucket_write_data[b] = 64'd0;
        rate_write_data[b]   = 64'd0;
        weight_write_data[b] = 32'd0;
      end else if (bank_read[b]) begin
        bucket_enable[b] = 1'b1;
        rate_enable[b]   = 1'b1;
        weight_enable[b] = 1'b1;
      end else if (bank_g7_write[b]) begin
        bucket_enable[b]  = g7_bucket_write;
        bucket_write[b]   = g7_bucket_write;
        rate_enable[b]    = g7_rate_write;
        rate_write[b]     = g7_rate_write;
        weight_enable[b]  = g7_weight_write;
        weight_write[b]   = g7_weight_write;
        memory_address[b] = g7_subscriber[9:2];
      end else if (bank_retire[b]) begin
        bucket_enable[b]     = buffer_bucket[b];
        bucket_write[b]      = buffer_bucket[b];
        rate_enable[b]       = buffer_rate[b];
        rate_write[b]        = buffer_rate[b];
        weight_enable[b]     = buffer_weight[b];
        weight_write[b]      = buffer_weight[b];
        memory_address[b]    = buffer_row[b];
        bucket_write_data[b] = buffer_word64[b];
        rate_write_data[b]   = buffer_word64[b];
        weight_write_data[b] = buffer_word32[b];
      end
    end
  end

  // Mask the candidate bits of a background write that loses its edge or
  // still waits at this one. Its G6 has already restored them, and the
  // summaries would offer a subscriber that stays in the list until the
  // write retires.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      held_valid[b] = (buffer_valid[b] & ~bank_retire[b]) | bank_conflict[b];
      held_row[b]   = buffer_valid[b] ? buffer_row[b] : g7_subscriber[9:2];
    end
  end

  // background operations that finish at this edge
  logic       done_g7;
  logic [3:0] done_bank;

  assign done_g7 = g7_background & ~(|bank_conflict);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      done_bank[b] = bank_retire[b] | (done_g7 & (g7_subscriber[1:0] == 2'(b)));
    end
  end

  // A bank is busy from the G0 of its background operation until that
  // operation has written. The next decision comes two cycles after a start,
  // so the busy bit can be set from G0 rather than from the start itself.
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      bank_busy <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (done_bank[b]) bank_busy[b] <= 1'b0;
        if (bg_g0.valid && !bg_g0.quick && bg_g0.subscriber[1:0] == 2'(b)) bank_busy[b] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      next_valid;
  logic [ENTRIES-1:0][9:0] next_subscriber;
  logic [ENTRIES-1:0]      next_grant;
  logic [ENTRIES-1:0]      next_taken;
  logic [ENTRIES-1:0]      next_answered;
  logic [ENTRIES-1:0]      next_running;
  pending_t [ENTRIES-1:0]  next_pending;
  logic [ENTRIES-1:0]      settled_valid;
  logic [ENTRIES-1:0][9:0] settled_subscriber;
  pending_t                head_event;
  logic [9:0]              bg_subscriber_next;

  assign bg_subscriber_next = reg_start   ? reg_subscriber
                            : event_start ? head_subscriber
                            :               sweeper_subscriber;

  always_comb begin
    head_event              = '0;
    head_event.valid        = 1'b1;
    head_event.backlog      = head_backlog;
    head_event.length_valid = head_backlog;
    head_event.length       = head_length;
  end

  // Every condition below is one-hot over the entries, so each entry decides
  // its own next state without a search by index.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic     alloc_here;
      logic     pick_here;
      logic     reuse_here;
      logic     g6_here;
      logic     done_here;
      pending_t pending;

      alloc_here = new_start & ~reuse_entry & (alloc_entry == 3'(i));
      pick_here  = pick_valid & (alloc_entry == 3'(i));
      reuse_here = new_start & reuse_entry & (reg_start ? reg_hit[i] : sweeper_hit[i]);
      g6_here    = g6_valid & (g6_entry == 3'(i));
      done_here  = done_g7 & (g7_entry == 3'(i));
      for (int b = 0; b < 4; b++) begin
        done_here = done_here | (bank_retire[b] & (buffer_entry[b] == 3'(i)));
      end

      // stage G6 applies the pending event; a grant's own work ends there
      pending = entry_pending[i];
      if (g6_here)                 pending = '0;
      if (event_merge & event_hit[i]) begin
        pending = merge_event(pending.valid & pending.length_valid, pending.length, event_backlog, event_length);
      end
      if (head_merge & head_hit[i]) begin
        pending = merge_event(pending.valid & pending.length_valid, pending.length, head_backlog, head_length);
      end

      next_valid[i]      = entry_valid[i];
      next_subscriber[i] = entry_subscriber[i];
      next_grant[i]      = entry_grant[i];
      next_taken[i]      = entry_taken[i] | taken_now[i];
      next_answered[i]   = entry_answered[i] | event_answer[i];
      next_running[i]    = entry_running[i];
      next_pending[i]    = pending;

      if (g6_here && g6_grant)               next_running[i] = 1'b0;
      if (done_here)                         next_running[i] = 1'b0;
      if (answer_start && answer_onehot[i])  next_running[i] = 1'b1;
      if (reuse_here)                        next_running[i] = 1'b1;

      if (alloc_here) begin
        next_valid[i]      = 1'b1;
        next_subscriber[i] = bg_subscriber_next;
        next_grant[i]      = 1'b0;
        next_taken[i]      = 1'b0;
        next_answered[i]   = 1'b0;
        next_running[i]    = 1'b1;
        next_pending[i]    = event_start ? head_event : '0;
      end

      // An entry leaves the list once nothing runs, nothing is pending and
      // no answer is outstanding.
      if (!next_running[i] && !next_pending[i].valid && (!next_grant[i] || next_answered[i])) begin
        next_valid[i] = 1'b0;
      end

      // The class stage takes the list without the pick, which allocates
      // only at grant edges, when the class stage is idle.
      settled_valid[i]      = next_valid[i];
      settled_subscriber[i] = next_subscriber[i];

      if (pick_here) begin
        next_valid[i]      = 1'b1;
        next_subscriber[i] = pick_subscriber;
        next_grant[i]      = 1'b1;
        next_taken[i]      = 1'b0;
        next_answered[i]   = 1'b0;
        next_running[i]    = 1'b1;
        next_pending[i]    = '0;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      entry_valid      <= '0;
      entry_subscriber <= '0;
      entry_grant      <= '0;
      entry_taken      <= '0;
      entry_answered   <= '0;
      entry_running    <= '0;
      entry_pending    <= '0;
    end else begin
      entry_valid      <= next_valid;
      entry_subscriber <= next_subscriber;
      entry_grant      <= next_grant;
      entry_taken      <= next_taken;
      entry_answered   <= next_answered;
      entry_running    <= next_running;
      entry_pending    <= next_pending;
    end
  end

  assign g6_pending       = entry_pending[g6_entry];
  assign g6_grant_release = entry_answered[g6_entry];

  // --------------------------------------------------------------------------
  // Bank masking
  // --------------------------------------------------------------------------

  // A request or buffered write that has waited 16 edges for its bank masks
  // the bank for the next pick. Waits are counted in the decision cycles, two
  // edges apart. Where the class that the next pick's class stage chose has
  // no candidate outside the bank, the mask falls on the pick after instead,
  // whatever its class, so that it costs a grant only when two picks in a
  // row find every candidate of their class in the bank.
  logic [3:0]      bank_waiting;
  logic [3:0]      mask_deferred;
  logic [3:0]      answer_bank_hit;
  logic [3:0][2:0] wait_count;
  logic [3:0]      bank_mask_q;

  always_comb begin
    answer_bank_hit = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (answer_ready[i]) answer_bank_hit[entry_subscriber[i][1:0]] = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      bank_waiting[b] = held_valid[b]
                      | (~bank_ok[b]
                        & (answer_bank_hit[b]
                          | (reg_ready & (reg_subscriber[1:0] == 2'(b)))
                          | (head_ready & (head_subscriber[1:0] == 2'(b)))
                          | (sweep_ready & (sweeper_subscriber[1:0] == 2'(b)))));
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      wait_count    <= '0;
      bank_mask_q   <= 4'd0;
      mask_deferred <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (grant_edge) begin
          bank_mask_q[b] <= 1'b0;
        end else if (!walking) begin
          if (!bank_waiting[b]) begin
            wait_count[b]    <= 3'd0;
            mask_deferred[b] <= 1'b0;
          end else if (wait_count[b] == 3'(MASK_EDGES / 2 - 1)) begin
            if (class_outside[b] || mask_deferred[b]) begin
              wait_count[b]    <= 3'd0;
              bank_mask_q[b]   <= 1'b1;
              mask_deferred[b] <= 1'b0;
            end else begin
              mask_deferred[b] <= 1'b1;
            end
          end else begin
            wait_count[b] <= wait_count[b] + 3'd1;
          end
        end
      end
    end
  end

  assign bank_mask = bank_mask_q;

  // --------------------------------------------------------------------------
  // Own answer and answer rotation
  // --------------------------------------------------------------------------

  // Answers start in turn from the entry after the last one, because a
  // served subscriber is picked back into the lowest free entry and a
  // fixed order would hold the higher entries' answers. An access's own
  // answer goes out of turn and leaves the turn where it was.
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      answer_last <= 3'd7;
    end else if (answer_start && answer_first == '0) begin
      answer_last <= answer_entry;
    end
  end

  // A register access lets its subscriber's pending answer go first once.
  // Events that reach the entry after that are applied by the access's own
  // operation at G6, so a stream of events cannot hold the access.
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      reg_yielded <= 1'b0;
    end else if (reg_state != REG_PENDING) begin
      reg_yielded <= 1'b0;
    end else if (answer_start && (answer_onehot & reg_hit) != '0) begin
      reg_yielded <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entry wait
  // --------------------------------------------------------------------------

  // A request that has waited 16 edges for a free entry holds off the picks
  // until a background operation has started, since a pick in its class
  // stage keeps two entries and full-rate grants can hold the rest.
  logic       entry_needed;
  logic [2:0] entry_wait_count;

  assign entry_needed = ((reg_state == REG_PENDING) & ~reg_busy & ~reg_own_answer & ~reg_in_list)
                      | (head_valid & ~head_in_list & event_clock_on & ~head_quick)
                      | (sweeper_valid & ~sweeper_busy & ~sweeper_granted & ~sweeper_in_list & sweeper_safe);

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      entry_wait_count <= 3'd0;
      entry_hold       <= 1'b0;
    end else if (!grant_edge && !walking) begin
      if (!entry_needed || (new_start && !reuse_entry)) begin
        entry_wait_count <= 3'd0;
        entry_hold       <= 1'b0;
      end else if (!new_entry_ok) begin
        if (entry_wait_count == 3'(MASK_EDGES / 2 - 1)) begin
          entry_hold <= 1'b1;
        end else begin
          entry_wait_count <= entry_wait_count + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Blocking sources for the subscriber stage
  // --------------------------------------------------------------------------

  // The list as it will be after the coming edge, for the class stage, and
  // as it is, for the auxiliary read.
  assign busy_valid      = entry_valid;
  assign busy_subscriber = entry_subscriber;

  assign block_valid[ENTRIES-1:0]      = settled_valid;
  assign block_subscriber[ENTRIES-1:0] = settled_subscriber;

  assign block_valid[ENTRIES]      = reg_state == REG_PENDING;
  assign block_subscriber[ENTRIES] = reg_subscriber;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign wake = (|entry_valid) | bg_g0.valid | walking | (|buffer_valid) | (|bank_busy)
              | (reg_state != REG_IDLE) | cfg_mine | walk_request | sweep_request | head_valid
              | (|bank_mask_q) | reg_quick_done | entry_hold;

endmodule
