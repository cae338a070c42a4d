Register-port ECO bench, on top of 0002: a status event behind one for a busy bank, and answers beside
register accesses back to back, held to the bounds that the specification gives them.

--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -6326,6 +6326,152 @@
   endtask
 
   // ==========================================================================
+  // events: a status event behind one for the busy bank
+  // ==========================================================================
+
+  // A status event for an idle bank-0 subscriber is followed into the event
+  // FIFO by one for an idle bank-1 subscriber, where no grant goes, while
+  // eight bank-0 subscribers take every grant with late answers. The second
+  // must be applied within 64 cycles plus 176 for the event ahead of it, so
+  // its subscriber, alone in a committed port, is granted within 248.
+  task automatic status_event_behind_busy_bank();
+    int     crowd [];
+    int     busy;
+    int     free;
+    longint waited;
+    longint busy_worst;
+    longint earlier;
+    phase_begin();
+    relieved          = 0;
+    phase_event_worst = 0;
+    busy_worst        = 0;
+    bank_crowd(0, crowd);
+    crowd = new[8](crowd);
+    busy  = subscriber_of(7, 5, 0);
+    free  = subscriber_of(7, 5, 1);
+    configure_set(crowd);
+    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure_full(port_shaper(7), 0);
+    configure_path(busy, 0);
+    configure_path(free, 0);
+    ready_mode  = READY_HIGH;
+    port_target = 8'hff;
+    prime_path(busy);
+    prime_path(free);
+    for (int trial = 0; trial < 3; trial++) begin
+      start_late_answers(crowd, 40, 40);
+      wait_cycles(200 + 13 * trial);
+      earlier = loads_sub[busy];
+      add_packets(busy, 1, 64, 64);
+      timed_status_event(free, 64, 64 + 176 + 8, "status event in bank 1 behind one for the busy bank 0", waited);
+      stop_all(crowd);
+      while (loads_sub[busy] == earlier)
+        @(posedge clk);
+      if (solo_load[busy] - status_accepted[busy] > busy_worst)
+        busy_worst = solo_load[busy] - status_accepted[busy];
+      wait_quiet();
+    end
+    latency_low  = 0;
+    latency_high = 3;
+    $display("status event in bank 1 behind one for the busy bank: granted within at most %0d cycles; the busy bank's event %0d",
+             phase_event_worst, busy_worst);
+    phase_end("status_event_behind_busy_bank");
+  endtask
+
+  // ==========================================================================
+  // events: answers beside register accesses back to back
+  // ==========================================================================
+
+  // Register accesses to bank 0 back to back for 6,000 cycles beside eight
+  // bank-0 subscribers with late answers and a slow committed bank-0
+  // subscriber whose answers come as late, in three windows a few cycles
+  // apart. Answers start in turn and keep one mask window in three, so an
+  // answer waits for at most eight turns of 72 cycles and four aged sweeper
+  // operations of two windows, and each of the eight, whose buckets never run
+  // dry, is granted within 800 cycles of its answer with the pick after it.
+  // The slow subscriber's own wait includes its refill, so its grants are only
+  // counted.
+  task automatic answers_beside_accesses();
+    int          crowd [];
+    int          watched [];
+    int          slow;
+    int          reached [3];
+    longint      start;
+    longint      waited;
+    longint      grants;
+    longint      worst_gap;
+    int          worst_gap_sub;
+    int          accesses;
+    logic [31:0] data;
+    phase_begin();
+    relieved           = 0;
+    phase_access_worst = 0;
+    worst_gap          = 0;
+    worst_gap_sub      = -1;
+    bank_crowd(0, crowd);
+    crowd   = new[8](crowd);
+    slow    = subscriber_of(4, 2, 4);
+    watched = new[8];
+    foreach (crowd[index])
+      watched[index] = crowd[index];
+    reached[0]  = subscriber_of(3, 5, 0);
+    reached[1]  = crowd[2];
+    reached[2]  = crowd[5];
+    for (int port = 2; port < 5; port++)
+      configure_full(port_shaper(port), 0);
+    configure_set(crowd);
+    configure(port_shaper(0), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure(port_shaper(1), 0, RATE_FULL, 0, BURST_FULL, 0);
+    configure_path(slow, 0);
+    configure(slow, 8 * 256, 8 * 256, 32, 32, 0);
+    relief_subs.delete();
+    foreach (watched[index])
+      relief_subs.push_back(watched[index]);
+    relief_subs.push_back(slow);
+    ready_mode  = READY_HIGH;
+    port_target = 8'hff;
+    for (int shift = 0; shift < 3 && !relieved; shift++) begin
+      latency_low  = 0;
+      latency_high = 3;
+      grants = loads_sub[slow];
+      add_packets(slow, -1, 200, 200);
+      wait_granted(slow, grants);
+      start_late_answers(crowd, 40, 40);
+      wait_cycles(200 + 17 * shift);
+      gap_start(watched);
+      start    = cycle;
+      grants   = loads_sub[slow];
+      accesses = 0;
+      while (cycle - start < 6000 && !relieved) begin
+        timed_access(accesses % 3 == 1, shaper_address(reached[accesses % 3], WORD_WEIGHT), 32'(rng.range(0, 15)),
+                     data, waited, $sformatf("accesses back to back beside late answers, window %0d", shift));
+        accesses++;
+      end
+      gap_stop();
+      if (gap_worst > worst_gap) begin
+        worst_gap     = gap_worst;
+        worst_gap_sub = gap_worst_sub;
+      end
+      $display("answers beside accesses back to back, window %0d: %0d accesses; slow subscriber %0d %0d grants of 200 bytes in %0d cycles; answer to grant at most %0d cycles (subscriber %0d)",
+               shift, accesses, slow, loads_sub[slow] - grants, cycle - start, gap_worst, gap_worst_sub);
+      if (gap_worst > 800)
+        fail($sformatf("subscriber %0d granted %0d cycles after its answer beside accesses back to back, bound 800",
+                       gap_worst_sub, gap_worst));
+      stop_all(crowd);
+      stop_packets(slow);
+      wait_quiet();
+    end
+    check_shaper(slow);
+    relief_subs.delete();
+    latency_low  = 0;
+    latency_high = 3;
+    $display("answers beside accesses back to back: access at most %0d reg_clk cycles, answer to grant at most %0d cycles (subscriber %0d)",
+             phase_access_worst, worst_gap, worst_gap_sub);
+    phase_end("answers_beside_accesses");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -6434,7 +6580,7 @@
       "classes":   watchdog_cycles = 160000;
       "handshake": watchdog_cycles = 120000;
       "ports":     watchdog_cycles = 90000;
-      "events":    watchdog_cycles = 160000;
+      "events":    watchdog_cycles = 220000;
       "registers": watchdog_cycles = 700000;
       "onebank":   watchdog_cycles = 240000;
       "reset_clk": watchdog_cycles = 300000;
@@ -6519,6 +6665,8 @@
       walk_locators_start();
       own_answer_accesses();
       withheld_answer_entries();
+      status_event_behind_busy_bank();
+      answers_beside_accesses();
       finish_run();
     end
   end
