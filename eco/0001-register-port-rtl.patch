Register-port ECO of release 1.2 on release 1.1's RTL: background order, own-answer
exception, answers in turn, entry wait, aged sweeper, walk and status-event requests,
skid-register updates at the pick.

diff --git a/rtl/hqs_bank_arb.sv b/rtl/hqs_bank_arb.sv
index 8c79555..dae67f9 100644
--- a/rtl/hqs_bank_arb.sv
+++ b/rtl/hqs_bank_arb.sv
@@ -145,8 +145,11 @@ module hqs_bank_arb
     end
   end
 
-  assign free_two    = free_count >= 4'd2;
-  assign free_three  = free_count >= 4'd3;
+  // A request that has waited for an entry holds off the next pick start.
+  logic entry_hold;
+
+  assign free_two    = (free_count >= 4'd2) & ~entry_hold;
+  assign free_three  = (free_count >= 4'd3) & ~entry_hold;
   assign alloc_entry = first_entry(~entry_valid);
 
   // --------------------------------------------------------------------------
@@ -266,14 +269,21 @@ module hqs_bank_arb
   // --------------------------------------------------------------------------
 
   // Slow walk: one subscriber every 128 cycles in index order, counted in the
-  // ungated clock. A request still waiting at the next count is replaced, so
-  // that the walk keeps its pace.
+  // ungated clock. A request still waiting at the next count is kept and goes
+  // first at its bank's next free edge, and the next request follows as soon
+  // as it starts, so that the walk keeps its pace.
   logic [6:0] sweep_count;
   logic [9:0] walk_index;
   logic [9:0] walk_subscriber;
   logic       walk_request;
+  logic       walk_late;
   logic       walk_start;
   logic       walk_drop;
+  logic       walk_due;
+  logic       walk_waiting;
+
+  assign walk_due     = sweep_count == 7'(WALK_CYCLES - 1);
+  assign walk_waiting = walk_request & ~walk_start & ~walk_drop;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -281,9 +291,13 @@ module hqs_bank_arb
       walk_index      <= 10'd0;
       walk_subscriber <= 10'd0;
       walk_request    <= 1'b0;
+      walk_late       <= 1'b0;
     end else if (init_done) begin
       sweep_count <= sweep_count + 7'd1;
-      if (sweep_count == 7'(WALK_CYCLES - 1)) begin
+      if (walk_due && walk_waiting) begin
+        walk_late <= 1'b1;
+      end else if (walk_due || (walk_late && !walk_waiting)) begin
+        walk_late       <= 1'b0;
         walk_index      <= walk_index + 10'd1;
         walk_subscriber <= walk_index;
         walk_request    <= int'(walk_index[3:0]) < SUBSCRIBERS_PER_CLASS;
@@ -346,6 +360,45 @@ module hqs_bank_arb
     end
   end
 
+  // A walk or sweeper request that has waited 128 cycles is aged and goes
+  // first at its bank's next free edge.
+  logic [6:0] sweeper_wait;
+  logic       sweeper_aged;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      sweeper_wait <= 7'd0;
+      sweeper_aged <= 1'b0;
+    end else if (!(walk_request || sweep_request) || sweeper_start || walk_drop || sweep_drop) begin
+      sweeper_wait <= 7'd0;
+      sweeper_aged <= 1'b0;
+    end else if (sweeper_wait == 7'd127) begin
+      sweeper_aged <= 1'b1;
+    end else begin
+      sweeper_wait <= sweeper_wait + 7'd1;
+    end
+  end
+
+  // A status event that has waited 32 cycles at the head of the FIFO goes
+  // ahead of answers, so that the events behind it, which may be for a free
+  // bank, are not held for as long as a busy bank's answers last.
+  logic [4:0] head_wait;
+  logic       head_aged;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      head_wait <= 5'd0;
+      head_aged <= 1'b0;
+    end else if (!head_valid || head_pop) begin
+      head_wait <= 5'd0;
+      head_aged <= 1'b0;
+    end else if (head_wait == 5'd31) begin
+      head_aged <= 1'b1;
+    end else begin
+      head_wait <= head_wait + 5'd1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Background operation start
   // --------------------------------------------------------------------------
@@ -358,11 +411,16 @@ module hqs_bank_arb
   logic [ENTRIES-1:0]  answer_ready;
   logic [ENTRIES-1:0]  answer_go;
   logic                answer_start;
+  logic [ENTRIES-1:0]  answer_first;
+  logic [2:0]          answer_last;
   logic [ENTRIES-1:0]  answer_onehot;
   logic [2:0]          answer_entry;
   logic [ENTRIES-1:0]  reg_hit;
   logic                reg_in_list;
   logic                reg_busy;
+  logic                reg_own_answer;
+  logic                reg_yielded;
+  logic                head_first;
   logic                head_go;
   logic                reg_go;
   logic                sweep_go;
@@ -370,6 +428,8 @@ module hqs_bank_arb
   logic                sweeper_in_list;
   logic                sweeper_busy;
   logic                sweeper_granted;
+  logic                sweeper_first;
+  logic                sweeper_now;
   logic                head_start;
   logic                new_start;
   logic                reuse_entry;
@@ -401,6 +461,7 @@ module hqs_bank_arb
   assign reg_hit            = match_list(reg_subscriber, entry_valid, entry_subscriber);
   assign reg_in_list        = |reg_hit;
   assign reg_busy           = |(reg_hit & entry_running);
+  assign reg_own_answer     = |(reg_hit & answer_ready) & ~reg_yielded;
   assign sweeper_valid      = walk_request | sweep_request;
   assign sweeper_subscriber = walk_request ? walk_subscriber : sweep_subscriber;
   assign sweeper_hit        = match_list(sweeper_subscriber, entry_valid, entry_subscriber);
@@ -440,22 +501,31 @@ module hqs_bank_arb
   // Starts move state in the gated and ungated clocks alike, so they happen
   // only at an edge that the list's clock gate passes.
   assign active      = ~grant_edge & ~walking & pipe_clock_on;
-  assign reg_ready   = (reg_state == REG_PENDING) & ~reg_busy & (reg_in_list | new_entry_ok);
+  assign reg_ready   = (reg_state == REG_PENDING) & ~reg_busy & ~reg_own_answer & (reg_in_list | new_entry_ok);
   assign head_ready  = head_valid & ~head_in_list & new_entry_ok & event_clock_on;
   assign sweep_ready = sweeper_valid & ~sweeper_busy & ~sweeper_granted & (sweeper_in_list | new_entry_ok)
                      & sweeper_safe;
 
-  assign answer_start  = active & (|answer_go);
-  assign answer_onehot = answer_go & (~answer_go + 8'd1);
-  assign answer_entry  = encode8(answer_onehot);
+  // Order: an aged sweeper request, register accesses, an aged status event,
+  // answers, status events, the sweeper. A register access waits once for
+  // its own subscriber's answer, which then takes the access's place.
   assign reg_go        = reg_ready & bank_ok[reg_subscriber[1:0]];
   assign head_go       = head_ready & bank_ok[head_subscriber[1:0]];
   assign sweep_go      = sweep_ready & bank_ok[sweeper_subscriber[1:0]];
+  assign sweeper_first = sweep_go & sweeper_aged;
+  assign head_first    = head_go & head_aged;
 
-  assign reg_start   = active & ~answer_start & reg_go;
-  assign head_start  = active & ~answer_start & ~reg_go & head_go;
-  assign sweep_start = active & ~answer_start & ~reg_go & ~head_go & sweep_go & ~walk_request;
-  assign walk_start  = active & ~answer_start & ~reg_go & ~head_go & sweep_go & walk_request;
+  assign answer_first  = answer_go & reg_hit & {ENTRIES{(reg_state == REG_PENDING) & ~reg_yielded}};
+  assign answer_start  = active & ~sweeper_first & ~reg_go & ((|answer_first) | ((|answer_go) & ~head_first));
+  assign answer_onehot = (|answer_first) ? (answer_first & (~answer_first + 8'd1))
+                                         : rotate_pick8(answer_go, answer_last);
+  assign answer_entry  = encode8(answer_onehot);
+
+  assign sweeper_now = active & sweep_go & (sweeper_aged | (~reg_go & ~(|answer_go) & ~head_go));
+  assign reg_start   = active & ~sweeper_first & reg_go;
+  assign head_start  = active & ~sweeper_first & ~reg_go & ~(|answer_first) & head_go & (head_aged | ~(|answer_go));
+  assign sweep_start = sweeper_now & ~walk_request;
+  assign walk_start  = sweeper_now & walk_request;
   assign new_start   = reg_start | head_start | sweep_start | walk_start;
   assign sweeper_start = sweep_start | walk_start;
   assign head_pop    = head_merge | head_start;
@@ -827,6 +897,67 @@ module hqs_bank_arb
 
   assign bank_mask = bank_mask_q;
 
+  // --------------------------------------------------------------------------
+  // Own answer and answer rotation
+  // --------------------------------------------------------------------------
+
+  // Answers start in turn from the entry after the last one, because a
+  // served subscriber is picked back into the lowest free entry and a
+  // fixed order would hold the higher entries' answers. An access's own
+  // answer goes out of turn and leaves the turn where it was.
+  always_ff @(posedge pipe_clk) begin
+    if (!reset_n) begin
+      answer_last <= 3'd7;
+    end else if (answer_start && answer_first == '0) begin
+      answer_last <= answer_entry;
+    end
+  end
+
+  // A register access lets its subscriber's pending answer go first once.
+  // Events that reach the entry after that are applied by the access's own
+  // operation at G6, so a stream of events cannot hold the access.
+  always_ff @(posedge pipe_clk) begin
+    if (!reset_n) begin
+      reg_yielded <= 1'b0;
+    end else if (reg_state != REG_PENDING) begin
+      reg_yielded <= 1'b0;
+    end else if (answer_start && (answer_onehot & reg_hit) != '0) begin
+      reg_yielded <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Entry wait
+  // --------------------------------------------------------------------------
+
+  // A request that has waited 16 edges for a free entry holds off the picks
+  // until a background operation has started, since a pick in its class
+  // stage keeps two entries and full-rate grants can hold the rest.
+  logic       entry_needed;
+  logic [2:0] entry_wait_count;
+
+  assign entry_needed = ((reg_state == REG_PENDING) & ~reg_busy & ~reg_own_answer & ~reg_in_list)
+                      | (head_valid & ~head_in_list & event_clock_on)
+                      | (sweeper_valid & ~sweeper_busy & ~sweeper_granted & ~sweeper_in_list & sweeper_safe);
+
+  always_ff @(posedge pipe_clk) begin
+    if (!reset_n) begin
+      entry_wait_count <= 3'd0;
+      entry_hold       <= 1'b0;
+    end else if (!grant_edge && !walking) begin
+      if (!entry_needed || (new_start && !reuse_entry)) begin
+        entry_wait_count <= 3'd0;
+        entry_hold       <= 1'b0;
+      end else if (!new_entry_ok) begin
+        if (entry_wait_count == 3'(MASK_EDGES / 2 - 1)) begin
+          entry_hold <= 1'b1;
+        end else begin
+          entry_wait_count <= entry_wait_count + 3'd1;
+        end
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Blocking sources for the subscriber stage
   // --------------------------------------------------------------------------
@@ -848,6 +979,6 @@ module hqs_bank_arb
 
   assign wake = (|entry_valid) | bg_g0.valid | walking | (|buffer_valid) | (|bank_busy)
               | (reg_state != REG_IDLE) | cfg_mine | walk_request | sweep_request | head_valid
-              | (|bank_mask_q) | reg_quick_done;
+              | (|bank_mask_q) | reg_quick_done | entry_hold;
 
 endmodule
diff --git a/rtl/hqs_select.sv b/rtl/hqs_select.sv
index 9330c0d..c2f9a6f 100644
--- a/rtl/hqs_select.sv
+++ b/rtl/hqs_select.sv
@@ -123,7 +123,8 @@ module hqs_select
   logic              skid_committed;
   logic [2:0]        skid_entry;
   logic [2:0]        grant_entry;
-  logic              grant_loaded_q;
+  logic              pick_q;
+  logic              pick_skid_q;
 
   // --------------------------------------------------------------------------
   // Port stage
@@ -424,14 +425,16 @@ module hqs_select
       gnt_subscriber      <= 10'd0;
       gnt_committed       <= 1'b0;
       grant_entry         <= 3'd0;
-      grant_loaded_q      <= 1'b0;
+      pick_q              <= 1'b0;
+      pick_skid_q         <= 1'b0;
       skid_valid          <= 1'b0;
       skid_subscriber     <= 10'd0;
       skid_committed      <= 1'b0;
       skid_entry          <= 3'd0;
     end else begin
-      gnt_valid      <= load_grant | hold;
-      grant_loaded_q <= load_grant;
+      gnt_valid   <= load_grant | hold;
+      pick_q      <= pick_commit;
+      pick_skid_q <= pick_commit & (skid_valid | ~load_grant);
 
       if (load_grant) begin
         if (skid_valid) begin
@@ -461,13 +464,16 @@ module hqs_select
 
   assign gnt_port = gnt_subscriber[9:7];
 
+  // Every pick starts its update at its own pick edge. A pick into the skid
+  // register finds that G0 slot free, because the grant register holds, and
+  // its update then does not wait for gnt_ready.
   always_comb begin
     grant_op               = '0;
-    grant_op.valid         = grant_loaded_q;
+    grant_op.valid         = pick_q;
     grant_op.kind          = OP_GRANT;
-    grant_op.committed     = gnt_committed;
-    grant_op.subscriber    = gnt_subscriber;
-    grant_op.entry         = grant_entry;
+    grant_op.committed     = pick_skid_q ? skid_committed : gnt_committed;
+    grant_op.subscriber    = pick_skid_q ? skid_subscriber : gnt_subscriber;
+    grant_op.entry         = pick_skid_q ? skid_entry : grant_entry;
   end
 
   // Registered copy of the handshake for the in-flight list.
