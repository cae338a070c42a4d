Register-port ECO bench, on top of 0003: an answer accepted while its subscriber's own register access
runs, with the access's write-back held in the bank's buffer and every busy subscriber's deficit read back.

--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -6231,6 +6231,119 @@
   endtask
 
   // ==========================================================================
+  // onebank: an answer that meets its subscriber's own access
+  // ==========================================================================
+
+  // A grant of a bank-0 subscriber keeps its answer while twelve subscribers,
+  // eight in bank 0 and four in bank 1, take the other grants and answer
+  // within a cycle. A read or write of its WEIGHT word then reuses its list
+  // entry, and the answer is released 19 to 28 cycles after csr_req, so that
+  // in many trials it arrives while the access runs and the access writes it
+  // back. That write often loses its edge to a grant read and waits in the
+  // bank's buffer, and the entry stays with the access until it retires. The
+  // busy subscribers are each alone in a class, so the read-back at the end
+  // checks every deficit against the grants.
+  task automatic answer_inside_own_access();
+    int          crowd [];
+    int          target;
+    int          address;
+    int          delay;
+    int          found;
+    int          length_before;
+    int          length_after;
+    bit          write;
+    logic [31:0] value;
+    logic [31:0] data;
+    longint      waited;
+    string       setting;
+    phase_begin();
+    relieved           = 0;
+    phase_access_worst = 0;
+
+    // Classes of ports 2 to 7 that no earlier phase filled
+    crowd = new[12];
+    found = 0;
+    for (int number = 16; number < CLASSES && found < 13; number++)
+      if (class_members[number] == 16'h0) begin
+        if (found < 12)
+          crowd[found] = subscriber_of(number / 8, number % 8, 4 * (found % 3) + found % 3 / 2);
+        else
+          target = subscriber_of(number / 8, number % 8, 8);
+        found++;
+      end
+    if (found < 13) begin
+      fail($sformatf("only %0d classes of ports 2 to 7 without members", found));
+      return;
+    end
+    configure_set(crowd);
+    configure_path(target, 0);
+    address = shaper_address(target, WORD_WEIGHT);
+    relief_subs.delete();
+    foreach (crowd[index])
+      relief_subs.push_back(crowd[index]);
+    relief_subs.push_back(target);
+    latency_low  = 0;
+    latency_high = 1;
+    ready_mode   = READY_HIGH;
+    port_target  = 8'hff;
+    start_all(crowd, 40, 40);
+    add_packets(target, -1, 40, 4000);
+
+    for (int trial = 0; trial < 64 && !relieved; trial++) begin
+      write = trial % 2 == 1;
+      delay = 19 + trial % 10;
+
+      // Target's next grant keeps its answer
+      hold_answer(target);
+      for (int count = 0; !answer_is_held(target) && count < 2000; count++)
+        @(posedge clk);
+      if (!answer_is_held(target)) begin
+        fail($sformatf("subscriber %0d not granted within 2000 cycles, trial %0d", target, trial));
+        break;
+      end
+      wait_cycles(12);
+
+      // Access, and the answer released while it runs
+      value   = 32'(rng.range(0, 15));
+      setting = $sformatf("%s of subscriber %0d, its answer released %0d cycles after csr_req, trial %0d",
+                          access_kind(write), target, delay, trial);
+      length_before = book.head_length[target];
+      length_after  = -1;
+      fork
+        timed_access(write, address, value, data, waited, setting);
+        begin
+          wait (csr_req === 1'b1);
+          wait_cycles(delay);
+          release_answer(target);
+          while (answer_waiting[target])
+            @(posedge clk);
+          length_after = book.head_length[target];
+          hold_answer(target);
+        end
+      join
+      if (!write && head_length_field(data) != length_before && head_length_field(data) != length_after)
+        fail($sformatf("subscriber %0d read head length %0d, neither %0d before its answer nor %0d after, %s",
+                       target, head_length_field(data), length_before, length_after, setting));
+    end
+
+    // Read-back
+    stop_all(crowd);
+    stop_packets(target);
+    if (answer_held[target])
+      release_answer(target);
+    wait_quiet();
+    expect_event_state(target);
+    check_shaper(target);
+    foreach (crowd[index])
+      check_shaper(crowd[index]);
+    relief_subs.delete();
+    latency_low  = 0;
+    latency_high = 3;
+    $display("access meeting its own answer in bank 0: at most %0d reg_clk cycles", phase_access_worst);
+    phase_end("answer_inside_own_access");
+  endtask
+
+  // ==========================================================================
   // onebank: sweeper and walk beside late answers
   // ==========================================================================
 
@@ -6688,6 +6801,7 @@
       late_answer_own_access();
       back_to_back_accesses();
       sweeper_beside_answers();
+      answer_inside_own_access();
       finish_run();
     end
   end
