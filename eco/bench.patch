diff -ruN -U2 a/tb/ifu_model.sv b/tb/ifu_model.sv
--- a/tb/ifu_model.sv
+++ b/tb/ifu_model.sv
@@ -195,6 +195,7 @@
   packet_t      queue [QUEUE_DEPTH];
   int           queue_count;
   int           credit_count;
+  bit           credit_returned;                // return register, counted a cycle later
 
   // CONTROL
   bit           idle;
@@ -230,6 +231,9 @@
   bit           probe_waiting;                  // stage A held by a waiting block
   bit           probe_miss;
   bit           probe_credit_stall;
+  bit           probe_loop_end_held;            // the two-credit rule held a packet
+  bit           probe_loop_end_issued;
+  int           probe_in_hand;
   int           probe_switch_steals = 0;        // steals for a partial redirect in the switch cycle
   longint       issue_fetch_cycle [32];
 
@@ -250,6 +254,8 @@
   logic [31:0]  status_at_start;
   bit           sweeping;
   bit           issued_prediction;
+  bit           loop_end_held;
+  bit           loop_end_issued;
   bit           switched;
   bit           stop_pending;
   bit           redirect_acted;
@@ -421,7 +427,8 @@
     buffer_fill_pending = 0;
     btb_write_pending = 0;
     queue_count = 0;
-    credit_count = 4;
+    credit_count = 3;
+    credit_returned = 0;
     idle = 1;
     stopped = 0;
     sweep_index = 0;
@@ -437,6 +444,8 @@
     probe_waiting <= 0;
     probe_miss <= 0;
     probe_credit_stall <= 0;
+    probe_loop_end_held <= 0;
+    probe_loop_end_issued <= 0;
   endtask
 
   // START OF CYCLE
@@ -463,6 +472,8 @@
     status_at_start[11:8] = 4'(credit_count - queue_count);
     status_at_start[14:12] = 3'(credit_count);
     issued_prediction = 0;
+    loop_end_held = 0;
+    loop_end_issued = 0;
     switched = 0;
     stop_pending = 0;
     redirect_acted = 0;
@@ -590,6 +601,12 @@
     end
     if (!available) return;
 
+    // two-credit rule
+    if (loop_end && !any_error && credit_at_start - queue_count_at_start < 2) begin
+      loop_end_held = 1;
+      return;
+    end
+
     packet.pc = position;
     packet.length = 4'(halfwords - 1);
     packet.id = id_counter;
@@ -646,6 +663,7 @@
     queue_count++;
     id_counter++;
     issued_prediction = predict_taken;
+    loop_end_issued = packet.loop_end;
     if (any_error) stop_pending = 1;
 
     // delay slots and the switch
@@ -1076,7 +1094,8 @@
 
   // CREDITS
   task automatic credits();
-    credit_count = credit_count - int'(send) + int'(dsp_credit);
+    credit_count = credit_count - int'(send) + int'(credit_returned);
+    credit_returned = dsp_credit;
   endtask
 
   // REGISTER PORT, CLK SIDE
@@ -1160,6 +1179,9 @@
     if (sweeping) sweep_index++;
     probe_miss <= miss_now;
     probe_credit_stall <= queue_count_at_start > 0 && credit_at_start == 0;
+    probe_loop_end_held <= loop_end_held;
+    probe_loop_end_issued <= loop_end_issued;
+    probe_in_hand <= credit_at_start - queue_count_at_start;
     lookup_valid = fetched;
     lookup_serial = fetched_serial;
     lookup_pred_valid = fetched_pred_valid;
diff -ruN -U2 a/tb/ifu_tb.sv b/tb/ifu_tb.sv
--- a/tb/ifu_tb.sv
+++ b/tb/ifu_tb.sv
@@ -1037,7 +1037,7 @@
   task automatic dispatcher_arrival();
     longint due;
     if (model_dsp_valid) begin
-      if (credits_out >= 4) report_error("dispatcher: packet sent with no credit");
+      if (credits_out >= 3) report_error("dispatcher: packet sent with no credit");
       credits_out++;
       case (credit_mode)
         CREDIT_AT_ONCE: due = cycle + 1;
@@ -1054,6 +1054,24 @@
     if (credit_driven) credits_out--;
   endtask
 
+  // SKID BUFFER OF THE NEXT STEPPING
+  // An entry takes a packet again only from the second cycle after its credit
+  // went back. A loop-end packet must leave one entry free behind it.
+  int     skid_packets = 0;
+  bit     credit_before = 0;
+  longint rule_holds = 0;
+  longint rule_hold_redirects = 0;
+
+  task automatic check_skid();
+    skid_packets += int'(dut_dsp_valid);
+    if (skid_packets > 3)
+      report_error($sformatf("dispatcher: %0d packets in the three-entry skid buffer", skid_packets));
+    if (dut_dsp_valid && dut_dsp_loop_end && skid_packets > 2)
+      report_error($sformatf("dispatcher: loop-end packet %h leaves no entry free", dut_dsp_pc));
+    skid_packets -= int'(credit_before);
+    credit_before = credit_driven;
+  endtask
+
   // AXI4 SLAVE
   bit     axi_busy [2];
   int     axi_line [2];
@@ -1139,8 +1157,11 @@
   // the SRAM port delay the fetch of the target blocks, so they are skipped
   // when the k fetch cycles are counted. A redirect is left out when a miss,
   // a waiting block or a credit stall falls between it and the target.
+  // Cycles in which the two-credit rule held a packet extend the bound, up to
+  // two of them, and a redirect with more is left out.
   bit     port_free_history [HISTORY];
   bit     hold_history [HISTORY];
+  bit     rule_history [HISTORY];
   bit     bound_active = 0;
   longint bound_cycle = 0;
   int     bound_kind = 0;
@@ -1151,16 +1172,19 @@
   longint bound_checked = 0;
   longint bound_checked_early = 0;
   longint bound_left_out = 0;
+  longint bound_rule_checked = 0;
+  longint bound_rule_left_out = 0;
   longint bound_worst = 0;
 
   task automatic check_bound();
     longint base, limit, fetch_cycle;
-    int blocks, fetched, first_block, last_block;
+    int blocks, fetched, first_block, last_block, rule_cycles;
     bit held;
     logic [4:0] id;
 
     port_free_history[int'((cycle - 1) % HISTORY)] = model.probe_port_free;
     hold_history[int'((cycle - 1) % HISTORY)] = model.probe_miss || model.probe_waiting || model.probe_credit_stall;
+    rule_history[int'((cycle - 1) % HISTORY)] = model.probe_loop_end_held;
     if (model.probe_redirect_kind != 0) begin
       bound_active = 1;
       bound_cycle = cycle - 1;
@@ -1182,9 +1206,14 @@
     if (int'(model_dsp_pc) != bound_address || cycle - bound_cycle >= HISTORY) return;
 
     held = 0;
-    for (longint past = bound_cycle; past < cycle; past++) held |= hold_history[int'(past % HISTORY)];
-    if (held) begin
+    rule_cycles = 0;
+    for (longint past = bound_cycle; past < cycle; past++) begin
+      held |= hold_history[int'(past % HISTORY)];
+      rule_cycles += int'(rule_history[int'(past % HISTORY)]);
+    end
+    if (held || rule_cycles > 2) begin
       bound_left_out++;
+      if (!held) bound_rule_left_out++;
       return;
     end
 
@@ -1205,14 +1234,36 @@
     end
     limit = limit + 3;
     if (bound_last_send > 0 && bound_last_send + 1 > limit) limit = bound_last_send + 1;
+    limit = limit + rule_cycles;
 
     bound_checked++;
+    if (rule_cycles > 0) bound_rule_checked++;
     if (bound_kind == REDIRECT_EARLY) bound_checked_early++;
     if (cycle - bound_cycle > bound_worst) bound_worst = cycle - bound_cycle;
     if (cycle > limit)
       report_rule("redirect_bound",
-                  $sformatf("target %h of the redirect in cycle %0d (kind %0d, d %0d, %0d blocks, F %0d) sent in cycle %0d, bound %0d",
-                            bound_address, bound_cycle, bound_kind, bound_distance, blocks, base, cycle, limit));
+                  $sformatf("target %h of the redirect in cycle %0d (kind %0d, d %0d, %0d blocks, F %0d, %0d held) sent in cycle %0d, bound %0d",
+                            bound_address, bound_cycle, bound_kind, bound_distance, blocks, base, rule_cycles, cycle, limit));
+  endtask
+
+  // TWO-CREDIT RULE AT FULL RATE
+  // While every credit since reset has come back in the cycle after its
+  // packet, the rule holds a packet for two cycles running at most.
+  bit     full_rate = 1;
+  int     rule_run = 0;
+  longint rule_runs_checked = 0;
+
+  task automatic check_rule_cost();
+    if (credit_mode != CREDIT_AT_ONCE || credits_held || credit_grants > 0 || credit_return.size() > 0)
+      full_rate = 0;
+    if (!full_rate) return;
+    if (!model.probe_loop_end_held) begin
+      if (rule_run > 0) rule_runs_checked++;
+      rule_run = 0;
+      return;
+    end
+    rule_run++;
+    if (rule_run == 3) report_rule("rule_cost", "loop-end packet held a third cycle with every credit returned at once");
   endtask
 
   // A line is installed only after its own lookup missed, so no set of the
@@ -1237,7 +1288,11 @@
         credit_probe_state = 2;
       end
       2: begin
-        if (!dut_dsp_valid) report_error("credit: no packet in the cycle after the credit");
+        if (dut_dsp_valid) report_error("credit: packet sent in the cycle after the credit");
+        credit_probe_state = 3;
+      end
+      3: begin
+        if (!dut_dsp_valid) report_error("credit: no packet two cycles after the credit");
         credit_probe_checked++;
         credit_probe_state = 0;
       end
@@ -1252,6 +1307,10 @@
       release_edges = 0;
       reset_core();
       credit_driven = 0;
+      skid_packets = 0;
+      credit_before = 0;
+      full_rate = 1;
+      rule_run = 0;
       dsp_credit <= 0;
       rdr_valid <= 0;
       upd_valid <= 0;
@@ -1267,8 +1326,14 @@
       check_bound();
       check_credit_probe();
       dispatcher_arrival();
+      check_skid();
+      if (model.probe_loop_end_held) rule_holds++;
+      if (model.probe_loop_end_held && model.probe_redirect_kind != 0) rule_hold_redirects++;
+      if (model.probe_loop_end_issued && model.probe_in_hand < 2)
+        report_rule("two_credits", $sformatf("loop-end packet queued with %0d credits in hand", model.probe_in_hand));
       if (model_dsp_valid) core_receive();
       drive_core();
+      check_rule_cost();
       axi_slave();
       if (cycle % 512 == 0 && model.sweep_index >= 256) check_ways();
       if (cycle > max_cycles)
@@ -1520,14 +1585,14 @@
       credit_mode = CREDIT_DELAYED;
       credit_delay = delays[index];
       measure_phase(startup_decoy, 60, 200, rate);
-      expected = (4000 / (delays[index] + 1) > 1000) ? 1000 : 4000 / (delays[index] + 1);
+      expected = (3000 / (delays[index] + 2) > 1000) ? 1000 : 3000 / (delays[index] + 2);
       $display("DIRECTED credits returned %0d cycles after arrival: %0d packets per kilocycle (expected %0d)",
                delays[index], rate, expected);
       if (rate < expected - 20 || rate > expected + 20)
         report_error($sformatf("directed: credit loop rate %0d, expected %0d", rate, expected));
     end
 
-    // a credit returned in cycle t is spent in cycle t+1
+    // a credit returned in cycle t is spent in cycle t+2
     credit_mode = CREDIT_MANUAL;
     for (int index = 0; index < 3; index++) begin
       wait_cycles(30);
@@ -1539,7 +1604,7 @@
     credit_return.delete();
     for (int index = 0; index < credits_out; index++) credit_return.push_back(cycle + 1 + index);
     wait_packets(50);
-    $display("DIRECTED credit spent in the next cycle: %0d checks", credit_probe_checked);
+    $display("DIRECTED credit spent two cycles later: %0d checks", credit_probe_checked);
   endtask
 
   // REFILL CASES
@@ -1993,6 +2058,7 @@
   // MAIN
   longint loop_figure = 0;
   longint mix_figure = 0;
+  longint short_loop_figure = 0;
 
   // Waits, for a little while at most, until credits are out and reads are
   // outstanding, so that a reset finds both.
@@ -2144,6 +2210,10 @@
         $display("FIGURE loop_packets_per_kcycle %0d", loop_figure);
         measure_phase(entry_mix, 300, 3000, mix_figure);
         $display("FIGURE mix_packets_per_kcycle %0d", mix_figure);
+        measure_phase(park_entry, 200, 2000, short_loop_figure);
+        $display("FIGURE short_loop_packets_per_kcycle %0d", short_loop_figure);
+        if (short_loop_figure < 704 || short_loop_figure > 724)
+          report_error($sformatf("workload: five-packet loop at %0d packets a kilocycle, expected 714", short_loop_figure));
       end
       "reset": run_reset();
       "trips": run_trips();
@@ -2160,6 +2230,11 @@
     $display("ifu_tb: bound checked on %0d redirects (%0d with delay slots), worst %0d cycles; %0d left out",
              bound_checked, bound_checked_early, bound_worst, bound_left_out);
     $display("ifu_tb: %0d fall-through addresses from dsp_length", fallthrough_from_length);
+    $display("ifu_tb: the two-credit rule held a loop-end packet in %0d cycles, %0d of them with a redirect",
+             rule_holds, rule_hold_redirects);
+    $display("ifu_tb: bound checked on %0d redirects whose target the rule held, %0d left out for more than two cycles",
+             bound_rule_checked, bound_rule_left_out);
+    $display("ifu_tb: %0d holds of the rule checked at full rate", rule_runs_checked);
     foreach (rule_misses[rule]) begin
       $display("ifu_tb: %0d times against the rule %s", rule_misses[rule], rule);
       error_count++;
