Register-port ECO bench of release 1.2 on release 1.1's bench: register accesses behind their own answers,
beside late answers in each bank, back to back, behind withheld answers and to held grants; sweeper and walk beside late answers.

--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -20,6 +20,9 @@
   localparam real REG_RST_MIN_NS  = 40.0;
 
   localparam int  PARENT_WALK_TICKS = 72 * 128 / CYCLES_PER_TICK;
+  localparam int  WALK_TICKS        = 1024 * 128 / CYCLES_PER_TICK;
+  localparam longint HELD_DUE       = 64'h0fff_ffff_ffff_ffff;
+  localparam int  ACCESS_CAP        = 400;
 
   localparam int  READY_HIGH      = 0;
   localparam int  READY_LOW       = 1;
@@ -240,6 +243,22 @@
   longint       worst_csr_latency;
   int           ack_hold_max;
 
+  // Held answers, load relief and figures of the register-port phases
+  bit           answer_held    [SUBSCRIBERS];
+  bit           answer_prompt  [SUBSCRIBERS];
+  int           relief_subs    [$];
+  bit           relieved;
+  longint       phase_access_worst;
+  longint       phase_event_worst;
+  int           gap_subs       [$];
+  longint       gap_open       [SUBSCRIBERS];
+  longint       gap_worst;
+  int           gap_worst_sub;
+  longint       gap_accepts;
+  longint       phase_first_cycle;
+  int           locator_sub    [$];
+  longint       locator_since  [$];
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -391,6 +410,10 @@
     longint due;
     int     position;
     due = cycle + rng.range(latency_low, latency_high);
+    if (answer_prompt[subscriber])
+      due = cycle + 1;
+    if (answer_held[subscriber])
+      due = HELD_DUE;
     position = answer_due.size();
     while (position > 0 && answer_due[position - 1] > due)
       position--;
@@ -800,6 +823,7 @@
         accept_event();
       flow_monitor();
       solo_slot_monitor();
+      gap_monitor();
     end
 
     // What the next rising edge samples
@@ -5179,6 +5203,1118 @@
   endtask
 
   // ==========================================================================
+  // Register-port phases: held answers, timed accesses and load relief
+  // ==========================================================================
+
+  function automatic void phase_begin();
+    phase_first_cycle = cycle;
+  endfunction
+
+  function automatic void phase_end(string name);
+    $display("%s: %0d cycles", name, cycle - phase_first_cycle);
+  endfunction
+
+  function automatic bit quiet_subscriber(int subscriber);
+    return subscriber_exists(subscriber) && !book.backlog[subscriber] && !book.outstanding[subscriber] &&
+           !answer_waiting[subscriber] && status_waiting[subscriber] == 0;
+  endfunction
+
+  // Answers of later grants wait until released
+  function automatic void hold_answer(int subscriber);
+    answer_held[subscriber] = 1;
+  endfunction
+
+  // An answer already scheduled waits too
+  function automatic void defer_answer(int subscriber);
+    for (int position = 0; position < answer_sub.size(); position++)
+      if (answer_sub[position] == subscriber) begin
+        answer_sub.delete(position);
+        answer_due.delete(position);
+        answer_sub.push_back(subscriber);
+        answer_due.push_back(HELD_DUE);
+        return;
+      end
+  endfunction
+
+  function automatic bit answer_is_held(int subscriber);
+    foreach (answer_sub[position])
+      if (answer_sub[position] == subscriber && answer_due[position] == HELD_DUE)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void release_answer(int subscriber);
+    answer_held[subscriber] = 0;
+    answer_soon(subscriber);
+  endfunction
+
+  // Stops the load behind an access that has waited ACCESS_CAP cycles, so that
+  // the access and the run still complete
+  function automatic void relieve_load();
+    relieved = 1;
+    foreach (relief_subs[index])
+      stop_packets(relief_subs[index]);
+    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++)
+      if (answer_held[subscriber])
+        release_answer(subscriber);
+    ready_mode = READY_HIGH;
+  endfunction
+
+  // Answers 0 to 3 cycles after each handshake until every subscriber has been
+  // granted, then 12 cycles after. A status event for a bank whose answers
+  // come late can wait behind answer operations for thousands of cycles, so
+  // the answers turn late only once every status event has been applied.
+  task automatic start_late_answers(int subscribers [], int low, int high);
+    longint earlier [];
+    snapshot_subs(subscribers, earlier);
+    latency_low  = 0;
+    latency_high = 3;
+    start_all(subscribers, low, high);
+    foreach (subscribers[index])
+      for (int count = 0; loads_sub[subscribers[index]] == earlier[index]; count++) begin
+        if (count > 2000) begin
+          fail($sformatf("subscriber %0d not started within 2000 cycles", subscribers[index]));
+          break;
+        end
+        @(posedge clk);
+      end
+    wait_cycles(100);
+    latency_low  = 12;
+    latency_high = 12;
+  endtask
+
+  task automatic wait_granted(int subscriber, longint earlier);
+    for (int count = 0; loads_sub[subscriber] == earlier; count++) begin
+      if (count > 2000) begin
+        fail($sformatf("subscriber %0d not granted within 2000 cycles of its first status event", subscriber));
+        return;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // One packet granted first. A newly configured class or port conforms only
+  // after its first refresh, which would otherwise delay the grant that times
+  // a status event.
+  task automatic prime_path(int subscriber);
+    longint earlier;
+    earlier = loads_sub[subscriber];
+    add_packets(subscriber, 1, 64, 64);
+    wait_granted(subscriber, earlier);
+    while (book.outstanding[subscriber] || answer_waiting[subscriber])
+      @(posedge clk);
+    wait_cycles(40);
+  endtask
+
+  // Read data against the bench's copy
+  function automatic void check_read(int address, logic [31:0] data, string setting);
+    logic [31:0] expected;
+    bit          exact;
+    int          shaper;
+    int          word;
+    expected = expected_word(address, exact);
+    shaper   = mapped_shaper(address, word);
+    if (exact && data !== expected)
+      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h, %s", address, data, expected, setting));
+    if (!exact && shaper >= 0 && word == WORD_WEIGHT && data[3:0] !== expected[3:0])
+      fail($sformatf("weight at 0x%04h reads %0d, expected %0d, %s", address, data[3:0], expected[3:0], setting));
+  endfunction
+
+  function automatic string access_kind(bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  // csr_req to csr_ack in reg_clk cycles, with csr_ack sampled 2 ns after the
+  // rising edge as the access samples it
+  task automatic timed_access(input bit write, input int address, input logic [31:0] data,
+                              output logic [31:0] read_data, output longint waited, input string setting);
+    bit     acknowledged;
+    bit     capped;
+    longint raised;
+    capped = 0;
+    fork
+      csr_access(write, address, data, read_data, acknowledged, 0);
+      begin
+        wait (csr_req === 1'b1);
+        raised = reg_cycle;
+        while (csr_ack !== 1'b1) begin
+          @(posedge reg_clk);
+          #(REG_DRIVE_NS);
+          if (!capped && reg_cycle - raised >= ACCESS_CAP) begin
+            capped = 1;
+            fail($sformatf("register %s of 0x%04h not acknowledged after %0d reg_clk cycles, bound 200, %s",
+                           access_kind(write), address, reg_cycle - raised, setting));
+            relieve_load();
+          end
+        end
+        waited = reg_cycle - raised;
+      end
+    join
+    if (waited > phase_access_worst)
+      phase_access_worst = waited;
+    if (waited > 200 && !capped)
+      fail($sformatf("register %s of 0x%04h acknowledged after %0d reg_clk cycles, bound 200, %s",
+                     access_kind(write), address, waited, setting));
+    if (!acknowledged)
+      fail($sformatf("register access to 0x%04h cut off, %s", address, setting));
+    else if (write)
+      written(address, data);
+    else
+      check_read(address, read_data, setting);
+  endtask
+
+  // Status event to grant, against a bound that includes the pick after the
+  // event is applied
+  task automatic timed_status_event(int subscriber, int length, int bound, string setting, output longint waited);
+    longint earlier;
+    earlier = loads_sub[subscriber];
+    add_packets(subscriber, 1, length, length);
+    for (int count = 0; loads_sub[subscriber] == earlier && count < 8000; count++)
+      @(posedge clk);
+    waited = solo_load[subscriber] - status_accepted[subscriber];
+    if (loads_sub[subscriber] == earlier)
+      waited = cycle - status_accepted[subscriber];
+    if (waited > phase_event_worst)
+      phase_event_worst = waited;
+    if (loads_sub[subscriber] == earlier || waited > bound)
+      fail($sformatf("subscriber %0d not granted within %0d cycles of its status event (%0d), %s", subscriber, bound,
+                     waited, setting));
+  endtask
+
+  // ==========================================================================
+  // Register-port phases: answer to grant
+  // ==========================================================================
+
+  // Answer with backlog to the next grant of its subscriber
+  function automatic void gap_monitor();
+    if (gap_subs.size() == 0)
+      return;
+    if (last_load_cycle == cycle && gnt_valid === 1'b1 && gap_open[int'(gnt_subscriber)] >= 0) begin
+      longint gap;
+      gap = cycle - gap_open[int'(gnt_subscriber)];
+      if (gap > gap_worst) begin
+        gap_worst     = gap;
+        gap_worst_sub = int'(gnt_subscriber);
+      end
+      gap_open[int'(gnt_subscriber)] = -1;
+    end
+    if (accept_count != gap_accepts) begin
+      gap_accepts = accept_count;
+      if (event_is_answer && event_backlog)
+        foreach (gap_subs[index])
+          if (gap_subs[index] == event_sub)
+            gap_open[event_sub] = cycle;
+    end
+  endfunction
+
+  function automatic void gap_start(int subscribers []);
+    gap_subs.delete();
+    foreach (subscribers[index]) begin
+      gap_subs.push_back(subscribers[index]);
+      gap_open[subscribers[index]] = -1;
+    end
+    gap_worst     = 0;
+    gap_worst_sub = -1;
+    gap_accepts   = accept_count;
+  endfunction
+
+  // Answers still waiting count with their wait so far
+  function automatic void gap_stop();
+    foreach (gap_subs[index]) begin
+      if (gap_open[gap_subs[index]] >= 0 && cycle - gap_open[gap_subs[index]] > gap_worst) begin
+        gap_worst     = cycle - gap_open[gap_subs[index]];
+        gap_worst_sub = gap_subs[index];
+      end
+      gap_open[gap_subs[index]] = -1;
+    end
+    gap_subs.delete();
+  endfunction
+
+  // ==========================================================================
+  // Register-port phases: the walk under load
+  // ==========================================================================
+
+  // Idle subscribers at 1 byte a tick with the largest bursts, which every
+  // walk refresh writes back, so that their timestamps give the walk's
+  // position
+  task automatic walk_locators_start();
+    phase_begin();
+    locator_sub.delete();
+    locator_since.delete();
+    for (int port = 0; port < PORTS; port++)
+      for (int half = 0; half < 2; half++)
+        for (int index = 11; index >= 8; index--) begin
+          int subscriber;
+          subscriber = subscriber_of(port, 3 + 4 * half, index);
+          if (!quiet_subscriber(subscriber) || shadow_rates[subscriber] != 0 || shadow_bursts[subscriber] != 0)
+            continue;
+          configure(subscriber, 256, 256, BURST_FULL, BURST_FULL, int'(shadow_weight[subscriber][3:0]));
+          locator_sub.push_back(subscriber);
+          locator_since.push_back(ticks.high(cycle));
+          break;
+        end
+    $display("walk locators: %0d idle subscribers", locator_sub.size());
+    phase_end("walk_locators_start");
+  endtask
+
+  function automatic longint tick_modulo(longint value, longint modulus);
+    return ((value % modulus) + modulus) % modulus;
+  endfunction
+
+  // Walk phase, the tick of index 0 modulo one walk, that most visited
+  // locators agree on within 2 ticks. A locator refreshed late under load
+  // gives a later phase, so the majority is taken.
+  task automatic walk_locate(output longint phase);
+    logic [31:0] data;
+    longint      candidate [$];
+    int          best;
+    int          best_votes;
+    phase = -1;
+    for (int attempt = 0; attempt < 12 && phase < 0; attempt++) begin
+      candidate.delete();
+      foreach (locator_sub[index]) begin
+        longint stamp;
+        csr_read_word(shaper_address(locator_sub[index], WORD_STAMP), data);
+        stamp = ticks.unwrap(int'(data[15:0]), cycle);
+        if (stamp > locator_since[index])
+          candidate.push_back(tick_modulo(stamp - 16 * locator_sub[index], WALK_TICKS));
+      end
+      best       = -1;
+      best_votes = 0;
+      foreach (candidate[first]) begin
+        int votes;
+        votes = 0;
+        foreach (candidate[other])
+          if (tick_modulo(candidate[other] - candidate[first], WALK_TICKS) <= 2)
+            votes++;
+        if (votes > best_votes) begin
+          best       = first;
+          best_votes = votes;
+        end
+      end
+      if (best >= 0)
+        phase = candidate[best];
+      else
+        wait_cycles(1000);
+    end
+    if (phase < 0)
+      fail("no walk locator refreshed, the walk's position is unknown");
+  endtask
+
+  // Next slot of a subscriber at or after a tick
+  function automatic longint walk_slot(longint phase, int subscriber, longint from_tick);
+    return from_tick + tick_modulo(phase + 16 * subscriber - from_tick, WALK_TICKS);
+  endfunction
+
+  // Rateless idle subscribers of a bank whose slots fall in a range of ticks,
+  // given the locators' rates and read back
+  task automatic walk_targets(int bank, longint phase, longint first_tick, longint last_tick, int most,
+                              int exclude [], output int targets [$], output longint slots [$]);
+    targets.delete();
+    slots.delete();
+    for (int subscriber = bank; subscriber < SUBSCRIBERS && targets.size() < most; subscriber += 4) begin
+      longint slot;
+      bit      taken;
+      slot  = walk_slot(phase, subscriber, first_tick);
+      taken = !quiet_subscriber(subscriber) || shadow_rates[subscriber] != 0 || shadow_bursts[subscriber] != 0;
+      foreach (exclude[index])
+        if (exclude[index] == subscriber)
+          taken = 1;
+      foreach (locator_sub[index])
+        if (locator_sub[index] == subscriber)
+          taken = 1;
+      foreach (slots[index])
+        if (slot < slots[index] + 48 && slot > slots[index] - 48)
+          taken = 1;
+      if (taken || slot > last_tick)
+        continue;
+      targets.push_back(subscriber);
+      slots.push_back(slot);
+    end
+    foreach (targets[index]) begin
+      configure(targets[index], 256, 256, BURST_FULL, BURST_FULL, int'(shadow_weight[targets[index]][3:0]));
+      check_shaper(targets[index]);
+    end
+  endtask
+
+  // Refreshed within 512 cycles of the slot, with the level grown by the
+  // elapsed time times the rate
+  task automatic walk_targets_check(string setting, int targets [$], longint slots [$], longint load_first_tick,
+                                    longint load_last_tick, output int checked, inout longint worst_late);
+    logic [31:0] data;
+    checked = 0;
+    foreach (targets[index]) begin
+      longint stamp;
+      longint late;
+      if (slots[index] < load_first_tick + 8 || slots[index] + 64 > load_last_tick)
+        continue;
+      checked++;
+      csr_read_word(shaper_address(targets[index], WORD_STAMP), data);
+      stamp = ticks.unwrap(int'(data[15:0]), cycle);
+      late  = stamp - slots[index];
+      if (late < -2)
+        fail($sformatf("walk did not refresh idle subscriber %0d at its slot, tick %0d (last refresh at tick %0d), %s",
+                       targets[index], slots[index], stamp, setting));
+      else begin
+        if (8 * late > worst_late)
+          worst_late = 8 * late;
+        if (late > 65)
+          fail($sformatf("walk refreshed idle subscriber %0d %0d cycles after its slot at tick %0d, bound 512, %s",
+                         targets[index], 8 * late, slots[index], setting));
+      end
+      check_shaper(targets[index]);
+    end
+  endtask
+
+  // ==========================================================================
+  // events: register accesses to a subscriber whose own answer waits
+  // ==========================================================================
+
+  // An access raised as soon as its subscriber's held answer is accepted must
+  // wait for that answer and still meet its bound. In the first four trials
+  // two subscribers granted before the target keep the lower list entries with
+  // held answers, released with the target's, so that the target's answer
+  // waits two mask windows behind theirs while six subscribers of the bank
+  // take every grant. The last two trials answer those six 12 cycles after
+  // each handshake instead.
+  task automatic own_answer_accesses();
+    int          crowd [];
+    int          ahead [2];
+    int          target;
+    int          address;
+    int          bank;
+    bit          write;
+    bit          backlog;
+    bit          late;
+    int          word;
+    int          before_length;
+    logic [31:0] value;
+    logic [31:0] data;
+    longint      waited;
+    longint      worst;
+    longint      grants;
+    string       setting;
+    phase_begin();
+    worst              = 0;
+    relieved           = 0;
+    phase_access_worst = 0;
+    configure_full(port_shaper(6), 0);
+    configure_full(port_shaper(7), 0);
+    for (int trial = 0; trial < 6 && !relieved; trial++) begin
+      bank   = (trial % 4 < 2) ? 0 : 2;
+      late   = trial >= 4;
+      crowd  = new[6];
+      for (int index = 0; index < 6; index++)
+        crowd[index] = subscriber_of(6 + index / 3, index / 3, 4 * (index % 3) + bank);
+      ahead[0] = subscriber_of(7, 3, 4 + bank);
+      ahead[1] = subscriber_of(7, 3, 8 + bank);
+      target   = subscriber_of(6, 2, 4 + bank);
+      write    = trial % 2 == 1;
+      backlog  = trial % 4 == 0 || trial % 4 == 3;
+      word     = (trial % 4 == 2) ? WORD_STATE : WORD_WEIGHT;
+      address  = shaper_address(target, word);
+      configure_set(crowd);
+      configure_path(target, 0);
+      configure_path(ahead[0], 0);
+      configure_path(ahead[1], 0);
+      relief_subs.delete();
+      foreach (crowd[index])
+        relief_subs.push_back(crowd[index]);
+      relief_subs.push_back(target);
+      latency_low  = 0;
+      latency_high = 3;
+      ready_mode   = READY_HIGH;
+      port_target  = 8'hff;
+
+      // Held answers, those ahead first
+      if (!late)
+        foreach (ahead[index]) begin
+          hold_answer(ahead[index]);
+          add_packets(ahead[index], 1, 64, 64);
+          while (!answer_is_held(ahead[index]))
+            @(posedge clk);
+        end
+      hold_answer(target);
+      grants = loads_sub[target];
+      add_packets(target, -1, 40, 4000);
+      wait_granted(target, grants);
+      while (!answer_is_held(target))
+        @(posedge clk);
+      if (late)
+        start_late_answers(crowd, 40, 40);
+      else
+        start_all(crowd, 40, 40);
+      wait_cycles(200);
+
+      // Target's answer accepted last
+      if (!backlog)
+        stop_packets(target);
+      before_length = book.head_length[target];
+      release_answer(target);
+      if (!late) begin
+        release_answer(ahead[1]);
+        release_answer(ahead[0]);
+      end
+      hold_answer(target);
+      while (book.outstanding[target])
+        @(posedge clk);
+
+      setting = $sformatf("%s behind the answer of subscriber %0d with backlog %0d, trial %0d", access_kind(write),
+                          target, backlog, trial);
+      value = 32'(rng.range(0, 15));
+      timed_access(write, address, value, data, waited, setting);
+      if (waited > worst)
+        worst = waited;
+      if (!write && word == WORD_WEIGHT && head_length_field(data) != book.head_length[target])
+        fail($sformatf("subscriber %0d read head length %0d, the answer accepted before the read set %0d (%0d before)",
+                       target, head_length_field(data), book.head_length[target], before_length));
+      if (!write && word == WORD_STATE && data[2] !== book.backlog[target])
+        fail($sformatf("subscriber %0d read backlog bit %0d, the answer accepted before the read set %0d", target,
+                       data[2], book.backlog[target]));
+      if (!write && word == WORD_WEIGHT && book.head_length[target] == before_length)
+        $display("own answer trial %0d: head length unchanged by the answer, the read shows no order", trial);
+
+      stop_all(crowd);
+      stop_packets(target);
+      if (answer_held[target])
+        release_answer(target);
+      wait_quiet();
+      expect_event_state(target);
+      check_shaper(target);
+    end
+    relief_subs.delete();
+    latency_low  = 0;
+    latency_high = 3;
+    $display("access behind its own subscriber's answer: at most %0d reg_clk cycles", worst);
+    phase_end("own_answer_accesses");
+  endtask
+
+  // ==========================================================================
+  // events: two answers withheld beside full-rate grants
+  // ==========================================================================
+
+  // Two grants keep their answers for 2,400 cycles while eight subscribers of
+  // banks 1 to 3 take every grant, answered a cycle after each handshake. A
+  // pick is then in its class stage at every decision and only two entries are
+  // free. A register access to an idle bank-0 subscriber and a status event
+  // for another start together, and the walk must go on refreshing bank 0.
+  task automatic withheld_answer_entries();
+    int          crowd [];
+    int          held [2];
+    int          target;
+    int          newcomer;
+    int          exclude [];
+    int          targets [$];
+    longint      slots [$];
+    longint      phase;
+    longint      waited;
+    longint      event_waited;
+    longint      worst;
+    longint      late;
+    longint      count;
+    real         rate;
+    longint      first_tick;
+    longint      last_tick;
+    logic [31:0] data;
+    string       setting;
+    int          checked;
+    int          walked;
+    phase_begin();
+    crowd = '{subscriber_of(0, 0, 5), subscriber_of(0, 1, 2), subscriber_of(0, 1, 7), subscriber_of(1, 2, 1),
+              subscriber_of(1, 2, 6), subscriber_of(1, 3, 3), subscriber_of(0, 0, 1), subscriber_of(1, 3, 6)};
+    held[0] = subscriber_of(2, 6, 1);
+    held[1] = subscriber_of(3, 7, 2);
+    target  = subscriber_of(4, 6, 8);
+    for (int port = 2; port < 6; port++)
+      configure_full(port_shaper(port), 0);
+    configure_set(crowd);
+    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure_path(held[0], 0);
+    configure_path(held[1], 0);
+    configure_path(target, 0);
+    latency_low  = 0;
+    latency_high = 3;
+    ready_mode   = READY_HIGH;
+    port_target  = 8'hff;
+    worst              = 0;
+    late               = 0;
+    walked             = 0;
+    relieved           = 0;
+    phase_event_worst  = 0;
+    phase_access_worst = 0;
+    exclude = '{target, subscriber_of(5, 6, 0), subscriber_of(5, 6, 4)};
+    for (int trial = 0; trial < 2 && !relieved; trial++) begin
+      newcomer = subscriber_of(5, 6, 4 * trial);
+      configure_path(newcomer, 0);
+      prime_path(newcomer);
+      relief_subs.delete();
+      foreach (crowd[index])
+        relief_subs.push_back(crowd[index]);
+
+      // Walk target in bank 0, its slot about 100 ticks into the load
+      walk_locate(phase);
+      targets.delete();
+      if (phase >= 0) begin
+        first_tick = ticks.high(cycle);
+        walk_targets(0, phase, first_tick + 200, first_tick + 700, 1, exclude, targets, slots);
+        if (slots.size() > 0)
+          while (ticks.high(cycle) < slots[0] - 100)
+            @(posedge clk);
+      end
+
+      // Two held answers, then the full-rate crowd
+      foreach (held[index]) begin
+        hold_answer(held[index]);
+        add_packets(held[index], 1, 64, 64);
+      end
+      for (int count_wait = 0; !(book.outstanding[held[0]] && book.outstanding[held[1]]) && count_wait < 2000;
+           count_wait++)
+        @(posedge clk);
+      if (!(book.outstanding[held[0]] && book.outstanding[held[1]]))
+        fail("the two grants whose answers are held were not taken");
+      latency_low  = 1;
+      latency_high = 1;
+      start_all(crowd, 40, 40);
+      wait_cycles(300);
+      first_tick = ticks.high(cycle);
+
+      setting = $sformatf("two answers withheld beside full-rate grants, trial %0d", trial);
+      fork
+        timed_access(trial == 1 ? 1'b0 : 1'b1, shaper_address(target, trial == 1 ? WORD_STATE : WORD_WEIGHT),
+                     32'(rng.range(0, 15)), data, waited, setting);
+        begin
+          wait (csr_req === 1'b1);
+          timed_status_event(newcomer, 64, 64 + 8, setting, event_waited);
+        end
+        begin
+          wait (csr_req === 1'b1);
+          measure(2400, count, rate);
+          $display("%s: %0d grants in 2400 cycles, %0d slots without a grant", setting, count, 1200 - count);
+          if (1200 - count > 4 * (2 + 2400 / 128))
+            fail($sformatf("%s: %0d grant slots lost in 2400 cycles, more than four for each of %0d entry waits",
+                           setting, 1200 - count, 2 + 2400 / 128));
+          last_tick = ticks.low(cycle);
+          foreach (held[index])
+            if (answer_held[held[index]])
+              release_answer(held[index]);
+        end
+      join
+      if (waited > worst)
+        worst = waited;
+      if (phase >= 0) begin
+        walk_targets_check(setting, targets, slots, first_tick, last_tick, checked, late);
+        walked += checked;
+      end
+      latency_low  = 0;
+      latency_high = 3;
+      stop_all(crowd);
+      wait_quiet();
+      expect_event_state(newcomer);
+    end
+    relief_subs.delete();
+    if (walked == 0)
+      fail("no walk slot of an idle subscriber fell while the answers were held");
+    $display("two answers withheld: access at most %0d reg_clk cycles, status event to grant at most %0d cycles, %0d walk slots, at most %0d cycles late",
+             worst, phase_event_worst, walked, late);
+    phase_end("withheld_answer_entries");
+  endtask
+
+  // ==========================================================================
+  // handshake: register accesses to held grants
+  // ==========================================================================
+
+  // gnt_ready stays low for 2,000 cycles with one grant in the grant register
+  // and a second subscriber in the skid register. Accesses to both must meet
+  // their bound before gnt_ready rises, and the skid grant must follow at the
+  // next grant edge.
+  task automatic held_grant_accesses();
+    int          shown;
+    int          skid;
+    int          order [3];
+    bit          write [3];
+    int          word  [3];
+    logic [31:0] data;
+    longint      waited;
+    longint      worst;
+    longint      taken_cycle;
+    longint      skid_loads;
+    string       setting;
+    phase_begin();
+    shown = subscriber_of(2, 4, 1);
+    skid  = subscriber_of(4, 6, 8);
+    configure_full(port_shaper(2), 0);
+    configure_full(port_shaper(4), 0);
+    configure_path(shown, 0);
+    configure_path(skid, 0);
+    latency_low        = 0;
+    latency_high       = 3;
+    port_target        = 8'hff;
+    worst              = 0;
+    relieved           = 0;
+    phase_access_worst = 0;
+    for (int trial = 0; trial < 2; trial++) begin
+      ready_mode = READY_LOW;
+      add_packets(shown, 1, 100, 100);
+      while (gnt_valid !== 1'b1)
+        @(posedge clk);
+      if (int'(gnt_subscriber) != shown)
+        fail($sformatf("grant for subscriber %0d where only %0d had backlog", gnt_subscriber, shown));
+      add_packets(skid, 1, 200, 200);
+      while (status_waiting[skid] > 0)
+        @(posedge clk);
+      wait_cycles(40);
+
+      // Skid, grant and skid subscribers in turn
+      order = '{skid, shown, skid};
+      if (trial == 0) begin
+        write = '{1'b1, 1'b0, 1'b0};
+        word  = '{WORD_WEIGHT, WORD_WEIGHT, WORD_STATE};
+      end else begin
+        write = '{1'b0, 1'b1, 1'b1};
+        word  = '{WORD_WEIGHT, WORD_WEIGHT, WORD_RATES};
+      end
+      fork
+        for (int step = 0; step < 3; step++) begin
+          if (order[step] == skid)
+            setting = $sformatf("%s of subscriber %0d in the skid register with gnt_ready low",
+                                access_kind(write[step]), order[step]);
+          else
+            setting = $sformatf("%s of subscriber %0d in the grant register with gnt_ready low",
+                                access_kind(write[step]), order[step]);
+          timed_access(write[step], shaper_address(order[step], word[step]),
+                       (word[step] == WORD_RATES) ? shadow_rates[order[step]] : 32'(rng.range(0, 15)), data, waited,
+                       setting);
+          if (waited > worst)
+            worst = waited;
+        end
+        begin
+          wait (csr_req === 1'b1);
+          wait_cycles(2000);
+          skid_loads = loads_sub[skid];
+          ready_mode = READY_HIGH;
+          while (!book.outstanding[shown])
+            @(posedge clk);
+          taken_cycle = cycle;
+          while (loads_sub[skid] == skid_loads && cycle - taken_cycle < 100)
+            @(posedge clk);
+          if (loads_sub[skid] == skid_loads || solo_load[skid] - taken_cycle > 2)
+            fail($sformatf("subscriber %0d did not follow the held grant from the skid register", skid));
+        end
+      join
+      wait_quiet();
+      expect_event_state(shown);
+      expect_event_state(skid);
+      check_shaper(skid);
+    end
+    $display("access to held grants with gnt_ready low: at most %0d reg_clk cycles", worst);
+    phase_end("held_grant_accesses");
+  endtask
+
+  // ==========================================================================
+  // onebank: register accesses beside late answers in each bank
+  // ==========================================================================
+
+  // Twelve subscribers of one bank take every grant with answers 12 cycles
+  // after each handshake, bank by bank. Every word of an idle and of a busy
+  // subscriber of the bank is read, the writable ones are written and read
+  // back, and port and class words are read and written under the same load.
+  task automatic late_answer_bank_accesses();
+    int          crowd [];
+    int          idle;
+    int          member;
+    int          addresses [$];
+    bit          writes [$];
+    logic [31:0] values [$];
+    logic [31:0] data;
+    longint      waited;
+    string       setting;
+    phase_begin();
+    relieved           = 0;
+    phase_access_worst = 0;
+    configure_full(port_shaper(0), 0);
+    configure_full(port_shaper(1), 0);
+    for (int number = 0; number < 2; number++) begin
+      configure_full(class_shaper(number), 0);
+      configure_full(class_shaper(8 + number), 0);
+    end
+    for (int bank = 0; bank < 4 && !relieved; bank++) begin
+      bank_crowd(bank, crowd);
+      idle   = subscriber_of(3, 4, 4 + bank);
+      member = crowd[4];
+      configure_set(crowd);
+      relief_subs.delete();
+      foreach (crowd[index])
+        relief_subs.push_back(crowd[index]);
+
+      // Every word, writes and read-back, port and class words
+      addresses.delete();
+      writes.delete();
+      values.delete();
+      for (int word = 0; word < 8; word++) begin
+        addresses.push_back(shaper_address(idle, word));
+        addresses.push_back(shaper_address(member, word));
+      end
+      addresses.push_back(shaper_address(idle, WORD_RATES));
+      addresses.push_back(shaper_address(idle, WORD_BURSTS));
+      addresses.push_back(shaper_address(idle, WORD_WEIGHT));
+      addresses.push_back(shaper_address(member, WORD_WEIGHT));
+      for (int word = 0; word < 5; word++) begin
+        addresses.push_back(shaper_address(port_shaper(port_of(member)), word));
+        addresses.push_back(shaper_address(class_shaper(class_of(member)), word));
+      end
+      addresses.push_back(shaper_address(port_shaper(7), WORD_WEIGHT));
+      addresses.push_back(shaper_address(class_shaper(62), WORD_RATES));
+      addresses.push_back(shaper_address(class_shaper(62), WORD_WEIGHT));
+      foreach (addresses[index]) begin
+        writes.push_back(index >= 16 && index < 20 || index >= 30);
+        values.push_back(rng.next());
+      end
+      for (int index = 0; index < 4; index++) begin
+        addresses.push_back(addresses[16 + index]);
+        writes.push_back(1'b0);
+        values.push_back(0);
+      end
+      for (int index = 0; index < 3; index++) begin
+        addresses.push_back(addresses[30 + index]);
+        writes.push_back(1'b0);
+        values.push_back(0);
+      end
+
+      ready_mode   = READY_HIGH;
+      port_target  = 8'hff;
+      start_late_answers(crowd, 40, 40);
+      wait_cycles(200);
+      foreach (addresses[index]) begin
+        if (relieved)
+          break;
+        setting = $sformatf("twelve subscribers of bank %0d answered 12 cycles after each handshake", bank);
+        timed_access(writes[index], addresses[index], values[index], data, waited, setting);
+      end
+      stop_all(crowd);
+      wait_quiet();
+      check_shaper(idle);
+      check_shaper(member);
+      $display("register access beside late answers in bank %0d: at most %0d reg_clk cycles", bank,
+               phase_access_worst);
+    end
+    relief_subs.delete();
+    latency_low  = 0;
+    latency_high = 3;
+    phase_end("late_answer_bank_accesses");
+  endtask
+
+  // ==========================================================================
+  // onebank: register accesses back to back beside late answers
+  // ==========================================================================
+
+  // Register accesses to banks 0 and 1 back to back for 6,000 cycles, beside
+  // eight bank-0 subscribers with late answers and a slow bank-0 subscriber
+  // that only sweeper refreshes make eligible. Its own answers merge into its
+  // grants, so only the sweeper stands between it and its rate. Status events
+  // for idle bank-1 subscribers come every 500 cycles and must be applied
+  // within 74 cycles.
+  task automatic back_to_back_accesses();
+    int          crowd [];
+    int          slow;
+    int          events [8];
+    int          reached [4];
+    int          exclude [];
+    int          targets [$];
+    longint      slots [$];
+    longint      phase;
+    longint      start;
+    longint      first_tick;
+    longint      last_tick;
+    longint      waited;
+    longint      event_waited;
+    longint      late;
+    longint      grants;
+    int          accesses;
+    int          checked;
+    logic [31:0] data;
+    string       setting;
+    phase_begin();
+    relieved           = 0;
+    phase_access_worst = 0;
+    phase_event_worst  = 0;
+    bank_crowd(0, crowd);
+    crowd   = new[8](crowd);
+    slow    = subscriber_of(4, 2, 4);
+    reached[0] = subscriber_of(3, 5, 0);
+    reached[1] = subscriber_of(3, 5, 1);
+    reached[2] = crowd[2];
+    reached[3] = crowd[5];
+    foreach (events[index])
+      events[index] = subscriber_of(5 + index / 4, 6 + (index / 2) % 2, 1 + 4 * (index % 2));
+    for (int port = 2; port < 7; port++)
+      configure_full(port_shaper(port), 0);
+    configure_set(crowd);
+    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure_path(slow, 0);
+    configure(slow, 8 * 256, 8 * 256, 32, 32, 0);
+    foreach (events[index]) begin
+      configure_path(events[index], 0);
+      prime_path(events[index]);
+    end
+    exclude = new[14];
+    foreach (events[index])
+      exclude[index] = events[index];
+    foreach (reached[index])
+      exclude[8 + index] = reached[index];
+    exclude[12] = slow;
+    exclude[13] = subscriber_of(4, 6, 8);
+    relief_subs.delete();
+    foreach (crowd[index])
+      relief_subs.push_back(crowd[index]);
+    relief_subs.push_back(slow);
+
+    // Walk targets
+    walk_locate(phase);
+    targets.delete();
+    if (phase >= 0)
+      walk_targets(0, phase, ticks.high(cycle) + 250, ticks.high(cycle) + 650, 3, exclude, targets, slots);
+
+    // Load
+    latency_low  = 0;
+    latency_high = 3;
+    ready_mode   = READY_HIGH;
+    port_target  = 8'hff;
+    grants       = loads_sub[slow];
+    answer_prompt[slow] = 1;
+    add_packets(slow, -1, 200, 200);
+    wait_granted(slow, grants);
+    start_late_answers(crowd, 40, 40);
+    wait_cycles(200);
+    attach_windows(slow, 200, 1);
+    committed_window[slow].start_lower(ticks.high(cycle));
+    peak_window[slow].start_lower(ticks.high(cycle));
+    gap_start('{crowd[0], crowd[1], crowd[2], crowd[3], crowd[4], crowd[5], crowd[6], crowd[7], slow});
+    // Accesses and status events side by side
+    start      = cycle;
+    first_tick = ticks.high(cycle);
+    accesses   = 0;
+    fork
+      while (cycle - start < 6000 && !relieved) begin
+        int subscriber;
+        int word;
+        bit write;
+        subscriber = reached[accesses % 4];
+        write      = accesses % 3 == 1;
+        word       = write ? WORD_WEIGHT : (accesses / 4) % 7;
+        setting    = $sformatf("accesses back to back beside eight bank-0 subscribers with late answers, access %0d",
+                               accesses);
+        timed_access(write, shaper_address(subscriber, word), 32'(rng.range(0, 15)), data, waited, setting);
+        accesses++;
+      end
+      foreach (events[index]) begin
+        wait_cycles(500);
+        if (cycle - start < 5500)
+          timed_status_event(events[index], 64, 74 + 8 + 2,
+                             "status event in bank 1 beside register accesses back to back", event_waited);
+      end
+    join
+    last_tick = ticks.low(cycle);
+    gap_stop();
+    stop_lower(slow, ticks.low(cycle));
+    $display("slow subscriber %0d beside accesses back to back: committed %0.1f of %0d (rate units)", slow,
+             committed_window[slow].measured_rate(ticks.low(cycle)), committed_window[slow].rate);
+    stop_all(crowd);
+    stop_packets(slow);
+    answer_prompt[slow] = 0;
+    wait_quiet();
+    late = 0;
+    checked = 0;
+    if (phase >= 0)
+      walk_targets_check("accesses back to back beside late answers", targets, slots, first_tick, last_tick, checked,
+                         late);
+    if (checked == 0)
+      fail("no walk slot of an idle bank-0 subscriber fell among the accesses back to back");
+    check_shaper(slow);
+    $display("accesses back to back: %0d in %0d cycles, at most %0d reg_clk cycles; status event to grant at most %0d cycles; answer to grant at most %0d cycles (subscriber %0d); %0d walk slots, at most %0d cycles late",
+             accesses, cycle - start, phase_access_worst, phase_event_worst, gap_worst, gap_worst_sub, checked, late);
+    relief_subs.delete();
+    latency_low  = 0;
+    latency_high = 3;
+    phase_end("back_to_back_accesses");
+  endtask
+
+  // ==========================================================================
+  // onebank: late answers and a register access to one of their subscribers
+  // ==========================================================================
+
+  // Seven subscribers of bank 0, 616 last, take every grant with answers 12
+  // cycles after each handshake. An access to 616 waits for its own answer,
+  // which must go first among answers: the access meets its bound, a read
+  // returns the last answer's head length and 616 is granted again. Its
+  // answers after csr_req are held until the access ends.
+  task automatic late_answer_own_access();
+    int          crowd [];
+    int          target;
+    int          address;
+    logic [31:0] value;
+    logic [31:0] data;
+    longint      waited;
+    longint      grants;
+    longint      acknowledged_cycle;
+    int          length;
+    string       setting;
+    phase_begin();
+    relieved           = 0;
+    phase_access_worst = 0;
+    bank_crowd(0, crowd);
+    crowd    = new[7](crowd);
+    target   = subscriber_of(4, 6, 8);
+    crowd[6] = target;
+    for (int port = 0; port < 5; port++)
+      configure_full(port_shaper(port), 0);
+    configure_set(crowd);
+    address = shaper_address(target, WORD_WEIGHT);
+    relief_subs.delete();
+    foreach (crowd[index])
+      relief_subs.push_back(crowd[index]);
+    ready_mode   = READY_HIGH;
+    port_target  = 8'hff;
+    for (int trial = 0; trial < 4 && !relieved; trial++) begin
+      start_late_answers(crowd, 40, 40);
+      wait_cycles(300 + 37 * trial);
+      value   = 32'(rng.range(0, 15));
+      setting = $sformatf("%s of subscriber %0d beside six bank-0 subscribers with late answers, trial %0d",
+                          access_kind(trial % 2 == 0), target, trial);
+      fork
+        timed_access(trial % 2 == 0, address, value, data, waited, setting);
+        begin
+          wait (csr_req === 1'b1);
+          hold_answer(target);
+          defer_answer(target);
+          grants = loads_sub[target];
+          while (event_on && event_sub == target)
+            @(posedge clk);
+          length = book.head_length[target];
+        end
+      join
+      acknowledged_cycle = cycle;
+      if (trial % 2 == 1 && head_length_field(data) != length)
+        fail($sformatf("subscriber %0d read head length %0d, the last answer before csr_req set %0d", target,
+                       head_length_field(data), length));
+      if (answer_held[target])
+        release_answer(target);
+      while (loads_sub[target] == grants && cycle - acknowledged_cycle < 400 && !relieved)
+        @(posedge clk);
+      if (loads_sub[target] == grants && !relieved)
+        fail($sformatf("subscriber %0d not granted within 400 cycles of the access's acknowledge, its answer not applied",
+                       target));
+      stop_all(crowd);
+      wait_quiet();
+      expect_event_state(target);
+    end
+    relief_subs.delete();
+    latency_low  = 0;
+    latency_high = 3;
+    $display("access to subscriber %0d beside late answers in bank 0: at most %0d reg_clk cycles", target,
+             phase_access_worst);
+    phase_end("late_answer_own_access");
+  endtask
+
+  // ==========================================================================
+  // onebank: sweeper and walk beside late answers
+  // ==========================================================================
+
+  // The load above without register accesses, beside two slow subscribers that
+  // only sweeper refreshes make eligible, one in class 35 of bank 0 and one in
+  // class 36 of bank 1. Their own answers merge into their grants. For 8,000
+  // cycles both must keep their rates and the walk must go on refreshing bank
+  // 0. Each is alone in its class, because the sweeper's pick within a class
+  // moves on only once a sweep and would leave a second candidate one refresh
+  // in 16 sweeps.
+  task automatic sweeper_beside_answers();
+    int     crowd [];
+    int     slow [2];
+    int     exclude [];
+    int     targets [$];
+    longint slots [$];
+    longint phase;
+    longint first_tick;
+    longint last_tick;
+    longint late;
+    int     checked;
+    phase_begin();
+    bank_crowd(0, crowd);
+    crowd    = new[7](crowd);
+    crowd[6] = subscriber_of(4, 6, 8);
+    slow[0]  = subscriber_of(4, 3, 0);
+    slow[1]  = subscriber_of(4, 4, 1);
+    for (int port = 0; port < 5; port++)
+      configure_full(port_shaper(port), 0);
+    configure_set(crowd);
+    foreach (slow[index]) begin
+      configure_path(slow[index], 0);
+      configure(slow[index], 8 * 256, 8 * 256, 32, 32, 0);
+    end
+    exclude = '{slow[0], slow[1]};
+
+    // Walk targets
+    walk_locate(phase);
+    targets.delete();
+    if (phase >= 0)
+      walk_targets(0, phase, ticks.high(cycle) + 300, ticks.high(cycle) + 1000, 3, exclude, targets, slots);
+
+    latency_low  = 0;
+    latency_high = 3;
+    ready_mode   = READY_HIGH;
+    port_target  = 8'hff;
+    foreach (slow[index]) begin
+      longint grants;
+      grants = loads_sub[slow[index]];
+      answer_prompt[slow[index]] = 1;
+      add_packets(slow[index], -1, 200, 200);
+      wait_granted(slow[index], grants);
+    end
+    start_late_answers(crowd, 40, 40);
+    wait_cycles(500);
+
+    // Window
+    foreach (slow[index]) begin
+      attach_windows(slow[index], 200, 1);
+      committed_window[slow[index]].start_lower(ticks.high(cycle));
+      peak_window[slow[index]].start_lower(ticks.high(cycle));
+    end
+    gap_start('{crowd[0], crowd[1], crowd[2], crowd[3], crowd[4], crowd[5], crowd[6], slow[0], slow[1]});
+    first_tick = ticks.high(cycle);
+    wait_cycles(8000);
+    last_tick = ticks.low(cycle);
+    gap_stop();
+    foreach (slow[index]) begin
+      $display("slow subscriber %0d of bank %0d beside late answers in bank 0: committed %0.1f of %0d (rate units)",
+               slow[index], bank_of(slow[index]), committed_window[slow[index]].measured_rate(ticks.low(cycle)),
+               committed_window[slow[index]].rate);
+      stop_lower(slow[index], ticks.low(cycle));
+    end
+    stop_all(crowd);
+    foreach (slow[index]) begin
+      stop_packets(slow[index]);
+      answer_prompt[slow[index]] = 0;
+    end
+    wait_quiet();
+    late    = 0;
+    checked = 0;
+    if (phase >= 0)
+      walk_targets_check("sweeper beside late answers", targets, slots, first_tick, last_tick, checked, late);
+    if (checked == 0)
+      fail("no walk slot of an idle bank-0 subscriber fell beside the late answers");
+    foreach (slow[index])
+      check_shaper(slow[index]);
+    $display("sweeper beside late answers: answer to grant at most %0d cycles (subscriber %0d), %0d walk slots, at most %0d cycles late",
+             gap_worst, gap_worst_sub, checked, late);
+    latency_low  = 0;
+    latency_high = 3;
+    phase_end("sweeper_beside_answers");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -5224,6 +6360,12 @@
     prev_qm_ready        = 0;
     prev_req             = 0;
     worst_csr_latency    = 0;
+    relieved             = 0;
+    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
+      answer_held[subscriber]   = 0;
+      answer_prompt[subscriber] = 0;
+      gap_open[subscriber]      = -1;
+    end
     for (int port = 0; port < PORTS; port++) begin
       loads_port[port] = 0;
       port_hold[port]  = 0;
@@ -5279,11 +6421,11 @@
       "shaping":   watchdog_cycles = 120000;
       "weights":   watchdog_cycles = 100000;
       "classes":   watchdog_cycles = 160000;
-      "handshake": watchdog_cycles = 100000;
+      "handshake": watchdog_cycles = 120000;
       "ports":     watchdog_cycles = 90000;
-      "events":    watchdog_cycles = 100000;
+      "events":    watchdog_cycles = 160000;
       "registers": watchdog_cycles = 700000;
-      "onebank":   watchdog_cycles = 160000;
+      "onebank":   watchdog_cycles = 240000;
       "reset_clk": watchdog_cycles = 300000;
       "reset_reg": watchdog_cycles = 150000;
       default:     watchdog_cycles = 1000;
@@ -5346,6 +6488,7 @@
     wait (started);
     if (test_name == "handshake") begin
       run_handshake();
+      held_grant_accesses();
       finish_run();
     end
   end
@@ -5362,6 +6505,9 @@
     wait (started);
     if (test_name == "events") begin
       run_events();
+      walk_locators_start();
+      own_answer_accesses();
+      withheld_answer_entries();
       finish_run();
     end
   end
@@ -5378,6 +6524,11 @@
     wait (started);
     if (test_name == "onebank") begin
       run_onebank();
+      walk_locators_start();
+      late_answer_bank_accesses();
+      late_answer_own_access();
+      back_to_back_accesses();
+      sweeper_beside_answers();
       finish_run();
     end
   end
