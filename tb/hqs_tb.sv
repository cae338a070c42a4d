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
      queued[subscriber]          = 0;
      answer_waiting[subscriber]  = 0;
      status_waiting[subscriber]  = 0;
      status_accepted[subscriber] = -1;
    end
    for (int number = 0; number < CLASSES; number++)
      class_members[number] = 0;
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
    status_sub.push_back(subscriber);
    status_backlog.push_back(backlog);
    status_length.push_back(length);
    status_waiting[subscriber]++;
  endfunction

  // Packets for a subscriber (-1 endless); a status event announces the first
  function automatic void add_packets(int subscriber, int packets, int low, int high);
    bit idle;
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

  function automatic void apply_debits(int subscriber, bit committed, int length, longint load);
    int     shapers [3];
    longint early;
    longint late;
    string  text;
    shapers[0] = subscriber;
    shapers[1] = class_shaper(class_of(subscriber));
    shapers[2] = port_shaper(port_of(subscriber));
    early = ticks.low(load + 1);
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
    apply_debits(subscriber, committed, length, load);

    if (port == order_port)
      order_sub.push_back(subscriber);
    loads++;
    loads_port[port]++;
    loads_class[class_of(subscriber)]++;
    loads_sub[subscriber]++;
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
    if (taken_before)
      take_grant();
    if (prev_valid && !taken_before) begin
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

    // The request may stay high for a while after the acknowledge, which
    // must then stay high with it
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
    if ((is_subscriber(shaper) && state_word[31:4] !== 28'h0) ||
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
          deficit_model[shaper] = deficit_field(weight_word);
          deficit_known[shaper] = 1;
        end
        if (deficit_field(weight_word) != deficit_model[shaper])
          fail($sformatf("%s deficit %0d, expected %0d", name, deficit_field(weight_word), deficit_model[shaper]));
        if (state_word[3] !== (deficit_model[shaper] > 0))
          fail($sformatf("%s credit bit %0d with deficit %0d", name, state_word[3], deficit_model[shaper]));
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
      all_classes[number] = subscriber_of(number / 8, number % 8, 8 + number % 4);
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

  task automatic run_classes();
    int two [];
    int three [];
    int long_packets;
    int short_packets;
    int blocked [];

    two   = new[4];
    three = new[6];
    for (int index = 0; index < 4; index++)
      two[index] = subscriber_of(0, index / 2, index);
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
      configure_full(subscriber_of(3, 0, index), 0);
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
        lone_class_rate(number, committed);
    end
  endtask

  task automatic lone_class_rate(int number, bit committed);
    int     members [6];
    longint count;
    real    rate;
    members[0] = subscriber_of(2, number, 4);
    members[1] = subscriber_of(2, number, 10);
    for (int index = 0; index < 4; index++)
      members[2 + index] = subscriber_of(3, 0, index);
    start_all(members, 64, 64);
    set_ports(8'h0c);
    wait_cycles(300);
    flow_gap_limit = 2;
    measure(1000, count, rate);
    flow_gap_limit = 0;
    if (count < 500)
      fail($sformatf("lone class %0d beside port 3, %s: %0d grants in 1000 cycles", 16 + number,
                     committed ? "committed" : "excess", count));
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
    measure(4000, count, rate);
    $display("one subscriber on port 0 against sixteen on port 1: %0.1f M grants/s, %0d for port 0", rate,
             loads_sub[single] - earlier);
    if (rate < 400.0)
      fail($sformatf("one subscriber against sixteen: %0.1f M grants/s", rate));
    stop_packets(single);
    stop_all(crowd);
    wait_quiet();
    check_path(single);
    check_shaper(class_shaper(14));
    if (subscribers_per_class < 16)
      check_shaper(class_shaper(15));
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
        alone[index] = subscriber_of(4 + index, index, 5 * index);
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
        if (data[2:0] !== 3'b111 || data[31:4] !== 28'h0) begin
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
    grant_every_subscriber(1'b0, 1'b1);

    // The classes regain committed eligibility at their next refresh, which
    // the walk of the 72 shapers brings within 9,216 cycles
    for (int number = 0; number < CLASSES; number++)
      configure_full(class_shaper(number), 0);
    wait_cycles(72 * 128 + 200);
    grant_every_subscriber(1'b1, 1'b0);

    // Rotating priority in every port
    for (int port = 0; port < PORTS; port++)
      check_rotation(port);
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
    newcomer_grants(newcomers, "beside the slow subscriber", 1'b0);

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
    newcomer_grants(newcomers, "after a register write", 1'b1);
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
        crowd[index] = subscriber_of(index / 6, (index / 3) % 2, 4 * (index % 3) + bank);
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
    expect_no_grant      = 0;
    expect_qm_ready      = 0;
    flow_gap_limit       = 0;
    csr_active_write     = 0;
    prev_ack             = 0;
    prev_qm_ready        = 0;
    prev_req             = 0;
    worst_csr_latency    = 0;
    for (int port = 0; port < PORTS; port++) begin
      loads_port[port] = 0;
      port_hold[port]  = 0;
    end
    for (int number = 0; number < CLASSES; number++)
      loads_class[number] = 0;
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      loads_sub[subscriber]     = 0;
      committed_sub[subscriber] = 0;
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
      "weights":   watchdog_cycles = 100000;
      "classes":   watchdog_cycles = 160000;
      "handshake": watchdog_cycles = 100000;
      "ports":     watchdog_cycles = 60000;
      "events":    watchdog_cycles = 100000;
      "registers": watchdog_cycles = 550000;
      "onebank":   watchdog_cycles = 110000;
      "reset_clk": watchdog_cycles = 300000;
      "reset_reg": watchdog_cycles = 150000;
      default:     watchdog_cycles = 1000;
    endcase

    power_on_reset();
    find_subscribers_per_class();
    started = 1;
    if (test_name != "workload" && test_name != "idle" && test_name != "shaping" && test_name != "weights" &&
        test_name != "classes" && test_name != "handshake" && test_name != "ports" && test_name != "events" &&
        test_name != "registers" && test_name != "onebank" && test_name != "reset_clk" && test_name != "reset_reg") begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

  // One process for each run
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "shaping") begin
      run_shaping();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "weights") begin
      run_weights();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "classes") begin
      run_classes();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "handshake") begin
      run_handshake();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ports") begin
      run_ports();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "events") begin
      run_events();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "onebank") begin
      run_onebank();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_clk") begin
      run_reset_clk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_reg") begin
      run_reset_reg();
      finish_run();
    end
  end

endmodule
