// ----------------------------------------------------------------------------
// hqs_tb.sv : self-checking top-level testbench of Reelfoot-HQS
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hqs_tb;

  import hqs_model_pkg::*;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  // reg_clk runs 0.06% slow, so that its phase against clk sweeps through the
  // whole clk period every two microseconds, as between asynchronous clocks
  localparam real REG_CLK_HALF_NS = 5.003;
  localparam real REG_DRIVE_NS    = 2.0;
  localparam real RST_MIN_NS      = 70.0;
  localparam real REG_RST_MIN_NS  = 40.0;

  localparam int  PARENT_WALK_TICKS = 72 * 128 / CYCLES_PER_TICK;
  localparam int  WALK_TICKS        = 1024 * 128 / CYCLES_PER_TICK;
  localparam longint HELD_DUE       = 64'h0fff_ffff_ffff_ffff;
  localparam int  ACCESS_CAP        = 400;

  localparam int  READY_HIGH      = 0;
  localparam int  READY_LOW       = 1;
  localparam int  READY_RANDOM    = 2;
  localparam int  READY_TOGGLE    = 3;
  localparam int  READY_STRETCH   = 4;
  localparam int  READY_STALL     = 5;

  real         clk_period_ns;
  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;

  logic        qm_valid;
  logic [9:0]  qm_subscriber;
  logic [13:0] qm_length;
  logic        qm_backlog;
  wire         qm_ready;
  wire         gnt_valid;
  wire  [9:0]  gnt_subscriber;
  wire  [2:0]  gnt_port;
  wire         gnt_committed;
  logic        gnt_ready;
  logic [7:0]  port_ready;
  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;
  logic        test_mode;

  reelfoot_hqs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .qm_valid       (qm_valid),
    .qm_subscriber  (qm_subscriber),
    .qm_length      (qm_length),
    .qm_backlog     (qm_backlog),
    .qm_ready       (qm_ready),
    .gnt_valid      (gnt_valid),
    .gnt_subscriber (gnt_subscriber),
    .gnt_port       (gnt_port),
    .gnt_committed  (gnt_committed),
    .gnt_ready      (gnt_ready),
    .port_ready     (port_ready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  initial begin
    clk_period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      $display("clk period %0.3f ns", clk_period_ns);
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run
  string        test_name;
  bit           started;
  bit           debug_trace;
  int           errors;
  longint       cycle;
  longint       reg_cycle;
  longint       watchdog_cycles;
  random_source rng;
  grant_book    book;
  tick_estimate ticks;
  int           subscribers_per_class;

  // Models of every bucket, and windows where a test attaches them
  bucket_model  committed_model  [SHAPERS];
  bucket_model  peak_model       [SHAPERS];
  window_check  committed_window [SHAPERS];
  window_check  peak_window      [SHAPERS];
  logic [31:0]  shadow_rates     [SHAPERS];
  logic [31:0]  shadow_bursts    [SHAPERS];
  logic [31:0]  shadow_weight    [SHAPERS];
  int           deficit_model    [SUBSCRIBERS];
  bit           deficit_known    [SUBSCRIBERS];
  bit           next_round_model [SUBSCRIBERS];
  logic [15:0]  class_members    [CLASSES];

  // Reset tracking
  bit           clk_live;
  bit           clk_resetting;
  bit           rise_seen;
  bit           outputs_judged;
  bit           reg_outputs_judged;
  longint       rst_fall_cycle;
  longint       rst_rise_cycle;
  longint       walk_end_cycle;
  realtime      walk_end_time;
  realtime      rst_fall_time;
  longint       live_reg_cycle;
  int           reg_reset_edges;

  // Queue manager
  int           queued         [SUBSCRIBERS];
  int           length_low     [SUBSCRIBERS];
  int           length_high    [SUBSCRIBERS];
  bit           answer_waiting [SUBSCRIBERS];
  int           status_waiting [SUBSCRIBERS];
  longint       status_accepted[SUBSCRIBERS];
  int           answer_sub     [$];
  longint       answer_due     [$];
  int           status_sub     [$];
  bit           status_backlog [$];
  int           status_length  [$];
  bit           event_on;
  bit           event_is_answer;
  int           event_sub;
  bit           event_backlog;
  int           event_length;
  int           latency_low;
  int           latency_high;
  bit           first_event_armed;
  int           first_event_sub;
  int           first_event_length;

  // Grant port
  int           ready_mode;
  int           ready_percent;
  int           ready_hold;
  bit           prev_valid;
  bit           prev_ready;
  bit           prev_qm_ready;
  logic [9:0]   prev_sub;
  logic [2:0]   prev_port;
  logic         prev_committed;
  bit           parity_known;
  longint       parity;
  longint       ready_high_run;
  bit           grant_held;
  longint       grant_load;
  longint       grant_take;

  // Port ready
  logic [7:0]   port_target;
  logic [7:0]   port_random;
  int           port_hold      [PORTS];
  longint       port_low_edge  [PORTS];
  int           port_low_loads [PORTS];
  longint       resume_deadline[PORTS];
  int           resume_limit;

  // Counters
  longint       loads;
  longint       takes;
  longint       loads_port     [PORTS];
  longint       loads_class    [CLASSES];
  longint       loads_sub      [SUBSCRIBERS];
  longint       bytes_sub      [SUBSCRIBERS];
  longint       charged_sub    [SUBSCRIBERS];
  longint       committed_sub  [SUBSCRIBERS];
  longint       last_load_cycle;
  longint       accept_cycle [4];
  longint       accept_count;
  longint       qm_wait_cycles;
  longint       outstanding_count;

  // Recent debits of classes and ports, for the eligibility check
  longint       recent_cycle     [CLASSES + PORTS][8];
  int           recent_committed [CLASSES + PORTS][8];
  int           recent_peak      [CLASSES + PORTS][8];
  int           recent_next      [CLASSES + PORTS];

  // Grants of one port in load order, while a test records them
  int           order_port;
  int           order_sub [$];

  // Expectations that tests switch on
  bit           expect_no_grant;
  bit           expect_qm_ready;
  longint       flow_gap_limit;

  // Register port
  bit           command_pending;
  bit           command_done;
  int           command_kind;
  int           command_address;
  logic [31:0]  command_data;
  logic [31:0]  command_bursts;
  logic [31:0]  command_weight;
  bit           command_write;
  int           command_bound;
  logic [31:0]  result_data;
  bit           result_acknowledged;
  longint       result_tick;
  int           result_committed;
  int           result_peak;
  bit           csr_active_write;
  logic [31:0]  prev_rdata;
  bit           prev_ack;
  bit           prev_req;
  realtime      last_ack_time;
  int           completed_before;
  int           held_over;
  longint       worst_csr_latency;
  int           ack_hold_max;

  // Held answers, load relief and figures of the register-port phases
  bit           answer_held    [SUBSCRIBERS];
  bit           answer_prompt  [SUBSCRIBERS];
  int           relief_subs    [$];
  bit           relieved;
  longint       phase_access_worst;
  longint       phase_event_worst;
  int           gap_subs       [$];
  longint       gap_open       [SUBSCRIBERS];
  longint       gap_worst;
  int           gap_worst_sub;
  longint       gap_accepts;
  longint       phase_first_cycle;
  int           locator_sub    [$];
  longint       locator_since  [$];

  // Indexes that each open phase chose and had granted
  string            reach_open    [$];
  bit [INDEXES-1:0] reach_chosen  [string];
  bit [INDEXES-1:0] reach_granted [string];

  // Share probe: every second grant of one subscriber goes uncounted
  int           halve_subscriber;
  bit           halve_on;
  bit           halve_dropped;

  // Line-rate arrivals and event counts
  int           line_subs      [$];
  bit           line_on;
  longint       line_offered;
  longint       load_cycle_sub [SUBSCRIBERS];
  longint       accepted_answers;
  longint       accepted_status;
  longint       late_answers;
  longint       status_at      [SUBSCRIBERS];
  longint       status_delays;
  longint       status_delay_sum;
  longint       status_delay_most;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.2f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string shaper_name(int shaper);
    if (shaper < CLASS_SHAPER)
      return $sformatf("subscriber %0d", shaper);
    if (shaper < PORT_SHAPER)
      return $sformatf("class %0d", shaper - CLASS_SHAPER);
    return $sformatf("port %0d", shaper - PORT_SHAPER);
  endfunction

  // ==========================================================================
  // Index reach of phases
  // ==========================================================================

  localparam int REACH_FIXED   = 0;
  localparam int REACH_CHOSEN  = 1;
  localparam int REACH_GRANTED = 2;

  // Subscribers given packets or addressed by a register access count as
  // chosen by the innermost open phase
  function automatic void reach_begin(string name);
    reach_open.push_back(name);
    reach_chosen[name]  = '0;
    reach_granted[name] = '0;
  endfunction

  function automatic void reach_choose(int subscriber);
    if (reach_open.size() > 0)
      reach_chosen[reach_open[$]][subscriber & 15] = 1'b1;
  endfunction

  function automatic void reach_grant(int subscriber);
    if (reach_open.size() > 0)
      reach_granted[reach_open[$]][subscriber & 15] = 1'b1;
  endfunction

  function automatic string reach_list(bit [INDEXES-1:0] reached);
    string text;
    text = "";
    for (int index = 12; index < INDEXES; index++)
      text = {text, reached[index] ? $sformatf(" %0d/%0d", index & 3, index) : " -"};
    return text;
  endfunction

  // A phase that chooses by index must reach, in each bank its choice spans,
  // the index from 12 up whose bank (index[1:0]) that is, when it exists
  function automatic void reach_end(string name, int mode, logic [3:0] banks = 4'hf);
    string kind;
    void'(reach_open.pop_back());
    kind = (mode == REACH_FIXED) ? "fixed" : (mode == REACH_CHOSEN) ? "by index" : "by index, granted";
    $display("index reach of %s (%s): bank/index chosen%s, granted%s", name, kind, reach_list(reach_chosen[name]),
             reach_list(reach_granted[name]));
    if (mode == REACH_FIXED)
      return;
    for (int index = 12; index < subscribers_per_class; index++) begin
      if (!banks[index & 3])
        continue;
      if (!reach_chosen[name][index])
        fail($sformatf("%s chose no subscriber of index %0d (bank %0d)", name, index, index & 3));
      if (mode == REACH_GRANTED && !reach_granted[name][index])
        fail($sformatf("%s granted no subscriber of index %0d (bank %0d)", name, index, index & 3));
    end
  endfunction

  // ==========================================================================
  // Subscribers that exist
  // ==========================================================================

  function automatic bit subscriber_exists(int subscriber);
    return (subscriber & 15) < subscribers_per_class;
  endfunction

  // The subscriber itself, or the highest existing one of its class and bank
  // below it
  function automatic int existing(int subscriber);
    while (!subscriber_exists(subscriber))
      subscriber -= 4;
    return subscriber;
  endfunction

  function automatic int existing_of(int port, int class_in_port, int index);
    return existing(subscriber_of(port, class_in_port, index));
  endfunction

  // Index of member number of a crowd in one bank, three to a class. Each
  // class of three takes the bank's rows in turn, the top row (index 12 up)
  // included where it exists.
  function automatic int crowd_index(int number, int bank);
    int rows;
    rows = subscriber_exists(12 + bank) ? 4 : 3;
    return 4 * ((number % 3 + number / 3) % rows) + bank;
  endfunction

  // Shaper of a word address, or -1 for ID, TICK, unmapped addresses and
  // the blocks of subscribers that do not exist
  function automatic int mapped_shaper(int address, output int word);
    int shaper;
    shaper = decode_shaper(address, word);
    if (shaper >= 0 && is_subscriber(shaper) && !subscriber_exists(shaper))
      return -1;
    return shaper;
  endfunction

  // ==========================================================================
  // Bench state after a reset of the clk domain
  // ==========================================================================

  function automatic void restart_models();
    book.clear();
    for (int shaper = 0; shaper < SHAPERS; shaper++) begin
      committed_model[shaper].restart();
      peak_model[shaper].restart();
      committed_window[shaper] = null;
      peak_window[shaper]      = null;
      shadow_rates[shaper]     = 0;
      shadow_bursts[shaper]    = 0;
      shadow_weight[shaper]    = 0;
    end
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      deficit_model[subscriber]   = 0;
      deficit_known[subscriber]   = 1;
      next_round_model[subscriber] = 1;
      queued[subscriber]          = 0;
      answer_waiting[subscriber]  = 0;
      status_waiting[subscriber]  = 0;
      status_accepted[subscriber] = -1;
    end
    for (int number = 0; number < CLASSES; number++)
      class_members[number] = 0;
    rounds_restart();
    for (int index = 0; index < CLASSES + PORTS; index++) begin
      recent_next[index] = 0;
      for (int slot = 0; slot < 8; slot++)
        recent_cycle[index][slot] = -1000;
    end
    answer_sub.delete();
    answer_due.delete();
    status_sub.delete();
    status_backlog.delete();
    status_length.delete();
    event_on          = 0;
    outstanding_count = 0;
    parity_known      = 0;
    prev_valid        = 0;
    grant_held        = 0;
    prev_ready        = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_low_edge[port]   = -1;
      port_low_loads[port]  = 0;
      resume_deadline[port] = -1;
    end
  endfunction

  // ==========================================================================
  // Queue manager
  // ==========================================================================

  function automatic int next_length(int subscriber);
    return rng.range(length_low[subscriber], length_high[subscriber]);
  endfunction

  function automatic void push_status(int subscriber, bit backlog, int length);
    reach_choose(subscriber);
    status_sub.push_back(subscriber);
    status_backlog.push_back(backlog);
    status_length.push_back(length);
    status_waiting[subscriber]++;
  endfunction

  // Packets for a subscriber (-1 endless); a status event announces the first
  function automatic void add_packets(int subscriber, int packets, int low, int high);
    bit idle;
    reach_choose(subscriber);
    length_low[subscriber]  = low;
    length_high[subscriber] = high;
    idle = !book.backlog[subscriber] && !book.outstanding[subscriber] && !answer_waiting[subscriber]
           && status_waiting[subscriber] == 0;
    if (idle) begin
      queued[subscriber] = packets;
      push_status(subscriber, 1'b1, next_length(subscriber));
    end else if (packets < 0 || queued[subscriber] < 0)
      queued[subscriber] = -1;
    else
      queued[subscriber] = queued[subscriber] + packets;
  endfunction

  // The head already shown or announced is the last packet
  function automatic void stop_packets(int subscriber);
    if (book.outstanding[subscriber] || answer_waiting[subscriber])
      queued[subscriber] = 0;
    else if (book.backlog[subscriber] || status_waiting[subscriber] > 0)
      queued[subscriber] = 1;
    else
      queued[subscriber] = 0;
  endfunction

  function automatic void schedule_answer(int subscriber);
    longint due;
    int     position;
    due = cycle + rng.range(latency_low, latency_high);
    if (answer_prompt[subscriber])
      due = cycle + 1;
    if (answer_held[subscriber])
      due = HELD_DUE;
    position = answer_due.size();
    while (position > 0 && answer_due[position - 1] > due)
      position--;
    answer_sub.insert(position, subscriber);
    answer_due.insert(position, due);
    answer_waiting[subscriber] = 1;
  endfunction

  // Next event to show: answers that are due first, then status events
  function automatic void choose_event();
    if (event_on)
      return;
    if (answer_sub.size() > 0 && answer_due[0] <= cycle) begin
      event_sub       = answer_sub.pop_front();
      void'(answer_due.pop_front());
      event_is_answer = 1;
      event_backlog   = queued[event_sub] != 0;
      event_length    = event_backlog ? next_length(event_sub) : rng.range(0, LENGTH_MAX);
      event_on        = 1;
    end else if (status_sub.size() > 0) begin
      event_sub       = status_sub.pop_front();
      event_backlog   = status_backlog.pop_front();
      event_length    = status_length.pop_front();
      event_is_answer = 0;
      event_on        = 1;
    end
  endfunction

  function automatic void accept_event();
    bit as_answer;
    as_answer = book.accept(event_sub, event_backlog, event_length);
    if (as_answer != event_is_answer)
      fail($sformatf("bench lost track of subscriber %0d: event taken as %s", event_sub,
                     as_answer ? "answer" : "status"));
    if (event_is_answer) begin
      answer_waiting[event_sub] = 0;
      outstanding_count--;
      if (!event_backlog && queued[event_sub] != 0)
        push_status(event_sub, 1'b1, next_length(event_sub));
    end else begin
      status_waiting[event_sub]--;
      status_accepted[event_sub] = cycle;
    end
    if (event_backlog)
      class_members[class_of(event_sub)][event_sub & 15] = 1'b1;
    if (debug_trace)
      $display("TRACE accept %0d sub %0d backlog %0d length %0d answer %0d", cycle, event_sub, event_backlog,
               event_length, event_is_answer);
    count_accept(event_sub, event_is_answer);
    accept_count++;
    accept_cycle[accept_count % 4] = cycle;
    event_on = 0;
  endfunction

  // ==========================================================================
  // Grant checks and model updates
  // ==========================================================================

  function automatic int parent_slot(int shaper);
    return shaper - CLASS_SHAPER;
  endfunction

  // Debits of a class or port that its eligibility bit may not yet show
  function automatic void recent_debits(int shaper, longint load, output int committed, output int peak);
    int slot;
    committed = 0;
    peak      = 0;
    slot      = parent_slot(shaper);
    for (int index = 0; index < 8; index++)
      if (recent_cycle[slot][index] >= load - 14) begin
        committed += recent_committed[slot][index];
        peak      += recent_peak[slot][index];
      end
  endfunction

  function automatic void remember_debit(int shaper, longint load, int committed, int peak);
    int slot;
    slot = parent_slot(shaper);
    recent_cycle[slot][recent_next[slot]]     = load;
    recent_committed[slot][recent_next[slot]] = committed;
    recent_peak[slot][recent_next[slot]]      = peak;
    recent_next[slot] = (recent_next[slot] + 1) % 8;
  endfunction

  // A grant in committed mode needs every committed and peak bucket of its
  // subscriber, class and port to conform, one in excess mode every peak
  // bucket. The models give the highest level each can hold.
  function automatic void check_eligibility(int subscriber, bit committed, longint load);
    int     shapers [3];
    longint now;
    int     extra_committed;
    int     extra_peak;
    shapers[0] = subscriber;
    shapers[1] = class_shaper(class_of(subscriber));
    shapers[2] = port_shaper(port_of(subscriber));
    now = ticks.high(load + 4);
    for (int level = 0; level < 3; level++) begin
      extra_committed = 0;
      extra_peak      = 0;
      if (level > 0) begin
        if (ready_high_run < 16)
          continue;
        recent_debits(shapers[level], load, extra_committed, extra_peak);
      end
      if (committed && committed_model[shapers[level]].upper(now) + extra_committed <= 0)
        fail($sformatf("committed grant for subscriber %0d while the committed bucket of %s cannot conform",
                       subscriber, shaper_name(shapers[level])));
      if (peak_model[shapers[level]].upper(now) + extra_peak <= 0)
        fail($sformatf("grant for subscriber %0d while the peak bucket of %s cannot conform",
                       subscriber, shaper_name(shapers[level])));
    end
  endfunction

  // A grant's update starts at its pick edge, which for a grant that waited
  // in the skid register lies between the grant before it and its own load
  function automatic void apply_debits(int subscriber, bit committed, int length, longint load, longint pick);
    int     shapers [3];
    longint early;
    longint late;
    string  text;
    shapers[0] = subscriber;
    shapers[1] = class_shaper(class_of(subscriber));
    shapers[2] = port_shaper(port_of(subscriber));
    early = ticks.low(pick + 1);
    late  = ticks.high(load + 4);
    for (int level = 0; level < 3; level++) begin
      if (committed) begin
        committed_model[shapers[level]].debit(length, early, late);
        if (committed_window[shapers[level]] != null) begin
          text = committed_window[shapers[level]].add(length, early, late);
          if (text != "")
            fail(text);
        end
      end
      peak_model[shapers[level]].debit(length, early, late);
      if (peak_window[shapers[level]] != null) begin
        text = peak_window[shapers[level]].add(length, early, late);
        if (text != "")
          fail(text);
      end
      if (level > 0)
        remember_debit(shapers[level], load, committed ? length : 0, length);
    end
    next_round_model[subscriber] = next_round_after(deficit_debited(deficit_model[subscriber],
                                                                    deficit_model[subscriber] <= 0,
                                                                    int'(shadow_weight[subscriber][3:0]), length),
                                                    int'(shadow_weight[subscriber][3:0]));
    deficit_model[subscriber] = deficit_after_grant(deficit_model[subscriber], deficit_model[subscriber] <= 0,
                                                    int'(shadow_weight[subscriber][3:0]), length);
  endfunction

  function automatic void new_grant(longint load);
    int    subscriber;
    int    port;
    bit    committed;
    int    length;
    string text;
    subscriber = int'(gnt_subscriber);
    port       = int'(gnt_port);
    committed  = gnt_committed;

    // Fields and phase
    if (!subscriber_exists(subscriber))
      fail($sformatf("grant for subscriber %0d, whose index %0d is at or above the %0d that exist", subscriber,
                     subscriber & 15, subscribers_per_class));
    if (port != port_of(subscriber))
      fail($sformatf("gnt_port %0d for subscriber %0d of port %0d", port, subscriber, port_of(subscriber)));
    if (!parity_known) begin
      parity       = load & 1;
      parity_known = 1;
    end else if ((load & 1) != parity)
      fail($sformatf("grant loaded out of the two-cycle pick phase (edge %0d)", load));

    // Backlog and outstanding answers
    text = book.shown(subscriber);
    if (text != "")
      fail(text);
    if (expect_no_grant)
      fail($sformatf("grant for subscriber %0d where none may appear", subscriber));

    // Port ready
    if (port_low_edge[port] >= 0 && load > port_low_edge[port]) begin
      port_low_loads[port]++;
      if (port_low_loads[port] > 4)
        fail($sformatf("grant %0d for port %0d after port_ready fell at edge %0d",
                       port_low_loads[port], port, port_low_edge[port]));
    end
    resume_deadline[port] = -1;

    // Buckets
    length = book.head_length[subscriber];
    check_eligibility(subscriber, committed, load);
    apply_debits(subscriber, committed, length, load, (grant_held && load - grant_take <= 2) ? grant_load + 2 : load);
    grant_held = 0;
    grant_load = load;
    rounds_grant(subscriber, load);

    if (port == order_port)
      order_sub.push_back(subscriber);
    loads++;
    loads_port[port]++;
    loads_class[class_of(subscriber)]++;
    if (halve_on && subscriber == halve_subscriber)
      halve_dropped = !halve_dropped;
    if (!(halve_on && subscriber == halve_subscriber && halve_dropped))
      loads_sub[subscriber]++;
    bytes_sub[subscriber]   += length;
    charged_sub[subscriber] += 4 * deficit_cost(length);
    reach_grant(subscriber);
    load_cycle_sub[subscriber] = load;
    if (status_at[subscriber] >= 0) begin
      status_delays++;
      status_delay_sum += load - status_at[subscriber];
      if (load - status_at[subscriber] > status_delay_most)
        status_delay_most = load - status_at[subscriber];
      status_at[subscriber] = -1;
    end
    if (committed)
      committed_sub[subscriber]++;
    last_load_cycle = load;
    if (debug_trace)
      $display("TRACE load %0d sub %0d port %0d committed %0d length %0d", load, subscriber, port, committed, length);
  endfunction

  function automatic void take_grant();
    int subscriber;
    subscriber = int'(prev_sub);
    book.take(subscriber);
    takes++;
    outstanding_count++;
    if (queued[subscriber] > 0)
      queued[subscriber]--;
    schedule_answer(subscriber);
  endfunction

  // ==========================================================================
  // clk-domain monitor and drivers
  // ==========================================================================

  function automatic void judge_outputs();
    if ($isunknown(qm_ready) || $isunknown(gnt_valid) || $isunknown(gnt_subscriber) ||
        $isunknown(gnt_port) || $isunknown(gnt_committed))
      fail("clk-domain output unknown after reset");
  endfunction

  function automatic void reset_monitor();
    if (rst_n !== 1'b1) begin
      if (!clk_resetting) begin
        clk_resetting  = 1;
        clk_live       = 0;
        rise_seen      = 0;
        rst_fall_cycle = cycle;
        restart_models();
      end
      if (cycle - rst_fall_cycle >= 4 && outputs_judged && qm_ready !== 1'b0)
        fail("qm_ready high while rst_n is asserted");
      if (cycle - rst_fall_cycle >= 5 && outputs_judged && gnt_valid === 1'b1 && !prev_valid)
        fail("grant loaded while rst_n is asserted");
      return;
    end
    if (!clk_resetting)
      return;

    if (!rise_seen) begin
      rise_seen      = 1;
      rst_rise_cycle = cycle;
      if (first_event_armed) begin
        first_event_armed = 0;
        event_on          = 1;
        event_is_answer   = 0;
        event_sub         = first_event_sub;
        event_backlog     = 1;
        event_length      = first_event_length;
        status_waiting[first_event_sub]++;
      end
    end
    if (gnt_valid !== 1'b0)
      fail("gnt_valid high during the initialization walk");
    if (qm_ready === 1'b1) begin
      longint low;
      longint high;
      // Two synchronizer edges, the walk and the qm_ready register
      if (cycle - rst_rise_cycle < WALK_CYCLES + 1 || cycle - rst_rise_cycle > WALK_CYCLES + 5)
        fail($sformatf("qm_ready rose %0d cycles after rst_n, not at the end of the walk", cycle - rst_rise_cycle));
      if (debug_trace)
        $display("TRACE walk ended %0d cycles after rst_n rose", cycle - rst_rise_cycle);
      clk_resetting  = 0;
      clk_live       = 1;
      outputs_judged = 1;
      walk_end_cycle = cycle;
      walk_end_time  = $realtime;
      low  = rst_rise_cycle;
      high = rst_rise_cycle + 8;
      if (cycle - WALK_CYCLES - 8 > low)
        low = cycle - WALK_CYCLES - 8;
      if (cycle - WALK_CYCLES < high)
        high = cycle - WALK_CYCLES;
      if (low > high) begin
        low  = rst_rise_cycle;
        high = rst_rise_cycle + 8;
      end
      ticks.start(low, high);
    end else if (cycle - rst_rise_cycle == WALK_CYCLES + 6)
      fail("qm_ready did not rise after the initialization walk");
  endfunction

  // Values observed at the falling edge after rising edge n show what edge n
  // loaded; prev_valid and prev_ready hold what edge n sampled, so a grant
  // shown then with gnt_ready high was taken at edge n
  function automatic void grant_monitor();
    bit taken_before;
    taken_before = prev_valid && prev_ready;
    if (taken_before) begin
      take_grant();
      grant_take = cycle;
    end
    if (prev_valid && !taken_before) begin
      grant_held = 1;
      if (gnt_valid !== 1'b1)
        fail($sformatf("grant for subscriber %0d withdrawn before it was taken", prev_sub));
      else if (gnt_subscriber !== prev_sub || gnt_port !== prev_port || gnt_committed !== prev_committed)
        fail($sformatf("grant for subscriber %0d changed to %0d before it was taken", prev_sub, gnt_subscriber));
    end else if (gnt_valid === 1'b1)
      new_grant(cycle);
  endfunction

  function automatic void port_monitor();
    for (int port = 0; port < PORTS; port++) begin
      if (port_ready[port] === 1'b0) begin
        resume_deadline[port] = -1;
        if (port_low_edge[port] < 0) begin
          port_low_edge[port]  = cycle;
          port_low_loads[port] = 0;
        end
      end else begin
        if (port_low_edge[port] >= 0 && resume_limit > 0)
          resume_deadline[port] = cycle + resume_limit;
        port_low_edge[port] = -1;
      end
      if (resume_deadline[port] >= 0 && cycle > resume_deadline[port]) begin
        bit waiting;
        waiting = 0;
        for (int subscriber = port * 128; subscriber < port * 128 + 128; subscriber++)
          if (book.backlog[subscriber] && !book.outstanding[subscriber])
            waiting = 1;
        if (waiting && !gnt_valid)
          fail($sformatf("no grant for port %0d within %0d cycles of port_ready rising", port, resume_limit));
        resume_deadline[port] = -1;
      end
    end
  endfunction

  function automatic void flow_monitor();
    if (flow_gap_limit > 0 && cycle - last_load_cycle > flow_gap_limit) begin
      fail($sformatf("no grant for %0d cycles while work was waiting", cycle - last_load_cycle));
      last_load_cycle = cycle;
    end
    if (expect_qm_ready && qm_ready !== 1'b1)
      fail("qm_ready low while no event is outstanding");
    if (qm_ready !== 1'b1 && cycle - accept_cycle[(accept_count + 1) % 4] > 256 && cycle - walk_end_cycle > 256)
      fail("qm_ready low with fewer than four events accepted in the last 256 cycles");
    if (qm_valid && qm_ready !== 1'b1)
      qm_wait_cycles++;
    if (debug_trace && qm_ready !== 1'b1)
      $display("TRACE qm_ready low at %0d, accepts at %0d %0d %0d %0d", cycle, accept_cycle[0], accept_cycle[1],
               accept_cycle[2], accept_cycle[3]);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return rng.chance(ready_percent);
      READY_TOGGLE: return !gnt_ready;
      READY_STRETCH: begin
        if (ready_hold > 0) begin
          ready_hold--;
          return gnt_ready;
        end
        ready_hold = gnt_ready ? rng.range(100, 400) : rng.range(30, 150);
        return !gnt_ready;
      end
      READY_STALL: begin

        // Stalls of 1 to 9 cycles, mostly odd, between runs of takes
        if (ready_hold > 0) begin
          ready_hold--;
          return 1'b0;
        end
        if (rng.chance(30)) begin
          ready_hold = rng.chance(75) ? 2 * rng.range(0, 4) : 2 * rng.range(1, 4) - 1;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] next_port_ready();
    logic [7:0] value;
    value = port_target;
    for (int port = 0; port < PORTS; port++)
      if (port_random[port]) begin
        if (port_hold[port] > 0)
          port_hold[port]--;
        else begin
          port_hold[port] = port_ready[port] ? rng.range(4, 200) : rng.range(20, 300);
          value[port] = !port_ready[port];
          continue;
        end
        value[port] = port_ready[port];
      end
    return value;
  endfunction

  // Everything is sampled and driven at the falling edge, where neither the
  // block's outputs nor the bench's drives are changing
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

    reset_monitor();
    if (outputs_judged)
      judge_outputs();
    if (clk_live) begin
      grant_monitor();
      port_monitor();
      if (event_on && qm_valid === 1'b1 && prev_qm_ready)
        accept_event();
      flow_monitor();
      solo_slot_monitor();
      gap_monitor();
    end

    // What the next rising edge samples
    prev_valid     = gnt_valid === 1'b1;
    prev_sub       = gnt_subscriber;
    prev_port      = gnt_port;
    prev_committed = gnt_committed;
    prev_qm_ready  = qm_ready === 1'b1;
    if (clk_live)
      choose_event();
    qm_valid = event_on;
    if (event_on) begin
      qm_subscriber = event_sub[9:0];
      qm_backlog    = event_backlog;
      qm_length     = event_length[13:0];
    end else begin
      qm_subscriber = rng.next();
      qm_backlog    = rng.next();
      qm_length     = rng.next();
    end
    gnt_ready      = next_ready();
    port_ready     = next_port_ready();
    prev_ready     = gnt_ready === 1'b1;
    ready_high_run = prev_ready ? ready_high_run + 1 : 0;
  end

  // ==========================================================================
  // reg_clk-domain monitor
  // ==========================================================================

  // Sampled at the falling edge of reg_clk; prev_req is what the rising edge
  // before sampled
  always @(negedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_reset_edges = (reg_rst_n !== 1'b1) ? reg_reset_edges + 1 : 0;
    if (clk_live && live_reg_cycle < 0)
      live_reg_cycle = reg_cycle;
    if (!clk_live)
      live_reg_cycle = -1;

    if (reg_outputs_judged) begin
      if ($isunknown(csr_ack) || (csr_ack === 1'b1 && $isunknown(csr_rdata)))
        fail("register port output unknown after reset");
      if (reg_reset_edges >= 2 && csr_ack !== 1'b0)
        fail("csr_ack high while reg_rst_n is asserted");
      if (csr_ack === 1'b1 && !prev_ack) begin
        if (!prev_req)
          fail("csr_ack rose while csr_req was low");
        last_ack_time = $realtime - REG_CLK_HALF_NS;
        if (clk_resetting && last_ack_time > rst_fall_time + 3.0 * 2.0 * REG_CLK_HALF_NS + 0.1)
          fail($sformatf("csr_ack rose %0.2f ns after rst_n fell, while the clk domain was in reset or walking",
                         last_ack_time - rst_fall_time));
      end
      if (csr_ack === 1'b1 && prev_ack && csr_rdata !== prev_rdata)
        fail("csr_rdata changed while csr_ack was high");
      if (csr_ack === 1'b1 && csr_active_write && csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata 0x%08h after a write", csr_rdata));
      if (csr_ack !== 1'b1 && prev_ack && prev_req && reg_reset_edges == 0)
        fail("csr_ack fell while csr_req was high");
    end
    prev_ack   = csr_ack === 1'b1;
    prev_req   = csr_req;
    prev_rdata = csr_rdata;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Four-phase access, with its bound in reg_clk cycles from csr_req (or from
  // the end of the walk when that is later; 0 leaves it unbounded).
  // acknowledged stays clear when reg_rst_n cuts the access off.
  task automatic perform_access(input bit write, input int address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit acknowledged, input int bound);
    longint start;
    longint waited;
    bit     late;
    acknowledged = 0;
    read_data    = 32'h0;
    late         = 0;
    if (address >= SUB_BASE && address < SUB_BASE + 8 * SUBSCRIBERS)
      reach_choose((address - SUB_BASE) >> 3);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (reg_rst_n !== 1'b1)
      return;
    csr_req           = 1'b1;
    csr_write         = write;
    csr_addr          = address[15:0];
    csr_wdata         = data;
    csr_active_write  = write;
    start             = reg_cycle;
    forever begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      if (reg_rst_n !== 1'b1) begin
        csr_req = 1'b0;
        return;
      end
      if (csr_ack === 1'b1)
        break;
      waited = (live_reg_cycle > start) ? reg_cycle - live_reg_cycle : reg_cycle - start;
      if (bound > 0 && live_reg_cycle >= 0 && waited > bound && !late) begin
        fail($sformatf("register access to 0x%04h not acknowledged within %0d reg_clk cycles", address, bound));
        late = 1;
      end
      if (reg_cycle - start > 40000) begin
        fail($sformatf("register access to 0x%04h never acknowledged", address));
        csr_req = 1'b0;
        return;
      end
    end
    waited = (live_reg_cycle > start) ? reg_cycle - live_reg_cycle : reg_cycle - start;
    if (waited > worst_csr_latency && bound > 0)
      worst_csr_latency = waited;
    read_data    = csr_rdata;
    acknowledged = 1;

    // csr_req may stay high for a while after the acknowledge, and csr_ack
    // must then stay high until it falls
    if (ack_hold_max > 0)
      repeat (rng.range(0, ack_hold_max)) begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
        if (reg_rst_n !== 1'b1)
          break;
      end
    csr_req   = 1'b0;
    csr_write = rng.next();
    csr_addr  = rng.next();
    csr_wdata = rng.next();
    for (int wait_count = 0; ; wait_count++) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      if (reg_rst_n !== 1'b1 || csr_ack !== 1'b1)
        break;
      if (wait_count > 64) begin
        fail("csr_ack stayed high after csr_req fell");
        break;
      end
    end
    csr_active_write = 0;
  endtask

  // Tick of the acknowledge, for the models
  function automatic longint ack_tick();
    return ticks.high(cycle);
  endfunction

  // Model and shadow updates of a write to a shaper word
  function automatic void written(int address, logic [31:0] data);
    int shaper;
    int word;
    shaper = mapped_shaper(address, word);
    if (shaper < 0)
      return;
    case (word)
      WORD_RATES:  shadow_rates[shaper]  = data;
      WORD_BURSTS: shadow_bursts[shaper] = data;
      WORD_WEIGHT: shadow_weight[shaper] = data & writable_mask(shaper, word);
      default: ;
    endcase

    // A new weight reaches grants before its acknowledge does
    if (word == WORD_WEIGHT && is_subscriber(shaper) && (book.backlog[shaper] || book.outstanding[shaper]))
      deficit_known[shaper] = 0;
    committed_model[shaper].configure(int'(shadow_rates[shaper][15:0]), int'(shadow_bursts[shaper][15:0]), ack_tick());
    peak_model[shaper].configure(int'(shadow_rates[shaper][31:16]), int'(shadow_bursts[shaper][31:16]), ack_tick());
  endfunction

  // Read of a word whose value the bench knows
  function automatic logic [31:0] expected_word(int address, output bit exact);
    int shaper;
    int word;
    exact = 1;
    if (address == ADDR_ID)
      return ID_VALUE;
    if (address == ADDR_TICK) begin
      exact = 0;
      return 0;
    end
    shaper = mapped_shaper(address, word);
    if (shaper < 0)
      return 32'h0;
    case (word)
      WORD_RATES:  return shadow_rates[shaper];
      WORD_BURSTS: return shadow_bursts[shaper];
      WORD_WEIGHT: begin
        if (is_subscriber(shaper))
          exact = 0;
        return shadow_weight[shaper];
      end
      WORD_SPARE:  return 32'h0;
      default: begin
        exact = 0;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic server_read(int address, output logic [31:0] data);
    bit acknowledged;
    perform_access(1'b0, address, 32'h0, data, acknowledged, 200);
    if (!acknowledged)
      fail($sformatf("read of 0x%04h cut off", address));
  endtask

  task automatic server_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    bit          acknowledged;
    perform_access(1'b1, address, data, ignored, acknowledged, 200);
    if (acknowledged)
      written(address, data);
  endtask

  task automatic server_expect(int address);
    logic [31:0] data;
    logic [31:0] expected;
    bit          exact;
    int          shaper;
    int          word;
    server_read(address, data);
    expected = expected_word(address, exact);
    shaper   = mapped_shaper(address, word);
    if (exact && data !== expected)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, data, expected));
    if (!exact && shaper >= 0 && word == WORD_WEIGHT && data[3:0] !== expected[3:0])
      fail($sformatf("weight at 0x%04h reads %0d, expected %0d", address, data[3:0], expected[3:0]));
  endtask

  // Reads the TICK register and holds the bench's tick origin to it
  task automatic server_tick();
    logic [31:0] data;
    longint      first;
    first = cycle;
    server_read(ADDR_TICK, data);
    if (data[31:16] !== 16'h0)
      fail($sformatf("TICK reads 0x%08h, bits 31:16 must be 0", data));
    if (!ticks.observe(int'(data[15:0]), first, cycle))
      fail($sformatf("TICK reads %0d between cycles %0d and %0d, outside ticks %0d to %0d", data[15:0], first,
                     cycle, ticks.low(first), ticks.high(cycle)));
  endtask

  // Writes the words of a shaper that differ from what it holds
  task automatic server_configure(int shaper, logic [31:0] rates, logic [31:0] bursts, logic [31:0] weight);
    logic [31:0] value;
    logic [31:0] current;
    for (int word = WORD_RATES; word <= WORD_WEIGHT; word++) begin
      value   = (word == WORD_RATES) ? rates : (word == WORD_BURSTS) ? bursts : weight;
      current = (word == WORD_RATES) ? shadow_rates[shaper] : (word == WORD_BURSTS) ? shadow_bursts[shaper] :
                shadow_weight[shaper];
      if (value !== current)
        server_write(shaper_address(shaper, word), value);
    end
  endtask

  // ==========================================================================
  // Shaper state read back
  // ==========================================================================

  // Levels with their timestamp (read before and after them, so that no
  // operation fell between), eligibility bits, and for subscribers backlog,
  // head length and, in a class with one active subscriber, deficit and credit
  // A level is exact when the timestamps read before and after it agree; a
  // shaper refreshed while it is read only gets the range check
  task automatic read_level(int shaper, bit peak, logic [31:0] stamp_before, output logic [31:0] level_word,
                            output logic [31:0] stamp_after);
    string  name;
    string  text;
    int     level;
    longint first;
    longint last;
    longint low;
    longint high;
    longint low_other;
    longint high_other;
    bit     consistent;
    name = {shaper_name(shaper), peak ? " peak" : " committed"};
    server_read(shaper_address(shaper, peak ? WORD_PLEVEL : WORD_CLEVEL), level_word);
    server_read(shaper_address(shaper, WORD_STAMP), stamp_after);
    if (level_word[31:24] !== {8{level_word[23]}})
      fail($sformatf("%s level not sign-extended: 0x%08h", name, level_word));
    if (stamp_after[31:16] !== 16'h0)
      fail($sformatf("%s STAMP reads 0x%08h", name, stamp_after));
    level = sign_extend_level(level_word);
    last  = ticks.unwrap(int'(stamp_after[15:0]), cycle);
    if (stamp_before === stamp_after) begin
      text = peak ? peak_model[shaper].check(name, level, last) : committed_model[shaper].check(name, level, last);
      if (text != "")
        fail(text);
    end else begin
      first = ticks.unwrap(int'(stamp_before[15:0]), cycle);
      if (peak) begin
        consistent = peak_model[shaper].predict(first, low, high) & peak_model[shaper].predict(last, low_other, high_other);
        if (peak_model[shaper].known && !consistent)
          fail($sformatf("%s timestamps %0d to %0d older than a debit", name, first, last));
        else if (peak_model[shaper].known && (level < low || level > high_other))
          fail($sformatf("%s level %0d between ticks %0d and %0d, expected %0d to %0d", name, level, first, last,
                         low, high_other));
      end else begin
        consistent = committed_model[shaper].predict(first, low, high) &
                     committed_model[shaper].predict(last, low_other, high_other);
        if (committed_model[shaper].known && !consistent)
          fail($sformatf("%s timestamps %0d to %0d older than a debit", name, first, last));
        else if (committed_model[shaper].known && (level < low || level > high_other))
          fail($sformatf("%s level %0d between ticks %0d and %0d, expected %0d to %0d", name, level, first, last,
                         low, high_other));
      end
    end
  endtask

  // Levels with their timestamps, eligibility bits, and for subscribers
  // backlog, head length and, in a class with one active subscriber, deficit
  // and credit
  task automatic read_shaper(int shaper, output longint tick, output int committed_level, output int peak_level);
    logic [31:0] stamp_first;
    logic [31:0] stamp_middle;
    logic [31:0] stamp_last;
    logic [31:0] committed_word;
    logic [31:0] peak_word;
    logic [31:0] state_word;
    logic [31:0] weight_word;
    string       name;
    name = shaper_name(shaper);
    for (int attempt = 0; attempt < 3; attempt++) begin
      server_read(shaper_address(shaper, WORD_STAMP), stamp_first);
      read_level(shaper, 1'b0, stamp_first, committed_word, stamp_middle);
      read_level(shaper, 1'b1, stamp_middle, peak_word, stamp_last);
      if (stamp_first === stamp_last)
        break;
    end
    server_read(shaper_address(shaper, WORD_STATE), state_word);
    committed_level = sign_extend_level(committed_word);
    peak_level      = sign_extend_level(peak_word);
    tick            = ticks.unwrap(int'(stamp_last[15:0]), cycle);

    // A refresh that does not write back may set eligibility bits above the
    // stored levels, never below them, and never above what the rates allow
    if ((committed_eligible(committed_level, peak_level) && state_word[0] !== 1'b1) ||
        (conforms(peak_level) && state_word[1] !== 1'b1))
      fail($sformatf("%s STATE 0x%0h below its levels %0d and %0d", name, state_word, committed_level, peak_level));
    if ((state_word[0] === 1'b1 && (committed_model[shaper].upper(ticks.high(cycle)) <= 0 ||
                                    peak_model[shaper].upper(ticks.high(cycle)) <= 0)) ||
        (state_word[1] === 1'b1 && peak_model[shaper].upper(ticks.high(cycle)) <= 0))
      fail($sformatf("%s STATE 0x%0h eligible while its buckets cannot conform", name, state_word));
    if ((is_subscriber(shaper) && (state_word[31:5] !== 27'h0 || (state_word[3] === 1'b1 && state_word[4] !== 1'b1))) ||
        (!is_subscriber(shaper) && state_word[31:2] !== 30'h0))
      fail($sformatf("%s STATE reads 0x%08h", name, state_word));

    server_read(shaper_address(shaper, WORD_WEIGHT), weight_word);
    if (weight_word[3:0] !== shadow_weight[shaper][3:0])
      fail($sformatf("%s weight %0d, expected %0d", name, weight_word[3:0], shadow_weight[shaper][3:0]));
    if (!is_subscriber(shaper)) begin
      if (weight_word[31:4] !== 28'h0)
        fail($sformatf("%s WEIGHT reads 0x%08h", name, weight_word));
    end else begin
      if (state_word[2] !== book.backlog[shaper])
        fail($sformatf("%s backlog bit %0d, expected %0d", name, state_word[2], book.backlog[shaper]));
      if (head_length_field(weight_word) != book.head_length[shaper])
        fail($sformatf("%s head length %0d, expected %0d", name, head_length_field(weight_word),
                       book.head_length[shaper]));
      if (class_members[class_of(shaper)] == (16'h1 << (shaper & 15))) begin
        if (!deficit_known[shaper]) begin
          deficit_model[shaper]    = deficit_field(weight_word);
          next_round_model[shaper] = state_word[4];
          deficit_known[shaper]    = 1;
        end
        if (deficit_field(weight_word) != deficit_model[shaper])
          fail($sformatf("%s deficit %0d, expected %0d", name, deficit_field(weight_word), deficit_model[shaper]));
        if (state_word[3] !== (deficit_model[shaper] > 0))
          fail($sformatf("%s credit bit %0d with deficit %0d", name, state_word[3], deficit_model[shaper]));
        if (state_word[4] !== next_round_model[shaper])
          fail($sformatf("%s next-round bit %0d, expected %0d", name, state_word[4], next_round_model[shaper]));
      end
    end
  endtask

  // ==========================================================================
  // Register requester
  // ==========================================================================

  // One process performs every register access and every read-back, so that
  // a test only posts a command and waits for its end
  localparam int COMMAND_ACCESS    = 0;
  localparam int COMMAND_WRITE     = 1;
  localparam int COMMAND_READ      = 2;
  localparam int COMMAND_EXPECT    = 3;
  localparam int COMMAND_TICK      = 4;
  localparam int COMMAND_CONFIGURE = 5;
  localparam int COMMAND_SHAPER    = 6;

  task automatic command(int kind, int address, logic [31:0] data, logic [31:0] bursts, logic [31:0] weight,
                         bit write, int bound);
    wait (!command_pending);
    command_kind    = kind;
    command_address = address;
    command_data    = data;
    command_bursts  = bursts;
    command_weight  = weight;
    command_write   = write;
    command_bound   = bound;
    command_done    = 0;
    command_pending = 1;
    wait (command_done);
    command_pending = 0;
  endtask

  initial begin : requester
    command_pending = 0;
    command_done    = 0;
    forever begin
      wait (command_pending && !command_done);
      case (command_kind)
        COMMAND_ACCESS:    perform_access(command_write, command_address, command_data, result_data,
                                          result_acknowledged, command_bound);
        COMMAND_WRITE:     server_write(command_address, command_data);
        COMMAND_READ:      server_read(command_address, result_data);
        COMMAND_EXPECT:    server_expect(command_address);
        COMMAND_TICK:      server_tick();
        COMMAND_CONFIGURE: server_configure(command_address, command_data, command_bursts, command_weight);
        default:           read_shaper(command_address, result_tick, result_committed, result_peak);
      endcase
      command_done = 1;
    end
  end

  task automatic csr_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged, input int bound);
    command(COMMAND_ACCESS, address, data, 0, 0, write, bound);
    read_data    = result_data;
    acknowledged = result_acknowledged;
  endtask

  task automatic csr_write_word(int address, logic [31:0] data);
    command(COMMAND_WRITE, address, data, 0, 0, 1'b1, 200);
  endtask

  task automatic csr_read_word(int address, output logic [31:0] data);
    command(COMMAND_READ, address, 0, 0, 0, 1'b0, 200);
    data = result_data;
  endtask

  task automatic csr_expect(int address);
    command(COMMAND_EXPECT, address, 0, 0, 0, 1'b0, 200);
  endtask

  task automatic check_tick();
    command(COMMAND_TICK, ADDR_TICK, 0, 0, 0, 1'b0, 200);
  endtask

  task automatic configure(int shaper, int committed_rate, int peak_rate, int committed_burst, int peak_burst,
                           int weight);
    command(COMMAND_CONFIGURE, shaper, {peak_rate[15:0], committed_rate[15:0]},
            {peak_burst[15:0], committed_burst[15:0]}, 32'(weight), 1'b1, 200);
  endtask

  task automatic check_shaper_values(int shaper, output longint tick, output int committed_level,
                                     output int peak_level);
    command(COMMAND_SHAPER, shaper, 0, 0, 0, 1'b0, 200);
    tick            = result_tick;
    committed_level = result_committed;
    peak_level      = result_peak;
  endtask

  task automatic check_shaper(int shaper);
    command(COMMAND_SHAPER, shaper, 0, 0, 0, 1'b0, 200);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic configure_full(int shaper, int weight);
    configure(shaper, RATE_FULL, RATE_FULL, BURST_FULL, BURST_FULL, weight);
  endtask

  task automatic configure_max(int shaper, int weight);
    configure(shaper, RATE_MAX, RATE_MAX, BURST_FULL, BURST_FULL, weight);
  endtask

  // A subscriber with its class and port at full rate
  task automatic configure_path(int subscriber, int weight);
    configure_full(port_shaper(port_of(subscriber)), int'(shadow_weight[port_shaper(port_of(subscriber))][3:0]));
    configure_full(class_shaper(class_of(subscriber)),
                   int'(shadow_weight[class_shaper(class_of(subscriber))][3:0]));
    configure_full(subscriber, weight);
  endtask

  // Windows on both buckets of a shaper. A subscriber is blocked until its
  // write-back, so one packet of at most the largest length takes its level
  // below zero; a class or port is allowed one packet of the longest length,
  // 16,383 bytes. How deep a parent level can fall follows from the pick
  // timing: a pick sees a class or port bit that G6 updated 3 cycles before
  // its load, so up to four more grants, at most two of each subscriber,
  // follow the one that took the level below zero.
  function automatic void attach_windows(int shaper, int largest, int subscribers);
    string  name;
    longint overshoot;
    longint undershoot;
    name       = shaper_name(shaper);
    overshoot  = is_subscriber(shaper) ? largest : LENGTH_MAX;
    undershoot = is_subscriber(shaper) ? largest : ((2 * subscribers < 5) ? 2 * subscribers : 5) * largest;
    committed_window[shaper] = new({name, " committed"}, int'(shadow_rates[shaper][15:0]),
                                   int'(shadow_bursts[shaper][15:0]), overshoot, undershoot);
    peak_window[shaper] = new({name, " peak"}, int'(shadow_rates[shaper][31:16]),
                              int'(shadow_bursts[shaper][31:16]), overshoot, undershoot);
  endfunction

  // ==========================================================================
  // Waiting and measuring
  // ==========================================================================

  // Test steps act at the rising edge, clear of the monitor at the falling one
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_live();
    for (int count = 0; !clk_live; count++) begin
      @(posedge clk);
      if (count > 20000) begin
        fail("clk domain never became ready");
        finish_run();
      end
    end
    repeat (2) @(posedge clk);
  endtask

  // No grant shown, none unanswered and no event waiting, for 32 cycles
  task automatic wait_quiet();
    int calm;
    calm = 0;
    for (int count = 0; calm < 32; count++) begin
      @(posedge clk);
      if (gnt_valid !== 1'b1 && outstanding_count == 0 && !event_on && answer_sub.size() == 0 &&
          status_sub.size() == 0 && cycle - last_load_cycle > 16)
        calm++;
      else
        calm = 0;
      if (count > 20000) begin
        fail("traffic did not stop");
        return;
      end
    end
  endtask

  task automatic set_ports(logic [7:0] mask);
    @(posedge clk);
    port_target = mask;
  endtask

  // Grants loaded over a number of cycles, as grants per microsecond
  task automatic measure(int window, output longint count, output real rate);
    longint first;
    @(posedge clk);
    first = loads;
    repeat (window) @(posedge clk);
    count = loads - first;
    rate  = real'(count) * 1000.0 / (real'(window) * clk_period_ns);
  endtask

  task automatic expect_full_rate(string name, int window);
    longint count;
    real    rate;
    measure(window, count, rate);
    $display("%s: %0d grants in %0d cycles, %0.1f M grants/s", name, count, window, rate);
    if (count < window / 2)
      fail($sformatf("%s: %0.1f M grants/s, below one grant every two cycles", name, rate));
  endtask

  // Timestamps of a shaper sampled for a number of cycles. A refresh writes
  // back only when both buckets gained 64 bytes, so at a rate of r bytes per
  // tick the stamp moves by no fewer than 64 / r ticks at a time (never, at
  // rate 0), and the refresher, back within about 150 cycles, moves it again
  // within 32 ticks of that
  task automatic check_write_backs(int shaper, int cycles);
    logic [31:0] data;
    longint      first_cycle;
    longint      previous;
    longint      tick;
    int          rate;
    int          moves;
    int          least;
    rate = int'(shadow_rates[shaper][15:0]);
    if (int'(shadow_rates[shaper][31:16]) < rate)
      rate = int'(shadow_rates[shaper][31:16]);
    least = (rate == 0) ? 0 : (64 * 256 + rate - 1) / rate;
    moves = 0;
    first_cycle = cycle;
    csr_read_word(shaper_address(shaper, WORD_STAMP), data);
    previous = ticks.unwrap(int'(data[15:0]), cycle);
    while (cycle - first_cycle < cycles) begin
      csr_read_word(shaper_address(shaper, WORD_STAMP), data);
      tick = ticks.unwrap(int'(data[15:0]), cycle);
      if (tick != previous) begin
        moves++;
        if (rate == 0)
          fail($sformatf("%s of rate 0 wrote back a refresh (stamp %0d to %0d)", shaper_name(shaper), previous, tick));
        else if (tick - previous < least)
          fail($sformatf("%s wrote back a refresh after %0d ticks, less than the %0d that gain 64 bytes",
                         shaper_name(shaper), tick - previous, least));
        else if (moves > 1 && tick - previous > least + 32)
          fail($sformatf("%s not written back for %0d ticks, %0d gain 64 bytes", shaper_name(shaper),
                         tick - previous, least));
        previous = tick;
      end
    end
    $display("%s: stamp moved %0d times in %0d cycles", shaper_name(shaper), moves, cycles);
    if (rate > 0 && moves < 2)
      fail($sformatf("%s written back %0d times in %0d cycles", shaper_name(shaper), moves, cycles));
  endtask

  task automatic check_path(int subscriber);
    check_shaper(subscriber);
    check_shaper(class_shaper(class_of(subscriber)));
    check_shaper(port_shaper(port_of(subscriber)));
  endtask

  task automatic check_set(int subscribers []);
    foreach (subscribers[index])
      check_shaper(subscribers[index]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on_reset();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #2.1;
    rst_fall_time = $realtime;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(REG_RST_MIN_NS);
    reg_rst_n = 1'b1;
    reg_outputs_judged = 1;
    #(RST_MIN_NS - REG_RST_MIN_NS);
    rst_n = 1'b1;
    wait_live();
    check_tick();
  endtask

  // Subscribers per class, from the RATES words of indexes 11 to 15 of the
  // last class: a word that exists keeps a write and is cleared again, one
  // that does not reads 0. Bursts stay 0, so the buckets keep level 0.
  task automatic find_subscribers_per_class();
    logic [31:0] pattern;
    logic [31:0] data;
    bit          acknowledged;
    bit          present [16];
    int          address;
    for (int index = 11; index < 16; index++) begin
      address = shaper_address(subscriber_of(7, 7, index), WORD_RATES);
      pattern = {16'(index), 16'ha5c3};
      csr_access(1'b1, address, pattern, data, acknowledged, 200);
      csr_access(1'b0, address, 32'h0, data, acknowledged, 200);
      if (!acknowledged)
        fail($sformatf("read of 0x%04h cut off", address));
      present[index] = data === pattern;
      if (data !== pattern && data !== 32'h0)
        fail($sformatf("RATES at 0x%04h reads 0x%08h after a write of 0x%08h", address, data, pattern));
      if (present[index])
        csr_access(1'b1, address, 32'h0, data, acknowledged, 200);
    end

    // Indexes below the count exist, those at or above it do not
    subscribers_per_class = 11;
    while (subscribers_per_class < 16 && present[subscribers_per_class])
      subscribers_per_class++;
    for (int index = subscribers_per_class; index < 16; index++)
      if (present[index])
        fail($sformatf("index %0d exists above the absent index %0d", index, subscribers_per_class));
    if (subscribers_per_class < 12)
      fail($sformatf("index %0d absent, at least 12 subscribers per class exist", subscribers_per_class));
    $display("subscribers per class: %0d", subscribers_per_class);
  endtask

  task automatic pulse_rst(real length_ns);
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The requester belongs to the reg_clk domain and drops its request too
  task automatic pulse_reg_rst(real length_ns);
    reg_rst_n = 1'b0;
    csr_req   = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic set-ups
  // ==========================================================================

  task automatic start_all(int subscribers [], int low, int high);
    foreach (subscribers[index])
      add_packets(subscribers[index], -1, low, high);
  endtask

  task automatic stop_all(int subscribers []);
    foreach (subscribers[index])
      stop_packets(subscribers[index]);
  endtask

  // The last packets of a stopped set granted and answered, then quiet. A
  // bucket can hold a last packet for longer than wait_quiet waits.
  task automatic wait_drained(int subscribers []);
    bit pending;
    for (int count = 0; ; count++) begin
      pending = 0;
      foreach (subscribers[index])
        if (book.backlog[subscribers[index]] || book.outstanding[subscribers[index]] ||
            answer_waiting[subscribers[index]] || status_waiting[subscribers[index]] > 0)
          pending = 1;
      if (!pending)
        break;
      if (count > 100000) begin
        fail("last packets never granted");
        break;
      end
      @(posedge clk);
    end
    wait_quiet();
  endtask

  // Backlog that earlier phases left behind their subscribers' own buckets,
  // emptied by status events
  task automatic empty_backlog();
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (book.backlog[subscriber] && !book.outstanding[subscriber] && !answer_waiting[subscriber] &&
          status_waiting[subscriber] == 0) begin
        queued[subscriber] = 0;
        push_status(subscriber, 1'b0, 0);
      end
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_quiet();
  endtask

  // Eight subscribers on ports 0 and 1, two classes each, all four banks
  function automatic void mixed_set(output int subscribers []);
    subscribers = new[8];
    subscribers[0] = subscriber_of(0, 0, 0);
    subscribers[1] = subscriber_of(0, 0, 5);
    subscribers[2] = subscriber_of(0, 1, 2);
    subscribers[3] = subscriber_of(0, 1, 7);
    subscribers[4] = subscriber_of(1, 2, 1);
    subscribers[5] = subscriber_of(1, 2, 6);
    subscribers[6] = subscriber_of(1, 3, 3);
    subscribers[7] = existing_of(1, 3, 12);
  endfunction

  // Four subscribers of bank 0 on ports 0 and 1
  function automatic void bank_set(output int subscribers []);
    subscribers = new[4];
    subscribers[0] = subscriber_of(0, 4, 0);
    subscribers[1] = subscriber_of(0, 5, 4);
    subscribers[2] = subscriber_of(1, 4, 8);
    subscribers[3] = existing_of(1, 5, 12);
  endfunction

  task automatic configure_set(int subscribers []);
    foreach (subscribers[index])
      configure_path(subscribers[index], 0);
  endtask

  function automatic void stop_lower(int shaper, longint tick);
    string text;
    text = committed_window[shaper].stop_lower(tick);
    if (text != "")
      fail(text);
    text = peak_window[shaper].stop_lower(tick);
    if (text != "")
      fail(text);
  endfunction

  // ==========================================================================
  // workload: sustained rate
  // ==========================================================================

  task automatic run_workload();
    int     subscribers [];
    longint count;
    real    rate;
    real    start_ns;
    subscribers = new[32];
    for (int port = 0; port < PORTS; port++) begin
      configure(port_shaper(port), RATE_FULL, RATE_FULL, BURST_FULL, BURST_FULL, rng.range(0, 1));
      for (int group = 0; group < 4; group++) begin
        int subscriber;
        subscriber = existing_of(port, 2 * group, 4 * group + ((port + group) & 3));
        subscribers[4 * port + group] = subscriber;
        configure(class_shaper(class_of(subscriber)), RATE_FULL, RATE_FULL, BURST_FULL, BURST_FULL,
                  rng.range(0, 3));
        configure_full(subscriber, rng.range(0, 15));
      end
    end
    for (int port = 0; port < PORTS; port++)
      attach_windows(port_shaper(port), 256, 4);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    start_all(subscribers, 64, 256);
    wait_cycles(2000);

    flow_gap_limit = 8;
    start_ns = $realtime;
    measure(24000, count, rate);
    flow_gap_limit = 0;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE grant_rate_mps %0.3f", rate);
    if (rate < 400.0)
      fail($sformatf("sustained rate %0.3f M grants/s, below 400 (%0d grants in 24000 cycles)", rate, count));

    set_ports(8'h00);
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      check_path(subscribers[4 * port + port % 4]);
  endtask

  // ==========================================================================
  // idle: configured, no events
  // ==========================================================================

  task automatic run_idle();
    logic [31:0] data;
    longint      idle_start_cycle;
    int          walked [];
    int          rateless [5] = '{1, 2, 3, 17, 33};

    // Four subscribers of every port, and index 0 of every class, which
    // follows the slots of the absent indexes
    walked = new[PORTS * 4 + CLASSES];
    for (int port = 0; port < PORTS; port++) begin
      configure_full(port_shaper(port), 0);
      for (int group = 0; group < 4; group++) begin
        walked[port * 4 + group] = existing_of(port, 2 * group, 4 * group + ((port + group) & 3));
        configure_full(class_shaper(port * 8 + 2 * group), 0);
        configure_full(walked[port * 4 + group], 0);
      end
    end
    for (int number = 0; number < CLASSES; number++) begin
      walked[PORTS * 4 + number] = number * 16;
      configure_full(number * 16, 0);
    end
    port_target = 8'hff;
    ready_mode  = READY_HIGH;
    wait_cycles(100);

    expect_no_grant  = 1;
    expect_qm_ready  = 1;
    idle_start_cycle = cycle;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(16000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_qm_ready = 0;

    // Every port shaper and the sampled classes walked during the window
    for (int index = 0; index < 2 * PORTS; index++) begin
      int     shaper;
      longint tick;
      int     committed_level;
      int     peak_level;
      shaper = (index < PORTS) ? port_shaper(index) : class_shaper((index - PORTS) * 8 + 2 * (index % 4));
      check_shaper_values(shaper, tick, committed_level, peak_level);
      if (tick < ticks.high(idle_start_cycle) || ticks.high(cycle) - tick > PARENT_WALK_TICKS + 64)
        fail($sformatf("%s last refreshed at tick %0d, the walk of 72 shapers takes %0d ticks", shaper_name(shaper),
                       tick, PARENT_WALK_TICKS));
    end
    check_walk_order(walked, idle_start_cycle);
    check_tick();

    // Beyond the power window: every class with rates but no committed
    // burst, so that none is committed-eligible, and the subscriber walk
    // into its second pass
    for (int number = 0; number < CLASSES; number++)
      configure(class_shaper(number), RATE_FULL, RATE_FULL, 0, BURST_FULL, 0);
    while (cycle < walk_end_cycle + 131072 + 64 * 128 + 1000)
      @(posedge clk);

    // The first pass has now reached every index
    check_walk_order(walked, idle_start_cycle);

    // Subscribers without rates gain nothing at a refresh, so only the
    // elapsed-time rule writes them back, at their second walk refresh
    foreach (rateless[index]) begin
      longint age;
      csr_read_word(shaper_address(rateless[index], WORD_STAMP), data);
      age = ticks.high(cycle) - ticks.unwrap(int'(data[15:0]), cycle);
      if (age > 16384 + 64)
        fail($sformatf("subscriber %0d without rates last written back %0d ticks ago, beyond one walk of 16,384",
                       rateless[index], age));
    end

    // No class has backlog, so only the walk of the 72 shapers refreshes them
    check_parent_walk();
    expect_no_grant = 0;
  endtask

  // Timestamps of every class and port against one walk step every 16 ticks
  // in shaper order, 1,152 ticks a round
  task automatic check_parent_walk();
    logic [31:0] data;
    longint      stamp [CLASSES + PORTS];
    longint      phase;
    int          reported;
    for (int index = 0; index < CLASSES + PORTS; index++) begin
      csr_read_word(shaper_address(index < CLASSES ? class_shaper(index) : port_shaper(index - CLASSES), WORD_STAMP),
                    data);
      stamp[index] = ticks.unwrap(int'(data[15:0]), cycle);
    end
    phase    = stamp[0];
    reported = 0;
    for (int index = 1; index < CLASSES + PORTS; index++) begin
      longint offset;
      offset = (stamp[index] - phase - 16 * index) % PARENT_WALK_TICKS;
      if (offset >= PARENT_WALK_TICKS / 2)
        offset -= PARENT_WALK_TICKS;
      if (offset < -PARENT_WALK_TICKS / 2)
        offset += PARENT_WALK_TICKS;
      if ((offset > 2 || offset < -2) && reported < 4) begin
        fail($sformatf("%s refreshed at tick %0d, %0d ticks off its walk step", shaper_name(index < CLASSES ?
                       class_shaper(index) : port_shaper(index - CLASSES)), stamp[index], offset));
        reported++;
      end
    end
  endtask

  // The configured subscribers that the walk refreshed since a cycle lie one
  // every 128 cycles (16 ticks) in index order. Only shapers with a rate
  // write back on a refresh, so only they show the walk. Absent indexes keep
  // their slots, as the bound of 131,072 cycles for every subscriber implies.
  // A subscriber whose slot fell between the cycle and its read, with a
  // margin, must have been refreshed.
  task automatic check_walk_order(int subscribers [], longint since);
    logic [31:0] data;
    longint      stamp      [];
    longint      read_cycle [];
    longint      reference;
    int          visited;
    int          reference_index;
    stamp      = new[subscribers.size()];
    read_cycle = new[subscribers.size()];
    visited    = 0;
    foreach (subscribers[index]) begin
      csr_read_word(shaper_address(subscribers[index], WORD_STAMP), data);
      stamp[index]      = ticks.unwrap(int'(data[15:0]), cycle);
      read_cycle[index] = cycle;
    end
    foreach (subscribers[index]) begin
      longint offset;
      if (stamp[index] < ticks.high(since))
        continue;
      visited++;
      if (visited == 1) begin
        reference       = stamp[index];
        reference_index = subscribers[index];
        continue;
      end
      offset = (stamp[index] - reference - 16 * (subscribers[index] - reference_index)) % 16384;
      if (offset > 8192)
        offset -= 16384;
      if (offset < -8192)
        offset += 16384;
      if (offset > 4 || offset < -4)
        fail($sformatf("walk refreshed subscriber %0d at tick %0d, %0d ticks off one every 128 cycles",
                       subscribers[index], stamp[index], offset));
    end
    $display("walk: %0d of %0d configured subscribers refreshed since the window opened", visited,
             subscribers.size());
    if (visited < 2) begin
      fail($sformatf("walk refreshed %0d configured subscribers in the window, at least 2 lie in its path", visited));
      return;
    end

    // Slots in the window that the walk passed over
    foreach (subscribers[index]) begin
      longint slot;
      if (stamp[index] >= ticks.high(since))
        continue;
      slot = reference + 16 * (subscribers[index] - reference_index);
      while (slot > ticks.low(read_cycle[index]))
        slot -= 16384;
      while (slot + 16384 <= ticks.low(read_cycle[index]))
        slot += 16384;
      if (slot >= ticks.high(since) + 8 && slot <= ticks.low(read_cycle[index]) - 8)
        fail($sformatf("walk did not refresh subscriber %0d, whose slot at tick %0d lies in the window",
                       subscribers[index], slot));
    end
  endtask

  // ==========================================================================
  // shaping: rates at every level, recovery and the long idle refill
  // ==========================================================================

  task automatic run_shaping();
    int     flow_a1;
    int     flow_a2;
    int     flow_b1;
    int     flow_b2;
    int     flow_b3;
    int     flow_c;
    int     flow_d;
    int     flow_e;
    int     slow [3];
    int     traffic [];
    int     saturated [];
    longint start_tick;
    longint end_tick;
    int     slow_level [3];
    int     slow_peak  [3];
    longint slow_tick  [3];

    flow_a1 = subscriber_of(0, 0, 0);
    flow_a2 = subscriber_of(0, 0, 1);
    flow_b1 = subscriber_of(1, 0, 2);
    flow_b2 = subscriber_of(1, 0, 3);
    flow_b3 = subscriber_of(1, 1, 0);
    flow_c  = subscriber_of(2, 0, 0);
    flow_d  = subscriber_of(3, 0, 1);
    flow_e  = subscriber_of(4, 1, 2);
    slow[0] = subscriber_of(4, 0, 5);
    slow[1] = subscriber_of(4, 0, 6);
    slow[2] = subscriber_of(4, 0, 7);
    traffic = new[8];
    traffic[0] = flow_a1;
    traffic[1] = flow_a2;
    traffic[2] = flow_b1;
    traffic[3] = flow_b2;
    traffic[4] = flow_b3;
    traffic[5] = flow_c;
    traffic[6] = flow_d;
    traffic[7] = flow_e;

    // Class 0 limited by its own rates, port 1 by its rates, two subscribers by theirs
    configure_full(port_shaper(0), 0);
    configure(class_shaper(0), 24 * 256, 60 * 256, 64, 64, 0);
    configure_full(flow_a1, 0);
    configure_full(flow_a2, 0);
    configure(port_shaper(1), 20 * 256, 50 * 256, 64, 64, 0);
    configure_full(class_shaper(8), 0);
    configure_full(class_shaper(9), 0);
    configure_full(flow_b1, 0);
    configure_full(flow_b2, 0);
    configure_full(flow_b3, 0);
    configure_full(port_shaper(2), 0);
    configure_full(class_shaper(16), 0);
    configure(flow_c, 3000, 7777, 64, 64, 0);
    configure_full(port_shaper(3), 0);
    configure_full(class_shaper(24), 0);
    configure(flow_d, 16 * 256, 40 * 256, 32, 32, 0);

    // A subscriber so slow that a refresh every 128 cycles gains 0.9 bytes:
    // only the 64-byte write-back rule lets it reach its rate
    configure_full(class_shaper(33), 0);
    configure(flow_e, 15, 15, 1, 1, 0);
    configure_full(port_shaper(4), 0);
    configure_full(class_shaper(32), 0);
    configure(slow[0], 3 * 256, 3 * 256, 1000, 1000, 0);
    configure(slow[1], 3 * 256, 3 * 256, 44, 44, 0);
    configure(slow[2], 500, 500, 1000, 1000, 0);

    // Slow subscribers: refreshed by a status event, then read back
    foreach (slow[index])
      push_status(slow[index], 1'b0, 0);
    wait_cycles(100);
    for (int index = 0; index < 3; index++)
      check_shaper_values(slow[index], slow_tick[index], slow_level[index], slow_peak[index]);

    // Windows on every shaper that carries the flows
    attach_windows(class_shaper(0), 1024, 2);
    attach_windows(port_shaper(0), 1024, 2);
    attach_windows(flow_a1, 1024, 1);
    attach_windows(flow_a2, 1024, 1);
    attach_windows(port_shaper(1), 1024, 3);
    attach_windows(class_shaper(8), 1024, 2);
    attach_windows(class_shaper(9), 1024, 1);
    attach_windows(flow_c, 1024, 1);
    attach_windows(class_shaper(16), 1024, 1);
    attach_windows(port_shaper(2), 1024, 1);
    attach_windows(flow_d, 1024, 1);
    attach_windows(class_shaper(24), 1024, 1);
    attach_windows(port_shaper(3), 1024, 1);
    attach_windows(flow_e, 64, 1);

    latency_low  = 0;
    latency_high = 6;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    for (int index = 0; index < 7; index++)
      add_packets(traffic[index], -1, 64, 1024);
    add_packets(flow_e, -1, 64, 64);
    wait_cycles(4000);

    saturated = new[5];
    saturated[0] = class_shaper(0);
    saturated[1] = port_shaper(1);
    saturated[2] = flow_c;
    saturated[3] = flow_d;
    saturated[4] = flow_e;
    start_tick = ticks.high(cycle);
    foreach (saturated[index]) begin
      committed_window[saturated[index]].start_lower(start_tick);
      peak_window[saturated[index]].start_lower(start_tick);
    end
    wait_cycles(40000);
    end_tick = ticks.low(cycle);
    foreach (saturated[index]) begin
      $display("%s: committed %0.1f of %0d, peak %0.1f of %0d (rate units over %0d ticks)",
               shaper_name(saturated[index]), committed_window[saturated[index]].measured_rate(end_tick),
               committed_window[saturated[index]].rate, peak_window[saturated[index]].measured_rate(end_tick),
               peak_window[saturated[index]].rate, end_tick - start_tick);
      stop_lower(saturated[index], end_tick);
    end

    // Slow subscribers after more than 4,096 idle ticks. The burst of 44
    // (2,816 bytes) caps the second one with bit 8 of its level set.
    foreach (slow[index])
      push_status(slow[index], 1'b0, 0);
    wait_cycles(100);
    for (int index = 0; index < 3; index++) begin
      longint tick;
      int     level;
      int     peak_level;
      int     expected;
      int     expected_peak;
      bit     conform;
      check_shaper_values(slow[index], tick, level, peak_level);
      if (tick - slow_tick[index] <= 4096)
        fail($sformatf("slow subscriber idle for only %0d ticks", tick - slow_tick[index]));
      expected = bucket_operation(slow_level[index], int'(slow_tick[index]), int'(tick),
                                  int'(shadow_rates[slow[index]][15:0]), int'(shadow_bursts[slow[index]][15:0]), 0,
                                  conform);
      expected_peak = bucket_operation(slow_peak[index], int'(slow_tick[index]), int'(tick),
                                       int'(shadow_rates[slow[index]][31:16]), int'(shadow_bursts[slow[index]][31:16]),
                                       0, conform);
      $display("slow subscriber %0d: levels %0d and %0d after %0d idle ticks, expected %0d and %0d", slow[index],
               level, peak_level, tick - slow_tick[index], expected, expected_peak);
      if (level > expected || level < expected - 3)
        fail($sformatf("slow subscriber %0d level %0d after %0d idle ticks, expected %0d", slow[index], level,
                       tick - slow_tick[index], expected));
      if (peak_level > expected_peak || peak_level < expected_peak - 3)
        fail($sformatf("slow subscriber %0d peak level %0d after %0d idle ticks, expected %0d", slow[index],
                       peak_level, tick - slow_tick[index], expected_peak));
    end

    set_ports(8'h00);
    wait_quiet();
    foreach (traffic[index])
      check_path(traffic[index]);
    check_shaper(class_shaper(9));
  endtask

  // ==========================================================================
  // weights: shares at every level
  // ==========================================================================

  // Grants of a set of subscribers, classes or ports between two snapshots
  function automatic void difference(longint later [], longint earlier [], output longint served []);
    served = new[later.size()];
    foreach (later[index])
      served[index] = later[index] - earlier[index];
  endfunction

  function automatic void snapshot_subs(int subscribers [], output longint counts []);
    counts = new[subscribers.size()];
    foreach (subscribers[index])
      counts[index] = loads_sub[subscribers[index]];
  endfunction

  // Grants of each subscriber of a set, and the block's grant rate, over a
  // window of cycles.
  task automatic measure_served(int subscribers [], int window, output longint served [], output real rate);
    longint earlier [];
    longint later [];
    longint count;
    snapshot_subs(subscribers, earlier);
    measure(window, count, rate);
    snapshot_subs(subscribers, later);
    difference(later, earlier, served);
  endtask

  function automatic void snapshot_bytes(int subscribers [], output longint sent [], output longint charged []);
    sent    = new[subscribers.size()];
    charged = new[subscribers.size()];
    foreach (subscribers[index]) begin
      sent[index]    = bytes_sub[subscribers[index]];
      charged[index] = charged_sub[subscribers[index]];
    end
  endfunction

  // Grants, bytes sent and bytes charged to the deficit of each subscriber
  // of a set, and the block's grant rate, over a window of cycles
  task automatic measure_sent(int subscribers [], int window, output longint served [], output longint sent [],
                              output longint charged [], output real rate);
    longint sent_before [];
    longint sent_after [];
    longint charged_before [];
    longint charged_after [];
    snapshot_bytes(subscribers, sent_before, charged_before);
    measure_served(subscribers, window, served, rate);
    snapshot_bytes(subscribers, sent_after, charged_after);
    difference(sent_after, sent_before, sent);
    difference(charged_after, charged_before, charged);
  endtask

  function automatic void snapshot_ports(int count, output longint counts []);
    counts = new[count];
    for (int port = 0; port < count; port++)
      counts[port] = loads_port[port];
  endfunction

  function automatic void snapshot_classes(int first, int count, output longint counts []);
    counts = new[count];
    for (int index = 0; index < count; index++)
      counts[index] = loads_class[first + index];
  endfunction

  // Tolerance of two rounds of each
  function automatic void round_tolerance(int per_round [], output int tolerance []);
    tolerance = new[per_round.size()];
    foreach (per_round[index])
      tolerance[index] = 2 * per_round[index];
  endfunction

  task automatic compare_picks(string name, longint served [], int weights []);
    longint total;
    longint expected [];
    int     per_round [];
    int     tolerance [];
    string  text;
    total = 0;
    foreach (served[index])
      total += served[index];
    expected_picks(weights, total, expected);
    per_round = new[weights.size()];
    foreach (weights[index])
      per_round[index] = weights[index] + 1;
    round_tolerance(per_round, tolerance);
    text = share_error(name, served, expected, tolerance);
    $display("%s: %0d grants", name, total);
    if (text != "")
      fail(text);
  endtask

  task automatic compare_grants(string name, longint served [], int weights [], int length);
    longint total;
    longint expected [];
    int     lengths [];
    int     per_round [];
    int     tolerance [];
    string  text;
    total = 0;
    foreach (served[index])
      total += served[index];
    lengths   = new[weights.size()];
    per_round = new[weights.size()];
    foreach (weights[index]) begin
      lengths[index]   = length;
      per_round[index] = (4 * quantum(weights[index]) + length - 1) / length;
    end
    expected_grants(weights, lengths, total, expected);
    round_tolerance(per_round, tolerance);
    text = share_error(name, served, expected, tolerance);
    $display("%s: %0d grants", name, total);
    if (text != "")
      fail(text);
  endtask

  task automatic run_weights();
    int     credit_set [];
    int     committed_one;
    int     excess_set [];
    int     single_set [];
    int     pair [];
    int     busy_set [];
    int     share_set [];
    int     class_set [];
    int     port_set [];
    int     all_classes [];
    longint earlier [];
    longint later [];
    longint served [];
    longint count;
    real    rate;
    longint committed_before;
    longint loads_before;

    credit_set = new[4];
    share_set  = new[4];
    single_set = new[4];
    for (int index = 0; index < 4; index++) begin
      credit_set[index] = subscriber_of(0, 0, index);
      share_set[index]  = subscriber_of(0, 2, index);
      single_set[index] = existing_of(3, index, 5 * index);
    end
    committed_one = subscriber_of(1, 0, 0);
    excess_set    = new[3];
    for (int index = 0; index < 3; index++)
      excess_set[index] = subscriber_of(0, 3, index);
    pair    = new[2];
    pair[0] = subscriber_of(0, 1, 0);
    pair[1] = subscriber_of(0, 1, 1);
    busy_set = new[7];
    for (int port = 1; port < PORTS; port++)
      busy_set[port - 1] = subscriber_of(port, 7, port);
    class_set = new[12];
    for (int group = 0; group < 3; group++)
      for (int index = 0; index < 4; index++)
        class_set[4 * group + index] = subscriber_of(1, 3 + group, index);
    port_set = new[4];
    for (int index = 0; index < 4; index++)
      port_set[index] = subscriber_of(2, 6, 4 + index);

    // Every shaper at full rate; those of the packets of 1,024 bytes fill
    // while the first phases run
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), 0);
    configure_set(credit_set);
    configure_path(committed_one, 0);
    foreach (excess_set[index])
      configure(excess_set[index], 0, RATE_FULL, 0, BURST_FULL, 0);
    configure_full(class_shaper(class_of(excess_set[0])), 0);
    foreach (single_set[index]) begin
      configure(class_shaper(class_of(single_set[index])), RATE_FULL, RATE_FULL, BURST_FULL, BURST_FULL,
                2 + 2 * index + (index == 3));
      configure_full(single_set[index], 0);
    end
    configure_path(pair[0], 15);
    configure_path(pair[1], 1);
    configure_set(busy_set);
    configure_full(class_shaper(2), 0);
    for (int index = 0; index < 4; index++)
      configure_full(share_set[index], (1 << index) - 1);
    for (int group = 0; group < 3; group++) begin
      configure_full(class_shaper(11 + group), (group == 0) ? 0 : (group == 1) ? 2 : 5);
      for (int index = 0; index < 4; index++)
        configure_full(class_set[4 * group + index], 0);
    end
    configure_full(class_shaper(22), 0);
    foreach (port_set[index])
      configure_full(port_set[index], 0);

    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    // One committed subscriber on port 1 against three excess ones on port 0
    add_packets(committed_one, -1, 64, 64);
    start_all(excess_set, 64, 64);
    wait_cycles(400);
    committed_before = committed_sub[committed_one];
    loads_before     = loads_sub[committed_one];
    measure(2000, count, rate);
    $display("one committed against three excess: %0.1f M grants/s, committed %0d of %0d", rate,
             loads_sub[committed_one] - loads_before, count);
    if (rate < 400.0)
      fail($sformatf("one committed subscriber against three excess ones: %0.1f M grants/s", rate));
    if (committed_sub[committed_one] - committed_before != loads_sub[committed_one] - loads_before)
      fail("excess grant for the committed-eligible subscriber");
    if (4 * (loads_sub[committed_one] - loads_before) < count - 4)
      fail($sformatf("committed subscriber served %0d times in %0d grants, not ahead of excess",
                     loads_sub[committed_one] - loads_before, count));
    foreach (excess_set[index])
      if (committed_sub[excess_set[index]] != 0)
        fail($sformatf("committed grant for subscriber %0d whose committed rate is 0", excess_set[index]));
    stop_packets(committed_one);
    stop_all(excess_set);
    wait_quiet();

    // Single-subscriber classes under class weights of two or more
    start_all(single_set, 60, 60);
    wait_cycles(400);
    snapshot_subs(single_set, earlier);
    measure(2000, count, rate);
    snapshot_subs(single_set, later);
    $display("single-subscriber classes: %0.1f M grants/s", rate);
    if (rate < 400.0)
      fail($sformatf("single-subscriber classes under class weights: %0.1f M grants/s", rate));
    difference(later, earlier, served);
    foreach (served[index])
      if (4 * served[index] > count + 4 || 4 * served[index] < count - 4)
        fail($sformatf("single-subscriber class %0d served %0d of %0d grants", index, served[index], count));
    stop_all(single_set);
    wait_quiet();

    // Weights 15 and 1 in one class while eight ports are busy
    start_all(pair, 256, 256);
    start_all(busy_set, 256, 256);
    wait_cycles(600);
    snapshot_subs(pair, earlier);
    measure(6912, count, rate);
    snapshot_subs(pair, later);
    $display("weights 15 and 1 with eight busy ports: %0.1f M grants/s", rate);
    if (rate < 400.0)
      fail($sformatf("eight busy ports: %0.1f M grants/s", rate));
    difference(later, earlier, served);
    compare_grants("subscribers of weights 15 and 1", served, '{15, 1}, 256);
    stop_all(pair);
    stop_all(busy_set);
    wait_quiet();
    check_shaper(pair[0]);
    check_shaper(pair[1]);

    // One packet of credit per round, four subscribers of one class
    start_all(credit_set, 1024, 1024);
    wait_cycles(100);
    snapshot_subs(credit_set, earlier);
    measure(400, count, rate);
    snapshot_subs(credit_set, later);
    $display("one packet of credit per round: %0.1f M grants/s", rate);
    if (rate < 400.0)
      fail($sformatf("one packet of credit per round: %0.1f M grants/s", rate));
    difference(later, earlier, served);
    compare_grants("subscribers with one packet per round", served, '{0, 0, 0, 0}, 1024);
    stop_all(credit_set);
    wait_quiet();
    check_set(credit_set);
    check_shaper(class_shaper(0));

    // Port weights 0, 3 and 7; class weights 0, 2 and 5; subscriber weights 0, 1, 3 and 7
    configure_full(port_shaper(1), 3);
    configure_full(port_shaper(2), 7);
    start_all(share_set, 1024, 1024);
    start_all(class_set, 64, 64);
    start_all(port_set, 64, 64);
    wait_cycles(400);
    begin
      longint port_before [];
      longint port_after [];
      longint class_before [];
      longint class_after [];
      snapshot_ports(3, port_before);
      snapshot_classes(11, 3, class_before);
      snapshot_subs(share_set, earlier);
      measure(5200, count, rate);
      snapshot_ports(3, port_after);
      snapshot_classes(11, 3, class_after);
      snapshot_subs(share_set, later);
      $display("port, class and subscriber weights: %0.1f M grants/s", rate);
      if (rate < 400.0)
        fail($sformatf("weighted shares: %0.1f M grants/s", rate));
      difference(port_after, port_before, served);
      compare_picks("ports of weights 0, 3 and 7", served, '{0, 3, 7});
      difference(class_after, class_before, served);
      compare_picks("classes of weights 0, 2 and 5", served, '{0, 2, 5});
      difference(later, earlier, served);
      compare_grants("subscribers of weights 0, 1, 3 and 7", served, '{0, 1, 3, 7}, 1024);
    end
    stop_all(share_set);
    stop_all(class_set);
    stop_all(port_set);
    wait_quiet();
    check_path(share_set[3]);
    check_shaper(class_shaper(22));

    // Class weights 0 to 7 in every port, rotated by one class from port to
    // port, one subscriber a class. Ports of equal weight pick each port once
    // in eight, so a subscriber is back before its class is chosen again.
    all_classes = new[CLASSES];
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), 0);
    for (int number = 0; number < CLASSES; number++) begin
      all_classes[number] = existing_of(number / 8, number % 8, 8 + 4 * (number / 4 % 2) + number % 4);
      configure_full(class_shaper(number), (number + number / 8) % 8);
      configure_full(all_classes[number], 0);
    end
    start_all(all_classes, 64, 64);
    wait_cycles(1000);
    begin
      longint class_before [];
      longint class_after [];
      int     weights [];
      snapshot_classes(0, CLASSES, class_before);
      measure(8000, count, rate);
      snapshot_classes(0, CLASSES, class_after);
      $display("class weights in every port: %0.1f M grants/s", rate);
      if (rate < 400.0)
        fail($sformatf("class weights in every port: %0.1f M grants/s", rate));
      weights = new[8];
      for (int port = 0; port < PORTS; port++) begin
        served = new[8];
        for (int index = 0; index < 8; index++) begin
          served[index]  = class_after[port * 8 + index] - class_before[port * 8 + index];
          weights[index] = (port * 8 + index + port) % 8;
        end
        compare_picks($sformatf("classes of port %0d", port), served, weights);
      end
    end
    stop_all(all_classes);
    wait_quiet();

    reach_begin("lone_peak_returns");
    lone_peak_returns();
    reach_end("lone_peak_returns", REACH_CHOSEN);
    reach_begin("rateless_beside_busy");
    rateless_beside_busy(all_classes);
    reach_end("rateless_beside_busy", REACH_CHOSEN);
    reach_begin("credit_held_in_flight");
    credit_held_in_flight();
    reach_end("credit_held_in_flight", REACH_FIXED);
    reach_begin("debt_beyond_a_quantum");
    debt_beyond_a_quantum();
    reach_end("debt_beyond_a_quantum", REACH_FIXED);
    reach_begin("one_class_rate_under_weights");
    one_class_rate_under_weights();
    reach_end("one_class_rate_under_weights", REACH_FIXED);
    reach_begin("held_class_byte_shares");
    held_class_byte_shares();
    reach_end("held_class_byte_shares", REACH_FIXED);
    reach_begin("weights_beside_busy_port");
    weights_beside_busy_port();
    reach_end("weights_beside_busy_port", REACH_FIXED);
    reach_begin("debt_beyond_two_quanta");
    debt_beyond_two_quanta();
    reach_end("debt_beyond_two_quanta", REACH_FIXED);
    reach_begin("one_class_rate_short_packets");
    one_class_rate_short_packets();
    reach_end("one_class_rate_short_packets", REACH_FIXED);
    reach_begin("lone_long_packets_rate");
    lone_long_packets_rate();
    reach_end("lone_long_packets_rate", REACH_FIXED);
    reach_begin("held_class_single_holder");
    held_class_single_holder();
    reach_end("held_class_single_holder", REACH_FIXED);
    reach_begin("held_class_released");
    held_class_released();
    reach_end("held_class_released", REACH_FIXED);
    reach_begin("held_class_bucket_rate");
    held_class_bucket_rate();
    reach_end("held_class_bucket_rate", REACH_FIXED);
    reach_begin("committed_beside_excess_mates");
    committed_beside_excess_mates();
    reach_end("committed_beside_excess_mates", REACH_FIXED);
  endtask

  // ==========================================================================
  // weights: deficit round robin against the weights
  // ==========================================================================

  // Grants against the deficit round robin model, for subscribers of one
  // class with packets of their own lengths, within two rounds of each
  task automatic compare_lengths(string name, longint served [], int weights [], int lengths []);
    longint total;
    longint expected [];
    int     per_round [];
    int     tolerance [];
    string  text;
    total = 0;
    foreach (served[index])
      total += served[index];
    per_round = new[weights.size()];
    foreach (weights[index])
      per_round[index] = (4 * quantum(weights[index]) + lengths[index] - 1) / lengths[index];
    expected_grants(weights, lengths, total, expected);
    round_tolerance(per_round, tolerance);
    text = share_error(name, served, expected, tolerance);
    $display("%s: %0d grants", name, total);
    if (text != "")
      fail(text);
  endtask

  // Bytes of two subscribers of equal weight, equal within two quanta and
  // one packet of each
  function automatic void compare_bytes(string name, longint bytes_a, longint bytes_b, int weight, int length_a,
                                        int length_b);
    longint allowed;
    allowed = 2 * 4 * quantum(weight) + length_a + length_b;
    $display("%s: %0d and %0d bytes", name, bytes_a, bytes_b);
    if (bytes_a - bytes_b > allowed || bytes_b - bytes_a > allowed)
      fail($sformatf("%s: %0d and %0d bytes, more than %0d apart", name, bytes_a, bytes_b, allowed));
  endfunction

  // Quanta that a park count can leave owed when it lets a subscriber back
  // early, for packets of a length: none up to two quanta, at most 7
  function automatic int park_lead(int weight, int length);
    int quanta;
    quanta = deficit_cost(length) / quantum(weight);
    return (quanta <= 2) ? 0 : (quanta - 2 > 7) ? 7 : quanta - 2;
  endfunction

  // Bytes charged to the deficits of subscribers of one class, against
  // deficit round robin by their weights. At any moment a backlogged subscriber has been charged, since it
  // became backlogged, between r - 1 and r quanta and less than one packet
  // more, r being the rounds its class has started, so over a window the
  // charges in quanta of two subscribers differ by less than two rounds and
  // one packet of each. A park count may let a subscriber with packets of
  // more than two quanta back before the last few quanta of its debt have
  // passed, so each such subscriber may also be that many quanta ahead.
  function automatic string byte_share_pairs(longint charged [], int weights [], int longest []);
    string pairs;
    pairs = "";
    foreach (charged[first])
      for (int second = first + 1; second < charged.size(); second++) begin
        longint quantum_first;
        longint quantum_second;
        longint packet_first;
        longint packet_second;
        longint skew;
        longint allowed;
        quantum_first  = 4 * quantum(weights[first]);
        quantum_second = 4 * quantum(weights[second]);
        packet_first   = 4 * deficit_cost(longest[first]);
        packet_second  = 4 * deficit_cost(longest[second]);
        skew    = charged[first] * quantum_second - charged[second] * quantum_first;
        allowed = (2 + park_lead(weights[first], longest[first]) + park_lead(weights[second], longest[second]))
                  * quantum_first * quantum_second + packet_first * quantum_second + packet_second * quantum_first;
        if (skew > allowed || -skew > allowed)
          pairs = {pairs, $sformatf(" %0d-%0d", first, second)};
      end
    return pairs;
  endfunction

  function automatic string rounds_charged(longint charged [], int weights []);
    string text;
    text = "";
    foreach (charged[index])
      text = {text, $sformatf(" %0.1f", real'(charged[index]) / real'(4 * quantum(weights[index])))};
    return text;
  endfunction

  function automatic void compare_byte_shares(string name, longint charged [], int weights [], int longest []);
    string text;
    string pairs;
    text  = $sformatf("%s: rounds charged%s", name, rounds_charged(charged, weights));
    pairs = byte_share_pairs(charged, weights, longest);
    $display("%s", text);
    if (pairs != "")
      fail($sformatf("%s, more than two rounds and a packet of each apart for pairs%s", text, pairs));
  endfunction

  // A subscriber of weight 15 against one of weight 1, alone in a class
  // whose bucket limits them, with packets of 1,024 bytes. The one with
  // credit is blocked by its own update at every second pick, and the class
  // must wait for it rather than start a round, or the shares fall towards
  // one to one. Then the same pair with packets of 64 bytes, where nothing
  // but the pick limits them, beside a third subscriber, and beside
  // subscribers that their buckets hold back.
  task automatic credit_held_in_flight();
    int     pair [];
    int     third;
    int     held [];
    longint earlier [];
    longint later [];
    longint served [];
    real    rate;
    pair    = new[2];
    pair[0] = subscriber_of(5, 2, 0);
    pair[1] = subscriber_of(5, 2, 1);
    third   = subscriber_of(2, 3, 6);
    configure_full(port_shaper(5), 0);
    configure_full(class_shaper(class_of(pair[0])), 0);
    configure_full(pair[0], 15);
    configure_full(pair[1], 1);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    start_all(pair, 1024, 1024);
    snapshot_subs(pair, earlier);
    wait_cycles(16000);
    snapshot_subs(pair, later);
    difference(later, earlier, served);
    $display("weights 15 and 1 alone in a class, packets of 1,024 bytes: %0d and %0d grants in 16,000 cycles",
             served[0], served[1]);
    compare_grants("weights 15 and 1 alone in a class, packets of 1,024 bytes", served, '{15, 1}, 1024);
    stop_all(pair);
    wait_quiet();

    start_all(pair, 64, 64);
    wait_cycles(200);
    measure_served(pair, 4000, served, rate);
    $display("weights 15 and 1 alone in a class, packets of 64 bytes: %0.1f M grants/s, %0d and %0d grants", rate,
             served[0], served[1]);
    compare_grants("weights 15 and 1 alone in a class, packets of 64 bytes", served, '{15, 1}, 64);
    stop_all(pair);
    wait_quiet();

    // The same pair beside one subscriber of another port: with three
    // subscribers backlogged the class still waits for the one with credit
    configure_full(port_shaper(2), 0);
    configure_full(class_shaper(class_of(third)), 0);
    configure_full(third, 0);
    start_all(pair, 1024, 1024);
    add_packets(third, -1, 1024, 1024);
    wait_cycles(200);
    measure_served(pair, 6000, served, rate);
    $display("weights 15 and 1 beside a subscriber of another port: %0.1f M grants/s, %0d and %0d grants", rate,
             served[0], served[1]);
    compare_grants("weights 15 and 1 beside a subscriber of another port", served, '{15, 1}, 1024);
    stop_all(pair);
    stop_packets(third);
    wait_quiet();

    // The same pair beside subscribers with backlog that their own buckets
    // hold back, one in another port and then two in the pair's class:
    // their backlog must not keep the class from waiting
    held    = new[3];
    held[0] = subscriber_of(2, 4, 5);
    held[1] = subscriber_of(5, 2, 2);
    held[2] = subscriber_of(5, 2, 3);
    configure_full(class_shaper(class_of(held[0])), 0);
    foreach (held[index])
      configure(held[index], 1, 1, 1, 1, 0);
    for (int round = 0; round < 2; round++) begin
      string name;
      name = (round == 0) ? "weights 15 and 1 beside a held subscriber of another port"
                          : "weights 15 and 1 beside two held subscribers of their class";
      start_all(pair, 1024, 1024);
      if (round == 0) begin
        add_packets(held[0], -1, 1024, 1024);
      end else begin
        add_packets(held[1], -1, 1024, 1024);
        add_packets(held[2], -1, 1024, 1024);
      end
      wait_cycles(200);
      measure_served(pair, 6000, served, rate);
      $display("%s: %0.1f M grants/s, %0d and %0d grants", name, rate, served[0], served[1]);
      compare_grants(name, served, '{15, 1}, 1024);
      stop_all(pair);
      stop_all(held);
      wait_quiet();
    end
    // The held subscribers keep their last packet and their rates to the
    // end of the run: a rate change while one is backlogged would need the
    // bench's bucket model to follow the new rate over the whole time since
    // its last refresh.
    foreach (held[index])
      check_shaper(held[index]);
    check_shaper(pair[0]);
    check_shaper(pair[1]);
  endtask

  // Packets longer than the quantum. With eight ports busy, one subscriber
  // sending 2,048 bytes and one sending 64, both of weight 0, share their
  // class's bytes equally: the first sits out every second round. Then a
  // pair of weight 0 with frames of 1,500 and 64 bytes alone in a class that
  // its bucket limits.
  task automatic debt_beyond_a_quantum();
    int     pair [];
    int     busy [];
    int     lengths [];
    longint earlier [];
    longint later [];
    longint served [];
    real    rate;
    pair    = new[2];
    pair[0] = subscriber_of(3, 4, 0);
    pair[1] = subscriber_of(3, 4, 1);
    busy    = new[28];
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), 0);
    for (int number = 0; number < 7; number++)
      for (int index = 0; index < 4; index++) begin
        busy[4 * number + index] = subscriber_of(number < 3 ? number : number + 1, 1, 4 + index);
        configure_full(busy[4 * number + index], 0);
      end
    for (int number = 0; number < 7; number++)
      configure_full(class_shaper(class_of(busy[4 * number])), 0);
    configure_full(class_shaper(class_of(pair[0])), 0);
    configure_full(pair[0], 0);
    configure_full(pair[1], 0);

    add_packets(pair[0], -1, 2048, 2048);
    add_packets(pair[1], -1, 64, 64);
    start_all(busy, 64, 64);
    wait_cycles(600);
    measure_served(pair, 12000, served, rate);
    $display("packets of 2,048 and 64 bytes with eight busy ports: %0.1f M grants/s", rate);
    if (rate < 400.0)
      fail($sformatf("packets of 2,048 and 64 bytes with eight busy ports: %0.1f M grants/s", rate));
    lengths = '{2048, 64};
    compare_lengths("weight 0 with packets of 2,048 and 64 bytes", served, '{0, 0}, lengths);
    compare_bytes("weight 0 with packets of 2,048 and 64 bytes", 2048 * served[0], 64 * served[1], 0, 2048, 64);
    stop_all(pair);
    stop_all(busy);
    wait_quiet();

    // the class at 128 bytes a tick with a burst of 1,024 bytes
    configure(class_shaper(class_of(pair[0])), RATE_FULL / 2, RATE_FULL / 2, 16, 16, 0);
    add_packets(pair[0], -1, 1500, 1500);
    add_packets(pair[1], -1, 64, 64);
    snapshot_subs(pair, earlier);
    wait_cycles(12000);
    snapshot_subs(pair, later);
    difference(later, earlier, served);
    lengths = '{1500, 64};
    compare_lengths("weight 0 alone in a class with frames of 1,500 and 64 bytes", served, '{0, 0}, lengths);
    compare_bytes("weight 0 alone in a class with frames of 1,500 and 64 bytes", 1500 * served[0],
                  64 * served[1], 0, 1500, 64);
    stop_all(pair);
    wait_quiet();
    check_shaper(pair[0]);
    check_shaper(pair[1]);
  endtask

  // Section 3.4 under subscriber weights 15, 0, 0 and 0 in one class, one
  // subscriber in each bank, and under weights 15 and 0 in each of two
  // classes: a class must not wait for the one with credit while it is
  // blocked.
  task automatic one_class_rate_under_weights();
    int     four [];
    longint served [];
    real    rate;
    four = new[4];
    for (int index = 0; index < 4; index++)
      four[index] = subscriber_of(6, 3, index);
    configure_full(port_shaper(6), 0);
    configure_full(class_shaper(class_of(four[0])), 0);
    for (int index = 0; index < 4; index++)
      configure_full(four[index], (index == 0) ? 15 : 0);
    start_all(four, 64, 64);
    wait_cycles(400);
    measure_served(four, 3000, served, rate);
    $display("weights 15, 0, 0 and 0 in one class: %0.1f M grants/s, served %0d %0d %0d %0d", rate, served[0],
             served[1], served[2], served[3]);
    if (rate < 400.0)
      fail($sformatf("weights 15, 0, 0 and 0 in one class: %0.1f M grants/s", rate));
    stop_all(four);
    wait_quiet();
    check_set(four);

    // Two classes of two in two ports, weights 15 and 0 in each: the four
    // subscribers fill every pick only if each class serves the one without
    // credit while the other is blocked
    for (int index = 0; index < 4; index++) begin
      four[index] = subscriber_of(index < 2 ? 1 : 4, 5, 2 * (index % 2) + (index / 2));
      configure_full(four[index], (index % 2 == 0) ? 15 : 0);
    end
    configure_full(port_shaper(1), 0);
    configure_full(port_shaper(4), 0);
    configure_full(class_shaper(class_of(four[0])), 0);
    configure_full(class_shaper(class_of(four[2])), 0);
    start_all(four, 64, 64);
    wait_cycles(400);
    measure_served(four, 3000, served, rate);
    $display("weights 15 and 0 in each of two classes of two: %0.1f M grants/s, served %0d %0d %0d %0d", rate,
             served[0], served[1], served[2], served[3]);
    if (rate < 400.0)
      fail($sformatf("weights 15 and 0 in each of two classes of two: %0.1f M grants/s", rate));
    stop_all(four);
    wait_quiet();
    check_set(four);
  endtask

  // Weights 0, 1, 3 and 7 in a class that its bucket holds to 256 bytes a
  // tick, about an eighth of what its four subscribers offer with packets of
  // 64 to 1,000 bytes, nothing else backlogged. The window passes about
  // 190 KB, 12 rounds of the 15 KB that the four take a round. Release 2.1
  // shares the class's bytes almost equally, 42.6 rounds of weight 0 against
  // 6.5 of weight 7 in this window, where 3.1 apart are allowed.
  task automatic held_class_byte_shares();
    string  name;
    int     four [];
    int     weights [];
    longint served [];
    longint sent [];
    longint charged [];
    real    rate;
    name    = "weights 0, 1, 3 and 7 under a class bucket";
    four    = new[4];
    weights = '{0, 1, 3, 7};
    for (int index = 0; index < 4; index++)
      four[index] = subscriber_of(7, 6, index);
    configure_max(port_shaper(7), 0);
    foreach (four[index])
      configure_max(four[index], weights[index]);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    empty_backlog();

    // The class bucket holds what it gathered since the class weights phase
    // set it at full rate. A burst of 64 bytes cuts that at the first grants,
    // so that the class is held from the start of the window.
    configure(class_shaper(class_of(four[0])), RATE_MAX, RATE_MAX, 1, 1, 0);
    start_all(four, 64, 1000);
    wait_cycles(200);
    stop_all(four);
    wait_drained(four);
    configure_max(class_shaper(class_of(four[0])), 0);

    start_all(four, 64, 1000);
    wait_cycles(1000);
    measure_sent(four, 6000, served, sent, charged, rate);
    $display("%s: %0.1f M grants/s, %0d %0d %0d %0d bytes, %0d %0d %0d %0d grants", name, rate, sent[0], sent[1],
             sent[2], sent[3], served[0], served[1], served[2], served[3]);
    compare_byte_shares(name, charged, weights, '{1000, 1000, 1000, 1000});
    stop_all(four);
    wait_drained(four);
    check_set(four);
    check_shaper(class_shaper(class_of(four[0])));
  endtask

  // Weights 15 and 1 with packets of 1,024 bytes under a class burst of
  // 2 KB, beside four and then three subscribers of one class of the next
  // port with packets of 1 to 40 bytes, which keep the block busy. Grants
  // within two rounds of each, 32 and 4. The pair takes about 115 grants in
  // the window, 14 of them for weight 1. Release 2.1 gives each 56, 42 more
  // than weight 1 is due where 4 are allowed.
  task automatic weights_beside_busy_port();
    int     pair [];
    int     beside [];
    longint served [];
    real    rate;
    pair    = new[2];
    pair[0] = subscriber_of(6, 4, 0);
    pair[1] = subscriber_of(6, 4, 1);
    beside  = new[4];
    for (int index = 0; index < 4; index++)
      beside[index] = subscriber_of(7, 5, 8 + index);
    configure_max(port_shaper(6), 0);
    configure(class_shaper(class_of(pair[0])), RATE_MAX, RATE_MAX, 32, 32, 0);
    configure_max(pair[0], 15);
    configure_max(pair[1], 1);
    configure_max(port_shaper(7), 0);
    configure_max(class_shaper(class_of(beside[0])), 0);
    foreach (beside[index])
      configure_max(beside[index], 0);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    for (int count = 4; count >= 3; count--) begin
      string name;
      name = $sformatf("weights 15 and 1 under a class burst of 2 KB beside %0d subscribers of port 7", count);
      start_all(pair, 1024, 1024);
      for (int index = 0; index < count; index++)
        add_packets(beside[index], -1, 1, 40);
      wait_cycles(600);
      measure_served(pair, 4000, served, rate);
      $display("%s: %0.1f M grants/s, %0d and %0d grants in 4,000 cycles", name, rate, served[0], served[1]);
      compare_grants(name, served, '{15, 1}, 1024);

      // Four beside are always eligible, one in each bank, so no pick may be
      // lost. With three, whether a fourth is eligible rests with the pair's
      // class bucket, and the rate is only printed.
      if (count == 4 && rate < 400.0)
        fail($sformatf("%s: %0.1f M grants/s", name, rate));
      stop_all(pair);
      stop_all(beside);
      wait_drained(pair);
    end
    check_set(pair);
    check_set(beside);
  endtask

  // Packets longer than two quanta at weight 0: packets of 4,096, 9,000 and
  // 16,383 bytes against packets of 64 in one class of port 5, with one
  // class of four subscribers busy in each other port. Each of the pair
  // takes about 39 rounds of 1 KB in the window. Release 2.1 gives the long
  // packets 2, 4.6 and 8 times the bytes of the short ones, 38, 138 and 266
  // rounds apart in this window, where 8.1, 16.9 and 25.1 are allowed.
  task automatic debt_beyond_two_quanta();
    int     pair [];
    int     busy [];
    int     lengths [];
    longint served [];
    longint sent [];
    longint charged [];
    real    rate;
    pair    = new[2];
    pair[0] = subscriber_of(5, 6, 0);
    pair[1] = subscriber_of(5, 6, 1);
    busy    = new[28];
    for (int port = 0; port < PORTS; port++)
      configure_max(port_shaper(port), 0);
    for (int number = 0; number < 7; number++) begin
      for (int index = 0; index < 4; index++) begin
        busy[4 * number + index] = subscriber_of(number < 5 ? number : number + 1, 7, 8 + index);
        configure_max(busy[4 * number + index], 0);
      end
      configure_max(class_shaper(class_of(busy[4 * number])), 0);
    end
    configure_max(class_shaper(class_of(pair[0])), 0);
    configure_max(pair[0], 0);
    configure_max(pair[1], 0);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    lengths = '{4096, 9000, 16383};
    foreach (lengths[trial]) begin
      string name;
      name = $sformatf("weight 0 with packets of %0d and 64 bytes with eight busy ports", lengths[trial]);
      add_packets(pair[0], -1, lengths[trial], lengths[trial]);
      add_packets(pair[1], -1, 64, 64);
      start_all(busy, 1, 40);
      wait_cycles(600);
      measure_sent(pair, 10000, served, sent, charged, rate);
      $display("%s: %0.1f M grants/s, %0d and %0d bytes, %0d and %0d grants", name, rate, sent[0], sent[1],
               served[0], served[1]);
      compare_byte_shares(name, charged, '{0, 0}, '{lengths[trial], 64});
      stop_all(pair);
      stop_all(busy);
      wait_drained(pair);
    end
    check_set(pair);
  endtask

  // One subscriber alone in its class with packets of 4,096 bytes at weight
  // 0, beside three of other ports alone in theirs, all eligible: it takes
  // credit at each grant instead of sitting out starts that would serve
  // nobody, so every grant slot loads while its bucket lasts.
  task automatic lone_long_packets_rate();
    int     four [];
    longint served [];
    real    rate;
    four = new[4];
    four[0] = subscriber_of(1, 2, 0);
    for (int index = 1; index < 4; index++)
      four[index] = subscriber_of(1 + index, 2, index);
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), 0);
    foreach (four[index]) begin
      configure_max(class_shaper(class_of(four[index])), 0);
      configure_max(four[index], 0);
    end
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    // about 93 packets of 4,096 bytes in the lone subscriber's buckets
    wait_cycles(12000);
    add_packets(four[0], -1, 4096, 4096);
    for (int index = 1; index < 4; index++)
      add_packets(four[index], -1, 64, 64);
    wait_cycles(200);
    measure_served(four, 600, served, rate);
    $display("weight 0 alone with packets of 4,096 bytes beside three: %0.1f M grants/s, served %0d %0d %0d %0d",
             rate, served[0], served[1], served[2], served[3]);
    if (rate < 400.0)
      fail($sformatf("weight 0 alone with packets of 4,096 bytes beside three: %0.1f M grants/s", rate));
    if (4 * served[0] < 300 - 8)
      fail($sformatf("weight 0 alone with packets of 4,096 bytes served %0d times in 300 slots", served[0]));
    stop_all(four);
    wait_drained(four);
  endtask

  // Weights 15, 0, 0 and 0 with packets of 64 bytes in a class held by a
  // bucket of half the full rate and 1 KB of burst, alone and then beside
  // four subscribers of another port with the class's port at weight 7.
  // Once the three of weight 0 have spent their quanta only the one of
  // weight 15 holds credit and comes back once in four picks, so a class
  // that waited for it would take a quarter of the picks, 100 M grants/s,
  // half its bucket's rate. The class must be released and take more than
  // one and a half times that alone, and the block must give one grant every
  // two cycles beside the four. Weight 15 must take more grants than each of
  // its mates. Release 2.2 kept the class held: 115.2 M grants/s alone.
  // The bucket's rate itself is not required here: with 1 KB of burst the
  // bucket reaches its cap while the refresh scan has yet to reopen the
  // class it closed, which loses refill whatever the waits; input B of
  // held_class_bucket_rate holds a class to its bucket's rate with a burst
  // of 4 KB.
  task automatic held_class_single_holder();
    int     four [];
    int     beside [];
    int     all [];
    longint served [];
    real    rate;
    four   = new[4];
    beside = new[4];
    all    = new[8];
    for (int index = 0; index < 4; index++) begin
      four[index]   = subscriber_of(6, 0, index);
      beside[index] = subscriber_of(0, 0, index);
      all[index]     = four[index];
      all[index + 4] = beside[index];
    end
    configure_full(port_shaper(6), 0);
    configure_full(port_shaper(0), 0);
    configure(class_shaper(class_of(four[0])), RATE_FULL / 2, RATE_FULL / 2, 16, 16, 0);
    configure_full(class_shaper(class_of(beside[0])), 0);
    foreach (four[index]) begin
      configure_full(four[index], (index == 0) ? 15 : 0);
      configure_full(beside[index], 0);
    end
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    start_all(four, 64, 64);
    wait_cycles(2000);
    measure_served(four, 8000, served, rate);
    $display("weights 15, 0, 0 and 0 under a class bucket of half the full rate: %0.1f M grants/s, %0d bytes, served %0d %0d %0d %0d",
             rate, 64 * (served[0] + served[1] + served[2] + served[3]), served[0], served[1], served[2], served[3]);
    if (rate < 150.0)
      fail($sformatf("held class with a single holder alone: %0.1f M grants/s, held to its waits", rate));
    for (int index = 1; index < 4; index++)
      if (served[0] <= served[index])
        fail($sformatf("held class with a single holder alone: weight 15 served %0d times, weight 0 %0d", served[0],
                       served[index]));

    configure_full(port_shaper(6), 7);
    start_all(beside, 64, 64);
    wait_cycles(2000);
    measure_served(all, 8000, served, rate);
    $display("the same beside four of another port: %0.1f M grants/s, served %0d %0d %0d %0d", rate, served[0],
             served[1], served[2], served[3]);
    if (rate < 400.0)
      fail($sformatf("held class beside four of another port: %0.1f M grants/s", rate));
    for (int index = 1; index < 4; index++)
      if (served[0] <= served[index])
        fail($sformatf("held class with a single holder beside four: weight 15 served %0d times, weight 0 %0d",
                       served[0], served[index]));
    stop_all(all);
    wait_drained(all);
    configure_full(port_shaper(6), 0);
  endtask

  // A class that its bucket held and that is then written to full rates:
  // four subscribers of one class, indexes 0 to 3 in four banks, at weights
  // 15, 0, 0 and 0, and then four of another class at weights 0, 1, 3 and 7,
  // with packets of 1 to 48 bytes and nothing else backlogged. The class
  // bucket first passes 4,000 (about 15.6 bytes a tick) with bursts of 256
  // bytes, so that it closes the class with backlog again and again, and
  // after 5,000 cycles it is written to rates and bursts of 65,535. From
  // 1,600 cycles after that write each of three windows of 4,000 cycles must
  // hold 2,000 grants (section 3.4). Release 2.2 kept such a class held while
  // it waited, 600 and 816 grants a window.
  task automatic held_class_released();
    int     four [];
    int     weights [];
    longint served [];
    real    rate;
    four = new[4];
    configure_max(port_shaper(5), 0);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    for (int setting = 0; setting < 2; setting++) begin
      string name;
      if (setting == 0)
        weights = '{15, 0, 0, 0};
      else
        weights = '{0, 1, 3, 7};
      name = $sformatf("weights %0d, %0d, %0d and %0d after their class bucket is written to full rate",
                       weights[0], weights[1], weights[2], weights[3]);
      for (int index = 0; index < 4; index++) begin
        four[index] = subscriber_of(5, 2 + setting, index);
        configure_max(four[index], weights[index]);
      end
      configure(class_shaper(class_of(four[0])), 4000, 4000, 4, 4, 0);
      start_all(four, 1, 48);
      wait_cycles(5000);
      configure_max(class_shaper(class_of(four[0])), 0);
      wait_cycles(1600);
      for (int window = 0; window < 3; window++) begin
        measure_served(four, 4000, served, rate);
        $display("%s, window %0d: %0.1f M grants/s, served %0d %0d %0d %0d", name, window, rate, served[0],
                 served[1], served[2], served[3]);
        if (rate < 400.0)
          fail($sformatf("%s, window %0d: %0.1f M grants/s", name, window, rate));
      end
      stop_all(four);
      wait_drained(four);
      check_set(four);
    end
  endtask

  // The same four at weights 15, 0, 0 and 0 in a third class, whose bucket
  // passes 12,544 (49 bytes a tick, about 200 M grants/s of these packets)
  // with bursts of 4 KB. In 8,000 cycles, 1,000 ticks, the bucket gathers
  // 49,000 bytes, and the class must take at least that less the 4 KB that
  // the bucket can hold at the end and five packets of overshoot (section
  // 2.1), 44,664 bytes. The subscriber of weight 15, which is due more than
  // the one grant in four picks that it can take, must take at least a third
  // of the class's grants, against a quarter for equal shares. Release 2.2
  // gave 29,491 bytes, its wait keeping the bucket at its burst; release
  // 2.1, which did not wait, shared the grants equally.
  task automatic held_class_bucket_rate();
    int     four [];
    longint served [];
    longint sent [];
    longint charged [];
    longint total;
    real    rate;
    string  name;
    four = new[4];
    name = "weights 15, 0, 0 and 0 under a class bucket of 49 bytes a tick";
    configure_max(port_shaper(5), 0);
    for (int index = 0; index < 4; index++) begin
      four[index] = subscriber_of(5, 4, index);
      configure_max(four[index], (index == 0) ? 15 : 0);
    end
    configure(class_shaper(class_of(four[0])), 12544, 12544, 64, 64, 0);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    start_all(four, 1, 48);
    wait_cycles(400);
    measure_sent(four, 8000, served, sent, charged, rate);
    total = 0;
    foreach (sent[index])
      total += sent[index];
    $display("%s: %0.1f M grants/s, %0d bytes, served %0d %0d %0d %0d", name, rate, total, served[0], served[1],
             served[2], served[3]);
    if (total < 44664)
      fail($sformatf("%s: %0d bytes in 8,000 cycles, below 44,664", name, total));
    if (3 * served[0] < served[0] + served[1] + served[2] + served[3])
      fail($sformatf("%s: weight 15 served %0d of %0d times", name, served[0],
                     served[0] + served[1] + served[2] + served[3]));
    stop_all(four);
    wait_drained(four);
    check_set(four);
    check_shaper(class_shaper(class_of(four[0])));
  endtask

  // One subscriber with committed and peak rates of 65,535 beside 1 to 5
  // class mates of committed rate 0 and committed burst 0, which have excess
  // work only, all at weight 0 with packets of 1 to 48 bytes and nothing
  // else backlogged. Every grant of the committed one must be committed
  // (section 3.1), and with four or more subscribers backlogged it must be
  // taken at every pick that finds it back from its update, 500 in 4,000
  // cycles but for one at each end. Release 2.2 granted it in excess mode:
  // 303 of 491 grants with one mate, all of 500, 395 and 322 with three to
  // five.
  task automatic committed_beside_excess_mates();
    int     committed_one;
    int     mates [];
    int     granted;
    int     committed;
    longint loads_before;
    longint committed_before;
    longint count;
    real    rate;
    committed_one = subscriber_of(3, 6, 0);
    mates         = new[5];
    configure_max(port_shaper(3), 0);
    configure_max(class_shaper(class_of(committed_one)), 0);
    configure_max(committed_one, 0);
    foreach (mates[index]) begin
      mates[index] = subscriber_of(3, 6, 1 + index);
      configure(mates[index], 0, RATE_MAX, 0, BURST_FULL, 0);
    end
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    for (int number = 1; number <= 5; number++) begin
      string name;
      name = $sformatf("a committed subscriber beside %0d excess-only class mates", number);
      add_packets(committed_one, -1, 1, 48);
      for (int index = 0; index < number; index++)
        add_packets(mates[index], -1, 1, 48);
      wait_cycles(400);
      loads_before     = loads_sub[committed_one];
      committed_before = committed_sub[committed_one];
      measure(4000, count, rate);
      granted   = int'(loads_sub[committed_one] - loads_before);
      committed = int'(committed_sub[committed_one] - committed_before);
      $display("%s: %0.1f M grants/s, %0d of %0d grants, %0d of them committed", name, rate, granted, count,
               committed);
      if (committed != granted)
        fail($sformatf("%s: %0d of its %0d grants in excess mode", name, granted - committed, granted));
      if (number >= 3 && granted < 500 - 2)
        fail($sformatf("%s: served %0d times in 4,000 cycles, below every pick that finds it back", name,
                       granted));
      stop_packets(committed_one);
      for (int index = 0; index < number; index++)
        stop_packets(mates[index]);
      wait_drained('{committed_one});
      wait_drained(mates);
    end
    foreach (mates[index])
      if (committed_sub[mates[index]] != 0)
        fail($sformatf("committed grant for subscriber %0d whose committed rate is 0", mates[index]));
    check_set('{committed_one});
    check_set(mates);
  endtask

  // One grant every two cycles with answers 3 cycles after each handshake
  // and packets of 1 to 48 bytes, four subscribers alone in a class at
  // weight 0 and then at weights 0, 1, 3 and 7. Release 2.1 keeps this rate
  // too; the check holds it against the waits of the subscriber rounds, and
  // a window of 500 grant slots still shows a single lost slot.
  task automatic one_class_rate_short_packets();
    int     four [];
    int     weights [];
    longint served [];
    real    rate;
    four = new[4];
    for (int index = 0; index < 4; index++)
      four[index] = subscriber_of(4, 6, index);
    configure_max(port_shaper(4), 0);
    configure_max(class_shaper(class_of(four[0])), 0);
    latency_low  = 3;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;

    for (int setting = 0; setting < 2; setting++) begin
      string name;
      if (setting == 0)
        weights = '{0, 0, 0, 0};
      else
        weights = '{0, 1, 3, 7};
      name = $sformatf("weights %0d, %0d, %0d and %0d in one class, answers after 3 cycles", weights[0], weights[1],
                       weights[2], weights[3]);
      foreach (four[index])
        configure_max(four[index], weights[index]);
      start_all(four, 1, 48);
      wait_cycles(200);
      measure_served(four, 1000, served, rate);
      $display("%s: %0.1f M grants/s, served %0d %0d %0d %0d", name, rate, served[0], served[1], served[2],
               served[3]);
      if (rate < 400.0)
        fail($sformatf("%s: %0.1f M grants/s", name, rate));
      stop_all(four);
      wait_quiet();
    end
    latency_low  = 0;
    latency_high = 3;
    check_set(four);
  endtask

  // ==========================================================================
  // weights: lone excess subscribers returning for their picks
  // ==========================================================================

  // A few subscribers alone in the block, in excess mode and answered within
  // three cycles. Each is released for the pick that loads eight cycles
  // after its own, and the summaries, two-or-more bits included, must count
  // it from that pick on, so every slot in which one of them is released
  // must load. With one subscriber in each of several ports of equal weight
  // the ports must also follow each other in strict rotation.
  task automatic lone_returns(string name, int lone [], bit rotation);
    longint last_load [];
    longint seen [];
    longint loads_seen;
    int     previous;
    int     lost;
    int     out_of_turn;
    foreach (lone[index]) begin
      configure(port_shaper(port_of(lone[index])), 0, RATE_FULL, 0, BURST_FULL, 0);
      configure_full(class_shaper(class_of(lone[index])), 0);
      configure_full(lone[index], 0);
    end
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    last_load    = new[lone.size()];
    seen         = new[lone.size()];
    foreach (lone[index]) begin
      last_load[index] = -1000;
      seen[index]      = loads_sub[lone[index]];
    end
    start_all(lone, 64, 64);

    // The first 200 cycles only follow the grants
    previous    = -1;
    lost        = 0;
    out_of_turn = 0;
    loads_seen  = loads;
    for (int count = 0; count < 1200; count++) begin
      int loaded;
      @(posedge clk);
      loaded = -1;
      foreach (lone[index])
        if (loads_sub[lone[index]] != seen[index]) begin
          seen[index] = loads_sub[lone[index]];
          loaded      = index;
        end
      if (count == 200)
        loads_seen = loads;
      if (count >= 200 && loaded >= 0 && previous >= 0 && rotation && loaded != (previous + 1) % lone.size()) begin
        out_of_turn++;
        if (out_of_turn <= 4)
          fail($sformatf("%s: grant for subscriber %0d after subscriber %0d, out of rotation", name,
                         lone[loaded], lone[previous]));
      end
      if (count >= 200 && parity_known && (cycle & 1) == parity && loaded < 0) begin
        bit released;
        released = 0;
        foreach (lone[index])
          if (cycle - last_load[index] >= 8)
            released = 1;
        if (released) begin
          lost++;
          if (lost <= 4)
            fail($sformatf("%s: no grant at cycle %0d while a lone subscriber was released", name, cycle));
        end
      end
      if (loaded >= 0) begin
        last_load[loaded] = cycle;
        previous          = loaded;
      end
    end
    $display("%s: %0d grants in 1000 cycles, %0d slots lost, %0d grants out of rotation", name, loads - loads_seen,
             lost, out_of_turn);
    stop_all(lone);
    wait_quiet();
  endtask

  // Class 5 of five ports, then three subscribers in class 5 of each port,
  // which are picked in consecutive slots, so that one returns from G6 while
  // the next is in G4
  task automatic lone_peak_returns();
    int lone [];
    lone = new[5];
    foreach (lone[index])
      lone[index] = existing_of(index, 5, 12 + index % 4);
    lone_returns("five ports, one subscriber each", lone, 1'b1);
    for (int port = 0; port < 8; port++) begin
      lone = '{subscriber_of(port, 5, 0), subscriber_of(port, 5, 1), subscriber_of(port, 5, 2)};
      lone_returns($sformatf("three subscribers of class %0d", 8 * port + 5), lone, 1'b0);
    end
  endtask

  // Every subscriber left without rates or bursts is backlogged beside one
  // full-rate subscriber of each class. The lone phases left every port
  // without a committed rate, so all picks are in excess mode. The full-rate
  // subscribers take one packet each a round, and each round ends with only
  // rateless backlog in every class. Their event, grant and answer writes
  // and the sweeper's refreshes of the rateless ones, which do not write
  // back, must leave the rateless ones without a peak bit, and the model's
  // level of 0 flags any grant to one of them.
  task automatic rateless_beside_busy(int busy []);
    int     rateless [$];
    int     per_class [CLASSES];
    longint busy_before [];
    longint busy_after [];
    longint now;
    longint rateless_loads;
    int     short_busy;
    int     rounds;

    // Subscribers whose peak bucket the model holds at 0
    now = ticks.high(cycle);
    for (int number = 0; number < CLASSES; number++)
      per_class[number] = 0;
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (subscriber_exists(subscriber) && shadow_rates[subscriber] == 0 && shadow_bursts[subscriber] == 0
          && peak_model[subscriber].upper(now) <= 0 && !book.backlog[subscriber]
          && !book.outstanding[subscriber]) begin
        rateless.push_back(subscriber);
        per_class[class_of(subscriber)]++;
      end
    for (int number = 0; number < CLASSES; number++)
      if (per_class[number] == 0)
        fail($sformatf("rateless beside busy: class %0d has no subscriber without rates", number));

    // Rateless backlog first, while no grant takes the banks
    latency_low    = 0;
    latency_high   = 3;
    ready_mode     = READY_HIGH;
    port_target    = 8'hff;
    rateless_loads = 0;
    foreach (rateless[index]) begin
      rateless_loads -= loads_sub[rateless[index]];
      push_status(rateless[index], 1'b1, 64);
    end
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);

    // One packet for each full-rate subscriber a round
    rounds = 4;
    snapshot_subs(busy, busy_before);
    for (int round = 0; round < rounds; round++) begin
      foreach (busy[index])
        add_packets(busy[index], 1, 64, 64);
      wait_quiet();
    end

    // Backlog off again
    foreach (rateless[index])
      push_status(rateless[index], 1'b0, 0);
    wait_quiet();

    foreach (rateless[index])
      rateless_loads += loads_sub[rateless[index]];
    snapshot_subs(busy, busy_after);
    short_busy = 0;
    foreach (busy[index])
      if (busy_after[index] - busy_before[index] < rounds)
        short_busy++;
    $display("rateless beside busy: %0d rateless subscribers, %0d grants for them, %0d of %0d full-rate ones short",
             rateless.size(), rateless_loads, short_busy, busy.size());
    if (rateless_loads != 0)
      fail($sformatf("rateless beside busy: %0d grants for subscribers without rates", rateless_loads));
    if (short_busy != 0)
      fail($sformatf("rateless beside busy: %0d full-rate subscribers granted fewer than %0d times", short_busy,
                     rounds));
  endtask

  // ==========================================================================
  // classes: class levels under alternating classes and refreshes
  // ==========================================================================

  // Bursts of grants on port 0, each followed by a read of every class level
  task automatic class_bursts(string name, int subscribers [], int classes [], int bursts);
    for (int burst = 0; burst < bursts; burst++) begin
      int length;
      length = (burst % 3 == 0) ? rng.range(1, 6) : rng.range(60, 400);
      set_ports(8'h01);
      if (length >= 60) begin
        wait_cycles(24);
        expect_full_rate($sformatf("%s burst %0d", name, burst), length - 24);
      end else
        wait_cycles(length);
      set_ports(8'h00);
      wait_quiet();
      foreach (classes[index])
        check_shaper(class_shaper(classes[index]));
      check_shaper(port_shaper(0));
      if (burst % 4 == 3)
        check_set(subscribers);
    end
  endtask

  // A committed subscriber beside two and then three excess-only class mates
  // in every class position of a port, one port each, as in
  // committed_beside_excess_mates: the excess-only test and the exclusion
  // of section 3.1 are made for each class position of the chosen port, so
  // every position is tried. Every grant of the committed subscriber must
  // be committed, and with three mates it must take every pick that finds
  // it back from its update, 250 in 2,000 cycles but for one at each end.
  task automatic committed_in_every_position();
    int positions_failed;
    positions_failed = 0;
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    for (int position = 0; position < CLASSES_PER_PORT; position++) begin
      int committed_one;
      int mates [];
      committed_one = subscriber_of(position, position, 0);
      mates         = new[3];
      configure_max(port_shaper(position), 0);
      configure_max(class_shaper(class_of(committed_one)), 0);
      configure_max(committed_one, 0);
      foreach (mates[index]) begin
        mates[index] = subscriber_of(position, position, 1 + index);
        configure(mates[index], 0, RATE_MAX, 0, BURST_FULL, 0);
      end
      for (int number = 2; number <= 3; number++) begin
        longint loads_before;
        longint committed_before;
        longint count;
        real    rate;
        int     granted;
        int     committed;
        add_packets(committed_one, -1, 1, 48);
        for (int index = 0; index < number; index++)
          add_packets(mates[index], -1, 1, 48);
        wait_cycles(400);
        loads_before     = loads_sub[committed_one];
        committed_before = committed_sub[committed_one];
        measure(2000, count, rate);
        granted   = int'(loads_sub[committed_one] - loads_before);
        committed = int'(committed_sub[committed_one] - committed_before);
        $display("committed subscriber beside %0d excess-only mates in class position %0d: %0.1f M grants/s, %0d of %0d grants, %0d committed",
                 number, position, rate, granted, count, committed);
        if (committed != granted || (number == 3 && granted < 250 - 2)) begin
          positions_failed++;
          fail($sformatf("committed subscriber beside %0d excess-only mates in class position %0d: %0d of its %0d grants committed",
                         number, position, committed, granted));
        end
        stop_packets(committed_one);
        for (int index = 0; index < number; index++)
          stop_packets(mates[index]);
        wait_drained('{committed_one});
        wait_drained(mates);
      end
      foreach (mates[index])
        if (committed_sub[mates[index]] != 0)
          fail($sformatf("committed grant for subscriber %0d whose committed rate is 0", mates[index]));
    end
    $display("committed subscriber in every class position: %0d of 16 cases failed", positions_failed);
  endtask

  task automatic run_classes();
    int two [];
    int three [];
    int long_packets;
    int short_packets;
    int blocked [];

    two   = new[4];
    three = new[6];
    for (int index = 0; index < 4; index++)
      two[index] = existing_of(0, index / 2, 12 + index);
    three[0] = subscriber_of(0, 2, 0);
    three[1] = subscriber_of(0, 2, 1);
    three[2] = subscriber_of(0, 3, 2);
    three[3] = subscriber_of(0, 3, 3);
    three[4] = subscriber_of(0, 4, 0);
    three[5] = subscriber_of(0, 4, 2);
    configure_full(port_shaper(0), 0);
    for (int number = 0; number < 6; number++)
      configure(class_shaper(number), 200 * 256, RATE_FULL, BURST_FULL, BURST_FULL, 0);
    foreach (two[index])
      configure_full(two[index], 0);
    foreach (three[index])
      configure_full(three[index], 0);

    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'h00;

    // Two classes alternating
    start_all(two, 1, 100);
    class_bursts("two classes", two, '{0, 1}, 12);
    stop_all(two);
    set_ports(8'h01);
    wait_quiet();

    // Three classes alternating
    set_ports(8'h00);
    start_all(three, 1, 100);
    class_bursts("three classes", three, '{2, 3, 4}, 12);
    stop_all(three);
    set_ports(8'h01);
    wait_quiet();

    // 9,000 bytes then 64 bytes on class 5 while classes and ports that do
    // not conform but have backlog are refreshed in the free cycles. Rate 0
    // never writes back; 2 and 4 bytes per tick write back on some refreshes
    // and not on others; 8 bytes per tick write back on most.
    long_packets  = subscriber_of(0, 5, 0);
    short_packets = subscriber_of(0, 5, 1);
    configure_full(long_packets, 0);
    configure_full(short_packets, 0);
    blocked = new[5];
    blocked[0] = subscriber_of(0, 6, 0);
    blocked[1] = subscriber_of(0, 7, 1);
    blocked[2] = subscriber_of(5, 0, 0);
    blocked[3] = subscriber_of(6, 0, 1);
    blocked[4] = subscriber_of(7, 0, 2);
    configure(class_shaper(7), 2 * 256, 2 * 256, BURST_FULL, BURST_FULL, 0);
    configure(port_shaper(6), 4 * 256, 4 * 256, BURST_FULL, BURST_FULL, 0);
    configure(port_shaper(7), 8 * 256, 8 * 256, BURST_FULL, BURST_FULL, 0);
    for (int port = 5; port < PORTS; port++)
      configure_full(class_shaper(port * 8), 0);
    foreach (blocked[index])
      configure_full(blocked[index], 0);
    start_all(blocked, 16000, 16000);
    set_ports(8'h00);
    wait_quiet();
    check_shaper(class_shaper(5));
    for (int round = 0; round < 3; round++) begin
      add_packets(long_packets, -1, 9000, 9000);
      add_packets(short_packets, -1, 64, 64);
      set_ports(8'hff);
      wait_cycles(3000);
      set_ports(8'h00);
      stop_packets(long_packets);
      stop_packets(short_packets);
      wait_quiet();
      $display("classes: %0d grants of 9,000 bytes and %0d of 64 bytes so far", loads_sub[long_packets],
               loads_sub[short_packets]);
      check_shaper(class_shaper(5));
      check_shaper(long_packets);
      check_shaper(short_packets);
      check_shaper(port_shaper(0));
    end
    if (loads_sub[long_packets] < 6)
      fail($sformatf("only %0d grants of 9,000 bytes", loads_sub[long_packets]));

    // Refreshes that gain less than 64 bytes do not write back
    check_write_backs(class_shaper(6), 1000);
    check_write_backs(port_shaper(5), 1000);
    check_write_backs(class_shaper(7), 3000);
    check_write_backs(port_shaper(6), 3000);

    // The refreshed shapers hold the levels their rates and grants give
    check_shaper(class_shaper(6));
    check_shaper(class_shaper(7));
    for (int port = 5; port < PORTS; port++)
      check_shaper(port_shaper(port));
    if (loads_sub[blocked[0]] != 0 || loads_sub[blocked[2]] != 0)
      fail("grant through a shaper of rate 0");
    stop_all(blocked);

    // Backlog off again, so that the lone classes below have port 0 to
    // themselves. Subscriber 1 of class 7 would otherwise keep its last packet
    // until the lone classes' setup opens class 7, and its emptied queue then
    // fails one prediction of the summaries in whichever pass it falls.
    foreach (blocked[index])
      if (book.backlog[blocked[index]] && !book.outstanding[blocked[index]] && !answer_waiting[blocked[index]])
        push_status(blocked[index], 1'b0, 0);
    wait_quiet();

    // A lone class of two subscribers in port 2, which has the larger
    // weight, beside four subscribers of port 3, in each class position and
    // in both modes. A class whose only candidate is being picked must not
    // be offered to the next pick, so every grant slot must load.
    set_ports(8'h00);
    wait_quiet();
    configure_full(port_shaper(2), 3);
    configure_full(port_shaper(3), 0);
    configure_full(class_shaper(24), 0);
    for (int index = 0; index < 4; index++)
      configure_full(existing_of(3, 0, 12 + index), 0);
    for (int number = 0; number < 8; number++) begin
      configure_full(class_shaper(16 + number), 0);
      configure_full(subscriber_of(2, number, 4), 0);
      configure_full(subscriber_of(2, number, 10), 0);
    end
    for (int committed = 1; committed >= 0; committed--) begin
      if (!committed) begin
        configure(port_shaper(2), 0, RATE_FULL, 0, BURST_FULL, 3);
        configure(port_shaper(3), 0, RATE_FULL, 0, BURST_FULL, 0);
      end
      for (int number = 0; number < 8; number++)
        lone_class_rate(2, number, committed, 300, 1000);
    end

    reach_begin("lone_class_first_port");
    lone_class_first_port();
    reach_end("lone_class_first_port", REACH_CHOSEN);
  endtask

  task automatic lone_class_rate(int port, int number, bit committed, int settle, int window);
    int     members [6];
    longint count;
    real    rate;
    members[0] = subscriber_of(port, number, 4);
    members[1] = subscriber_of(port, number, 10);
    for (int index = 0; index < 4; index++)
      members[2 + index] = existing_of(port + 1, 0, 12 + index);
    start_all(members, 64, 64);
    set_ports(8'b11 << port);
    wait_cycles(settle);
    flow_gap_limit = 2;
    measure(window, count, rate);
    flow_gap_limit = 0;
    if (count < window / 2)
      fail($sformatf("lone class %0d beside port %0d, %s: %0d grants in %0d cycles", 8 * port + number, port + 1,
                     committed ? "committed" : "excess", count, window));
    stop_all(members);
    set_ports(8'h00);
    wait_quiet();
  endtask

  // ==========================================================================
  // handshake: gnt_ready patterns
  // ==========================================================================

  task automatic run_handshake();
    int mixed [];
    int same_bank [];
    int chosen [];
    mixed_set(mixed);
    bank_set(same_bank);
    configure_set(mixed);
    configure_set(same_bank);
    port_target = 8'h00;

    for (int phase = 0; phase < 6; phase++) begin
      if (phase >= 4)
        chosen = same_bank;
      else
        chosen = mixed;
      latency_low  = 0;
      latency_high = (phase % 2 == 0) ? 3 : 12;
      ready_hold   = 0;
      case (phase)
        0: begin
          ready_mode    = READY_RANDOM;
          ready_percent = 50;
        end
        1: ready_mode = READY_STRETCH;
        2: ready_mode = READY_TOGGLE;
        3: begin
          ready_mode    = READY_RANDOM;
          ready_percent = 15;
        end
        default: ready_mode = READY_STALL;
      endcase
      start_all(chosen, 40, 60);
      set_ports(8'h03);
      wait_cycles(3000);
      set_ports(8'h00);
      stop_all(chosen);
      ready_mode = READY_HIGH;
      set_ports(8'h03);
      wait_quiet();
      set_ports(8'h00);
      $display("handshake phase %0d: %0d grants taken so far", phase, takes);
      check_set(chosen);
      check_shaper(class_shaper(class_of(chosen[0])));
      check_shaper(port_shaper(0));
      check_shaper(port_shaper(1));
    end
  endtask

  // ==========================================================================
  // ports: port_ready
  // ==========================================================================

  // Class order of the grants recorded for one port, against the pick
  // counters with every listed class holding a candidate at each pick. The
  // classes have weight 0, so once the first recorded grant has emptied its
  // class's counter the model's state is known.
  task automatic check_class_order(string name, int port, int classes []);
    pick_counters counters;
    bit           candidate [];
    int           wrong;
    counters  = new(8);
    candidate = new[8];
    foreach (classes[index]) begin
      if (shadow_weight[class_shaper(port * 8 + classes[index])][3:0] != 0)
        fail($sformatf("%s: class %0d of port %0d has weight %0d, the order check needs 0", name, classes[index], port,
                       shadow_weight[class_shaper(port * 8 + classes[index])][3:0]));
      candidate[classes[index]] = 1;
    end
    if (order_sub.size() == 0) begin
      fail($sformatf("%s: no grant for port %0d recorded", name, port));
      return;
    end
    counters.pointer = (((order_sub[0] >> 4) & 7) + 1) % 8;
    wrong = 0;
    for (int index = 1; index < order_sub.size(); index++) begin
      int expected;
      int number;
      expected = counters.pick(candidate);
      number   = (order_sub[index] >> 4) & 7;
      if (number != expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: grant %0d of port %0d for subscriber %0d of class %0d, the pick counters give class %0d",
                         name, index, port, order_sub[index], port * 8 + number, port * 8 + expected));
      end
      counters.pointer = (number + 1) % 8;
    end
    $display("%s: %0d grants of port %0d against the pick counters, %0d out of order", name, order_sub.size(), port,
             wrong);
  endtask

  task automatic run_ports();
    int     spread [];
    int     single;
    int     crowd [];
    longint count;
    real    rate;
    longint earlier;

    spread = new[12];
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 3; index++)
        spread[3 * port + index] = existing_of(port, index, 5 * index + port);
    configure_set(spread);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'h0f;
    start_all(spread, 40, 60);
    wait_cycles(400);
    resume_limit = 40;
    port_random  = 8'h0f;
    wait_cycles(8000);

    // Every port toggling each cycle
    @(posedge clk);
    port_random  = 8'h00;
    resume_limit = 0;
    for (int step = 0; step < 600; step++) begin
      @(posedge clk);
      port_target = (step % 2 == 0) ? 8'h0f : 8'h00;
    end
    port_target = 8'h0f;
    stop_all(spread);
    wait_quiet();
    check_set(spread);

    // One busy port: a rise of port_ready reaches the picks that start two
    // cycles later, so a grant loads within 8 cycles
    begin
      int busy [];
      busy = new[4];
      for (int index = 0; index < 4; index++)
        busy[index] = existing_of(5, index, 5 * index);
      configure_set(busy);
      port_target  = 8'h20;
      start_all(busy, 40, 60);
      wait_cycles(200);
      resume_limit = 8;
      for (int step = 0; step < 24; step++) begin
        set_ports(8'h00);
        wait_cycles(rng.range(6, 60));
        set_ports(8'h20);
        wait_cycles(rng.range(30, 80));
      end
      resume_limit = 0;
      stop_all(busy);
      wait_quiet();
      check_set(busy);
    end

    // One subscriber on port 0 against sixteen on port 1, which fill class 6
    // of that port and go on in class 7
    single = subscriber_of(0, 6, 0);
    crowd  = new[16];
    for (int index = 0; index < 16; index++)
      crowd[index] = (index < subscribers_per_class) ? subscriber_of(1, 6, index) :
                     subscriber_of(1, 7, index - subscribers_per_class);
    configure_path(single, 0);
    configure_set(crowd);
    port_target = 8'hff;
    add_packets(single, -1, 64, 64);
    start_all(crowd, 64, 64);
    wait_cycles(400);
    earlier = loads_sub[single];
    order_sub.delete();
    order_port = 1;
    measure(4000, count, rate);
    order_port = -1;
    $display("one subscriber on port 0 against sixteen on port 1: %0.1f M grants/s, %0d for port 0", rate,
             loads_sub[single] - earlier);
    if (rate < 400.0)
      fail($sformatf("one subscriber against sixteen: %0.1f M grants/s", rate));
    if (subscribers_per_class < 16)
      check_class_order("sixteen subscribers on port 1", 1, '{6, 7});
    else
      check_class_order("sixteen subscribers on port 1", 1, '{6});
    stop_packets(single);
    stop_all(crowd);
    wait_quiet();
    check_path(single);
    check_shaper(class_shaper(14));
    if (subscribers_per_class < 16)
      check_shaper(class_shaper(15));

    reach_begin("class_refill_exact");
    class_refill_exact();
    reach_end("class_refill_exact", REACH_CHOSEN);
  endtask

  // ==========================================================================
  // events: answers, status events and the event FIFO
  // ==========================================================================

  // A read or write of a subscriber whose lone grant is held may wait for the
  // grant to be taken, and completes within the usual bound once it is. The
  // accesses that follow get the usual bound too. Nothing else is in flight,
  // so an access that waits for the wrong operation waits for good.
  task automatic access_held_grant(int subscriber, int trial);
    logic [31:0] data;
    logic [31:0] value;
    bit          acknowledged;
    bit          write;
    int          word;
    int          address;
    realtime     ack_before;
    realtime     release_time;
    write   = trial % 2 == 1;
    word    = (trial % 4 == 0) ? WORD_STAMP : WORD_WEIGHT;
    address = shaper_address(subscriber, word);
    value   = 32'(rng.range(0, 15));
    ready_mode = READY_LOW;
    add_packets(subscriber, 1, 100, 100);
    while (gnt_valid !== 1'b1)
      @(posedge clk);
    ack_before = last_ack_time;
    fork
      csr_access(write, address, value, data, acknowledged, 0);
      begin
        wait_cycles(300);
        release_time = $realtime;
        ready_mode   = READY_HIGH;
        while (last_ack_time == ack_before && $realtime - release_time < 400.0 * REG_CLK_HALF_NS)
          @(posedge clk);
        if (last_ack_time == ack_before)
          fail($sformatf("access to 0x%04h not acknowledged within 200 reg_clk cycles of the held grant's release",
                         address));
      end
    join
    if (acknowledged && write)
      written(address, value);
    if (acknowledged && !write && word == WORD_WEIGHT && data[3:0] !== shadow_weight[subscriber][3:0])
      fail($sformatf("weight at 0x%04h reads %0d during a held grant, expected %0d", address, data[3:0],
                     shadow_weight[subscriber][3:0]));
    wait_quiet();
    csr_expect(address);
    check_shaper(subscriber);
  endtask

  task automatic run_events();
    int     mixed [];
    int     quiet;
    int     held;
    int     flood [];
    int     per_bank;
    int     bank_traffic [];
    longint count;
    real    rate;
    longint latest;
    longint waited;
    mixed_set(mixed);
    configure_set(mixed);
    ready_mode  = READY_HIGH;
    port_target = 8'h03;

    // Answer latencies 0 to 12
    start_all(mixed, 40, 60);
    for (int latency = 0; latency <= 12; latency++) begin
      latency_low  = latency;
      latency_high = latency;
      wait_cycles(200);
      measure(400, count, rate);
      $display("answer latency %0d: %0.1f M grants/s", latency, rate);
      if (latency <= 3 && rate < 400.0)
        fail($sformatf("answers after %0d cycles: %0.1f M grants/s", latency, rate));
    end
    latency_low  = 0;
    latency_high = 12;
    wait_cycles(2000);
    stop_all(mixed);
    wait_quiet();
    check_set(mixed);

    // One to three lone subscribers, each returning for the pick that loads
    // at edge 8 after its own: exactly that many grants every 8 cycles
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'hff;
    for (int lone = 1; lone <= 3; lone++) begin
      int alone [];
      alone = new[lone];
      for (int index = 0; index < lone; index++)
        alone[index] = (lone == 3) ? existing_of(4 + index, index, 12 + index) : subscriber_of(4 + index, index, 5 * index);
      configure_set(alone);
      start_all(alone, 40, 60);
      wait_cycles(200);
      measure(800, count, rate);
      $display("%0d lone subscribers: %0d grants in 800 cycles", lone, count);
      if (count < 100 * lone - 1 || count > 100 * lone + 1)
        fail($sformatf("%0d lone subscribers got %0d grants in 800 cycles, not one each every 8 cycles", lone, count));
      stop_all(alone);
      wait_quiet();
    end
    port_target = 8'h03;

    // Queues that empty: answers with backlog 0
    foreach (mixed[index])
      add_packets(mixed[index], rng.range(1, 5), 40, 60);
    wait_cycles(400);
    wait_quiet();
    foreach (mixed[index])
      if (book.backlog[mixed[index]])
        fail($sformatf("subscriber %0d still backlogged after its queue emptied", mixed[index]));
    check_set(mixed);

    // Status event to grant, with no other traffic
    latest = 0;
    foreach (mixed[index]) begin
      longint earlier;
      earlier = loads_sub[mixed[index]];
      add_packets(mixed[index], 1, 40, 60);
      for (int count_wait = 0; loads_sub[mixed[index]] == earlier && count_wait < 2000; count_wait++)
        @(posedge clk);
      waited = last_load_cycle - status_accepted[mixed[index]];
      if (waited > latest)
        latest = waited;
      if (loads_sub[mixed[index]] == earlier || waited > 72)
        fail($sformatf("subscriber %0d not granted within 72 cycles of its status event (%0d)", mixed[index],
                       waited));
      wait_quiet();
    end
    $display("status event to grant: at most %0d cycles", latest);

    // Status events on a backlogged subscriber that is never eligible
    quiet = subscriber_of(2, 0, 3);
    push_status(quiet, 1'b1, 1234);
    push_status(quiet, 1'b1, 77);
    wait_quiet();
    wait_cycles(80);
    check_shaper(quiet);
    check_write_backs(quiet, 1000);
    push_status(quiet, 1'b0, 999);
    wait_quiet();
    wait_cycles(80);
    check_shaper(quiet);

    // Status event against a grant held in the grant register. Accesses to
    // the subscriber wait for the grant, so its outcome is read after it: the
    // grant debits the old head, and the answer, with backlog 0, leaves the
    // head length of the status event
    held = mixed[0];
    ready_mode = READY_LOW;
    add_packets(held, 1, 100, 100);
    while (gnt_valid !== 1'b1)
      @(posedge clk);
    wait_cycles(4);
    push_status(held, 1'b1, 555);
    wait_cycles(150);
    ready_mode = READY_HIGH;
    wait_quiet();
    if (book.backlog[held] || book.head_length[held] != 555)
      fail("bench: the held grant's answer did not end the queue");
    check_shaper(held);

    // Accesses against held grants, in every bank
    foreach (mixed[index])
      access_held_grant(mixed[index], index);

    // Event FIFO full: every grant in bank 0, status events to bank 0 on a
    // port whose subscribers have no rate
    bank_set(bank_traffic);
    configure_set(bank_traffic);
    latency_low  = 0;
    latency_high = 3;
    port_target  = 8'h03;
    start_all(bank_traffic, 40, 40);
    wait_cycles(200);
    flood    = new[24];
    per_bank = (subscribers_per_class + 3) / 4;
    for (int index = 0; index < 24; index++)
      flood[index] = subscriber_of(3, index / per_bank, 4 * (index % per_bank));
    count = qm_wait_cycles;
    foreach (flood[index]) begin
      push_status(flood[index], 1'b1, 100 + index);
      if (index % 3 == 0)
        push_status(flood[index], 1'b1, 3000 + index);
    end
    wait_cycles(1500);
    $display("event FIFO: qm_valid waited %0d cycles on qm_ready", qm_wait_cycles - count);
    if (qm_wait_cycles == count)
      fail("the event FIFO never filled: qm_valid never waited on qm_ready");
    stop_all(bank_traffic);
    wait_quiet();
    foreach (flood[index]) begin
      logic [31:0] data;
      if (index % 4 == 0)
        check_shaper(flood[index]);
      csr_read_word(shaper_address(flood[index], WORD_WEIGHT), data);
      if (head_length_field(data) != book.head_length[flood[index]])
        fail($sformatf("subscriber %0d head length %0d after the flood, expected %0d", flood[index],
                       head_length_field(data), book.head_length[flood[index]]));
      csr_read_word(shaper_address(flood[index], WORD_STATE), data);
      if (data[2] !== 1'b1)
        fail($sformatf("subscriber %0d lost its status event", flood[index]));
    end
    check_set(bank_traffic);

    reach_begin("held_answer_events");
    held_answer_events();
    reach_end("held_answer_events", REACH_CHOSEN);
  endtask

  // ==========================================================================
  // events: grants whose answers are held back
  // ==========================================================================

  // The held answer of a subscriber, due now
  function automatic void answer_soon(int subscriber);
    for (int position = 0; position < answer_sub.size(); position++)
      if (answer_sub[position] == subscriber) begin
        answer_sub.delete(position);
        answer_due.delete(position);
        answer_sub.push_front(subscriber);
        answer_due.push_front(cycle);
        return;
      end
  endfunction

  // Seven subscribers, each with bit 8 set, take one grant each whose answer
  // is held back, so that they stay blocked while status events for idle
  // subscribers arrive. Pairs of events for one subscriber, a head length
  // and then the end of its backlog, come 0 to 7 cycles apart while 0 to 7
  // of the grants are held, so that the second event meets the operation of
  // the first. Every subscriber whose number differs from a held one in one
  // bit then gets its events, which must reach it and no other subscriber.
  // Both events for each subscriber are checked, the head length that the
  // first sets and the backlog bit that the second clears.
  task automatic held_answer_events();
    int holders [7];
    int pairs [64];
    int neighbours [$];
    int trial;
    int held;

    // Subscribers left backlogged by the flood end their backlog
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (book.backlog[subscriber] && !book.outstanding[subscriber] && !answer_waiting[subscriber])
        push_status(subscriber, 1'b0, 0);
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_cycles(100);

    holders[0] = subscriber_of(2, 1, 5);
    holders[1] = subscriber_of(3, 2, 6);
    holders[2] = subscriber_of(6, 3, 7);
    holders[3] = subscriber_of(7, 4, 8);
    holders[4] = subscriber_of(2, 5, 9);
    holders[5] = subscriber_of(3, 6, 10);
    holders[6] = subscriber_of(6, 7, 11);
    foreach (holders[index])
      configure_path(holders[index], 0);
    foreach (pairs[index]) begin
      pairs[index] = subscriber_of(4 + index % 2, (index / 2) % 3, (index / 6) % 12);
      if (shadow_rates[pairs[index]] != 0)
        pairs[index] = subscriber_of(4 + index % 2, (index / 2) % 3, 11);
    end
    foreach (holders[index])
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        int neighbour;
        bit taken;
        neighbour = holders[index] ^ (1 << bit_index);
        taken = !subscriber_exists(neighbour) || shadow_rates[neighbour] != 0 || book.backlog[neighbour];
        foreach (holders[other])
          if (holders[other] == neighbour)
            taken = 1;
        if (!taken)
          neighbours.push_back(neighbour);
      end
    port_target  = 8'hff;
    ready_mode   = READY_HIGH;
    latency_low  = 1000000;
    latency_high = 1000000;

    trial = 0;
    held  = 0;
    for (int level = 0; level <= 7; level++) begin
      if (level > 0) begin
        add_packets(holders[level - 1], 1, 100 + level, 100 + level);
        for (int count = 0; !book.outstanding[holders[level - 1]] && count < 400; count++)
          @(posedge clk);
        if (book.outstanding[holders[level - 1]])
          held++;
        else
          fail($sformatf("held subscriber %0d not granted within 400 cycles of its status event",
                         holders[level - 1]));
        wait_cycles(16);
      end

      // Pairs, the second event some cycles after the first is accepted
      for (int delay = 0; delay < 8; delay++) begin
        push_status(pairs[trial], 1'b1, 300 + trial);
        while (status_waiting[pairs[trial]] > 0)
          @(posedge clk);
        wait_cycles(delay);
        push_status(pairs[trial], 1'b0, 0);
        while (status_waiting[pairs[trial]] > 0)
          @(posedge clk);
        wait_cycles(16);
        trial++;
      end
    end

    foreach (neighbours[index]) begin
      push_status(neighbours[index], 1'b1, 2000 + index);
      push_status(neighbours[index], 1'b0, 0);
    end
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_cycles(100);

    latency_low  = 0;
    latency_high = 3;
    foreach (holders[index])
      answer_soon(holders[index]);
    wait_quiet();
    wait_cycles(64);
    foreach (holders[index])
      expect_event_state(holders[index]);
    foreach (pairs[index])
      expect_event_state(pairs[index]);
    foreach (neighbours[index])
      expect_event_state(neighbours[index]);
    $display("held answers: %0d pairs and %0d one-bit neighbours beside %0d held grants", trial, neighbours.size(),
             held);
  endtask

  // ==========================================================================
  // registers: map, fields and writes that meet grants
  // ==========================================================================

  task automatic restore_zero(int shaper);
    for (int word = 0; word < 3; word++)
      csr_write_word(shaper_address(shaper, word), 32'h0);
    committed_model[shaper].known = 0;
    peak_model[shaper].known      = 0;
  endtask

  // Writes to STATE, levels, STAMP, the spare word and the read-only
  // fields of WEIGHT change nothing
  task automatic check_read_only(int shaper);
    longint      tick_before;
    longint      tick_after;
    int          committed_level;
    int          peak_level;
    logic [31:0] data;
    check_shaper_values(shaper, tick_before, committed_level, peak_level);
    for (int word = WORD_STATE; word <= WORD_SPARE; word++)
      csr_write_word(shaper_address(shaper, word), 32'h005a_0000 | ((ticks.high(cycle) + 32768) & 'hffff));
    csr_write_word(shaper_address(shaper, WORD_WEIGHT), 32'hffff_fff0);
    check_shaper_values(shaper, tick_after, committed_level, peak_level);
    if (tick_after < tick_before)
      fail($sformatf("%s STAMP went back from tick %0d to %0d after a write", shaper_name(shaper), tick_before,
                     tick_after));
    csr_expect(shaper_address(shaper, WORD_SPARE));
    csr_read_word(shaper_address(shaper, WORD_WEIGHT), data);
    if (data !== 32'h0)
      fail($sformatf("%s WEIGHT reads 0x%08h after a write of 0xfffffff0", shaper_name(shaper), data));
  endtask

  // Every subscriber granted once: a packet of 64 bytes for each one that
  // exists, then each must have exactly one more grant, with the mode given.
  // With held set, the ports stay closed until every status event has been
  // applied and every STATE word read: backlog, and both buckets eligible
  // after the refresh of the event.
  task automatic grant_every_subscriber(bit committed, bit held);
    longint      grants_before    [SUBSCRIBERS];
    longint      committed_before [SUBSCRIBERS];
    int          missing;
    int          granted;
    string       mode;
    logic [31:0] data;
    mode = committed ? "committed" : "excess";
    if (held)
      set_ports(8'h00);
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      grants_before[subscriber]    = loads_sub[subscriber];
      committed_before[subscriber] = committed_sub[subscriber];
      if (subscriber_exists(subscriber))
        add_packets(subscriber, 1, 64, 64);
    end

    // Backlog of every subscriber
    if (held) begin
      while (status_sub.size() > 0 || event_on)
        @(posedge clk);
      wait_cycles(100);
      missing = 0;
      for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
        if (!subscriber_exists(subscriber))
          continue;
        csr_read_word(shaper_address(subscriber, WORD_STATE), data);
        if (data[2:0] !== 3'b111 || data[31:5] !== 27'h0) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("subscriber %0d STATE 0x%08h after its status event, expected backlog and eligible",
                           subscriber, data));
        end
      end
      $display("STATE of every backlogged subscriber: %0d wrong", missing);
      set_ports(8'hff);
    end
    wait_quiet();
    missing = 0;
    granted = 0;
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      if (!subscriber_exists(subscriber))
        continue;
      granted++;
      if (loads_sub[subscriber] - grants_before[subscriber] != 1 ||
          committed_sub[subscriber] - committed_before[subscriber] != committed) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("subscriber %0d got %0d grants, %0d committed, for its one %s packet", subscriber,
                         loads_sub[subscriber] - grants_before[subscriber],
                         committed_sub[subscriber] - committed_before[subscriber], mode));
      end
    end
    $display("every subscriber granted once in %s mode: %0d subscribers, %0d misses", mode, granted, missing);
  endtask

  task automatic run_registers();
    int          unmapped [];
    int          sample [];
    int          traffic [];
    int          pair [2];
    int          shown;
    int          other;

    // Identity and tick, with the request held up to three cycles past the
    // acknowledge here and for the unmapped addresses
    ack_hold_max = 3;
    csr_expect(ADDR_ID);
    check_tick();
    csr_write_word(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID);
    csr_write_word(ADDR_TICK, 32'hffff_ffff);
    check_tick();

    // Unmapped addresses read 0 and ignore writes
    unmapped = new[22];
    unmapped[0]  = 'h0002;
    unmapped[1]  = 'h0003;
    unmapped[2]  = 'h0004;
    unmapped[3]  = 'h0008;
    unmapped[4]  = 'h0010;
    unmapped[5]  = 'h0020;
    unmapped[6]  = 'h0040;
    unmapped[7]  = 'h0080;
    unmapped[8]  = 'h00ff;
    unmapped[9]  = 'h0140;
    unmapped[10] = 'h01ff;
    unmapped[11] = 'h0400;
    unmapped[12] = 'h0800;
    unmapped[13] = 'h1000;
    unmapped[14] = 'h1fff;
    unmapped[15] = 'h4000;
    unmapped[16] = 'h4002;
    unmapped[17] = 'h8000;
    unmapped[18] = 'h8100;
    unmapped[19] = 'ha200;
    unmapped[20] = 'hc000;
    unmapped[21] = 'hffff;
    foreach (unmapped[index]) begin
      csr_write_word(unmapped[index], rng.next());
      csr_expect(unmapped[index]);
    end
    ack_hold_max = 0;

    // Every port and class block, and subscribers on every address bit
    sample = new[16];
    for (int bit_index = 0; bit_index < 10; bit_index++)
      sample[bit_index] = 1 << bit_index;
    sample[10] = 0;
    sample[11] = 1023;
    sample[12] = 'h155;
    sample[13] = 'h2aa;
    sample[14] = 'h3f0;
    sample[15] = 'h00f;
    foreach (sample[index])
      sample[index] = existing(sample[index]);
    for (int shaper = CLASS_SHAPER; shaper < SHAPERS; shaper++)
      for (int word = 0; word < 3; word++)
        csr_write_word(shaper_address(shaper, word), rng.next());
    foreach (sample[index])
      for (int word = 0; word < 3; word++)
        csr_write_word(shaper_address(sample[index], word), rng.next());
    foreach (unmapped[index])
      csr_expect(unmapped[index]);
    for (int shaper = CLASS_SHAPER; shaper < SHAPERS; shaper++)
      for (int word = 0; word < 8; word++)
        if (word < 3 || word == WORD_SPARE)
          csr_expect(shaper_address(shaper, word));
    foreach (sample[index])
      for (int word = 0; word < 8; word++)
        if (word < 3 || word == WORD_SPARE)
          csr_expect(shaper_address(sample[index], word));
    for (int index = 0; index < 8; index++)
      csr_expect(shaper_address(8 * index + 3, WORD_RATES));

    // Blocks of absent subscribers read 0 and keep no write, in every class,
    // and the blocks of the same bank that a lost index bit would reach
    // keep their words
    for (int number = 0; number < CLASSES; number++) begin
      int absent;
      for (int index = subscribers_per_class; index < 16; index++) begin
        csr_write_word(shaper_address(16 * number + index, WORD_RATES), rng.next() | 1);
        csr_expect(shaper_address(16 * number + index, WORD_RATES));
      end
      if (subscribers_per_class == 16)
        continue;
      absent = 16 * number + subscribers_per_class + number % (16 - subscribers_per_class);
      csr_write_word(shaper_address(absent, WORD_BURSTS), rng.next() | 1);
      csr_write_word(shaper_address(absent, WORD_WEIGHT), rng.next() | 1);
      for (int word = 0; word < 8; word++)
        csr_expect(shaper_address(absent, word));
      for (int word = 0; word < 3; word++) begin
        csr_expect(shaper_address(absent & ~4, word));
        csr_expect(shaper_address(absent & ~8, word));
      end
    end

    // Read-only words of shapers with nothing configured
    restore_zero(port_shaper(7));
    restore_zero(class_shaper(63));
    check_read_only(port_shaper(7));
    check_read_only(class_shaper(63));
    check_read_only(1000);

    // Writes to a subscriber while it is granted
    traffic = new[4];
    traffic[0] = subscriber_of(2, 0, 0);
    traffic[1] = subscriber_of(2, 0, 1);
    traffic[2] = subscriber_of(2, 1, 2);
    traffic[3] = subscriber_of(2, 1, 3);
    configure_set(traffic);
    latency_low  = 0;
    latency_high = 4;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    start_all(traffic, 40, 60);
    wait_cycles(200);
    for (int trial = 0; trial < 12; trial++) begin
      int          word;
      logic [31:0] value;
      word = trial % 3;
      case (word)
        WORD_RATES:  value = {16'(rng.range(32768, RATE_FULL)), 16'(rng.range(32768, RATE_FULL))};
        WORD_BURSTS: value = {16'(rng.range(32768, BURST_FULL)), 16'(rng.range(32768, BURST_FULL))};
        default:     value = rng.next();
      endcase
      csr_write_word(shaper_address(traffic[0], word), value);
      csr_expect(shaper_address(traffic[0], word));
    end
    stop_all(traffic);
    wait_quiet();
    check_set(traffic);

    // A write to the subscriber waiting in the skid register
    pair[0] = subscriber_of(3, 0, 0);
    pair[1] = subscriber_of(3, 1, 1);
    configure_path(pair[0], 0);
    configure_path(pair[1], 0);
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] value;
      bit          acknowledged;
      int          word;
      ready_mode = READY_LOW;
      add_packets(pair[0], -1, 40, 60);
      add_packets(pair[1], -1, 40, 60);
      while (gnt_valid !== 1'b1)
        @(posedge clk);
      shown = int'(gnt_subscriber);
      other = (shown == pair[0]) ? pair[1] : pair[0];
      wait_cycles(20);
      word  = trial % 3;
      value = (word == WORD_WEIGHT) ? 32'(rng.range(0, 15)) :
              {16'(rng.range(32768, RATE_FULL)), 16'(rng.range(32768, RATE_FULL))};
      fork
        begin
          logic [31:0] ignored;
          csr_access(1'b1, shaper_address(other, word), value, ignored, acknowledged, 0);
        end
        begin
          wait_cycles(150);
          ready_mode = READY_HIGH;
        end
      join
      if (acknowledged)
        written(shaper_address(other, word), value);
      csr_expect(shaper_address(other, word));
      stop_packets(pair[0]);
      stop_packets(pair[1]);
      wait_quiet();
      csr_expect(shaper_address(other, word));
      csr_expect(shaper_address(shown, word));
    end
    check_shaper(pair[0]);
    check_shaper(pair[1]);

    // Every subscriber block written, those of absent subscribers too, and
    // every subscriber granted, first in excess mode under classes without
    // committed rate, then committed
    pulse_rst(RST_MIN_NS);
    wait_live();
    port_target = 8'hff;
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), 0);
    for (int number = 0; number < CLASSES; number++)
      configure(class_shaper(number), 0, RATE_FULL, 0, BURST_FULL, 0);
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      configure(subscriber, RATE_FULL - subscriber, RATE_FULL - 2 * subscriber, BURST_FULL - subscriber,
                BURST_FULL - 3 * subscriber, 0);
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber += 37)
      for (int word = 0; word < 3; word++)
        csr_expect(shaper_address(subscriber, word));
    if (subscribers_per_class < 16)
      for (int subscriber = subscribers_per_class; subscriber < SUBSCRIBERS; subscriber += 16)
        csr_expect(shaper_address(subscriber, WORD_RATES));
    reach_begin("grant_every_subscriber(0, 1)");
    grant_every_subscriber(1'b0, 1'b1);
    reach_end("grant_every_subscriber(0, 1)", REACH_GRANTED);
    reach_begin("excess_pair_starts");
    excess_pair_starts();
    reach_end("excess_pair_starts", REACH_GRANTED);

    // The classes regain committed eligibility at their next refresh, which
    // the walk of the 72 shapers brings within 9,216 cycles
    for (int number = 0; number < CLASSES; number++)
      configure_full(class_shaper(number), 0);
    wait_cycles(72 * 128 + 200);
    reach_begin("grant_every_subscriber(1, 0)");
    grant_every_subscriber(1'b1, 1'b0);
    reach_end("grant_every_subscriber(1, 0)", REACH_GRANTED);

    // Rotating priority in every port
    for (int port = 0; port < PORTS; port++)
      check_rotation(port);
    reach_begin("walked_class_rotation");
    walked_class_rotation();
    reach_end("walked_class_rotation", REACH_CHOSEN);

    reach_begin("every_subscriber_shares");
    every_subscriber_shares();
    reach_end("every_subscriber_shares", REACH_GRANTED);
    reach_begin("deficit_rounds");
    deficit_rounds();
    reach_end("deficit_rounds", REACH_GRANTED);
    reach_begin("parked_everyone_returns");
    parked_everyone_returns();
    reach_end("parked_everyone_returns", REACH_GRANTED);

    // Lone candidates under picks and sweeper refreshes
    latency_low  = 0;
    latency_high = 3;
    solo_pick_pass('{subscriber_of(7, 7, 0), subscriber_of(7, 7, 1), subscriber_of(7, 7, 2), subscriber_of(7, 7, 3),
                     subscriber_of(7, 7, 5)}, 0, CLASSES - 1);
    solo_pick_pass('{subscriber_of(0, 0, 0), subscriber_of(0, 0, 1), subscriber_of(0, 0, 2), subscriber_of(0, 0, 3),
                     subscriber_of(0, 0, 5)}, CLASSES - 1, CLASSES - 1);
    reach_begin("solo_refresh_port");
    for (int port = 0; port < PORTS; port++)
      solo_refresh_port(port, 400);
    reach_end("solo_refresh_port", REACH_CHOSEN);
    reach_begin("lone_index_sweep");
    lone_index_sweep();
    reach_end("lone_index_sweep", REACH_GRANTED);
    reach_begin("lone_candidate_spread");
    lone_candidate_spread();
    reach_end("lone_candidate_spread", REACH_CHOSEN);
  endtask

  // Five subscribers in each class of a port, three packets each, all
  // backlogged before the port is released. With equal weights the classes
  // must follow each other in strict rotation. Within a class every
  // subscriber must appear in any ten of its class's grants, which leaves
  // room for a walk refresh that holds one of them back for a turn.
  task automatic check_rotation(int port);
    int indexes [5] = '{0, 3, 5, 8, 10};
    int members [];
    int per_class [8][$];
    int last_class;
    int reported;
    members = new[40];
    for (int number = 0; number < 40; number++)
      members[number] = subscriber_of(port, number / 5, indexes[number % 5]);
    set_ports(8'h00);
    foreach (members[index])
      add_packets(members[index], 3, 64, 64);
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_cycles(100);
    order_sub.delete();
    order_port = port;
    set_ports(8'hff);
    wait_quiet();
    order_port = -1;

    if (order_sub.size() != 120)
      fail($sformatf("port %0d: %0d grants for 120 packets", port, order_sub.size()));
    reported = 0;
    last_class = -1;
    foreach (order_sub[index]) begin
      int number;
      number = (order_sub[index] >> 4) & 7;
      if (last_class >= 0 && number != (last_class + 1) % 8 && reported < 4) begin
        fail($sformatf("port %0d: class %0d granted after class %0d, out of rotation", port, number, last_class));
        reported++;
      end
      last_class = number;
      per_class[number].push_back(order_sub[index]);
    end
    for (int number = 0; number < 8; number++)
      for (int first = 0; first + 10 <= per_class[number].size(); first++)
        for (int member = 0; member < 5; member++) begin
          bit seen;
          seen = 0;
          for (int index = first; index < first + 10; index++)
            if (per_class[number][index] == members[number * 5 + member])
              seen = 1;
          if (!seen && reported < 4) begin
            fail($sformatf("port %0d: subscriber %0d missing from ten grants of its class", port,
                           members[number * 5 + member]));
            reported++;
          end
        end
  endtask

  localparam int WALK_STEP_CYCLES = 128;

  // One backlogged pair released alone, and the cycles between its loads
  task automatic release_excess_pair(int port, int class_in_port, int pair, output longint gap);
    int     leader;
    int     follower;
    longint port_before;
    longint leader_before;
    longint follower_before;
    longint first_load;
    leader          = subscriber_of(port, class_in_port, 2 * pair);
    follower        = subscriber_of(port, class_in_port, 2 * pair + 1);
    port_before     = loads_port[port];
    leader_before   = loads_sub[leader];
    follower_before = loads_sub[follower];
    first_load      = -1;
    gap             = -1;
    set_ports(8'(1 << port));
    for (int count = 0; count < 200 && loads_port[port] - port_before < 2; count++) begin
      @(posedge clk);
      if (first_load < 0 && loads_port[port] - port_before == 1)
        first_load = last_load_cycle;
    end
    set_ports(8'h00);
    if (loads_port[port] - port_before == 2 && loads_sub[leader] - leader_before == 1 &&
        loads_sub[follower] - follower_before == 1)
      gap = last_load_cycle - first_load;
    wait_cycles(16);
  endtask

  // Two excess candidates of one class, alone in the block, are released
  // together. The class keeps a candidate for the pick after the first, so
  // the second grant must load in the next slot, two cycles later. Every
  // class position is tried with every pair of neighbouring indexes. The
  // subscribers are committed-eligible under classes without committed
  // rate, so the sweeper leaves them alone. A walk refresh may still hold
  // one of a pair back, so a late pair is released again in its own port
  // once the walk is three steps on and has passed both of its subscribers.
  // It must then be on time.
  task automatic excess_pair_starts();
    longint gap;
    longint late_cycle;
    int     late [$];
    int     retried;
    retried = 0;
    set_ports(8'h00);
    wait_quiet();
    for (int pair = 0; 2 * pair + 1 < subscribers_per_class; pair++) begin
      late.delete();
      for (int port = 0; port < PORTS; port++) begin
        add_packets(subscriber_of(port, port, 2 * pair), 1, 64, 64);
        add_packets(subscriber_of(port, port, 2 * pair + 1), 1, 64, 64);
      end
      while (status_sub.size() > 0 || event_on)
        @(posedge clk);
      wait_cycles(100);
      for (int port = 0; port < PORTS; port++) begin
        release_excess_pair(port, port, pair, gap);
        if (gap != 2)
          late.push_back(port);
      end
      late_cycle = cycle;
      retried += late.size();
      foreach (late[index]) begin
        int port;
        port = late[index];
        add_packets(subscriber_of(port, port, 2 * pair), 1, 64, 64);
        add_packets(subscriber_of(port, port, 2 * pair + 1), 1, 64, 64);
        while (status_sub.size() > 0 || event_on)
          @(posedge clk);
        wait_cycles(100);
        while (cycle - late_cycle < 3 * WALK_STEP_CYCLES)
          @(posedge clk);
        release_excess_pair(port, port, pair, gap);
        if (gap < 0)
          fail($sformatf("excess pair %0d and %0d of class position %0d in port %0d tried again: not both granted",
                         2 * pair, 2 * pair + 1, port, port));
        else if (gap != 2)
          fail($sformatf("excess pair %0d and %0d of class position %0d in port %0d tried again: grants %0d cycles apart",
                         2 * pair, 2 * pair + 1, port, port, gap));
      end
      wait_quiet();
    end
    $display("excess pairs released alone: %0d pairs in each class position, %0d tried again",
             subscribers_per_class / 2, retried);
    set_ports(8'hff);
  endtask

  // Seven full classes of the port that the walk passes in the window,
  // counting its steps from the end of the initialization walk, beside two
  // lone subscribers of the port four away. Port weights 2 and 0 give the
  // lone subscribers every fourth pick, in turn. The classes must follow
  // each other in strict rotation, because a walk refresh of one of several
  // candidates leaves its class offered to the next pick. A walk step of 64
  // picks gives the classes 48, no multiple of seven, so successive steps
  // meet the lone subscribers' picks with different classes due next. The
  // lone subscribers sit in two banks, because a refresh cannot read a bank
  // at the edge where a grant writes it back.
  task automatic walked_class_rotation();
    int     members [];
    int     lone [2];
    int     classes [];
    int     port;
    int     skipped;
    longint slot;
    slot    = ((cycle - walk_end_cycle) / WALK_STEP_CYCLES + 19) % SUBSCRIBERS;
    port    = int'(slot) / 128;
    skipped = (int'(slot) / 16 + 4) % 8;
    members = new[7 * subscribers_per_class];
    classes = new[7];
    for (int number = 0; number < 7; number++) begin
      classes[number] = (skipped + 1 + number) % 8;
      for (int index = 0; index < subscribers_per_class; index++)
        members[number * subscribers_per_class + index] = subscriber_of(port, classes[number], index);
    end
    lone[0] = subscriber_of((port + 4) % PORTS, 3, 5);
    lone[1] = subscriber_of((port + 4) % PORTS, 4, 10);
    configure_full(port_shaper(port), 2);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    set_ports(8'h00);
    start_all(members, 64, 64);
    start_all(lone, 64, 64);
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_cycles(100);
    set_ports(8'hff);
    wait_cycles(200);
    order_sub.delete();
    order_port = port;
    expect_full_rate($sformatf("seven walked classes of port %0d", port), 4096);
    order_port = -1;
    check_class_order($sformatf("seven walked classes of port %0d", port), port, classes);
    stop_all(members);
    stop_all(lone);
    wait_quiet();
    configure_full(port_shaper(port), 0);
  endtask

  // ==========================================================================
  // registers: lone candidates under picks and refreshes
  // ==========================================================================

  bit           solo_slots_on;
  longint       solo_slot;
  longint       solo_accepts;
  int           solo_lost;
  int           solo_excuses;
  longint       solo_load    [SUBSCRIBERS];
  longint       solo_excused [$];
  int           solo_spent_sub = -1;

  // Every grant slot must load while a solo phase runs (specification,
  // section 3.4). A pick may find no candidate only where a summary's
  // prediction fails (section 3.2): the pick that loads 8 cycles after a
  // grant whose answer emptied the queue still counts that subscriber as
  // released with backlog. So does the pick 8 cycles after each grant of
  // solo_spent_sub, whose grants may each leave it ineligible. Called after
  // the grant and event monitors, while the accepted event's fields still
  // stand.
  function automatic void solo_slot_monitor();
    if (last_load_cycle == cycle && gnt_valid === 1'b1) begin
      solo_load[int'(gnt_subscriber)] = cycle;
      if (solo_slots_on && int'(gnt_subscriber) == solo_spent_sub)
        solo_excuse_slot(cycle + 8);
    end
    if (accept_count != solo_accepts) begin
      solo_accepts = accept_count;
      if (solo_slots_on && event_is_answer && !event_backlog)
        solo_excuse_slot(solo_load[event_sub] + 8);
    end
    if (!solo_slots_on)
      return;
    if (last_load_cycle > solo_slot)
      solo_slot = last_load_cycle;
    while (cycle - solo_slot > 2) begin
      solo_slot += 2;
      while (solo_excused.size() > 0 && solo_excused[0] < solo_slot)
        void'(solo_excused.pop_front());
      if (solo_excused.size() > 0 && solo_excused[0] == solo_slot) begin
        solo_excuses++;
        continue;
      end
      solo_lost++;
      if (solo_lost <= 4)
        fail($sformatf("grant slot at cycle %0d lost while work was waiting", solo_slot));
    end
  endfunction

  // Excused slots in time order
  function automatic void solo_excuse_slot(longint slot);
    int position;
    position = solo_excused.size();
    while (position > 0 && solo_excused[position - 1] > slot)
      position--;
    solo_excused.insert(position, slot);
  endfunction

  task automatic solo_slots_start();
    solo_excused.delete();
    solo_slot     = last_load_cycle;
    solo_lost     = 0;
    solo_excuses  = 0;
    solo_slots_on = 1;
  endtask

  task automatic solo_slots_stop(string name);
    solo_slots_on = 0;
    if (solo_lost > 4)
      fail($sformatf("%s: %0d grant slots lost in all", name, solo_lost));
    $display("%s: %0d grant slots lost, %0d after an emptied queue", name, solo_lost, solo_excuses);
  endtask

  // One packet for each subscriber of a range of classes in turn, beside five
  // endless subscribers of one class. A subscriber picked at edge 0 must be
  // out of its class summary for the picks that load at edges 4 and 6, for
  // which the alternation of the two classes would otherwise choose it alone.
  task automatic solo_pick_pass(int queue [], int first_class, int last_class);
    int granted;
    start_all(queue, 64, 64);
    wait_cycles(100);
    solo_slots_start();
    granted = 0;
    for (int subscriber = 16 * first_class; subscriber < 16 * last_class + 16; subscriber++) begin
      longint earlier;
      if (!subscriber_exists(subscriber) || class_of(subscriber) == class_of(queue[0]))
        continue;
      earlier = loads_sub[subscriber];
      add_packets(subscriber, 1, 64, 64);
      for (int count = 0; loads_sub[subscriber] == earlier && count < 200; count++)
        @(posedge clk);
      if (loads_sub[subscriber] == earlier)
        fail($sformatf("lone subscriber %0d not granted within 200 cycles of its packet", subscriber));
      else
        granted++;
    end
    wait_cycles(24);
    solo_slots_stop($sformatf("lone subscribers of classes %0d to %0d", first_class, last_class));
    $display("lone subscribers of classes %0d to %0d: %0d granted", first_class, last_class, granted);
    stop_all(queue);
    wait_quiet();
  endtask

  // An excess-only subscriber in each class of a port in turn, the only
  // candidate of its class, with three subscribers of another class of the
  // port (class weight 3) and three of the next port, all in excess mode.
  // The two ports alternate, so the sweeper can start a refresh of the
  // target only in the class stage of the next port's pick, and the target's
  // class is due once in five picks of its port. The summaries must leave
  // the target out until the refresh's write-back, so every slot loads.
  task automatic solo_refresh_port(int port, int window);
    int other;
    int targets [8];
    int fillers [];
    longint loads_before [8];
    other = (port + 1) % PORTS;
    configure(port_shaper(port), RATE_FULL, RATE_FULL, 0, BURST_FULL, 0);
    configure(port_shaper(other), RATE_FULL, RATE_FULL, 0, BURST_FULL, 0);
    for (int number = 0; number < 8; number++) begin
      targets[number] = existing_of(port, number, 4 * ((port + number) % 4));
      loads_before[number] = loads_sub[targets[number]];
      configure(targets[number], int'(shadow_rates[targets[number]][15:0]), int'(shadow_rates[targets[number]][31:16]),
                0, int'(shadow_bursts[targets[number]][31:16]), 0);
    end
    for (int pass = 0; pass < 2; pass++) begin
      int filler_class;
      filler_class = (pass == 0) ? 7 : 0;
      configure_full(class_shaper(8 * port + filler_class), 3);
      configure_full(class_shaper(8 * port + 7 - filler_class), 0);
      fillers = new[6];
      for (int index = 0; index < 3; index++) begin
        fillers[index]     = subscriber_of(port, filler_class, index + 1);
        fillers[index + 3] = existing_of(other, 0, index + 13);
      end
      start_all(fillers, 64, 64);
      wait_cycles(100);
      solo_slots_start();
      for (int number = 0; number < 8; number++) begin
        if ((pass == 0) == (number == 7))
          continue;
        add_packets(targets[number], -1, 64, 64);
        wait_cycles(window);
        stop_packets(targets[number]);
        for (int count = 0; (book.backlog[targets[number]] || book.outstanding[targets[number]]) && count < 200;
             count++)
          @(posedge clk);
      end
      solo_slots_stop($sformatf("refreshed lone candidates of port %0d beside class %0d", port, filler_class));
      stop_all(fillers);
      wait_quiet();
    end
    foreach (targets[number])
      if (loads_sub[targets[number]] == loads_before[number])
        fail($sformatf("excess-only subscriber %0d not granted in its pass", targets[number]));
  endtask

  // ==========================================================================
  // registers: deficit rounds in every class
  // ==========================================================================

  // While the rounds are checked, every grant of a class must be the pick of
  // the class's deficit round robin model, given the head lengths and the
  // availability that the bench sees. The slow walk is the only background
  // work then. A walk refresh holds back its subscriber, and a walk request
  // that waits 16 edges masks its bank for one pick, so the model's choice
  // may be passed over at most once for each walk request. A subscriber
  // passed over more than twice has lost its credit.
  // The rounds last 16,000 cycles at 12 subscribers a class and grow with
  // the count, so that each subscriber's share of them stays the same
  localparam int ROUNDS_CYCLES     = 16000;
  localparam int ROUNDS_PASS_LIMIT = 2;

  int       rounds_cycles;
  int       rounds_passes_max;

  bit       rounds_on;
  drr_model rounds_model      [CLASSES];
  bit       rounds_broken     [CLASSES];
  int       rounds_last_index [CLASSES];
  longint   rounds_last_load  [CLASSES];
  int       rounds_passed     [SUBSCRIBERS];
  bit       rounds_unsure     [SUBSCRIBERS];
  longint   rounds_checked;
  int       rounds_passes;
  int       rounds_reported;

  function automatic void rounds_restart();
    for (int number = 0; number < CLASSES; number++) begin
      rounds_last_index[number] = INDEXES - 1;
      rounds_last_load[number]  = -1000;
    end
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      rounds_unsure[subscriber] = 1'b0;
  endfunction

  function automatic void rounds_mismatch(int number, string text);
    rounds_broken[number] = 1'b1;
    if (rounds_reported < 8)
      fail($sformatf("class %0d: %s", number, text));
    rounds_reported++;
  endfunction

  function automatic void rounds_grant(int subscriber, longint load);
    int       number;
    int       index;
    int       chosen;
    int       passed;
    bit       available [INDEXES];
    bit       unmasked  [INDEXES];
    int       lengths   [INDEXES];
    string    text;
    drr_model source;
    drr_model trial;
    number = class_of(subscriber);
    index  = subscriber & 15;
    if (rounds_on && !rounds_broken[number]) begin
      for (int other = 0; other < INDEXES; other++) begin
        int member;
        member = 16 * number + other;
        available[other] = subscriber_exists(member) && book.backlog[member] && !book.outstanding[member];
        lengths[other]   = book.head_length[member];
      end

      // The subscriber granted last is back for the pick that loads eight
      // cycles after its own
      if (load - rounds_last_load[number] < 8)
        available[rounds_last_index[number]] = 1'b0;

      source = rounds_model[number];
      trial  = new source;
      chosen = trial.serve(available, lengths);
      if (chosen < 0)
        rounds_mismatch(number, $sformatf("grant for subscriber %0d where deficit round robin finds no candidate",
                                          subscriber));
      else if (chosen != index) begin

        // The model's choice held back by a walk refresh, or its bank masked
        passed   = 16 * number + chosen;
        unmasked = available;
        available[chosen] = 1'b0;
        trial  = new source;
        chosen = trial.serve(available, lengths);
        if (chosen != index) begin
          for (int other = 0; other < INDEXES; other++)
            if (bank_of(other) == bank_of(passed))
              unmasked[other] = 1'b0;
          trial  = new source;
          chosen = trial.serve(unmasked, lengths);
        end
        rounds_passed[passed]++;
        rounds_passes++;
        text = $sformatf("grant for subscriber %0d where deficit round robin gives subscriber %0d", subscriber,
                         passed);
        if (chosen != index)
          rounds_mismatch(number, text);
        else if (rounds_passed[passed] > ROUNDS_PASS_LIMIT)
          rounds_mismatch(number, $sformatf("%s, passed over %0d times", text, rounds_passed[passed]));
        else if (rounds_passes > rounds_passes_max)
          rounds_mismatch(number, $sformatf("%s, the model's choice passed over %0d times in all", text,
                                            rounds_passes));
      end
      rounds_model[number] = trial;
      rounds_checked++;
    end

    // A round start at this pick moves the previous grant of the class on a
    // round if it falls between that grant's read at edge 2 and its G6, which
    // the bench's deficit record does not follow
    if (load - rounds_last_load[number] <= 6)
      rounds_unsure[16 * number + rounds_last_index[number]] = 1'b1;
    rounds_last_index[number] = index;
    rounds_last_load[number]  = load;
  endfunction

  // Packets of 128 to 512 bytes for every subscriber at once, so that each
  // class is picked once in 64 picks and finds all its subscribers back.
  // Answers come within three cycles and merge into their grants, so no
  // answer operation competes with the walk for a bank.
  task automatic deficit_rounds();
    int     members [$];
    longint loads_before [SUBSCRIBERS];
    int     short_of;
    int     unsure;
    set_ports(8'h00);
    wait_quiet();
    latency_low  = 0;
    latency_high = 3;
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (subscriber_exists(subscriber)) begin
        members.push_back(subscriber);
        loads_before[subscriber] = loads_sub[subscriber];
        add_packets(subscriber, -1, 128, 512);
      end
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_cycles(100);

    // Deficits, credit and next-round bits at the start. A subscriber whose
    // deficit the bench has followed and found positive has both bits set,
    // because only its own grant clears them. The others are read back.
    unsure = 0;
    for (int number = 0; number < CLASSES; number++) begin
      rounds_model[number]         = new();
      rounds_broken[number]        = 1'b0;
      rounds_model[number].pointer = (rounds_last_index[number] + 1) % INDEXES;
      for (int index = 0; index < subscribers_per_class; index++) begin
        int          member;
        int          deficit;
        bit          credit;
        bit          next_round;
        logic [31:0] data;
        member     = 16 * number + index;
        deficit    = deficit_model[member];
        credit     = 1'b1;
        next_round = 1'b1;
        if (!deficit_known[member] || rounds_unsure[member]) begin
          csr_read_word(shaper_address(member, WORD_WEIGHT), data);
          deficit = deficit_field(data);
          rounds_unsure[member] = 1'b0;
          unsure++;
        end
        if (deficit <= 0) begin
          csr_read_word(shaper_address(member, WORD_STATE), data);
          credit     = data[3];
          next_round = data[4];
          unsure++;
        end
        rounds_passed[member]                  = 0;
        rounds_model[number].weight[index]     = int'(shadow_weight[member][3:0]);
        rounds_model[number].deficit[index]    = deficit;
        rounds_model[number].credit[index]     = credit;
        rounds_model[number].next_round[index] = next_round;
      end
    end

    // Rounds, then the last packets
    rounds_cycles     = ROUNDS_CYCLES * subscribers_per_class / 12;
    rounds_passes_max = rounds_cycles / 128 + 1;
    rounds_checked    = 0;
    rounds_passes     = 0;
    rounds_reported = 0;
    rounds_on       = 1;
    set_ports(8'hff);
    wait_cycles(rounds_cycles);
    rounds_on = 0;
    stop_all(members);
    wait_quiet();

    // Every subscriber took part
    short_of = 0;
    foreach (members[index])
      if (loads_sub[members[index]] - loads_before[members[index]] < 3) begin
        short_of++;
        if (short_of <= 4)
          fail($sformatf("subscriber %0d granted %0d times in the deficit rounds", members[index],
                         loads_sub[members[index]] - loads_before[members[index]]));
      end
    $display("deficit rounds: %0d grants of %0d subscribers checked, %0d words read first, %0d passes of the model",
             rounds_checked, members.size(), unsure, rounds_passes);
  endtask

  // ==========================================================================
  // registers: a lone candidate in every class
  // ==========================================================================

  // Index of the lone subscriber of a class: five indexes on from one class
  // to the next, and four more from one quarter of the classes to the next,
  // so that each index meets four class positions of its own
  function automatic int spread_index(int number);
    return (5 * number + 4 * (number / 16)) % 16;
  endfunction

  // A subscriber's committed bucket capped at 0, or given back its peak
  // burst where a refresh pass capped it, with its other fields kept
  task automatic set_committed_burst(int subscriber, bit on);
    logic [31:0] bursts;
    bursts = shadow_bursts[subscriber];
    if (!on)
      bursts[15:0] = 16'h0;
    else if (bursts[15:0] == 16'h0)
      bursts[15:0] = bursts[31:16];
    configure(subscriber, int'(shadow_rates[subscriber][15:0]), int'(shadow_rates[subscriber][31:16]),
              int'(bursts[15:0]), int'(bursts[31:16]), int'(shadow_weight[subscriber][3:0]));
  endtask

  // Every class holds one lone candidate, all 64 at once, class n at index
  // (n + n / 8 + pass) % 16, so that the 16 passes reach every subscriber.
  // The ports take turns fastest, and the term n / 8 puts the lone ones of
  // consecutive ports in different banks: eight picks in a row in one bank
  // would let a waiting background request mask it (section 5.3), which
  // costs the pick of a class whose only candidate sits there. A packet of
  // 2,048 bytes is two quanta at weight 0, so each grant owes one quantum
  // beyond the next round start and leaves its subscriber with neither round
  // bit and a park count of 0, and the double start of its class's next pick
  // must serve it again (section 2.3). Every grant slot must load (section
  // 3.4). The refresh passes leave every port excess-only and at weight 0.
  task automatic lone_index_sweep();
    int settle;
    int window;
    int short_passes;
    settle       = 128;
    window       = 384;
    short_passes = 0;
    set_ports(8'h00);
    wait_quiet();
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    for (int pass = 0; pass < 16; pass++) begin
      int     lone [CLASSES];
      longint count;
      real    rate;
      for (int number = 0; number < CLASSES; number++) begin
        lone[number] = existing_of(number / 8, number % 8, (number + number / 8 + pass) % 16);
        add_packets(lone[number], -1, 2048, 2048);
      end
      while (status_sub.size() > 0 || event_on)
        @(posedge clk);
      set_ports(8'hff);
      wait_cycles(settle);
      flow_gap_limit = 2;
      measure(window, count, rate);
      flow_gap_limit = 0;
      if (count < window / 2) begin
        short_passes++;
        fail($sformatf("lone subscribers of every class, pass %0d: %0d grants in %0d cycles", pass, count, window));
      end
      foreach (lone[number])
        stop_packets(lone[number]);
      set_ports(8'h00);
      wait_quiet();
    end
    $display("lone subscribers of every class: 16 passes of %0d cycles, %0d below one grant every two cycles", window,
             short_passes);
  endtask

  // Each class in turn holds one lone committed candidate, the only
  // committed work of the block, beside three subscribers of one class of
  // the port four ports on, which is excess-only and weighs 0 against 3. The
  // lone one shares its class with an excess-only companion whose committed
  // bucket is capped at 0, so the companion takes most excess picks of its
  // port while the lone one is in its update. Its class must then show no
  // committed candidate, so every grant slot must load (section 3.4), and a
  // committed grant for the companion fails the eligibility check. The
  // refresh passes leave every port excess-only and the subscribers and
  // classes at the rates of the grant phases.
  task automatic lone_candidate_spread();
    int settle;
    int window;
    int passes;
    int short_passes;
    settle       = 48;
    window       = 128;
    passes       = 0;
    short_passes = 0;
    set_ports(8'h00);
    wait_quiet();
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;

    for (int port = 0; port < PORTS; port++) begin
      int beside [3];
      int beside_port;
      beside_port = (port + 4) % PORTS;
      for (int index = 0; index < 3; index++)
        beside[index] = existing_of(beside_port, port, 5 * index + 1);
      configure_full(port_shaper(port), 3);
      configure(port_shaper(beside_port), RATE_FULL, RATE_FULL, 0, BURST_FULL, 0);

      for (int class_in_port = 0; class_in_port < CLASSES_PER_PORT; class_in_port++) begin
        int     number;
        int     members [$];
        int     lone;
        int     companion;
        longint count;
        real    rate;
        number    = 8 * port + class_in_port;
        lone      = existing_of(port, class_in_port, spread_index(number));
        companion = existing_of(port, class_in_port, (spread_index(number) + 8) % 16);
        set_committed_burst(lone, 1'b1);
        set_committed_burst(companion, 1'b0);
        members.delete();
        members.push_back(lone);
        members.push_back(companion);
        for (int index = 0; index < 3; index++)
          members.push_back(beside[index]);
        foreach (members[index])
          add_packets(members[index], -1, 64, 64);
        while (status_sub.size() > 0 || event_on)
          @(posedge clk);

        // The port's committed bucket, capped until now, conforms from the
        // first grant's refresh on, which the first class of the port waits
        // for
        set_ports((8'h01 << port) | (8'h01 << beside_port));
        wait_cycles((class_in_port == 0) ? 4 * settle : settle);
        flow_gap_limit = 2;
        measure(window, count, rate);
        flow_gap_limit = 0;
        passes++;
        if (count < window / 2) begin
          short_passes++;
          fail($sformatf("lone committed subscriber %0d of class %0d beside port %0d: %0d grants in %0d cycles",
                         lone, number, beside_port, count, window));
        end
        foreach (members[index])
          stop_packets(members[index]);
        set_ports(8'h00);
        wait_quiet();
      end
    end
    $display("lone committed candidate in every class: %0d passes of %0d cycles, %0d below one grant every two cycles",
             passes, window, short_passes);
  endtask

  // ==========================================================================
  // registers: every subscriber parked and back
  // ==========================================================================

  // Waits until every subscriber of a set has taken the given number of
  // grants since its count in loads_before, or until the bound, and fails
  // each one short of it
  task automatic wait_served_again(string name, int everyone [$], longint loads_before [SUBSCRIBERS], int grants,
                                   int bound, string where, string from);
    longint started;
    int     waiting;
    started = cycle;
    waiting = everyone.size();
    while (waiting > 0 && cycle - started < bound) begin
      wait_cycles(16);
      waiting = 0;
      foreach (everyone[index])
        if (loads_sub[everyone[index]] - loads_before[everyone[index]] < grants)
          waiting++;
    end
    $display("%s: %0d of %0d served again within %0d cycles", name, everyone.size() - waiting, everyone.size(),
             cycle - started);
    if (waiting > 0)
      foreach (everyone[index])
        if (loads_sub[everyone[index]] - loads_before[everyone[index]] < grants)
          fail($sformatf("subscriber %0d (class %0d, index %0d)%s granted %0d times in %0d cycles%s",
                         everyone[index], class_of(everyone[index]), everyone[index] & 15, where,
                         loads_sub[everyone[index]] - loads_before[everyone[index]], bound, from));
  endtask

  // Every subscriber, at weight 0, first sends one packet of 16,383 bytes.
  // Its grant leaves a debt of 15 quanta. At most six round starts fall in
  // its update, so at least nine remain to sit out, as many as a park count
  // of 1 can cover, and every index of every class parks with a count of 1
  // or 2. Packets of 1,024 bytes, one quantum each, follow. Every subscriber
  // must be served again, and over a window after that the bytes charged to
  // the subscribers of each class must stay within two rounds and a packet
  // of each. The ports weigh the same meanwhile, so that every class takes
  // as many rounds.
  task automatic parked_everyone_returns();
    int     everyone [$];
    longint loads_before   [SUBSCRIBERS];
    longint charged_before [SUBSCRIBERS];
    int     wrong;
    int     return_bound;
    int     window;
    real    least;
    real    most;
    int     port_weights [PORTS];

    return_bound = 16000;
    window       = 12288;
    set_ports(8'h00);
    wait_quiet();
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    for (int port = 0; port < PORTS; port++) begin
      port_weights[port] = int'(shadow_weight[port_shaper(port)][3:0]);
      configure_full(port_shaper(port), 0);
    end
    // Only weights that differ are written. A command that writes nothing
    // takes no time, and a thousand of them in one time step overrun a
    // simulator's limit of passes through the active region.
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (subscriber_exists(subscriber)) begin
        if (shadow_weight[subscriber][3:0] != 4'h0)
          configure(subscriber, int'(shadow_rates[subscriber][15:0]), int'(shadow_rates[subscriber][31:16]),
                    int'(shadow_bursts[subscriber][15:0]), int'(shadow_bursts[subscriber][31:16]), 0);
        everyone.push_back(subscriber);
      end

    // The long packets shown while the ports are closed, the short ones
    // queued behind them
    foreach (everyone[index])
      add_packets(everyone[index], 1, LENGTH_MAX, LENGTH_MAX);
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    foreach (everyone[index]) begin
      add_packets(everyone[index], -1, 1024, 1024);
      loads_before[everyone[index]] = loads_sub[everyone[index]];
    end
    set_ports(8'hff);

    // Served again
    wait_served_again("every subscriber parked", everyone, loads_before, 2, return_bound, "",
                      $sformatf(" from %0d bytes", LENGTH_MAX));

    // Shares of each class
    foreach (everyone[index])
      charged_before[everyone[index]] = charged_sub[everyone[index]];
    wait_cycles(window);
    wrong = 0;
    least = 1.0e9;
    most  = 0.0;
    for (int number = 0; number < CLASSES; number++) begin
      longint charged [];
      int     weights [];
      int     longest [];
      int     members [$];
      string  pairs;
      members.delete();
      for (int index = 0; index < INDEXES; index++)
        if (subscriber_exists(16 * number + index))
          members.push_back(16 * number + index);
      charged = new[members.size()];
      weights = new[members.size()];
      longest = new[members.size()];
      foreach (members[index]) begin
        charged[index] = charged_sub[members[index]] - charged_before[members[index]];
        weights[index] = 0;
        longest[index] = 1024;
        if (real'(charged[index]) / 1024.0 < least)
          least = real'(charged[index]) / 1024.0;
        if (real'(charged[index]) / 1024.0 > most)
          most = real'(charged[index]) / 1024.0;
      end
      pairs = byte_share_pairs(charged, weights, longest);
      if (pairs != "") begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("class %0d back from parking: rounds charged%s, apart for pairs%s", number,
                         rounds_charged(charged, weights), pairs));
      end
    end
    $display("every subscriber parked: %0.1f to %0.1f rounds charged in %0d cycles, %0d classes with shares apart",
             least, most, window, wrong);

    foreach (everyone[index])
      stop_packets(everyone[index]);
    set_ports(8'h00);
    wait_quiet();

    // Again with one subscriber of each class, index n mod 16 in class n,
    // sending packets of 1,024 bytes only. Its picks keep its class's rounds
    // going, so the others are never all parked at once: their park counts
    // must step down at the wraps of the round count. Each of the others
    // sends two packets of 16,383 bytes, the second of which parks it
    // whatever deficit the first pass left, and one of 1,024, so that the
    // rounds stay short. It must be served three times within its class's
    // first 30 grants and twice 17 starts, each start taking the runner and
    // the few back at the time, with every class backlogged.
    return_bound = 24000;
    foreach (everyone[index]) begin
      if ((everyone[index] & 15) != class_of(everyone[index]) % 16) begin
        add_packets(everyone[index], 2, LENGTH_MAX, LENGTH_MAX);
        add_packets(everyone[index], 1, 1024, 1024);
      end
    end
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    foreach (everyone[index]) begin
      if ((everyone[index] & 15) == class_of(everyone[index]) % 16)
        add_packets(everyone[index], -1, 1024, 1024);
      loads_before[everyone[index]] = loads_sub[everyone[index]];
    end
    set_ports(8'hff);
    wait_served_again("parked beside one runner a class", everyone, loads_before, 3, return_bound,
                      " beside a runner", "");

    foreach (everyone[index])
      stop_packets(everyone[index]);
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), port_weights[port]);
  endtask

  // ==========================================================================
  // onebank: all traffic in one bank
  // ==========================================================================

  // One packet for each subscriber in turn, each granted within 88 cycles of
  // its status event although every grant falls in its bank
  task automatic newcomer_grants(int newcomers [], string setting, bit written_first);
    longint latest;
    longint waited;
    latest = 0;
    foreach (newcomers[index]) begin
      longint earlier;
      earlier = loads_sub[newcomers[index]];
      if (written_first)
        csr_write_word(shaper_address(newcomers[index], WORD_WEIGHT), rng.range(0, 15));
      add_packets(newcomers[index], 1, 40, 40);
      for (int count_wait = 0; loads_sub[newcomers[index]] == earlier && count_wait < 2000; count_wait++)
        @(posedge clk);
      waited = last_load_cycle - status_accepted[newcomers[index]];
      if (waited > latest)
        latest = waited;
      if (loads_sub[newcomers[index]] == earlier || waited > 88)
        fail($sformatf("subscriber %0d of the busy bank not granted within 88 cycles of its status event (%0d), %s",
                       newcomers[index], waited, setting));
      wait_cycles(50);
    end
    $display("status event to grant in the busy bank %s: at most %0d cycles", setting, latest);
  endtask

  task automatic run_onebank();
    int          bank_traffic [];
    int          newcomers [];
    int          slow;
    int          paired [4];
    int          singles [4];
    longint      count;
    real         rate;
    logic [31:0] data;
    int          neighbour;
    longint      window_start;
    int          stamp_moves;

    bank_traffic = new[6];
    newcomers    = new[6];
    for (int index = 0; index < 6; index++) begin
      bank_traffic[index] = existing_of(index / 3, index % 3, 4 * ((index * 3) % 4));
      newcomers[index]    = existing_of(2 + index % 2, index / 2, 4 * index % 16);
    end
    slow = subscriber_of(4, 0, 8);
    configure_set(bank_traffic);
    configure_set(newcomers);
    configure_path(slow, 0);
    configure(slow, 8 * 256, 8 * 256, 32, 32, 0);
    attach_windows(slow, 200, 1);

    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    start_all(bank_traffic, 40, 40);
    add_packets(slow, -1, 200, 200);
    wait_cycles(2000);
    committed_window[slow].start_lower(ticks.high(cycle));
    peak_window[slow].start_lower(ticks.high(cycle));

    measure(4000, count, rate);
    $display("FIGURE onebank_grant_rate_mps %0.3f", rate);

    // Register accesses to subscribers of the busy bank
    worst_csr_latency = 0;
    for (int trial = 0; trial < 12; trial++) begin
      csr_expect(shaper_address(bank_traffic[trial % 6], WORD_RATES));
      csr_write_word(shaper_address(bank_traffic[trial % 6], WORD_WEIGHT), rng.range(0, 15));
      csr_expect(shaper_address(bank_traffic[trial % 6], WORD_WEIGHT));
      csr_read_word(shaper_address(newcomers[trial % 6], WORD_STAMP), data);
    end
    $display("register access in the busy bank: at most %0d reg_clk cycles", worst_csr_latency);

    // New backlog in the busy bank
    reach_begin("newcomer_grants");
    newcomer_grants(newcomers, "beside the slow subscriber", 1'b0);
    reach_end("newcomer_grants", REACH_CHOSEN, 4'b0001);

    wait_cycles(8000);
    stop_lower(slow, ticks.low(cycle));
    stop_packets(slow);
    for (int count_wait = 0; (book.backlog[slow] || book.outstanding[slow]) && count_wait < 4000; count_wait++)
      @(posedge clk);
    if (book.backlog[slow] || book.outstanding[slow])
      fail($sformatf("slow subscriber %0d still backlogged 4000 cycles after its last packet", slow));
    wait_cycles(200);

    // With the slow subscriber idle, a register write to an idle newcomer is
    // the only background work in the bank. If its write-back loses its edge,
    // the buffered write must still mask the bank after 16 edges and retire
    // before the status event behind it can run.
    reach_begin("newcomer_grants");
    newcomer_grants(newcomers, "after a register write", 1'b1);
    reach_end("newcomer_grants", REACH_CHOSEN, 4'b0001);
    stop_all(bank_traffic);
    wait_quiet();
    check_set(bank_traffic);
    check_shaper(slow);

    // Twelve subscribers of one bank keep every slot filled while the
    // register request blocks one of them, so the request is served only
    // through the bank mask. Each access must still meet its bound.
    for (int bank = 0; bank < 4; bank++) begin
      int crowd [];
      crowd = new[12];
      foreach (crowd[index]) begin
        crowd[index] = subscriber_of(index / 6, (index / 3) % 2, crowd_index(index, bank));
        configure_full(crowd[index], 0);
      end
      start_all(crowd, 40, 40);
      wait_cycles(500);
      worst_csr_latency = 0;
      for (int trial = 0; trial < 4; trial++) begin
        csr_expect(shaper_address(crowd[3 * trial], WORD_RATES));
        csr_write_word(shaper_address(crowd[3 * trial + 1], WORD_WEIGHT), rng.range(0, 15));
      end
      $display("register access with twelve subscribers in bank %0d: at most %0d reg_clk cycles", bank,
               worst_csr_latency);
      stop_all(crowd);
      wait_quiet();
    end

    // Excess-only single candidates under sweeper refresh
    for (int port = 5; port < 8; port++)
      configure(port_shaper(port), 0, RATE_FULL, 0, BURST_FULL, 0);
    foreach (paired[index]) begin
      paired[index] = existing_of(5 + index % 3, index / 3, 4 * (index / 3) + index % 2);
      configure_full(class_shaper(class_of(paired[index])), 0);
      configure_full(paired[index], 0);
    end
    foreach (singles[index]) begin
      singles[index] = existing_of(5 + index % 3, 4 + index / 3, 4 * (index % 3));
      configure_full(class_shaper(class_of(singles[index])), 0);
      configure(singles[index], 0, RATE_FULL, 0, BURST_FULL, 0);
    end

    // The passes wait 0 to 3 extra cycles before starting the traffic,
    // because a lost slot shows only at some alignments with the sweeper
    for (int shift = 0; shift < 4; shift++) begin
      wait_cycles(shift);
      start_all(paired, 64, 64);
      start_all(singles, 64, 64);
      wait_cycles(1000);

      // Every slot must load while the two banks hold four candidates. The
      // gap limit fails any cycle that passes two cycles without a load.
      flow_gap_limit = 2;
      measure(5000, count, rate);
      flow_gap_limit = 0;
      $display("excess-only singles under refresh, shift %0d: %0d grants in 5000 cycles, %0.3f M grants/s", shift,
               count, rate);
      if (count < 2500)
        fail($sformatf("excess-only singles under refresh, shift %0d: %0d grants in 5000 cycles, below 2500", shift,
                       count));
      stop_all(paired);
      stop_all(singles);
      wait_quiet();
    end
    foreach (singles[index])
      if (loads_sub[singles[index]] == 0)
        fail($sformatf("excess-only subscriber %0d never granted", singles[index]));

    // The slow subscriber regains eligibility only through the sweeper, which
    // must keep visiting its class while the singles are refreshed and
    // granted. Its grants may each cost a slot, so no gap limit applies. Its
    // idle neighbour has rates, so any refresh of it writes back, but only
    // the walk may refresh it, at most once in the window.
    neighbour = subscriber_of(4, 0, 6);
    configure_full(neighbour, 0);
    start_all(paired, 64, 64);
    start_all(singles, 64, 64);
    add_packets(slow, -1, 200, 200);
    wait_cycles(1000);
    committed_window[slow].start_lower(ticks.high(cycle));
    peak_window[slow].start_lower(ticks.high(cycle));
    window_start = cycle;
    stamp_moves  = 0;
    csr_read_word(shaper_address(neighbour, WORD_STAMP), data);
    while (cycle - window_start < 5000) begin
      logic [31:0] stamp;
      csr_read_word(shaper_address(neighbour, WORD_STAMP), stamp);
      if (stamp !== data)
        stamp_moves++;
      data = stamp;
    end
    if (stamp_moves > 1)
      fail($sformatf("idle subscriber %0d refreshed %0d times in %0d cycles, the walk refreshes it once in 131,072",
                     neighbour, stamp_moves, cycle - window_start));
    $display("slow subscriber beside the excess-only singles: committed %0.1f of %0d (rate units)",
             committed_window[slow].measured_rate(ticks.low(cycle)), committed_window[slow].rate);
    stop_lower(slow, ticks.low(cycle));
    stop_all(paired);
    stop_all(singles);
    stop_packets(slow);
    wait_quiet();

    reach_begin("busy_bank_rate_words");
    busy_bank_rate_words();
    reach_end("busy_bank_rate_words", REACH_CHOSEN);
    reach_begin("queued_event_order");
    queued_event_order();
    reach_end("queued_event_order", REACH_CHOSEN, 4'b0001);
    // Fixed subscribers, not chosen by index
    reach_begin("port_openings_class_zero");
    port_openings_class_zero();
    reach_end("port_openings_class_zero", REACH_FIXED);
    // Fixed subscribers, not chosen by index
    reach_begin("held_write_lone_class");
    held_write_lone_class();
    reach_end("held_write_lone_class", REACH_FIXED);
    reach_begin("register_access_under_bank_events");
    register_access_under_bank_events();
    reach_end("register_access_under_bank_events", REACH_CHOSEN, 4'b0001);
  endtask

  // Twelve subscribers of one bank on ports 0 and 1, as in the register
  // accesses above
  function automatic void bank_crowd(int bank, output int crowd []);
    crowd = new[12];
    foreach (crowd[index])
      crowd[index] = subscriber_of(index / 6, (index / 3) % 2, crowd_index(index, bank));
  endfunction

  // Head length, weight and backlog bit read back against the events and
  // writes accepted
  task automatic expect_event_state(int subscriber);
    logic [31:0] data;
    csr_read_word(shaper_address(subscriber, WORD_WEIGHT), data);
    if (head_length_field(data) != book.head_length[subscriber] || data[3:0] !== shadow_weight[subscriber][3:0])
      fail($sformatf("subscriber %0d head length %0d and weight %0d, expected %0d and %0d", subscriber,
                     head_length_field(data), data[3:0], book.head_length[subscriber],
                     shadow_weight[subscriber][3:0]));
    csr_read_word(shaper_address(subscriber, WORD_STATE), data);
    if (data[2] !== book.backlog[subscriber])
      fail($sformatf("subscriber %0d backlog bit %0d, expected %0d", subscriber, data[2], book.backlog[subscriber]));
  endtask

  // ==========================================================================
  // onebank: writes and events that wait for the busy bank
  // ==========================================================================

  // RATES and BURSTS of an idle and of a busy subscriber written while every
  // grant falls in their bank, so that each write-back loses its edge to a
  // grant read and waits in the write buffer
  task automatic busy_bank_rate_words();
    int crowd [];
    int idle;
    for (int bank = 0; bank < 4; bank++) begin
      bank_crowd(bank, crowd);
      idle = subscriber_of(1, 2 + bank % 2, 8 + bank);
      start_all(crowd, 40, 40);
      wait_cycles(200);
      for (int word = WORD_RATES; word <= WORD_BURSTS; word++) begin
        csr_write_word(shaper_address(idle, word), rng.next());
        csr_write_word(shaper_address(crowd[3 * bank], word),
                       {16'(rng.range(32768, 65535)), 16'(rng.range(32768, 65535))});
      end
      for (int word = WORD_RATES; word <= WORD_BURSTS; word++) begin
        csr_expect(shaper_address(idle, word));
        csr_expect(shaper_address(crowd[3 * bank], word));
      end
      stop_all(crowd);
      wait_quiet();
    end
  endtask

  // Two status events for one subscriber around a register write to it. The
  // first waits in the event FIFO behind an event for the busy bank. The
  // write holds the subscriber in the in-flight list from the pick that the
  // bank mask frees until its buffered write-back retires, and the second
  // event, which ends the backlog, arrives in that time. It must be applied
  // after the first.
  task automatic queued_event_order();
    int          crowd [];
    int          subscribers [10];
    int          ahead;
    logic [31:0] value;
    logic [31:0] ignored;
    bit          acknowledged;
    bank_crowd(0, crowd);
    crowd = new[4](crowd);
    start_all(crowd, 40, 40);
    wait_cycles(200);
    foreach (subscribers[trial]) begin
      subscribers[trial] = existing_of(1 + 2 * (trial % 4), 2 + trial % 6, 4 * (trial % 4));
      ahead = existing_of(2 + 4 * (trial % 2), trial % 8, 4 * ((trial + 1) % 4));
      value = 32'(rng.range(0, 15));
      fork
        csr_access(1'b1, shaper_address(subscribers[trial], WORD_WEIGHT), value, ignored, acknowledged, 200);
        begin
          wait (csr_req === 1'b1);
          push_status(ahead, 1'b0, 0);
          push_status(subscribers[trial], 1'b1, 200 + trial);
          while (status_waiting[subscribers[trial]] > 0)
            @(posedge clk);

          // The first pick slot without a grant is the bank mask
          for (int count = 0; count < 200 && cycle - last_load_cycle < 3; count++)
            @(posedge clk);
          if (debug_trace)
            $display("TRACE queued order trial %0d: slot lost at %0d", trial, cycle);
          wait_cycles(4);
          push_status(subscribers[trial], 1'b0, 0);
        end
      join
      if (acknowledged)
        written(shaper_address(subscribers[trial], WORD_WEIGHT), value);
      wait_cycles(100);
    end

    // Status events apply within 64 cycles once no grant uses their bank
    stop_all(crowd);
    wait_quiet();
    wait_cycles(64);
    foreach (subscribers[trial])
      expect_event_state(subscribers[trial]);
  endtask

  // ==========================================================================
  // onebank: a lone subscriber whose refresh write waits in its bank
  // ==========================================================================

  // Port 3 holds one subscriber, in class 28, whose committed bucket never
  // conforms (burst 0) and whose peak bucket holds one packet, so that it is
  // idle between its grants and the sweeper refreshes it. A refresh writes
  // back once its peak gain reaches 64 bytes (8 ticks at this rate), and the
  // refresh that makes it peak-eligible again restores its candidate bits at
  // G6. Ports 1 and 2 keep most grant reads in the same bank, so that write
  // often loses its edge and waits in the buffer. Port 3 must not be offered
  // to a pick until the write retires, and with nine other subscribers in
  // two banks every slot must load, except the pick 8 cycles after each of
  // its grants, which may still count it as released eligible.
  task automatic held_write_lone_class();
    int     crowd [];
    int     lone;
    longint count;
    real    rate;
    longint lone_before;
    crowd = '{subscriber_of(1, 7, 2), subscriber_of(1, 7, 6), subscriber_of(1, 7, 10), subscriber_of(1, 7, 3),
              subscriber_of(2, 7, 2), subscriber_of(2, 7, 6), subscriber_of(2, 7, 10), subscriber_of(2, 7, 3),
              subscriber_of(2, 7, 7)};
    lone  = subscriber_of(3, 4, 2);
    for (int port = 1; port < 4; port++)
      configure(port_shaper(port), 0, RATE_FULL, 0, BURST_FULL, 0);
    foreach (crowd[index]) begin
      configure_full(class_shaper(class_of(crowd[index])), 0);
      configure_full(crowd[index], 0);
    end
    configure_full(class_shaper(class_of(lone)), 0);
    configure(lone, RATE_FULL, 8 * 256, 0, 1, 0);

    start_all(crowd, 64, 64);
    add_packets(lone, -1, 64, 64);
    wait_cycles(500);
    lone_before    = loads_sub[lone];
    solo_spent_sub = lone;
    solo_slots_start();
    measure(4000, count, rate);
    solo_slots_stop($sformatf("lone subscriber %0d under refresh beside ports 1 and 2", lone));
    solo_spent_sub = -1;
    $display("lone subscriber %0d under refresh beside ports 1 and 2: %0d grants in 4000 cycles, %0d of its own",
             lone, count, loads_sub[lone] - lone_before);
    if (count < 2000)
      fail($sformatf("lone subscriber %0d under refresh beside ports 1 and 2: %0d grants in 4000 cycles, below 2000",
                     lone, count));
    if (loads_sub[lone] == lone_before)
      fail($sformatf("lone subscriber %0d never granted", lone));
    stop_all(crowd);
    stop_packets(lone);
    wait_quiet();
  endtask

  // ==========================================================================
  // onebank: register access behind four queued status events
  // ==========================================================================

  // Eight subscribers of bank 0 take every grant and are answered 0 to 3
  // cycles after each handshake. A WEIGHT write to an idle subscriber of the
  // bank is raised, and four status events for other idle subscribers of the
  // bank follow it into the event FIFO. The write must be acknowledged within
  // 200 reg_clk cycles of csr_req. Each trial starts one cycle later than the
  // one before, and the trials end at the first write that misses the bound.
  // A write still waiting after 1,000 reg_clk cycles is reported, and the
  // grants are then stopped so that it can complete and the run can end.
  task automatic register_access_under_bank_events();
    int          crowd [];
    int          target;
    int          address;
    int          announced [4];
    int          trials;
    logic [31:0] value;
    logic [31:0] ignored;
    bit          acknowledged;
    bit          missed;
    longint      raised;
    longint      waited;
    longint      stopped;
    longint      worst;

    bank_crowd(0, crowd);
    crowd = new[8](crowd);
    configure_set(crowd);
    target  = subscriber_of(4, 6, 8);
    address = shaper_address(target, WORD_WEIGHT);
    foreach (announced[index])
      announced[index] = subscriber_of(4, 6 + index / 2, 4 * (index % 2));
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;

    worst  = 0;
    missed = 0;
    trials = 0;
    while (trials < 12 && !missed) begin
      start_all(crowd, 40, 40);
      wait_cycles(300 + trials);
      value = 32'(rng.range(0, 15));
      fork
        csr_access(1'b1, address, value, ignored, acknowledged, 0);
        begin
          // csr_ack is sampled where the access samples it, clear of the
          // falling edge at which reg_cycle counts
          wait (csr_req === 1'b1);
          raised = reg_cycle;
          foreach (announced[index])
            push_status(announced[index], 1'b1, 600 + 4 * trials + index);
          while (csr_ack !== 1'b1 && reg_cycle - raised < 1000) begin
            @(posedge reg_clk);
            #(REG_DRIVE_NS);
          end
          waited = reg_cycle - raised;
          if (waited > worst)
            worst = waited;

          // Over the bound, or still waiting at the cap
          if (csr_ack === 1'b1 && waited > 200) begin
            fail($sformatf("register write to 0x%04h acknowledged after %0d reg_clk cycles, bound 200", address,
                           waited));
            missed = 1;
          end else if (csr_ack !== 1'b1) begin
            fail($sformatf("register write to 0x%04h not acknowledged after %0d reg_clk cycles, bound 200", address,
                           waited));
            missed  = 1;
            stopped = reg_cycle;
            stop_all(crowd);
            while (csr_ack !== 1'b1 && reg_cycle - stopped < 200) begin
              @(posedge reg_clk);
              #(REG_DRIVE_NS);
            end
            if (csr_ack !== 1'b1) begin
              fail($sformatf("register write to 0x%04h not acknowledged 200 reg_clk cycles after the grants stopped",
                             address));
              finish_run();
            end
            $display("register write to 0x%04h acknowledged %0d reg_clk cycles after the grants of its bank stopped",
                     address, reg_cycle - stopped);
          end
        end
      join
      if (acknowledged)
        written(address, value);

      // Events applied once no grant uses the bank, then withdrawn
      stop_all(crowd);
      wait_quiet();
      wait_cycles(64);
      csr_expect(address);
      foreach (announced[index]) begin
        expect_event_state(announced[index]);
        push_status(announced[index], 1'b0, 0);
      end
      wait_quiet();
      trials++;
    end
    $display("register write behind four status events in the busy bank: %0d trials, at most %0d reg_clk cycles",
             trials, worst);
  endtask

  // ==========================================================================
  // reset_clk: rst_n alone
  // ==========================================================================

  // rst_n falls a number of clk periods into an access; the outcome depends
  // on whether csr_ack rose before the register port's ready flag cleared
  task automatic reset_during_access(bit write, int offset, int subscriber);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] later;
    bit          acknowledged;
    realtime     fall_time;
    before_value = {16'h1234 + 16'(offset), 16'h4321};
    new_value    = {16'h7000 + 16'(offset), 16'h0777};
    csr_write_word(shaper_address(subscriber, WORD_RATES), before_value);
    last_ack_time = 0;
    fork
      csr_access(write, shaper_address(subscriber, WORD_RATES), new_value, data, acknowledged, 0);
      begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS + 0.3 + offset * 1.25);
        fall_time = $realtime;
        pulse_rst(RST_MIN_NS);
      end
    join
    wait_live();
    if (!acknowledged)
      fail($sformatf("access cut off by rst_n at offset %0d", offset));
    else if (last_ack_time <= fall_time + 3.0 * 2.0 * REG_CLK_HALF_NS + 0.1) begin
      completed_before++;
      if (!write && data !== before_value)
        fail($sformatf("read acknowledged before rst_n took effect returned 0x%08h (offset %0d)", data, offset));
    end else if (last_ack_time > walk_end_time) begin
      held_over++;
      if (!write && data !== 32'h0)
        fail($sformatf("read held over the reset returned 0x%08h, expected the walked value 0 (offset %0d)",
                       data, offset));
      if (write)
        written(shaper_address(subscriber, WORD_RATES), new_value);
    end else
      fail($sformatf("csr_ack rose %0.2f ns after rst_n fell, before the walk ended (offset %0d)",
                     last_ack_time - fall_time, offset));
    csr_read_word(shaper_address(subscriber, WORD_RATES), later);
    if (later !== shadow_rates[subscriber])
      fail($sformatf("RATES reads 0x%08h after the reset, expected 0x%08h (offset %0d, %s)", later,
                     shadow_rates[subscriber], offset, write ? "write" : "read"));
  endtask

  // An access in the first reg_clk cycle and an event in the first clk cycle
  // after rst_n ends
  task automatic first_cycle_after_rst(int subscriber, int length);
    logic [31:0] data;
    bit          acknowledged;
    first_event_sub    = subscriber;
    first_event_length = length;
    fork
      pulse_rst(RST_MIN_NS);
      begin
        #1;
        first_event_armed = 1;
      end
    join
    csr_access(1'b1, shaper_address(subscriber, WORD_WEIGHT), 32'h9, data, acknowledged, 0);
    if (!acknowledged || last_ack_time < walk_end_time)
      fail("access raised in the first cycle after rst_n not served after the walk");
    else
      written(shaper_address(subscriber, WORD_WEIGHT), 32'h9);
    wait_live();
    wait_cycles(100);
    if (!book.backlog[subscriber] || book.head_length[subscriber] != length)
      fail("event raised in the first cycle after rst_n not accepted");
    check_shaper(subscriber);
    csr_expect(ADDR_ID);
  endtask

  // The bitmap keeps an idle subscriber's eligibility until its next grant,
  // and a quick status event relies on it. Every subscriber of classes 0 and
  // 1 is left eligible and idle, and rst_n clears every rate. With only the
  // two classes and port 0 configured again, a status event for each must
  // then get no grant, which check_eligibility would flag.
  task automatic eligibility_over_rst();
    int     group [];
    longint loads_before [];
    int     granted;
    group        = new[2 * subscribers_per_class];
    loads_before = new[group.size()];
    foreach (group[index])
      group[index] = subscriber_of(0, index / subscribers_per_class, index % subscribers_per_class);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;

    // One grant each at full rates, then idle
    configure_set(group);
    foreach (group[index])
      add_packets(group[index], 1, 64, 64);
    wait_quiet();

    // Events after rst_n, with the subscribers' rates at 0
    pulse_rst(RST_MIN_NS);
    wait_live();
    configure_full(port_shaper(0), 0);
    configure_full(class_shaper(0), 0);
    configure_full(class_shaper(1), 0);
    wait_cycles(500);
    foreach (group[index]) begin
      loads_before[index] = loads_sub[group[index]];
      add_packets(group[index], 1, 64, 64);
    end
    wait_cycles(2000);
    granted = 0;
    foreach (group[index])
      if (loads_sub[group[index]] != loads_before[index]) begin
        granted++;
        if (granted <= 8)
          fail($sformatf("subscriber %0d granted after rst_n with its rates at 0", group[index]));
      end
    $display("eligibility over rst_n: %0d subscribers, %0d granted after the reset", group.size(), granted);

    // Backlog cleared again
    stop_all(group);
    pulse_rst(RST_MIN_NS);
    wait_live();
  endtask

  task automatic run_reset_clk();
    int     mixed [];
    longint count;
    real    rate;
    mixed_set(mixed);

    // rst_n alone in mid-traffic
    for (int trial = 0; trial < 3; trial++) begin
      configure_set(mixed);
      latency_low   = 0;
      latency_high  = 6;
      ready_mode    = (trial == 0) ? READY_HIGH : READY_RANDOM;
      ready_percent = 80;
      port_target   = 8'hff;
      start_all(mixed, 40, 60);
      wait_cycles(1500 + 97 * trial);
      measure(64, count, rate);
      if (count < 8)
        fail("no traffic before rst_n");
      pulse_rst(RST_MIN_NS);
      wait_live();
      check_tick();
      foreach (mixed[index])
        if (index % 3 == 0)
          check_path(mixed[index]);
      csr_expect(shaper_address(mixed[1], WORD_RATES));
      csr_expect(ADDR_ID);
    end

    // rst_n in each cycle of a read and of a write through the crossing
    ready_mode = READY_HIGH;
    for (int kind = 0; kind < 2; kind++) begin
      string kind_name;
      kind_name        = (kind == 1) ? "write" : "read";
      completed_before = 0;
      held_over        = 0;
      for (int offset = 0; offset < 64; offset++)
        reset_during_access(kind == 1, offset, subscriber_of(5, 1, 2 + kind));
      $display("rst_n during a %s: %0d acknowledged before the reset, %0d held over it", kind_name, completed_before,
               held_over);
      if (completed_before == 0 || held_over == 0)
        fail("rst_n sweep did not reach both outcomes of an access");
    end

    // First cycle after the reset, then traffic again
    first_cycle_after_rst(subscriber_of(6, 0, 0), 321);
    latency_low  = 0;
    latency_high = 3;
    configure_set(mixed);
    start_all(mixed, 40, 60);
    wait_cycles(1000);
    expect_full_rate("traffic after the resets", 400);
    stop_all(mixed);
    wait_quiet();
    check_set(mixed);
  endtask

  // ==========================================================================
  // reset_reg: reg_rst_n alone and both resets
  // ==========================================================================

  task automatic run_reset_reg();
    int          mixed [];
    int          target;
    int          witness;
    logic [31:0] current;
    logic [31:0] data;
    bit          acknowledged;
    longint      count;
    real         rate;

    mixed_set(mixed);
    configure_set(mixed);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    start_all(mixed, 40, 60);
    wait_cycles(500);

    // reg_rst_n alone in mid-traffic: the grant rate does not move
    fork
      measure(3000, count, rate);
      begin
        for (int pulse = 0; pulse < 4; pulse++) begin
          wait_cycles(500);
          pulse_reg_rst(REG_RST_MIN_NS);
        end
      end
    join
    $display("traffic across reg_rst_n: %0.1f M grants/s", rate);
    if (rate < 400.0)
      fail($sformatf("reg_rst_n disturbed the clk domain: %0.1f M grants/s", rate));

    // reg_rst_n in each cycle of a write and of a read
    target  = subscriber_of(5, 2, 2);
    witness = subscriber_of(5, 2, 3);
    csr_write_word(shaper_address(witness, WORD_RATES), 32'h0bad_cafe);
    csr_write_word(shaper_address(target, WORD_RATES), 32'h1111_2222);
    current = 32'h1111_2222;
    for (int offset = 0; offset < 128; offset++) begin
      logic [31:0] value;
      bit          write;
      write = offset < 64;
      value = {16'h3000 + 16'(offset), 16'h0abc};
      fork
        csr_access(write, shaper_address(target, WORD_RATES), value, data, acknowledged, 0);
        begin
          @(posedge reg_clk);
          #(REG_DRIVE_NS + 0.3 + (offset % 64) * 1.25);
          pulse_reg_rst(REG_RST_MIN_NS);
        end
      join
      if (acknowledged && !write && data !== current)
        fail($sformatf("read acknowledged before reg_rst_n returned 0x%08h (offset %0d)", data, offset));
      csr_read_word(shaper_address(witness, WORD_RATES), data);
      if (data !== 32'h0bad_cafe)
        fail($sformatf("first access after reg_rst_n read 0x%08h, expected 0x0badcafe (offset %0d)", data, offset));
      csr_read_word(shaper_address(target, WORD_RATES), data);
      if (write && acknowledged && data !== value)
        fail($sformatf("write acknowledged before reg_rst_n lost: 0x%08h (offset %0d)", data, offset));
      if (write && data !== value && data !== current)
        fail($sformatf("write cut off by reg_rst_n left 0x%08h, neither old nor new (offset %0d)", data, offset));
      if (!write && data !== current)
        fail($sformatf("read cut off by reg_rst_n changed the register to 0x%08h (offset %0d)", data, offset));
      if (data === value)
        current = value;
      shadow_rates[target] = current;
    end

    // Both resets together: at the minimum lengths, then both for 70 ns
    for (int trial = 0; trial < 2; trial++) begin
      first_event_sub    = subscriber_of(6, 1, 1);
      first_event_length = 4000 + trial;
      fork
        begin
          rst_fall_time = $realtime;
          rst_n     = 1'b0;
          reg_rst_n = 1'b0;
          csr_req   = 1'b0;
          #((trial == 0) ? REG_RST_MIN_NS : RST_MIN_NS);
          reg_rst_n = 1'b1;
        end
        begin
          #(RST_MIN_NS);
          rst_n = 1'b1;
        end
        begin
          #1;
          first_event_armed = 1;
        end
        begin
          #((trial == 0) ? REG_RST_MIN_NS : RST_MIN_NS);
          if (trial == 0) begin
            csr_access(1'b0, ADDR_ID, 32'h0, data, acknowledged, 0);
            if (!acknowledged || data !== ID_VALUE || last_ack_time < walk_end_time)
              fail($sformatf("read raised in the first cycle after both resets returned 0x%08h", data));
          end else begin
            csr_access(1'b1, shaper_address(first_event_sub, WORD_WEIGHT), 32'h5, data, acknowledged, 0);
            if (!acknowledged || last_ack_time < walk_end_time)
              fail("write raised in the first cycle after both resets not served after the walk");
            else
              written(shaper_address(first_event_sub, WORD_WEIGHT), 32'h5);
          end
        end
      join
      wait_live();
      wait_cycles(100);
      if (!book.backlog[first_event_sub] || book.head_length[first_event_sub] != 4000 + trial)
        fail("event raised in the first cycle after both resets not accepted");
      check_shaper(first_event_sub);
      csr_expect(shaper_address(target, WORD_RATES));
      configure_set(mixed);
      start_all(mixed, 40, 60);
      wait_cycles(400);
      expect_full_rate("traffic after both resets", 400);
    end
    stop_all(mixed);
    wait_quiet();
    check_set(mixed);

    reg_reset_bypass();
  endtask

  // ==========================================================================
  // reset_reg: reg_rst_n in test mode
  // ==========================================================================

  // reg_rst_n released 2 ns after a rising reg_clk edge, and a read raised
  // at the next edge, as the first access after the reset. Returns the
  // acknowledge's delay from the release in reg_clk cycles.
  task automatic first_read_after_reg_rst(output int delay);
    logic [31:0] data;
    bit          acknowledged;
    realtime     release_time;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    pulse_reg_rst(REG_RST_MIN_NS);
    release_time = $realtime;
    csr_access(1'b0, ADDR_ID, 32'h0, data, acknowledged, 200);
    if (!acknowledged || data !== ID_VALUE)
      fail($sformatf("read of ID after reg_rst_n returned 0x%08h", data));
    delay = int'((last_ack_time - release_time) / (2.0 * REG_CLK_HALF_NS) + 0.5);
  endtask

  // test_mode bypasses the reg_clk domain's reset synchronizer too, so the
  // first access after reg_rst_n is acknowledged two reg_clk cycles sooner
  // than in functional mode. One cycle either way is left for the clk and
  // reg_clk phases, which drift between the two accesses. test_mode is
  // static, so it changes only under both resets.
  task automatic reg_reset_bypass();
    int     functional_delay;
    int     test_delay;
    longint walk_delay;
    first_read_after_reg_rst(functional_delay);
    aligned_reset(1'b1, walk_delay);
    first_read_after_reg_rst(test_delay);
    aligned_reset(1'b0, walk_delay);
    $display("first read after reg_rst_n acknowledged after %0d reg_clk cycles in functional mode, %0d in test mode",
             functional_delay, test_delay);
    if (functional_delay - test_delay < 1 || functional_delay - test_delay > 3)
      fail($sformatf("first read after reg_rst_n acknowledged after %0d reg_clk cycles in test mode, %0d in %s",
                     test_delay, functional_delay, "functional mode, not two sooner"));
    csr_expect(ADDR_ID);
  endtask

  // ==========================================================================
  // classes: class file reads against grants
  // ==========================================================================

  // Reads of a class's file words while four lone subscribers of port 4 load
  // the grant register every two cycles. A file access waits for a cycle
  // without a grant in G0, and the grant that follows keeps its own read of
  // the files. reg_clk drifts by one clk period about every two
  // microseconds, so 2,400 cycles of reads start in both phases of the pick.
  task automatic class_reads_under_grants();
    int     lone [];
    int     target;
    longint first;
    longint loads_before;
    int     reads;
    lone   = new[4];
    target = class_shaper(36);
    configure_full(port_shaper(4), 0);
    for (int number = 0; number < 4; number++) begin
      lone[number] = existing_of(4, number, 12 + number);
      configure_full(class_shaper(32 + number), 0);
      configure_full(lone[number], 0);
    end
    configure(target, 100, 200, 1, 2, 0);

    // Levels read once before the traffic, so that the reads after it are
    // held to the debits alone
    for (int number = 32; number < 36; number++)
      check_shaper(class_shaper(number));
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'h10;
    start_all(lone, 40, 60);
    wait_cycles(200);

    first        = cycle;
    loads_before = loads;
    reads        = 0;
    while (cycle - first < 2400) begin
      csr_expect(shaper_address(target, WORD_RATES));
      csr_expect(shaper_address(target, WORD_BURSTS));
      check_shaper(target);
      reads++;
    end
    $display("class file reads against grants: %0d rounds, %0d grants in %0d cycles", reads, loads - loads_before,
             cycle - first);

    // Every grant slot loaded, so that the reads that start in one of the
    // two phases of the pick meet a grant in G0
    if (2 * (loads - loads_before) < cycle - first - 8)
      fail($sformatf("%0d grants in %0d cycles of class file reads, below one every two cycles", loads - loads_before,
                     cycle - first));

    stop_all(lone);
    port_target = 8'h00;
    wait_quiet();
    for (int number = 32; number < 36; number++)
      check_shaper(class_shaper(number));
  endtask

  // ==========================================================================
  // reset_reg: both resets in test mode
  // ==========================================================================

  // Both resets, released the same distance after a falling clk edge, so
  // that the walk's end can be compared between the two modes. test_mode
  // is static, so it changes only while both resets are asserted.
  task automatic aligned_reset(bit mode, output longint delay);
    @(negedge clk);
    #0.2;
    rst_fall_time = $realtime;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    csr_req   = 1'b0;
    #1.0;
    test_mode = mode;
    #(REG_RST_MIN_NS - 1.0);
    reg_rst_n = 1'b1;
    #(RST_MIN_NS - REG_RST_MIN_NS);
    rst_n = 1'b1;
    wait_live();
    delay = walk_end_cycle - rst_rise_cycle;
  endtask

  // test_mode bypasses the two-stage reset synchronizers, so a reset in test
  // mode reaches the end of the walk two clk edges sooner, and a functional
  // reset after it takes as long as the first
  task automatic reset_in_test_mode();
    int          witness;
    longint      functional_delay;
    longint      test_delay;
    longint      return_delay;
    witness = subscriber_of(6, 3, 5);
    wait_quiet();
    aligned_reset(1'b0, functional_delay);
    csr_write_word(shaper_address(witness, WORD_RATES), 32'h1357_2468);
    csr_expect(shaper_address(witness, WORD_RATES));

    // Test mode
    aligned_reset(1'b1, test_delay);
    $display("walk ended %0d cycles after rst_n rose in functional mode, %0d in test mode", functional_delay,
             test_delay);
    if (test_delay != functional_delay - 2)
      fail($sformatf("walk ended %0d cycles after rst_n rose in test mode, expected %0d, two synchronizer edges sooner",
                     test_delay, functional_delay - 2));
    csr_expect(shaper_address(witness, WORD_RATES));

    // Back to functional mode
    aligned_reset(1'b0, return_delay);
    $display("walk ended %0d cycles after rst_n rose back in functional mode", return_delay);
    if (return_delay != functional_delay)
      fail($sformatf("walk ended %0d cycles after rst_n rose back in functional mode, expected %0d", return_delay,
                     functional_delay));
    csr_write_word(shaper_address(witness, WORD_RATES), 32'h2468_1357);
    csr_expect(shaper_address(witness, WORD_RATES));
    csr_expect(ADDR_ID);
    check_tick();
  endtask

  // ==========================================================================
  // Pick counters, credit bits, class refill, lone classes and openings
  // ==========================================================================

  // Every subscriber backlogged with packets of 1,024 bytes at weight 0, so
  // deficit round robin gives each one grant a round in its class, under
  // port weights of 7 and above, which reach bits 3 and 4 of every port's pick
  // counter. The rate must be full, and the shares of ports, of the classes
  // of each port and of the subscribers of each class must follow the
  // counter and deficit models. The cycles counted, 2,000 for each
  // subscriber of a class, give every subscriber of the lightest port over
  // ten grants at any count, so that one that loses half its service or is
  // left out of its rounds falls outside the tolerance of two grants. Half
  // that window let a halved subscriber of port 0 pass.
  task automatic every_subscriber_shares();
    int     port_weights [] = '{7, 15, 8, 14, 9, 13, 10, 12};
    int     everyone [$];
    longint port_before [];
    longint port_after [];
    longint class_before [];
    longint class_after [];
    longint sub_before [SUBSCRIBERS];
    longint served [];
    longint expected [];
    int     weights [];
    int     lengths [];
    int     tolerance [];
    int     members [$];
    longint total;
    string  text;
    int     wrong;
    int     share_cycles;

    set_ports(8'h00);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), port_weights[port]);
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (subscriber_exists(subscriber))
        everyone.push_back(subscriber);
    foreach (everyone[index])
      add_packets(everyone[index], -1, 1024, 1024);
    while (status_sub.size() > 0 || event_on)
      @(posedge clk);
    wait_cycles(100);

    snapshot_ports(PORTS, port_before);
    snapshot_classes(0, CLASSES, class_before);
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      sub_before[subscriber] = loads_sub[subscriber];
    share_cycles = 2000 * subscribers_per_class;
    halve_on = 1;
    set_ports(8'hff);
    wait_cycles(share_cycles / 12);
    expect_full_rate("every subscriber backlogged", share_cycles - share_cycles / 12);
    halve_on = 0;
    snapshot_ports(PORTS, port_after);
    snapshot_classes(0, CLASSES, class_after);

    // Ports
    difference(port_after, port_before, served);
    compare_picks("every subscriber backlogged, ports of weights 7, 15, 8, 14, 9, 13, 10 and 12", served,
                  port_weights);

    // Classes of each port, all of weight 0
    weights = new[8];
    foreach (weights[index])
      weights[index] = 0;
    wrong = 0;
    for (int port = 0; port < PORTS; port++) begin
      served = new[8];
      for (int index = 0; index < 8; index++)
        served[index] = class_after[port * 8 + index] - class_before[port * 8 + index];
      total = 0;
      foreach (served[index])
        total += served[index];
      expected_picks(weights, total, expected);
      tolerance = new[8];
      foreach (tolerance[index])
        tolerance[index] = 2;
      text = share_error($sformatf("classes of port %0d", port), served, expected, tolerance);
      if (text != "") begin
        fail(text);
        wrong++;
      end
    end

    // Subscribers of each class, one packet a round each
    for (int number = 0; number < CLASSES; number++) begin
      members.delete();
      for (int index = 0; index < INDEXES; index++)
        if (subscriber_exists(number * 16 + index))
          members.push_back(number * 16 + index);
      served    = new[members.size()];
      weights   = new[members.size()];
      lengths   = new[members.size()];
      tolerance = new[members.size()];
      total     = 0;
      foreach (members[index]) begin
        served[index]    = loads_sub[members[index]] - sub_before[members[index]];
        weights[index]   = int'(shadow_weight[members[index]][3:0]);
        lengths[index]   = 1024;
        tolerance[index] = 2 * ((4 * quantum(weights[index]) + 1023) / 1024);
        total           += served[index];
      end
      expected_grants(weights, lengths, total, expected);
      text = share_error($sformatf("subscribers of class %0d", number), served, expected, tolerance);
      if (text != "") begin
        fail(text);
        wrong++;
      end
    end
    $display("every subscriber backlogged: %0d class and subscriber shares wrong", wrong);

    stop_all(everyone);
    wait_quiet();
  endtask

  // Levels and timestamp of a shaper, read between two reads of the same
  // timestamp. The bucket models take them as their new anchors unchecked:
  // their upper bound splits a refill at the earliest tick of each debit and
  // so can fall a byte short at rates that are not whole bytes per tick.
  task automatic read_levels_exact(int shaper, output longint tick, output int committed_level,
                                   output int peak_level);
    logic [31:0] stamp_before;
    logic [31:0] stamp_after;
    logic [31:0] committed_word;
    logic [31:0] peak_word;
    for (int attempt = 0; attempt < 3; attempt++) begin
      csr_read_word(shaper_address(shaper, WORD_STAMP), stamp_before);
      csr_read_word(shaper_address(shaper, WORD_CLEVEL), committed_word);
      csr_read_word(shaper_address(shaper, WORD_PLEVEL), peak_word);
      csr_read_word(shaper_address(shaper, WORD_STAMP), stamp_after);
      if (stamp_before === stamp_after)
        break;
    end
    if (stamp_before !== stamp_after)
      fail($sformatf("%s written back during each of three reads of its levels", shaper_name(shaper)));
    if (committed_word[31:24] !== {8{committed_word[23]}} || peak_word[31:24] !== {8{peak_word[23]}})
      fail($sformatf("%s levels not sign-extended: 0x%08h and 0x%08h", shaper_name(shaper), committed_word,
                     peak_word));
    tick            = ticks.unwrap(int'(stamp_after[15:0]), cycle);
    committed_level = sign_extend_level(committed_word);
    peak_level      = sign_extend_level(peak_word);
    committed_model[shaper].anchor(committed_level, tick);
    peak_model[shaper].anchor(peak_level, tick);
  endtask

  // Class peak refill over single long intervals, on classes of ports 4, 6
  // and 7 with one subscriber each. With committed rate 0 a refresh never
  // gains 64 bytes in both buckets, so only grants write these classes back,
  // and the levels read after the second grant are exactly one refresh and
  // one debit away from those read after the first. The intervals and peak
  // rates spread the elapsed-times-rate products over bits 8 to 19.
  task automatic class_refill_exact();
    int     classes [8] = '{32, 49, 58, 35, 52, 61, 38, 55};
    int     rates   [8] = '{16'h12b5, 16'h036c, 16'h40e3, 16'h0737, 16'h21f1, 16'h00ff, 16'h009a, 16'h5fcd};
    int     waits   [8] = '{700, 950, 1250, 1500, 1800, 2070, 2350, 2600};
    int     members [8];
    int     lengths [8];
    longint first_tick [8];
    int     first_committed [8];
    int     first_peak [8];

    set_ports(8'h00);
    foreach (classes[slot]) begin
      members[slot] = existing_of(classes[slot] / 8, classes[slot] % 8, slot + 8 * (slot / 4));
      lengths[slot] = 64 + 97 * slot;
    end
    for (int port = 4; port < PORTS; port++)
      if (port != 5)
        configure(port_shaper(port), 0, RATE_FULL, 0, BURST_FULL, 0);
    foreach (classes[slot]) begin
      configure(class_shaper(classes[slot]), 0, rates[slot], 0, BURST_FULL, 0);
      configure_full(members[slot], 0);
    end
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    set_ports(8'hd0);

    // First grants, then the levels they left
    foreach (members[slot])
      add_packets(members[slot], 1, lengths[slot], lengths[slot]);
    wait_quiet();
    foreach (classes[slot])
      read_levels_exact(class_shaper(classes[slot]), first_tick[slot], first_committed[slot], first_peak[slot]);

    // Second grants, each after its interval
    foreach (members[slot]) begin
      while (ticks.low(cycle) < first_tick[slot] + waits[slot])
        @(posedge clk);
      add_packets(members[slot], 1, lengths[slot], lengths[slot]);
    end
    wait_quiet();

    foreach (classes[slot]) begin
      longint tick;
      int     committed_level;
      int     peak_level;
      int     expected_committed;
      int     expected_peak;
      bit     conform;
      read_levels_exact(class_shaper(classes[slot]), tick, committed_level, peak_level);
      if (tick - first_tick[slot] < waits[slot])
        fail($sformatf("class %0d written back after %0d ticks, before its second grant at %0d", classes[slot],
                       tick - first_tick[slot], waits[slot]));
      expected_committed = bucket_operation(first_committed[slot], int'(first_tick[slot]), int'(tick), 0, 0, 0,
                                            conform);
      expected_peak      = bucket_operation(first_peak[slot], int'(first_tick[slot]), int'(tick), rates[slot],
                                            BURST_FULL, lengths[slot], conform);
      if (committed_level != expected_committed || peak_level != expected_peak)
        fail($sformatf("class %0d levels %0d and %0d after %0d ticks at peak rate 0x%04h, expected %0d and %0d",
                       classes[slot], committed_level, peak_level, tick - first_tick[slot], rates[slot],
                       expected_committed, expected_peak));
    end
    $display("class refill over single intervals: %0d classes, longest %0d ticks", 8, waits[7]);
    set_ports(8'h00);
  endtask

  // A lone class of two subscribers in each class position of port 0, as in
  // the lone-class passes of port 2, with port 1 as the other port. Every
  // grant slot must load, in both modes.
  task automatic lone_class_first_port();
    set_ports(8'h00);
    wait_quiet();
    configure_full(port_shaper(0), 3);
    configure_full(port_shaper(1), 0);
    configure_full(class_shaper(8), 0);
    for (int index = 0; index < 4; index++)
      configure_full(existing_of(1, 0, 12 + index), 0);
    for (int number = 0; number < 8; number++) begin
      configure_full(class_shaper(number), 0);
      configure_full(subscriber_of(0, number, 4), 0);
      configure_full(subscriber_of(0, number, 10), 0);
    end
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;

    for (int committed = 1; committed >= 0; committed--) begin
      if (!committed) begin
        configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 3);
        configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
      end
      for (int number = 0; number < 8; number++)
        lone_class_rate(0, number, committed, 200, 400);
    end
    $display("lone classes of port 0 beside port 1: 16 passes of 400 cycles");
  endtask

  // All ports opened for 12 cycles at a time, with only port 0 backlogged:
  // an excess-only subscriber and a partner in class 0, which has weight 7,
  // and two subscribers in each of classes 1 and 2. The excess-only one is
  // refreshed by the sweeper between its grants, also in the first picks
  // after an opening, and from the eighth cycle of each opening every grant
  // slot must load. The closed spells vary so that the openings meet the
  // sweeper at every phase. Over the openings the excess-only subscriber
  // must keep its deficit round robin share against its partner.
  task automatic port_openings_class_zero();
    int     lone;
    int     members [6];
    longint lone_before;
    longint partner_before;
    longint port_before;
    longint served [] = new[2];
    longint expected [];
    int     weights [] = '{0, 0};
    int     lengths [] = '{64, 64};
    int     tolerance [] = new[2];
    string  text;

    lone       = subscriber_of(0, 0, 5);
    members[0] = lone;
    members[1] = subscriber_of(0, 0, 2);
    members[2] = subscriber_of(0, 1, 0);
    members[3] = subscriber_of(0, 1, 3);
    members[4] = subscriber_of(0, 2, 1);
    members[5] = subscriber_of(0, 2, 6);
    set_ports(8'h00);
    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure_full(class_shaper(0), 7);
    configure_full(class_shaper(1), 0);
    configure_full(class_shaper(2), 0);
    foreach (members[index])
      configure_full(members[index], 0);
    configure(lone, 0, RATE_FULL, 0, BURST_FULL, 0);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    start_all(members, 64, 64);
    wait_cycles(200);

    lone_before    = loads_sub[lone];
    partner_before = loads_sub[members[1]];
    port_before    = loads_port[0];
    for (int opening = 0; opening < 600; opening++) begin
      set_ports(8'hff);
      wait_cycles(8);
      flow_gap_limit = 2;
      wait_cycles(4);
      flow_gap_limit = 0;
      port_target = 8'h00;
      wait_cycles(rng.range(10, 17));
    end

    // Deficit round robin share of the lone subscriber against its partner
    served[0] = loads_sub[lone] - lone_before;
    served[1] = loads_sub[members[1]] - partner_before;
    expected_grants(weights, lengths, served[0] + served[1], expected);
    tolerance[0] = 2 * ((4 * quantum(0) + 63) / 64);
    tolerance[1] = tolerance[0];
    $display("600 openings of all ports: %0d grants for port 0, %0d for subscriber %0d and %0d for its partner",
             loads_port[0] - port_before, served[0], lone, served[1]);
    text = share_error($sformatf("class 0 during the openings, subscribers %0d and %0d", lone, members[1]), served,
                       expected, tolerance);
    if (served[0] == 0)
      fail($sformatf("subscriber %0d never granted during the openings", lone));
    else if (text != "")
      fail(text);
    stop_all(members);
    set_ports(8'hff);
    wait_quiet();
  endtask

  // ==========================================================================
  // Register-port phases: held answers, timed accesses and load relief
  // ==========================================================================

  function automatic void phase_begin();
    phase_first_cycle = cycle;
  endfunction

  function automatic void phase_end(string name);
    $display("%s: %0d cycles", name, cycle - phase_first_cycle);
  endfunction

  function automatic bit quiet_subscriber(int subscriber);
    return subscriber_exists(subscriber) && !book.backlog[subscriber] && !book.outstanding[subscriber] &&
           !answer_waiting[subscriber] && status_waiting[subscriber] == 0;
  endfunction

  // Answers of later grants wait until released
  function automatic void hold_answer(int subscriber);
    answer_held[subscriber] = 1;
  endfunction

  // An answer already scheduled waits too
  function automatic void defer_answer(int subscriber);
    for (int position = 0; position < answer_sub.size(); position++)
      if (answer_sub[position] == subscriber) begin
        answer_sub.delete(position);
        answer_due.delete(position);
        answer_sub.push_back(subscriber);
        answer_due.push_back(HELD_DUE);
        return;
      end
  endfunction

  function automatic bit answer_is_held(int subscriber);
    foreach (answer_sub[position])
      if (answer_sub[position] == subscriber && answer_due[position] == HELD_DUE)
        return 1;
    return 0;
  endfunction

  function automatic void release_answer(int subscriber);
    answer_held[subscriber] = 0;
    answer_soon(subscriber);
  endfunction

  // Stops the load behind an access that has waited ACCESS_CAP cycles, so that
  // the access and the run still complete
  function automatic void relieve_load();
    relieved = 1;
    foreach (relief_subs[index])
      stop_packets(relief_subs[index]);
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
      if (answer_held[subscriber])
        release_answer(subscriber);
    ready_mode = READY_HIGH;
  endfunction

  // Answers 0 to 3 cycles after each handshake until every subscriber has been
  // granted, then 12 cycles after. A status event for a bank whose answers
  // come late can wait behind answer operations for thousands of cycles, so
  // the answers turn late only once every status event has been applied.
  task automatic start_late_answers(int subscribers [], int low, int high);
    longint earlier [];
    snapshot_subs(subscribers, earlier);
    latency_low  = 0;
    latency_high = 3;
    start_all(subscribers, low, high);
    foreach (subscribers[index])
      for (int count = 0; loads_sub[subscribers[index]] == earlier[index]; count++) begin
        if (count > 2000) begin
          fail($sformatf("subscriber %0d not started within 2000 cycles", subscribers[index]));
          break;
        end
        @(posedge clk);
      end
    wait_cycles(100);
    latency_low  = 12;
    latency_high = 12;
  endtask

  task automatic wait_granted(int subscriber, longint earlier);
    for (int count = 0; loads_sub[subscriber] == earlier; count++) begin
      if (count > 2000) begin
        fail($sformatf("subscriber %0d not granted within 2000 cycles of its first status event", subscriber));
        return;
      end
      @(posedge clk);
    end
  endtask

  // One packet granted first. A newly configured class or port conforms only
  // after its first refresh, which would otherwise delay the grant that times
  // a status event.
  task automatic prime_path(int subscriber);
    longint earlier;
    earlier = loads_sub[subscriber];
    add_packets(subscriber, 1, 64, 64);
    wait_granted(subscriber, earlier);
    while (book.outstanding[subscriber] || answer_waiting[subscriber])
      @(posedge clk);
    wait_cycles(40);
  endtask

  // Read data against the bench's copy
  function automatic void check_read(int address, logic [31:0] data, string setting);
    logic [31:0] expected;
    bit          exact;
    int          shaper;
    int          word;
    expected = expected_word(address, exact);
    shaper   = mapped_shaper(address, word);
    if (exact && data !== expected)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h, %s", address, data, expected, setting));
    if (!exact && shaper >= 0 && word == WORD_WEIGHT && data[3:0] !== expected[3:0])
      fail($sformatf("weight at 0x%04h reads %0d, expected %0d, %s", address, data[3:0], expected[3:0], setting));
  endfunction

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // csr_req to csr_ack in reg_clk cycles, with csr_ack sampled 2 ns after the
  // rising edge as the access samples it
  task automatic timed_access(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] read_data, output longint waited, input string setting);
    bit     acknowledged;
    bit     capped;
    longint raised;
    capped = 0;
    fork
      csr_access(write, address, data, read_data, acknowledged, 0);
      begin
        wait (csr_req === 1'b1);
        raised = reg_cycle;
        while (csr_ack !== 1'b1) begin
          @(posedge reg_clk);
          #(REG_DRIVE_NS);
          if (!capped && reg_cycle - raised >= ACCESS_CAP) begin
            capped = 1;
            fail($sformatf("register %s of 0x%04h not acknowledged after %0d reg_clk cycles, bound 200, %s",
                           access_kind(write), address, reg_cycle - raised, setting));
            relieve_load();
          end
        end
        waited = reg_cycle - raised;
      end
    join
    if (waited > phase_access_worst)
      phase_access_worst = waited;
    if (waited > 200 && !capped)
      fail($sformatf("register %s of 0x%04h acknowledged after %0d reg_clk cycles, bound 200, %s",
                     access_kind(write), address, waited, setting));
    if (!acknowledged)
      fail($sformatf("register access to 0x%04h cut off, %s", address, setting));
    else if (write)
      written(address, data);
    else
      check_read(address, read_data, setting);
  endtask

  // Status event to grant, against a bound that includes the pick after the
  // event is applied
  task automatic timed_status_event(int subscriber, int length, int bound, string setting, output longint waited);
    longint earlier;
    earlier = loads_sub[subscriber];
    add_packets(subscriber, 1, length, length);
    for (int count = 0; loads_sub[subscriber] == earlier && count < 8000; count++)
      @(posedge clk);
    waited = solo_load[subscriber] - status_accepted[subscriber];
    if (loads_sub[subscriber] == earlier)
      waited = cycle - status_accepted[subscriber];
    if (waited > phase_event_worst)
      phase_event_worst = waited;
    if (loads_sub[subscriber] == earlier || waited > bound)
      fail($sformatf("subscriber %0d not granted within %0d cycles of its status event (%0d), %s", subscriber, bound,
                     waited, setting));
  endtask

  // ==========================================================================
  // Register-port phases: answer to grant
  // ==========================================================================

  // Answer with backlog to the next grant of its subscriber
  function automatic void gap_monitor();
    if (gap_subs.size() == 0)
      return;
    if (last_load_cycle == cycle && gnt_valid === 1'b1 && gap_open[int'(gnt_subscriber)] >= 0) begin
      longint gap;
      gap = cycle - gap_open[int'(gnt_subscriber)];
      if (gap > gap_worst) begin
        gap_worst     = gap;
        gap_worst_sub = int'(gnt_subscriber);
      end
      gap_open[int'(gnt_subscriber)] = -1;
    end
    if (accept_count != gap_accepts) begin
      gap_accepts = accept_count;
      if (event_is_answer && event_backlog)
        foreach (gap_subs[index])
          if (gap_subs[index] == event_sub)
            gap_open[event_sub] = cycle;
    end
  endfunction

  function automatic void gap_start(int subscribers []);
    gap_subs.delete();
    foreach (subscribers[index]) begin
      gap_subs.push_back(subscribers[index]);
      gap_open[subscribers[index]] = -1;
    end
    gap_worst     = 0;
    gap_worst_sub = -1;
    gap_accepts   = accept_count;
  endfunction

  // Answers still waiting count with their wait so far
  function automatic void gap_stop();
    foreach (gap_subs[index]) begin
      if (gap_open[gap_subs[index]] >= 0 && cycle - gap_open[gap_subs[index]] > gap_worst) begin
        gap_worst     = cycle - gap_open[gap_subs[index]];
        gap_worst_sub = gap_subs[index];
      end
      gap_open[gap_subs[index]] = -1;
    end
    gap_subs.delete();
  endfunction

  // ==========================================================================
  // Register-port phases: the walk under load
  // ==========================================================================

  // Idle subscribers at 1 byte a tick with the largest bursts, which every
  // walk refresh writes back, so that their timestamps give the walk's
  // position
  task automatic walk_locators_start();
    phase_begin();
    locator_sub.delete();
    locator_since.delete();
    for (int port = 0; port < PORTS; port++)
      for (int half = 0; half < 2; half++)
        for (int index = 11; index >= 8; index--) begin
          int subscriber;
          subscriber = subscriber_of(port, 3 + 4 * half, index);
          if (!quiet_subscriber(subscriber) || shadow_rates[subscriber] != 0 || shadow_bursts[subscriber] != 0)
            continue;
          configure(subscriber, 256, 256, BURST_FULL, BURST_FULL, int'(shadow_weight[subscriber][3:0]));
          locator_sub.push_back(subscriber);
          locator_since.push_back(ticks.high(cycle));
          break;
        end
    $display("walk locators: %0d idle subscribers", locator_sub.size());
    phase_end("walk_locators_start");
  endtask

  function automatic longint tick_modulo(longint value, longint modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  // Walk phase, the tick of index 0 modulo one walk, that most visited
  // locators agree on within 2 ticks. A locator refreshed late under load
  // gives a later phase, so the majority is taken.
  task automatic walk_locate(output longint phase);
    logic [31:0] data;
    longint      candidate [$];
    int          best;
    int          best_votes;
    phase = -1;
    for (int attempt = 0; attempt < 12 && phase < 0; attempt++) begin
      candidate.delete();
      foreach (locator_sub[index]) begin
        longint stamp;
        csr_read_word(shaper_address(locator_sub[index], WORD_STAMP), data);
        stamp = ticks.unwrap(int'(data[15:0]), cycle);
        if (stamp > locator_since[index])
          candidate.push_back(tick_modulo(stamp - 16 * locator_sub[index], WALK_TICKS));
      end
      best       = -1;
      best_votes = 0;
      foreach (candidate[first]) begin
        int votes;
        votes = 0;
        foreach (candidate[other])
          if (tick_modulo(candidate[other] - candidate[first], WALK_TICKS) <= 2)
            votes++;
        if (votes > best_votes) begin
          best       = first;
          best_votes = votes;
        end
      end
      if (best >= 0)
        phase = candidate[best];
      else
        wait_cycles(1000);
    end
    if (phase < 0)
      fail("no walk locator refreshed, the walk's position is unknown");
  endtask

  // Next slot of a subscriber at or after a tick
  function automatic longint walk_slot(longint phase, int subscriber, longint from_tick);
    return from_tick + tick_modulo(phase + 16 * subscriber - from_tick, WALK_TICKS);
  endfunction

  // Rateless idle subscribers of a bank whose slots fall in a range of ticks,
  // given the locators' rates and read back
  task automatic walk_targets(int bank, longint phase, longint first_tick, longint last_tick, int most,
                              int exclude [], output int targets [$], output longint slots [$]);
    targets.delete();
    slots.delete();
    for (int subscriber = bank; subscriber < SUBSCRIBERS && targets.size() < most; subscriber += 4) begin
      longint slot;
      bit      taken;
      slot  = walk_slot(phase, subscriber, first_tick);
      taken = !quiet_subscriber(subscriber) || shadow_rates[subscriber] != 0 || shadow_bursts[subscriber] != 0;
      foreach (exclude[index])
        if (exclude[index] == subscriber)
          taken = 1;
      foreach (locator_sub[index])
        if (locator_sub[index] == subscriber)
          taken = 1;
      foreach (slots[index])
        if (slot < slots[index] + 48 && slot > slots[index] - 48)
          taken = 1;
      if (taken || slot > last_tick)
        continue;
      targets.push_back(subscriber);
      slots.push_back(slot);
    end
    foreach (targets[index]) begin
      configure(targets[index], 256, 256, BURST_FULL, BURST_FULL, int'(shadow_weight[targets[index]][3:0]));
      check_shaper(targets[index]);
    end
  endtask

  // Refreshed within 512 cycles of the slot, with the level grown by the
  // elapsed time times the rate
  task automatic walk_targets_check(string setting, int targets [$], longint slots [$], longint load_first_tick,
                                    longint load_last_tick, output int checked, inout longint worst_late);
    logic [31:0] data;
    checked = 0;
    foreach (targets[index]) begin
      longint stamp;
      longint late;
      if (slots[index] < load_first_tick + 8 || slots[index] + 64 > load_last_tick)
        continue;
      checked++;
      csr_read_word(shaper_address(targets[index], WORD_STAMP), data);
      stamp = ticks.unwrap(int'(data[15:0]), cycle);
      late  = stamp - slots[index];
      if (late < -2)
        fail($sformatf("walk did not refresh idle subscriber %0d at its slot, tick %0d (last refresh at tick %0d), %s",
                       targets[index], slots[index], stamp, setting));
      else begin
        if (8 * late > worst_late)
          worst_late = 8 * late;
        if (late > 65)
          fail($sformatf("walk refreshed idle subscriber %0d %0d cycles after its slot at tick %0d, bound 512, %s",
                         targets[index], 8 * late, slots[index], setting));
      end
      check_shaper(targets[index]);
    end
  endtask

  // ==========================================================================
  // events: register accesses to a subscriber whose own answer waits
  // ==========================================================================

  // An access raised as soon as its subscriber's held answer is accepted must
  // wait for that answer and still meet its bound. In the first four trials
  // two subscribers granted before the target keep the lower list entries with
  // held answers, released with the target's, so that the target's answer
  // waits two mask windows behind theirs while six subscribers of the bank
  // take every grant. The last two trials answer those six 12 cycles after
  // each handshake instead.
  task automatic own_answer_accesses();
    int          crowd [];
    int          ahead [2];
    int          target;
    int          address;
    int          bank;
    bit          write;
    bit          backlog;
    bit          late;
    int          word;
    int          before_length;
    logic [31:0] value;
    logic [31:0] data;
    longint      waited;
    longint      worst;
    longint      grants;
    string       setting;
    phase_begin();
    worst              = 0;
    relieved           = 0;
    phase_access_worst = 0;
    configure_full(port_shaper(6), 0);
    configure_full(port_shaper(7), 0);
    for (int trial = 0; trial < 6 && !relieved; trial++) begin
      bank   = (trial % 4 < 2) ? 0 : 2;
      late   = trial >= 4;
      crowd  = new[6];
      for (int index = 0; index < 6; index++)
        crowd[index] = subscriber_of(6 + index / 3, index / 3, crowd_index(index, bank));
      ahead[0] = subscriber_of(7, 3, 4 + bank);
      ahead[1] = subscriber_of(7, 3, 8 + bank);
      target   = subscriber_of(6, 2, 4 + bank);
      write    = trial % 2 == 1;
      backlog  = trial % 4 == 0 || trial % 4 == 3;
      word     = (trial % 4 == 2) ? WORD_STATE : WORD_WEIGHT;
      address  = shaper_address(target, word);
      configure_set(crowd);
      configure_path(target, 0);
      configure_path(ahead[0], 0);
      configure_path(ahead[1], 0);
      relief_subs.delete();
      foreach (crowd[index])
        relief_subs.push_back(crowd[index]);
      relief_subs.push_back(target);
      latency_low  = 0;
      latency_high = 3;
      ready_mode   = READY_HIGH;
      port_target  = 8'hff;

      // Held answers, those ahead first
      if (!late)
        foreach (ahead[index]) begin
          hold_answer(ahead[index]);
          add_packets(ahead[index], 1, 64, 64);
          while (!answer_is_held(ahead[index]))
            @(posedge clk);
        end
      hold_answer(target);
      grants = loads_sub[target];
      add_packets(target, -1, 40, 4000);
      wait_granted(target, grants);
      while (!answer_is_held(target))
        @(posedge clk);
      if (late)
        start_late_answers(crowd, 40, 40);
      else
        start_all(crowd, 40, 40);
      wait_cycles(200);

      // Target's answer accepted last
      if (!backlog)
        stop_packets(target);
      before_length = book.head_length[target];
      release_answer(target);
      if (!late) begin
        release_answer(ahead[1]);
        release_answer(ahead[0]);
      end
      hold_answer(target);
      while (book.outstanding[target])
        @(posedge clk);

      setting = $sformatf("%s behind the answer of subscriber %0d with backlog %0d, trial %0d", access_kind(write),
                          target, backlog, trial);
      value = 32'(rng.range(0, 15));
      timed_access(write, address, value, data, waited, setting);
      if (waited > worst)
        worst = waited;
      if (!write && word == WORD_WEIGHT && head_length_field(data) != book.head_length[target])
        fail($sformatf("subscriber %0d read head length %0d, the answer accepted before the read set %0d (%0d before)",
                       target, head_length_field(data), book.head_length[target], before_length));
      if (!write && word == WORD_STATE && data[2] !== book.backlog[target])
        fail($sformatf("subscriber %0d read backlog bit %0d, the answer accepted before the read set %0d", target,
                       data[2], book.backlog[target]));
      if (!write && word == WORD_WEIGHT && book.head_length[target] == before_length)
        $display("own answer trial %0d: head length unchanged by the answer, the read shows no order", trial);

      stop_all(crowd);
      stop_packets(target);
      if (answer_held[target])
        release_answer(target);
      wait_quiet();
      expect_event_state(target);
      check_shaper(target);
    end
    relief_subs.delete();
    latency_low  = 0;
    latency_high = 3;
    $display("access behind its own subscriber's answer: at most %0d reg_clk cycles", worst);
    phase_end("own_answer_accesses");
  endtask

  // ==========================================================================
  // events: two answers withheld beside full-rate grants
  // ==========================================================================

  // Two grants keep their answers for 2,400 cycles while eight subscribers of
  // banks 1 to 3 take every grant, answered a cycle after each handshake. A
  // pick is then in its class stage at every decision and only two entries are
  // free. A register access to an idle bank-0 subscriber and a status event
  // for another start together, and the walk must go on refreshing bank 0.
  task automatic withheld_answer_entries();
    int          crowd [];
    int          held [2];
    int          target;
    int          newcomer;
    int          exclude [];
    int          targets [$];
    longint      slots [$];
    longint      phase;
    longint      waited;
    longint      event_waited;
    longint      worst;
    longint      late;
    longint      count;
    real         rate;
    longint      first_tick;
    longint      last_tick;
    logic [31:0] data;
    string       setting;
    int          checked;
    int          walked;
    phase_begin();
    crowd = '{subscriber_of(0, 0, 5), subscriber_of(0, 1, 2), subscriber_of(0, 1, 7), subscriber_of(1, 2, 1),
              subscriber_of(1, 2, 6), subscriber_of(1, 3, 3), subscriber_of(0, 0, 1), subscriber_of(1, 3, 6)};
    held[0] = subscriber_of(2, 6, 1);
    held[1] = subscriber_of(3, 7, 2);
    target  = subscriber_of(4, 6, 8);
    for (int port = 2; port < 6; port++)
      configure_full(port_shaper(port), 0);
    configure_set(crowd);
    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure_path(held[0], 0);
    configure_path(held[1], 0);
    configure_path(target, 0);
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    worst              = 0;
    late               = 0;
    walked             = 0;
    relieved           = 0;
    phase_event_worst  = 0;
    phase_access_worst = 0;
    exclude = '{target, subscriber_of(5, 6, 0), existing_of(5, 6, 12)};
    for (int trial = 0; trial < 2 && !relieved; trial++) begin
      newcomer = existing_of(5, 6, 12 * trial);
      configure_path(newcomer, 0);
      prime_path(newcomer);
      relief_subs.delete();
      foreach (crowd[index])
        relief_subs.push_back(crowd[index]);

      // Walk target in bank 0, its slot about 100 ticks into the load
      walk_locate(phase);
      targets.delete();
      if (phase >= 0) begin
        first_tick = ticks.high(cycle);
        walk_targets(0, phase, first_tick + 200, first_tick + 700, 1, exclude, targets, slots);
        if (slots.size() > 0)
          while (ticks.high(cycle) < slots[0] - 100)
            @(posedge clk);
      end

      // Two held answers, then the full-rate crowd
      foreach (held[index]) begin
        hold_answer(held[index]);
        add_packets(held[index], 1, 64, 64);
      end
      for (int count_wait = 0; !(book.outstanding[held[0]] && book.outstanding[held[1]]) && count_wait < 2000;
           count_wait++)
        @(posedge clk);
      if (!(book.outstanding[held[0]] && book.outstanding[held[1]]))
        fail("the two grants whose answers are held were not taken");
      latency_low  = 1;
      latency_high = 1;
      start_all(crowd, 40, 40);
      wait_cycles(300);
      first_tick = ticks.high(cycle);

      setting = $sformatf("two answers withheld beside full-rate grants, trial %0d", trial);
      fork
        timed_access(trial == 1 ? 1'b0 : 1'b1, shaper_address(target, trial == 1 ? WORD_STATE : WORD_WEIGHT),
                     32'(rng.range(0, 15)), data, waited, setting);
        begin
          wait (csr_req === 1'b1);
          timed_status_event(newcomer, 64, 64 + 8, setting, event_waited);
        end
        begin
          wait (csr_req === 1'b1);
          measure(2400, count, rate);
          $display("%s: %0d grants in 2400 cycles, %0d slots without a grant", setting, count, 1200 - count);
          if (1200 - count > 4 * (2 + 2400 / 128))
            fail($sformatf("%s: %0d grant slots lost in 2400 cycles, more than four for each of %0d entry waits",
                           setting, 1200 - count, 2 + 2400 / 128));
          last_tick = ticks.low(cycle);
          foreach (held[index])
            if (answer_held[held[index]])
              release_answer(held[index]);
        end
      join
      if (waited > worst)
        worst = waited;
      if (phase >= 0) begin
        walk_targets_check(setting, targets, slots, first_tick, last_tick, checked, late);
        walked += checked;
      end
      latency_low  = 0;
      latency_high = 3;
      stop_all(crowd);
      wait_quiet();
      expect_event_state(newcomer);
    end
    relief_subs.delete();
    if (walked == 0)
      fail("no walk slot of an idle subscriber fell while the answers were held");
    $display("two answers withheld: access at most %0d reg_clk cycles, status event to grant at most %0d cycles, %0d walk slots, at most %0d cycles late",
             worst, phase_event_worst, walked, late);
    phase_end("withheld_answer_entries");
  endtask

  // ==========================================================================
  // handshake: register accesses to held grants
  // ==========================================================================

  // gnt_ready stays low for 2,000 cycles with one grant in the grant register
  // and a second subscriber in the skid register. Accesses to both must meet
  // their bound before gnt_ready rises, and the skid grant must follow at the
  // next grant edge.
  task automatic held_grant_accesses();
    int          shown;
    int          skid;
    int          order [3];
    bit          write [3];
    int          word  [3];
    logic [31:0] data;
    longint      waited;
    longint      worst;
    longint      taken_cycle;
    longint      skid_loads;
    string       setting;
    phase_begin();
    shown = subscriber_of(2, 4, 1);
    skid  = subscriber_of(4, 6, 8);
    configure_full(port_shaper(2), 0);
    configure_full(port_shaper(4), 0);
    configure_path(shown, 0);
    configure_path(skid, 0);
    latency_low        = 0;
    latency_high       = 3;
    port_target        = 8'hff;
    worst              = 0;
    relieved           = 0;
    phase_access_worst = 0;
    for (int trial = 0; trial < 2; trial++) begin
      ready_mode = READY_LOW;
      add_packets(shown, 1, 100, 100);
      while (gnt_valid !== 1'b1)
        @(posedge clk);
      if (int'(gnt_subscriber) != shown)
        fail($sformatf("grant for subscriber %0d where only %0d had backlog", gnt_subscriber, shown));
      add_packets(skid, 1, 200, 200);
      while (status_waiting[skid] > 0)
        @(posedge clk);
      wait_cycles(40);

      // Skid, grant and skid subscribers in turn
      order = '{skid, shown, skid};
      if (trial == 0) begin
        write = '{1'b1, 1'b0, 1'b0};
        word  = '{WORD_WEIGHT, WORD_WEIGHT, WORD_STATE};
      end else begin
        write = '{1'b0, 1'b1, 1'b1};
        word  = '{WORD_WEIGHT, WORD_WEIGHT, WORD_RATES};
      end
      fork
        for (int step = 0; step < 3; step++) begin
          if (order[step] == skid)
            setting = $sformatf("%s of subscriber %0d in the skid register with gnt_ready low",
                                access_kind(write[step]), order[step]);
          else
            setting = $sformatf("%s of subscriber %0d in the grant register with gnt_ready low",
                                access_kind(write[step]), order[step]);
          timed_access(write[step], shaper_address(order[step], word[step]),
                       (word[step] == WORD_RATES) ? shadow_rates[order[step]] : 32'(rng.range(0, 15)), data, waited,
                       setting);
          if (waited > worst)
            worst = waited;
        end
        begin
          wait (csr_req === 1'b1);
          wait_cycles(2000);
          skid_loads = loads_sub[skid];
          ready_mode = READY_HIGH;
          while (!book.outstanding[shown])
            @(posedge clk);
          taken_cycle = cycle;
          while (loads_sub[skid] == skid_loads && cycle - taken_cycle < 100)
            @(posedge clk);
          if (loads_sub[skid] == skid_loads || solo_load[skid] - taken_cycle > 2)
            fail($sformatf("subscriber %0d did not follow the held grant from the skid register", skid));
        end
      join
      wait_quiet();
      expect_event_state(shown);
      expect_event_state(skid);
      check_shaper(skid);
    end
    $display("access to held grants with gnt_ready low: at most %0d reg_clk cycles", worst);
    phase_end("held_grant_accesses");
  endtask

  // ==========================================================================
  // onebank: register accesses beside late answers in each bank
  // ==========================================================================

  // Twelve subscribers of one bank take every grant with answers 12 cycles
  // after each handshake, bank by bank. Every word of an idle and of a busy
  // subscriber of the bank is read, the writable ones are written and read
  // back, and port and class words are read and written under the same load.
  task automatic late_answer_bank_accesses();
    int          crowd [];
    int          idle;
    int          member;
    int          addresses [$];
    bit          writes [$];
    logic [31:0] values [$];
    logic [31:0] data;
    longint      waited;
    string       setting;
    phase_begin();
    relieved           = 0;
    phase_access_worst = 0;
    configure_full(port_shaper(0), 0);
    configure_full(port_shaper(1), 0);
    for (int number = 0; number < 2; number++) begin
      configure_full(class_shaper(number), 0);
      configure_full(class_shaper(8 + number), 0);
    end
    for (int bank = 0; bank < 4 && !relieved; bank++) begin
      bank_crowd(bank, crowd);
      idle   = subscriber_of(3, 4, 4 + bank);
      member = crowd[4];
      configure_set(crowd);
      relief_subs.delete();
      foreach (crowd[index])
        relief_subs.push_back(crowd[index]);

      // Every word, writes and read-back, port and class words
      addresses.delete();
      writes.delete();
      values.delete();
      for (int word = 0; word < 8; word++) begin
        addresses.push_back(shaper_address(idle, word));
        addresses.push_back(shaper_address(member, word));
      end
      addresses.push_back(shaper_address(idle, WORD_RATES));
      addresses.push_back(shaper_address(idle, WORD_BURSTS));
      addresses.push_back(shaper_address(idle, WORD_WEIGHT));
      addresses.push_back(shaper_address(member, WORD_WEIGHT));
      for (int word = 0; word < 5; word++) begin
        addresses.push_back(shaper_address(port_shaper(port_of(member)), word));
        addresses.push_back(shaper_address(class_shaper(class_of(member)), word));
      end
      addresses.push_back(shaper_address(port_shaper(7), WORD_WEIGHT));
      addresses.push_back(shaper_address(class_shaper(62), WORD_RATES));
      addresses.push_back(shaper_address(class_shaper(62), WORD_WEIGHT));
      foreach (addresses[index]) begin
        writes.push_back(index >= 16 && index < 20 || index >= 30);
        values.push_back(rng.next());
      end
      for (int index = 0; index < 4; index++) begin
        addresses.push_back(addresses[16 + index]);
        writes.push_back(1'b0);
        values.push_back(0);
      end
      for (int index = 0; index < 3; index++) begin
        addresses.push_back(addresses[30 + index]);
        writes.push_back(1'b0);
        values.push_back(0);
      end

      ready_mode   = READY_HIGH;
      port_target  = 8'hff;
      start_late_answers(crowd, 40, 40);
      wait_cycles(200);
      foreach (addresses[index]) begin
        if (relieved)
          break;
        setting = $sformatf("twelve subscribers of bank %0d answered 12 cycles after each handshake", bank);
        timed_access(writes[index], addresses[index], values[index], data, waited, setting);
      end
      stop_all(crowd);
      wait_quiet();
      check_shaper(idle);
      check_shaper(member);
      $display("register access beside late answers in bank %0d: at most %0d reg_clk cycles", bank,
               phase_access_worst);
    end
    relief_subs.delete();
    latency_low  = 0;
    latency_high = 3;
    phase_end("late_answer_bank_accesses");
  endtask

  // ==========================================================================
  // onebank: register accesses back to back beside late answers
  // ==========================================================================

  // Register accesses to banks 0 and 1 back to back for 6,000 cycles, beside
  // eight bank-0 subscribers with late answers and a slow bank-0 subscriber
  // that only sweeper refreshes make eligible. Its own answers merge into its
  // grants, so only the sweeper stands between it and its rate. Status events
  // for idle bank-1 subscribers come every 500 cycles and must be applied
  // within 74 cycles.
  task automatic back_to_back_accesses();
    int          crowd [];
    int          slow;
    int          events [8];
    int          reached [4];
    int          exclude [];
    int          targets [$];
    longint      slots [$];
    longint      phase;
    longint      start;
    longint      first_tick;
    longint      last_tick;
    longint      waited;
    longint      event_waited;
    longint      late;
    longint      grants;
    int          accesses;
    int          checked;
    logic [31:0] data;
    string       setting;
    phase_begin();
    relieved           = 0;
    phase_access_worst = 0;
    phase_event_worst  = 0;
    bank_crowd(0, crowd);
    crowd   = new[8](crowd);
    slow    = subscriber_of(4, 2, 4);
    reached[0] = subscriber_of(3, 5, 0);
    reached[1] = subscriber_of(3, 5, 1);
    reached[2] = crowd[2];
    reached[3] = crowd[5];
    foreach (events[index])
      events[index] = existing_of(5 + index / 4, 6 + (index / 2) % 2, 1 + 12 * (index % 2));
    for (int port = 2; port < 7; port++)
      configure_full(port_shaper(port), 0);
    configure_set(crowd);
    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure_path(slow, 0);
    configure(slow, 8 * 256, 8 * 256, 32, 32, 0);
    foreach (events[index]) begin
      configure_path(events[index], 0);
      prime_path(events[index]);
    end
    exclude = new[14];
    foreach (events[index])
      exclude[index] = events[index];
    foreach (reached[index])
      exclude[8 + index] = reached[index];
    exclude[12] = slow;
    exclude[13] = subscriber_of(4, 6, 8);
    relief_subs.delete();
    foreach (crowd[index])
      relief_subs.push_back(crowd[index]);
    relief_subs.push_back(slow);

    // Walk targets
    walk_locate(phase);
    targets.delete();
    if (phase >= 0)
      walk_targets(0, phase, ticks.high(cycle) + 250, ticks.high(cycle) + 650, 3, exclude, targets, slots);

    // Load
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    grants       = loads_sub[slow];
    answer_prompt[slow] = 1;
    add_packets(slow, -1, 200, 200);
    wait_granted(slow, grants);
    start_late_answers(crowd, 40, 40);
    wait_cycles(200);
    attach_windows(slow, 200, 1);
    committed_window[slow].start_lower(ticks.high(cycle));
    peak_window[slow].start_lower(ticks.high(cycle));
    gap_start('{crowd[0], crowd[1], crowd[2], crowd[3], crowd[4], crowd[5], crowd[6], crowd[7], slow});
    // Accesses and status events side by side
    start      = cycle;
    first_tick = ticks.high(cycle);
    accesses   = 0;
    fork
      while (cycle - start < 6000 && !relieved) begin
        int subscriber;
        int word;
        bit write;
        subscriber = reached[accesses % 4];
        write      = accesses % 3 == 1;
        word       = write ? WORD_WEIGHT : (accesses / 4) % 7;
        setting    = $sformatf("accesses back to back beside eight bank-0 subscribers with late answers, access %0d",
                               accesses);
        timed_access(write, shaper_address(subscriber, word), 32'(rng.range(0, 15)), data, waited, setting);
        accesses++;
      end
      foreach (events[index]) begin
        wait_cycles(500);
        if (cycle - start < 5500)
          timed_status_event(events[index], 64, 74 + 8 + 2,
                             "status event in bank 1 beside register accesses back to back", event_waited);
      end
    join
    last_tick = ticks.low(cycle);
    gap_stop();
    stop_lower(slow, ticks.low(cycle));
    $display("slow subscriber %0d beside accesses back to back: committed %0.1f of %0d (rate units)", slow,
             committed_window[slow].measured_rate(ticks.low(cycle)), committed_window[slow].rate);
    stop_all(crowd);
    stop_packets(slow);
    answer_prompt[slow] = 0;
    wait_quiet();
    late = 0;
    checked = 0;
    if (phase >= 0)
      walk_targets_check("accesses back to back beside late answers", targets, slots, first_tick, last_tick, checked,
                         late);
    if (checked == 0)
      fail("no walk slot of an idle bank-0 subscriber fell among the accesses back to back");
    check_shaper(slow);
    $display("accesses back to back: %0d in %0d cycles, at most %0d reg_clk cycles; status event to grant at most %0d cycles; answer to grant at most %0d cycles (subscriber %0d); %0d walk slots, at most %0d cycles late",
             accesses, cycle - start, phase_access_worst, phase_event_worst, gap_worst, gap_worst_sub, checked, late);
    relief_subs.delete();
    latency_low  = 0;
    latency_high = 3;
    phase_end("back_to_back_accesses");
  endtask

  // ==========================================================================
  // onebank: late answers and a register access to one of their subscribers
  // ==========================================================================

  // Seven subscribers of bank 0, 616 last, take every grant with answers 12
  // cycles after each handshake. An access to 616 waits for its own answer,
  // which must go first among answers: the access meets its bound, a read
  // returns the last answer's head length and 616 is granted again. Its
  // answers after csr_req are held until the access ends.
  task automatic late_answer_own_access();
    int          crowd [];
    int          target;
    int          address;
    logic [31:0] value;
    logic [31:0] data;
    longint      waited;
    longint      grants;
    longint      acknowledged_cycle;
    int          length;
    string       setting;
    phase_begin();
    relieved           = 0;
    phase_access_worst = 0;
    bank_crowd(0, crowd);
    crowd    = new[7](crowd);
    target   = subscriber_of(4, 6, 8);
    crowd[6] = target;
    for (int port = 0; port < 5; port++)
      configure_full(port_shaper(port), 0);
    configure_set(crowd);
    address = shaper_address(target, WORD_WEIGHT);
    relief_subs.delete();
    foreach (crowd[index])
      relief_subs.push_back(crowd[index]);
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    for (int trial = 0; trial < 4 && !relieved; trial++) begin
      start_late_answers(crowd, 40, 40);
      wait_cycles(300 + 37 * trial);
      value   = 32'(rng.range(0, 15));
      setting = $sformatf("%s of subscriber %0d beside six bank-0 subscribers with late answers, trial %0d",
                          access_kind(trial % 2 == 0), target, trial);
      fork
        timed_access(trial % 2 == 0, address, value, data, waited, setting);
        begin
          wait (csr_req === 1'b1);
          hold_answer(target);
          defer_answer(target);
          grants = loads_sub[target];
          while (event_on && event_sub == target)
            @(posedge clk);
          length = book.head_length[target];
        end
      join
      acknowledged_cycle = cycle;
      if (trial % 2 == 1 && head_length_field(data) != length)
        fail($sformatf("subscriber %0d read head length %0d, the last answer before csr_req set %0d", target,
                       head_length_field(data), length));
      if (answer_held[target])
        release_answer(target);
      while (loads_sub[target] == grants && cycle - acknowledged_cycle < 400 && !relieved)
        @(posedge clk);
      if (loads_sub[target] == grants && !relieved)
        fail($sformatf("subscriber %0d not granted within 400 cycles of the access's acknowledge, its answer not applied",
                       target));
      stop_all(crowd);
      wait_quiet();
      expect_event_state(target);
    end
    relief_subs.delete();
    latency_low  = 0;
    latency_high = 3;
    $display("access to subscriber %0d beside late answers in bank 0: at most %0d reg_clk cycles", target,
             phase_access_worst);
    phase_end("late_answer_own_access");
  endtask

  // ==========================================================================
  // onebank: an answer that meets its subscriber's own access
  // ==========================================================================

  // A grant of a bank-0 subscriber keeps its answer while twelve subscribers,
  // eight in bank 0 and four in bank 1, take the other grants and answer
  // within a cycle. A read or write of its WEIGHT word then reuses its list
  // entry, and the answer is released 19 to 28 cycles after csr_req, so that
  // in many trials it arrives while the access runs and the access writes it
  // back. That write often loses its edge to a grant read and waits in the
  // bank's buffer, and the entry stays with the access until it retires. The
  // busy subscribers are each alone in a class, so the read-back at the end
  // checks every deficit against the grants.
  task automatic answer_inside_own_access();
    int          crowd [];
    int          target;
    int          address;
    int          delay;
    int          found;
    int          length_before;
    int          length_after;
    bit          write;
    logic [31:0] value;
    logic [31:0] data;
    longint      waited;
    string       setting;
    phase_begin();
    relieved           = 0;
    phase_access_worst = 0;

    // Classes of ports 2 to 7 that no earlier phase filled
    crowd = new[12];
    found = 0;
    for (int number = 16; number < CLASSES && found < 13; number++)
      if (class_members[number] == 16'h0) begin
        if (found < 12)
          crowd[found] = existing_of(number / 8, number % 8, 4 * (found % 3 + found / 6) + found % 3 / 2);
        else
          target = existing_of(number / 8, number % 8, 12);
        found++;
      end
    if (found < 13) begin
      fail($sformatf("only %0d classes of ports 2 to 7 without members", found));
      return;
    end
    configure_set(crowd);
    configure_path(target, 0);
    address = shaper_address(target, WORD_WEIGHT);
    relief_subs.delete();
    foreach (crowd[index])
      relief_subs.push_back(crowd[index]);
    relief_subs.push_back(target);
    latency_low  = 0;
    latency_high = 1;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    start_all(crowd, 40, 40);
    add_packets(target, -1, 40, 4000);

    for (int trial = 0; trial < 64 && !relieved; trial++) begin
      write = trial % 2 == 1;
      delay = 19 + trial % 10;

      // Target's next grant keeps its answer
      hold_answer(target);
      for (int count = 0; !answer_is_held(target) && count < 2000; count++)
        @(posedge clk);
      if (!answer_is_held(target)) begin
        fail($sformatf("subscriber %0d not granted within 2000 cycles, trial %0d", target, trial));
        break;
      end
      wait_cycles(12);

      // Access, and the answer released while it runs
      value   = 32'(rng.range(0, 15));
      setting = $sformatf("%s of subscriber %0d, its answer released %0d cycles after csr_req, trial %0d",
                          access_kind(write), target, delay, trial);
      length_before = book.head_length[target];
      length_after  = -1;
      fork
        timed_access(write, address, value, data, waited, setting);
        begin
          wait (csr_req === 1'b1);
          wait_cycles(delay);
          release_answer(target);
          while (answer_waiting[target])
            @(posedge clk);
          length_after = book.head_length[target];
          hold_answer(target);
        end
      join
      if (!write && head_length_field(data) != length_before && head_length_field(data) != length_after)
        fail($sformatf("subscriber %0d read head length %0d, neither %0d before its answer nor %0d after, %s",
                       target, head_length_field(data), length_before, length_after, setting));
    end

    // Read-back
    stop_all(crowd);
    stop_packets(target);
    if (answer_held[target])
      release_answer(target);
    wait_quiet();
    expect_event_state(target);
    check_shaper(target);
    foreach (crowd[index])
      check_shaper(crowd[index]);
    relief_subs.delete();
    latency_low  = 0;
    latency_high = 3;
    $display("access meeting its own answer in bank 0: at most %0d reg_clk cycles", phase_access_worst);
    phase_end("answer_inside_own_access");
  endtask

  // ==========================================================================
  // onebank: sweeper and walk beside late answers
  // ==========================================================================

  // The load above without register accesses, beside two slow subscribers that
  // only sweeper refreshes make eligible, one in class 35 of bank 0 and one in
  // class 36 of bank 1. Their own answers merge into their grants. For 8,000
  // cycles both must keep their rates and the walk must go on refreshing bank
  // 0. Each is alone in its class, because the sweeper's pick within a class
  // moves on only once a sweep and would leave a second candidate one refresh
  // in 16 sweeps.
  task automatic sweeper_beside_answers();
    int     crowd [];
    int     slow [2];
    int     exclude [];
    int     targets [$];
    longint slots [$];
    longint phase;
    longint first_tick;
    longint last_tick;
    longint late;
    int     checked;
    phase_begin();
    bank_crowd(0, crowd);
    crowd    = new[7](crowd);
    crowd[6] = subscriber_of(4, 6, 8);
    slow[0]  = subscriber_of(4, 3, 0);
    slow[1]  = subscriber_of(4, 4, 1);
    for (int port = 0; port < 5; port++)
      configure_full(port_shaper(port), 0);
    configure_set(crowd);
    foreach (slow[index]) begin
      configure_path(slow[index], 0);
      configure(slow[index], 8 * 256, 8 * 256, 32, 32, 0);
    end
    exclude = '{slow[0], slow[1]};

    // Walk targets
    walk_locate(phase);
    targets.delete();
    if (phase >= 0)
      walk_targets(0, phase, ticks.high(cycle) + 300, ticks.high(cycle) + 1000, 3, exclude, targets, slots);

    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    foreach (slow[index]) begin
      longint grants;
      grants = loads_sub[slow[index]];
      answer_prompt[slow[index]] = 1;
      add_packets(slow[index], -1, 200, 200);
      wait_granted(slow[index], grants);
    end
    start_late_answers(crowd, 40, 40);
    wait_cycles(500);

    // Window
    foreach (slow[index]) begin
      attach_windows(slow[index], 200, 1);
      committed_window[slow[index]].start_lower(ticks.high(cycle));
      peak_window[slow[index]].start_lower(ticks.high(cycle));
    end
    gap_start('{crowd[0], crowd[1], crowd[2], crowd[3], crowd[4], crowd[5], crowd[6], slow[0], slow[1]});
    first_tick = ticks.high(cycle);
    wait_cycles(8000);
    last_tick = ticks.low(cycle);
    gap_stop();
    foreach (slow[index]) begin
      $display("slow subscriber %0d of bank %0d beside late answers in bank 0: committed %0.1f of %0d (rate units)",
               slow[index], bank_of(slow[index]), committed_window[slow[index]].measured_rate(ticks.low(cycle)),
               committed_window[slow[index]].rate);
      stop_lower(slow[index], ticks.low(cycle));
    end
    stop_all(crowd);
    foreach (slow[index]) begin
      stop_packets(slow[index]);
      answer_prompt[slow[index]] = 0;
    end
    wait_quiet();
    late    = 0;
    checked = 0;
    if (phase >= 0)
      walk_targets_check("sweeper beside late answers", targets, slots, first_tick, last_tick, checked, late);
    if (checked == 0)
      fail("no walk slot of an idle bank-0 subscriber fell beside the late answers");
    foreach (slow[index])
      check_shaper(slow[index]);
    $display("sweeper beside late answers: answer to grant at most %0d cycles (subscriber %0d), %0d walk slots, at most %0d cycles late",
             gap_worst, gap_worst_sub, checked, late);
    latency_low  = 0;
    latency_high = 3;
    phase_end("sweeper_beside_answers");
  endtask

  // ==========================================================================
  // events: a status event behind one for the busy bank
  // ==========================================================================

  // A status event for an idle bank-0 subscriber is followed into the event
  // FIFO by one for an idle bank-1 subscriber, where no grant goes, while
  // eight bank-0 subscribers take every grant with late answers. The second
  // must be applied within 64 cycles plus 176 for the event ahead of it, so
  // its subscriber, alone in a committed port, is granted within 248.
  task automatic status_event_behind_busy_bank();
    int     crowd [];
    int     busy;
    int     free;
    longint waited;
    longint busy_worst;
    longint earlier;
    phase_begin();
    relieved          = 0;
    phase_event_worst = 0;
    busy_worst        = 0;
    bank_crowd(0, crowd);
    crowd = new[8](crowd);
    busy  = subscriber_of(7, 5, 0);
    free  = subscriber_of(7, 5, 1);
    configure_set(crowd);
    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure_full(port_shaper(7), 0);
    configure_path(busy, 0);
    configure_path(free, 0);
    ready_mode  = READY_HIGH;
    port_target = 8'hff;
    prime_path(busy);
    prime_path(free);
    for (int trial = 0; trial < 3; trial++) begin
      start_late_answers(crowd, 40, 40);
      wait_cycles(200 + 13 * trial);
      earlier = loads_sub[busy];
      add_packets(busy, 1, 64, 64);
      timed_status_event(free, 64, 64 + 176 + 8, "status event in bank 1 behind one for the busy bank 0", waited);
      stop_all(crowd);
      while (loads_sub[busy] == earlier)
        @(posedge clk);
      if (solo_load[busy] - status_accepted[busy] > busy_worst)
        busy_worst = solo_load[busy] - status_accepted[busy];
      wait_quiet();
    end
    latency_low  = 0;
    latency_high = 3;
    $display("status event in bank 1 behind one for the busy bank: granted within at most %0d cycles; the busy bank's event %0d",
             phase_event_worst, busy_worst);
    phase_end("status_event_behind_busy_bank");
  endtask

  // ==========================================================================
  // events: answers beside register accesses back to back
  // ==========================================================================

  // Register accesses to bank 0 back to back for 6,000 cycles beside eight
  // bank-0 subscribers with late answers and a slow committed bank-0
  // subscriber whose answers come as late, in three windows a few cycles
  // apart. Answers start in turn and keep one mask window in three, so an
  // answer waits for at most eight turns of 72 cycles and four aged sweeper
  // operations of two windows, and each of the eight, whose buckets never run
  // dry, is granted within 800 cycles of its answer with the pick after it.
  // The slow subscriber's own wait includes its refill, so its grants are only
  // counted.
  task automatic answers_beside_accesses();
    int          crowd [];
    int          watched [];
    int          slow;
    int          reached [3];
    longint      start;
    longint      waited;
    longint      grants;
    longint      worst_gap;
    int          worst_gap_sub;
    int          accesses;
    logic [31:0] data;
    phase_begin();
    relieved           = 0;
    phase_access_worst = 0;
    worst_gap          = 0;
    worst_gap_sub      = -1;
    bank_crowd(0, crowd);
    crowd   = new[8](crowd);
    slow    = subscriber_of(4, 2, 4);
    watched = new[8];
    foreach (crowd[index])
      watched[index] = crowd[index];
    reached[0]  = subscriber_of(3, 5, 0);
    reached[1]  = crowd[2];
    reached[2]  = crowd[5];
    for (int port = 2; port < 5; port++)
      configure_full(port_shaper(port), 0);
    configure_set(crowd);
    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
    configure_path(slow, 0);
    configure(slow, 8 * 256, 8 * 256, 32, 32, 0);
    relief_subs.delete();
    foreach (watched[index])
      relief_subs.push_back(watched[index]);
    relief_subs.push_back(slow);
    ready_mode  = READY_HIGH;
    port_target = 8'hff;
    for (int shift = 0; shift < 3 && !relieved; shift++) begin
      latency_low  = 0;
      latency_high = 3;
      grants = loads_sub[slow];
      add_packets(slow, -1, 200, 200);
      wait_granted(slow, grants);
      start_late_answers(crowd, 40, 40);
      wait_cycles(200 + 17 * shift);
      gap_start(watched);
      start    = cycle;
      grants   = loads_sub[slow];
      accesses = 0;
      while (cycle - start < 6000 && !relieved) begin
        timed_access(accesses % 3 == 1, shaper_address(reached[accesses % 3], WORD_WEIGHT), 32'(rng.range(0, 15)),
                     data, waited, $sformatf("accesses back to back beside late answers, window %0d", shift));
        accesses++;
      end
      gap_stop();
      if (gap_worst > worst_gap) begin
        worst_gap     = gap_worst;
        worst_gap_sub = gap_worst_sub;
      end
      $display("answers beside accesses back to back, window %0d: %0d accesses; slow subscriber %0d %0d grants of 200 bytes in %0d cycles; answer to grant at most %0d cycles (subscriber %0d)",
               shift, accesses, slow, loads_sub[slow] - grants, cycle - start, gap_worst, gap_worst_sub);
      if (gap_worst > 800)
        fail($sformatf("subscriber %0d granted %0d cycles after its answer beside accesses back to back, bound 800",
                       gap_worst_sub, gap_worst));
      stop_all(crowd);
      stop_packets(slow);
      wait_quiet();
    end
    check_shaper(slow);
    relief_subs.delete();
    latency_low  = 0;
    latency_high = 3;
    $display("answers beside accesses back to back: access at most %0d reg_clk cycles, answer to grant at most %0d cycles (subscriber %0d)",
             phase_access_worst, worst_gap, worst_gap_sub);
    phase_end("answers_beside_accesses");
  endtask

  // ==========================================================================
  // linerate: 200 Gb/s of 64-byte frames from empty queues
  // ==========================================================================

  // A 64-byte frame takes 84 bytes of line time with its preamble and gap,
  // so 200 Gb/s carries 297.62 M frames/s, 125 frames every 336 cycles at
  // 800 MHz
  localparam int LINE_FRAMES    = 125;
  localparam int LINE_CYCLES    = 336;
  localparam int LINE_WARM_UP   = 6000;
  localparam int LINE_WINDOW    = 60000;

  // A status event is applied within 64 cycles and its grant follows within
  // a few more, so a block that keeps up holds about 0.372 x 80, some 30
  // packets. The depth at the end may exceed that at the start by one packet
  // in every second subscriber, and must stay below four a subscriber.
  localparam int LINE_MARGIN    = 32;
  localparam int LINE_LIMIT     = 256;

  // An answer accepted more than six cycles after its grant's load misses
  // the grant's G6 and becomes an answer operation
  function automatic void count_accept(int subscriber, bit answer);
    if (!answer) begin
      accepted_status++;
      status_at[subscriber] = cycle;
    end else begin
      accepted_answers++;
      if (cycle - load_cycle_sub[subscriber] > 6)
        late_answers++;
    end
  endfunction

  function automatic int line_depth(output int deepest);
    int total;
    total   = 0;
    deepest = 0;
    foreach (line_subs[index]) begin
      total += queued[line_subs[index]];
      if (queued[line_subs[index]] > deepest)
        deepest = queued[line_subs[index]];
    end
    return total;
  endfunction

  // Frames arrive on the line clock and go to subscribers drawn at random.
  // A packet for an idle subscriber is announced by its own status event,
  // and one for a subscriber with a head waits behind it.
  task automatic line_arrivals();
    int credit;
    credit = 0;
    while (line_on) begin
      @(posedge clk);
      credit += LINE_FRAMES;
      while (credit >= LINE_CYCLES) begin
        credit -= LINE_CYCLES;
        add_packets(line_subs[rng.range(0, line_subs.size() - 1)], 1, 64, 64);
        line_offered++;
      end
    end
  endtask

  task automatic run_linerate();
    longint offered_first;
    longint loads_first;
    longint status_first;
    longint answers_first;
    longint late_first;
    longint wait_first;
    longint bank_first [4];
    longint bank_loads [4];
    int     start_depth;
    int     end_depth;
    int     depth;
    int     deepest;
    int     most_total;
    int     most_one;
    int     most_pending;
    longint ready_low;
    longint offered;
    longint granted;
    real    offered_rate;
    real    grant_rate;
    real    window_us;
    bit     rate_ok;
    bit     depth_ok;

    // One subscriber in each class, indexes 0 to 15 four times, so each bank
    // holds 16
    for (int number = 0; number < CLASSES; number++)
      line_subs.push_back(existing_of(number / 8, number % 8, number % subscribers_per_class));
    for (int port = 0; port < PORTS; port++)
      configure_full(port_shaper(port), 0);
    foreach (line_subs[index]) begin
      configure_full(class_shaper(class_of(line_subs[index])), 0);
      configure_full(line_subs[index], 0);
    end
    latency_low  = 0;
    latency_high = 3;
    ready_mode   = READY_HIGH;
    port_target  = 8'hff;
    line_offered = 0;
    line_on      = 1;
    fork
      line_arrivals();
    join_none
    wait_cycles(LINE_WARM_UP);

    // Steady state
    offered_first = line_offered;
    loads_first   = loads;
    status_first  = accepted_status;
    answers_first = accepted_answers;
    late_first    = late_answers;
    wait_first    = qm_wait_cycles;
    status_delays     = 0;
    status_delay_sum  = 0;
    status_delay_most = 0;
    for (int bank = 0; bank < 4; bank++)
      bank_first[bank] = 0;
    foreach (line_subs[index])
      bank_first[bank_of(line_subs[index])] += loads_sub[line_subs[index]];
    start_depth  = line_depth(deepest);
    most_total   = start_depth;
    most_one     = deepest;
    most_pending = 0;
    ready_low    = 0;
    for (int count = 1; count <= LINE_WINDOW; count++) begin
      @(posedge clk);
      depth = line_depth(deepest);
      if (count % 10000 == 0)
        $display("linerate: %0d packets queued after %0d cycles, %0d grants, qm_ready low %0d cycles", depth, count,
                 loads - loads_first, ready_low);
      if (depth > most_total)
        most_total = depth;
      if (deepest > most_one)
        most_one = deepest;
      if (status_sub.size() > most_pending)
        most_pending = status_sub.size();
      if (qm_ready !== 1'b1)
        ready_low++;
    end
    end_depth = line_depth(deepest);
    offered   = line_offered - offered_first;
    granted   = loads - loads_first;
    for (int bank = 0; bank < 4; bank++)
      bank_loads[bank] = -bank_first[bank];
    foreach (line_subs[index])
      bank_loads[bank_of(line_subs[index])] += loads_sub[line_subs[index]];

    // Figures
    window_us    = real'(LINE_WINDOW) * clk_period_ns / 1000.0;
    offered_rate = real'(offered) / window_us;
    grant_rate   = real'(granted) / window_us;
    rate_ok      = granted * 100 >= offered * 99 && granted * 100 <= offered * 101;
    depth_ok     = end_depth <= start_depth + LINE_MARGIN && most_total < LINE_LIMIT;
    $display("linerate: %0d packets offered, %0d grants in %0d cycles after %0d of warm-up", offered, granted,
             LINE_WINDOW, LINE_WARM_UP);
    $display("linerate: offered %0.2f M packets/s, granted %0.2f M grants/s", offered_rate, grant_rate);
    $display("linerate: queued packets %0d at the start, %0d at the end, at most %0d in all and %0d for one subscriber",
             start_depth, end_depth, most_total, most_one);
    $display("linerate: %0d status events and %0d answers accepted, %0d answers after G6, %0d status events %s",
             accepted_status - status_first, accepted_answers - answers_first, late_answers - late_first,
             most_pending, "at most waiting to be offered");
    $display("linerate: qm_ready low %0d cycles, an event refused in %0d, grants by bank %0d %0d %0d %0d", ready_low,
             qm_wait_cycles - wait_first, bank_loads[0], bank_loads[1], bank_loads[2], bank_loads[3]);
    $display("linerate: status event to grant %0.1f cycles on average, at most %0d, over %0d events",
             (status_delays == 0) ? 0.0 : real'(status_delay_sum) / real'(status_delays), status_delay_most,
             status_delays);
    $display("FIGURE linerate_grant_rate_mps %0.3f", grant_rate);
    if (!rate_ok)
      fail($sformatf("linerate: %0.2f M grants/s against %0.2f M packets/s offered, more than 1%% apart", grant_rate,
                     offered_rate));
    if (end_depth > start_depth + LINE_MARGIN)
      fail($sformatf("linerate: queue grew from %0d to %0d packets over the window, more than %0d", start_depth,
                     end_depth, LINE_MARGIN));
    if (most_total >= LINE_LIMIT)
      fail($sformatf("linerate: %0d packets queued, at or above the limit of %0d", most_total, LINE_LIMIT));
    $display("linerate: %s", (rate_ok && depth_ok) ? "pass" : "fail");

    line_on = 0;
    foreach (line_subs[index])
      stop_packets(line_subs[index]);
    wait_quiet();
    for (int index = 0; index < line_subs.size(); index += 9)
      check_path(line_subs[index]);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int unsigned seed;
    errors               = 0;
    started              = 0;
    debug_trace          = $test$plusargs("trace");
    cycle                = 0;
    reg_cycle            = 0;
    clk_live             = 0;
    clk_resetting        = 0;
    rise_seen            = 0;
    outputs_judged       = 0;
    reg_outputs_judged   = 0;
    live_reg_cycle       = -1;
    reg_reset_edges      = 0;
    walk_end_cycle       = 0;
    walk_end_time        = 0;
    rst_fall_time        = 0;
    first_event_armed    = 0;
    latency_low          = 0;
    latency_high         = 3;
    ready_mode           = READY_HIGH;
    ready_percent        = 50;
    ready_hold           = 0;
    ready_high_run       = 0;
    port_target          = 8'h00;
    port_random          = 8'h00;
    resume_limit         = 0;
    loads                = 0;
    takes                = 0;
    last_load_cycle      = 0;
    accept_count         = 0;
    for (int index = 0; index < 4; index++)
      accept_cycle[index] = -1000;
    qm_wait_cycles       = 0;
    accepted_answers     = 0;
    accepted_status      = 0;
    late_answers         = 0;
    status_delays        = 0;
    status_delay_sum     = 0;
    status_delay_most    = 0;
    line_on              = 0;
    line_offered         = 0;
    halve_subscriber     = -1;
    halve_on             = 0;
    halve_dropped        = 0;
    expect_no_grant      = 0;
    expect_qm_ready      = 0;
    flow_gap_limit       = 0;
    csr_active_write     = 0;
    prev_ack             = 0;
    prev_qm_ready        = 0;
    prev_req             = 0;
    worst_csr_latency    = 0;
    relieved             = 0;
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      answer_held[subscriber]   = 0;
      answer_prompt[subscriber] = 0;
      gap_open[subscriber]      = -1;
    end
    for (int port = 0; port < PORTS; port++) begin
      loads_port[port] = 0;
      port_hold[port]  = 0;
    end
    for (int number = 0; number < CLASSES; number++)
      loads_class[number] = 0;
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      loads_sub[subscriber]      = 0;
      committed_sub[subscriber]  = 0;
      load_cycle_sub[subscriber] = -1000;
      status_at[subscriber]      = -1;
      length_low[subscriber]    = 64;
      length_high[subscriber]   = 64;
    end

    // Inputs before the first reset
    qm_valid      = 1'b0;
    qm_subscriber = 10'h0;
    qm_length     = 14'h0;
    qm_backlog    = 1'b0;
    gnt_ready     = 1'b0;
    port_ready    = 8'h00;
    csr_req       = 1'b0;
    csr_write     = 1'b0;
    csr_addr      = 16'h0;
    csr_wdata     = 32'h0;
    scan_en       = 1'b0;
    scan_in       = 9'h0;
    test_mode     = 1'b0;
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 32'h5eed_0001;
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + test_name[index];
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    rng   = new(seed);
    book  = new();
    ticks = new();
    subscribers_per_class = 16;
    order_port            = -1;
    ack_hold_max          = 0;
    for (int shaper = 0; shaper < SHAPERS; shaper++) begin
      committed_model[shaper] = new();
      peak_model[shaper]      = new();
    end
    restart_models();

    case (test_name)
      "workload":  watchdog_cycles = 60000;
      "idle":      watchdog_cycles = 200000;
      "shaping":   watchdog_cycles = 120000;
      "weights":   watchdog_cycles = 400000;
      "classes":   watchdog_cycles = 220000;
      "handshake": watchdog_cycles = 120000;
      "ports":     watchdog_cycles = 90000;
      "events":    watchdog_cycles = 220000;
      "registers": watchdog_cycles = 780000;
      "onebank":   watchdog_cycles = 240000;
      "reset_clk": watchdog_cycles = 300000;
      "reset_reg": watchdog_cycles = 150000;
      "resets":    watchdog_cycles = 450000;
      "linerate":  watchdog_cycles = 150000;
      "shares":    watchdog_cycles = 300000;
      default:     watchdog_cycles = 1000;
    endcase

    power_on_reset();
    find_subscribers_per_class();
    begin
      int number;
      int index;
      if ($value$plusargs("halve_class=%d", number)) begin
        index = number % subscribers_per_class;
        void'($value$plusargs("halve_index=%d", index));
        halve_subscriber = 16 * number + index;
        $display("probe: every second grant of subscriber %0d (class %0d, index %0d) uncounted in the shares",
                 halve_subscriber, number, index);
      end
    end
    started = 1;
    if (test_name != "workload" && test_name != "idle" && test_name != "shaping" && test_name != "weights" &&
        test_name != "classes" && test_name != "handshake" && test_name != "ports" && test_name != "events" &&
        test_name != "registers" && test_name != "onebank" && test_name != "reset_clk" && test_name != "reset_reg" &&
        test_name != "resets" && test_name != "linerate" && test_name != "shares") begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

  // One process for each run
  initial begin
    wait (started);
    if (test_name == "workload") begin
      reach_begin("workload");
      run_workload();
      reach_end("workload", REACH_GRANTED);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      reach_begin("idle");
      run_idle();
      reach_end("idle", REACH_CHOSEN);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "shaping") begin
      // Fixed subscribers, not chosen by index
      reach_begin("shaping");
      run_shaping();
      reach_end("shaping", REACH_FIXED);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "weights") begin
      reach_begin("weights");
      run_weights();
      reach_end("weights", REACH_CHOSEN);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "classes") begin
      reach_begin("classes");
      run_classes();
      reach_end("classes", REACH_CHOSEN);
      reach_begin("class_reads_under_grants");
      class_reads_under_grants();
      reach_end("class_reads_under_grants", REACH_CHOSEN);
      // Fixed subscribers, not chosen by index
      reach_begin("committed_in_every_position");
      committed_in_every_position();
      reach_end("committed_in_every_position", REACH_FIXED);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "handshake") begin
      // Fixed subscribers, not chosen by index
      reach_begin("handshake");
      run_handshake();
      reach_end("handshake", REACH_FIXED);
      // Fixed subscribers, not chosen by index
      reach_begin("held_grant_accesses");
      held_grant_accesses();
      reach_end("held_grant_accesses", REACH_FIXED);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ports") begin
      reach_begin("ports");
      run_ports();
      reach_end("ports", REACH_CHOSEN);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "events") begin
      reach_begin("events");
      run_events();
      reach_end("events", REACH_CHOSEN, 4'b0111);
      walk_locators_start();
      reach_begin("own_answer_accesses");
      own_answer_accesses();
      reach_end("own_answer_accesses", REACH_CHOSEN, 4'b0101);
      reach_begin("withheld_answer_entries");
      withheld_answer_entries();
      reach_end("withheld_answer_entries", REACH_CHOSEN, 4'b0001);
      reach_begin("status_event_behind_busy_bank");
      status_event_behind_busy_bank();
      reach_end("status_event_behind_busy_bank", REACH_CHOSEN, 4'b0001);
      reach_begin("answers_beside_accesses");
      answers_beside_accesses();
      reach_end("answers_beside_accesses", REACH_CHOSEN, 4'b0001);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      reach_begin("registers");
      run_registers();
      reach_end("registers", REACH_CHOSEN);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "onebank") begin
      reach_begin("onebank");
      run_onebank();
      reach_end("onebank", REACH_CHOSEN);
      walk_locators_start();
      reach_begin("late_answer_bank_accesses");
      late_answer_bank_accesses();
      reach_end("late_answer_bank_accesses", REACH_CHOSEN);
      reach_begin("late_answer_own_access");
      late_answer_own_access();
      reach_end("late_answer_own_access", REACH_CHOSEN, 4'b0001);
      reach_begin("back_to_back_accesses");
      back_to_back_accesses();
      reach_end("back_to_back_accesses", REACH_CHOSEN, 4'b0011);
      reach_begin("sweeper_beside_answers");
      sweeper_beside_answers();
      reach_end("sweeper_beside_answers", REACH_CHOSEN, 4'b0001);
      reach_begin("answer_inside_own_access");
      answer_inside_own_access();
      reach_end("answer_inside_own_access", REACH_CHOSEN, 4'b0011);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_clk") begin
      // Fixed subscribers, not chosen by index
      reach_begin("reset_clk");
      run_reset_clk();
      reach_end("reset_clk", REACH_FIXED);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_reg") begin
      // Fixed subscribers, not chosen by index
      reach_begin("reset_reg");
      run_reset_reg();
      reach_end("reset_reg", REACH_FIXED);
      // Fixed subscribers, not chosen by index
      reach_begin("reset_in_test_mode");
      reset_in_test_mode();
      reach_end("reset_in_test_mode", REACH_FIXED);
      finish_run();
    end
  end

  // Both reset runs in one, to keep the bench within its count of runs
  initial begin
    wait (started);
    if (test_name == "resets") begin
      // Fixed subscribers, not chosen by index
      reach_begin("reset_clk");
      run_reset_clk();
      reach_end("reset_clk", REACH_FIXED);
      // Fixed subscribers, not chosen by index
      reach_begin("reset_reg");
      run_reset_reg();
      reach_end("reset_reg", REACH_FIXED);
      // Fixed subscribers, not chosen by index
      reach_begin("reset_in_test_mode");
      reset_in_test_mode();
      reach_end("reset_in_test_mode", REACH_FIXED);
      // Fixed subscribers, not chosen by index
      reach_begin("eligibility_over_rst");
      eligibility_over_rst();
      reach_end("eligibility_over_rst", REACH_FIXED);
      finish_run();
    end
  end

  // The share phase alone, for the share probe
  initial begin
    wait (started);
    if (test_name == "shares") begin
      port_target = 8'hff;
      for (int port = 0; port < PORTS; port++)
        configure_full(port_shaper(port), 0);
      for (int number = 0; number < CLASSES; number++)
        configure_full(class_shaper(number), 0);
      for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
        if (subscriber_exists(subscriber))
          configure_full(subscriber, 0);
      every_subscriber_shares();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "linerate") begin
      reach_begin("linerate");
      run_linerate();
      reach_end("linerate", REACH_GRANTED);
      finish_run();
    end
  end

endmodule
