diff -ruN -U2 a/tb/ifu_model.sv b/tb/ifu_model.sv
--- a/tb/ifu_model.sv
+++ b/tb/ifu_model.sv
@@ -999,6 +999,11 @@
           buffer_waited = 1;
           buffer_fill_serial = wait_serial;
         end
+
+        // An error line is never held. A block that still waits for it takes
+        // it in the next cycle, and with none it is dropped, so that a later
+        // miss on it reads the line again on the demand ID.
+        if (buffer_error && buffer_fill_serial < 0) buffer_state = BUFFER_EMPTY;
       end
     end
 
diff -ruN -U2 a/tb/ifu_tb.sv b/tb/ifu_tb.sv
--- a/tb/ifu_tb.sv
+++ b/tb/ifu_tb.sv
@@ -1064,13 +1064,16 @@
   bit     ar_held = 0;
   int     axi_line_latency [int];       // latency of a line's reads, for directed cases
   int     axi_reads [int];              // accepted reads, keyed by line * 2 + ID
+  int     port_reads [int];             // the same, on the design's own AR port
+  int     axi_held_line = -1;           // prefetch beat of this line held back
+  bit     prefetch_error_line [int];    // error on prefetch reads only
 
   function automatic bit axi_idle();
     return !axi_busy[0] && !axi_busy[1] && !model_axi_arvalid && !axi_rvalid;
   endfunction
 
   task automatic axi_slave();
-    int id, line, pick;
+    int id, line, pick, key;
     bit due0, due1, failing;
     int unsigned response, noise;
 
@@ -1087,6 +1090,10 @@
                       $sformatf("line %h requested on ID %0d while outstanding on ID %0d", line, id, other));
     end
     ar_held = model_axi_arvalid && !axi_arready;
+    if (dut_axi_arvalid && axi_arready) begin
+      key = 2 * int'(dut_axi_araddr[23:4]) + int'(dut_axi_arid);
+      port_reads[key] = port_reads.exists(key) ? port_reads[key] + 1 : 1;
+    end
 
     if (axi_rvalid) begin
       if (!model_axi_rready) report_error("axi: beat while rready is low");
@@ -1104,7 +1111,8 @@
 
     axi_arready <= chance(STREAM_AXI, arready_percent);
     due0 = axi_busy[0] && axi_due[0] <= cycle + 1 && !(axi_rvalid && axi_rid == 0);
-    due1 = axi_busy[1] && axi_due[1] <= cycle + 1 && !(axi_rvalid && axi_rid == 1);
+    due1 = axi_busy[1] && axi_due[1] <= cycle + 1 && !(axi_rvalid && axi_rid == 1) &&
+           axi_line[1] != axi_held_line;
     pick = -1;
     if (due0 && due1) pick = chance(STREAM_AXI, 50) ? 0 : 1;
     else if (due0) pick = 0;
@@ -1116,7 +1124,8 @@
       axi_rvalid <= 1;
       axi_rid <= 1'(pick);
       axi_rlast <= 1;
-      if (error_line.exists(axi_line[pick]) || (!never_error.exists(axi_line[pick]) && failing)) begin
+      if (error_line.exists(axi_line[pick]) || (!never_error.exists(axi_line[pick]) && failing) ||
+          (pick == 1 && prefetch_error_line.exists(axi_line[pick]))) begin
         axi_rresp <= {1'b1, response[0]};
         axi_rdata <= {4{noise}};
         axi_error_beats++;
@@ -1815,6 +1824,290 @@
     if (!matched) report_error($sformatf("directed: redirect to a stopped unit, case %0d", index));
   endtask
 
+  // PREFETCH ERROR CASES
+  // Each case has lines L-1 to L+2 of its own, cold, in set 0x80 and onwards.
+  // A miss on L-1 makes the prefetch of L, whose beat is held back until the
+  // sequence lets it go in a chosen cycle. The metal revisions drop an error
+  // line that no block waits for, so a later miss on L reads it on ID 0.
+  localparam int PREFETCH_CASES = 11;
+  localparam int LATER = 3;
+  int     prefetch_line [PREFETCH_CASES];
+  longint miss_lookup [int];            // lookup cycle of the latest miss on a line
+
+  always @(negedge clk) if (model.probe_miss) miss_lookup[int'(model.miss_line)] = cycle - 1;
+
+  task automatic clear_script();
+    script_pc.delete();
+    script_id.delete();
+    script_error.delete();
+  endtask
+
+  task automatic park();
+    while (redirect_pending) @(negedge clk);
+    redirect_now(1, park_entry, 0);
+    wait_cycles(2);
+    wait_axi_idle();
+  endtask
+
+  // The prefetch of L is accepted on ID 1 and held. With `waited` set the
+  // block of L then waits for it, otherwise the unit is parked first.
+  task automatic start_prefetch(input int line, input bit waited);
+    int count;
+    axi_held_line = line;
+    axi_line_latency[line - 1] = 3;
+    clear_script();
+    redirect_now(1, (line - 1) << 3, 0);
+    count = 0;
+    while (!(model.wait_active && int'(model.wait_line) == line - 1) && count < 100) begin
+      @(negedge clk);
+      count++;
+    end
+    if (!waited) redirect_now(1, park_entry, 0);
+    wait_read(1, line);
+    count = 0;
+    while (waited && !(model.wait_active && int'(model.wait_line) == line && int'(model.wait_kind) == 1) &&
+           count < 100) begin
+      @(negedge clk);
+      count++;
+    end
+    if (count >= 100) report_error($sformatf("prefetch case: no block waits for line %h", line));
+    while (axi_busy[0]) @(negedge clk);
+    wait_cycles(3);
+  endtask
+
+  // The beat comes in the cycle after the call, which is cycle r.
+  task automatic release_beat(output longint beat);
+    axi_held_line = -1;
+    beat = cycle + 1;
+  endtask
+
+  function automatic int received_error(input int pc);
+    foreach (script_pc[index])
+      if (script_pc[index] == pc) return int'(script_error[index]);
+    return -1;
+  endfunction
+
+  // The lookup of L is in cycle r + offset, before r for an offset of -1 and
+  // after r+2 for LATER. L is read once on ID 1 and demand_reads times on
+  // ID 0, counted at the slave and at the design's port, and the packet at
+  // the start of L has the error flag given.
+  task automatic check_prefetch_case(input string name, input int line, input longint beat, input int offset,
+                                     input int demand_reads, input int packet_error);
+    int model_demand, model_prefetch, port_demand, port_prefetch, error;
+    longint lookup;
+    bit timed, right;
+    string verdict;
+    wait_cycles(40);
+    lookup = miss_lookup.exists(line) ? miss_lookup[line] - beat : -1000;
+    if (offset == -1) timed = lookup < 0 && lookup > -1000;
+    else if (offset == LATER) timed = lookup > 2;
+    else timed = lookup == offset;
+    model_demand = reads_of(line, 0);
+    model_prefetch = reads_of(line, 1);
+    port_demand = port_reads.exists(2 * line) ? port_reads[2 * line] : 0;
+    port_prefetch = port_reads.exists(2 * line + 1) ? port_reads[2 * line + 1] : 0;
+    error = received_error(line << 3);
+    right = timed && model_prefetch == 1 && port_prefetch == 1 && model_demand == demand_reads &&
+            port_demand == demand_reads && error == packet_error;
+    verdict = right ? "as expected" : "not as expected";
+    $display("DIRECTED prefetch error, %s: lookup %0d cycles after r, line %h read %0d/%0d times on ID 0 and %0d/%0d on ID 1 (slave/port), packet error %0d, %s",
+             name, lookup, line, model_demand, port_demand, model_prefetch, port_prefetch, error, verdict);
+    if (!right)
+      report_error($sformatf("prefetch case %s: expected lookup offset %0d, %0d reads on ID 0, packet error %0d",
+                             name, offset, demand_reads, packet_error));
+  endtask
+
+  // An OKAY beat of L comes in cycle r while the block of L waits for it, and
+  // a flush to the three-block packet bound_target[2] discards that block in
+  // r or in r-1. Only a block that waited at the start of r has the line
+  // installed in r+1, which takes the SRAM port and delays the flush target
+  // by a cycle. A later flush to L then hits an installed line, or takes a
+  // held one from the buffer a cycle later, and never reads L again. The r-1
+  // pass turns prefetch off once L is read, because the prefetch AR of L+1
+  // would otherwise empty the held line before that flush.
+  localparam int OKAY_CASES = 2;
+  int     okay_line [OKAY_CASES];
+  int     okay_target_delay [OKAY_CASES] = '{6, 4};   // from r
+  int     okay_line_delay [OKAY_CASES] = '{3, 4};     // from the flush to L
+
+  task automatic wait_packet(input int pc, output longint arrival, output bit intact);
+    arrival = -1;
+    intact = 0;
+    for (int count = 0; count < 60 && arrival < 0; count++) begin
+      @(negedge clk);
+      if (dut_dsp_valid && int'(dut_dsp_pc) == pc) begin
+        arrival = cycle;
+        intact = !dut_dsp_error && dut_dsp_slot_valid === info_slots[pc] && dut_dsp_slot_insn === info_lanes[pc];
+      end
+    end
+  endtask
+
+  task automatic okay_discard_cases();
+    int line, target, count, demand, prefetch, port_demand, port_prefetch;
+    longint beat, flush, target_arrival, line_arrival;
+    bit target_intact, line_intact, right;
+    string name, verdict;
+    target = bound_target[2];
+
+    // warm the flush target
+    park();
+    redirect_now(1, target, 0);
+    wait_cycles(40);
+    park();
+
+    for (int index = 0; index < OKAY_CASES; index++) begin
+      line = okay_line[index];
+      name = index == 0 ? "r" : "r-1";
+
+      // block of L waiting for the prefetch
+      axi_held_line = line;
+      axi_line_latency[line - 1] = 100;
+      clear_script();
+      redirect_now(1, (line - 1) << 3, 0);
+      wait_read(1, line);
+      if (index == 1) apb_access(8'h00, 1, 32'h6);
+      count = 0;
+      while (!(model.wait_active && int'(model.wait_line) == line && int'(model.wait_kind) == 1) && count < 300) begin
+        @(negedge clk);
+        count++;
+      end
+      if (count >= 300) report_error($sformatf("OKAY prefetch case: no block waits for line %h", line));
+      wait_cycles(3);
+
+      // beat in r, flush in r or r-1
+      release_beat(beat);
+      if (index == 1) begin
+        flush = cycle;
+        redirect_now(1, target, 0);
+      end
+      wait_cycles(1);
+      if (!axi_rvalid || !axi_rid || axi_rresp[1] || model.wait_active != (index == 0))
+        report_error($sformatf("OKAY prefetch case: beat or waiting block not as planned for line %h", line));
+      if (index == 0) begin
+        flush = cycle;
+        redirect_now(1, target, 0);
+      end
+      wait_packet(target, target_arrival, target_intact);
+      wait_cycles(20);
+      park();
+
+      // later flush to L
+      clear_script();
+      flush = cycle;
+      redirect_now(1, line << 3, 0);
+      wait_packet(line << 3, line_arrival, line_intact);
+      wait_cycles(20);
+      if (index == 1) apb_access(8'h00, 1, 32'h7);
+
+      demand = reads_of(line, 0);
+      prefetch = reads_of(line, 1);
+      port_demand = port_reads.exists(2 * line) ? port_reads[2 * line] : 0;
+      port_prefetch = port_reads.exists(2 * line + 1) ? port_reads[2 * line + 1] : 0;
+      right = target_arrival - beat == okay_target_delay[index] && line_arrival - flush == okay_line_delay[index] &&
+              target_intact && line_intact && target_arrival >= 0 && line_arrival >= 0 &&
+              demand == 0 && port_demand == 0 && prefetch == 1 && port_prefetch == 1;
+      verdict = right ? "as expected" : "not as expected";
+      $display("DIRECTED OKAY prefetch, waiting block discarded in %s: flush target sent %0d cycles after r, L sent %0d cycles after its flush, line %h read %0d/%0d times on ID 0 and %0d/%0d on ID 1 (slave/port), %s",
+               name, target_arrival < 0 ? -1 : target_arrival - beat, line_arrival < 0 ? -1 : line_arrival - flush,
+               line, demand, port_demand, prefetch, port_prefetch, verdict);
+      if (!right)
+        report_error($sformatf("OKAY prefetch case, discard in %s: expected the flush target %0d cycles after r and L %0d cycles after its flush, intact, L read once on ID 1 only",
+                               name, okay_target_delay[index], okay_line_delay[index]));
+      park();
+    end
+  endtask
+
+  task automatic prefetch_error_cases();
+    int line;
+    longint beat;
+    core_scripted = 1;
+    park();
+
+    // dropped, then a miss on L whose demand read returns OKAY or an error
+    for (int index = 0; index < 2; index++) begin
+      line = prefetch_line[index];
+      prefetch_error_line[line] = 1;
+      if (index == 1) error_line[line] = 1;
+      start_prefetch(line, 0);
+      release_beat(beat);
+      wait_cycles(20);
+      clear_script();
+      redirect_now(1, line << 3, 0);
+      check_prefetch_case(index == 0 ? "dropped, demand OKAY" : "dropped, demand error", line, beat, LATER, 1, index);
+      park();
+    end
+
+    // the block of L waits for the prefetch
+    line = prefetch_line[2];
+    prefetch_error_line[line] = 1;
+    start_prefetch(line, 1);
+    release_beat(beat);
+    check_prefetch_case("waited for", line, beat, -1, 0, 1);
+    park();
+
+    // A redirect discards the waiting block in r-1, r or r+1, and L misses
+    // later or at once. Only a block still waiting at the end of r takes the
+    // line. The block's own miss asked for a prefetch of L+1, whose AR at the
+    // end of r+1 empties a held line, so a later miss reads L on ID 0 in every
+    // revision and only a lookup in r+1 tells a dropped line from a held one.
+    for (int index = 0; index < 5; index++) begin
+      line = prefetch_line[3 + index];
+      prefetch_error_line[line] = 1;
+      start_prefetch(line, 1);
+      release_beat(beat);
+      if (index < 2) redirect_now(1, park_entry, 0);
+      wait_cycles(1);
+      if (!axi_rvalid || !axi_rid || model.wait_active != (index >= 2))
+        report_error($sformatf("prefetch case: beat or waiting block not as planned for line %h", line));
+      case (index)
+        2: redirect_now(1, park_entry, 0);
+        4: wait_cycles(1);
+        default: ;
+      endcase
+      if (index == 0 || index == 2) wait_cycles(20);
+      clear_script();
+      redirect_now(1, line << 3, 0);
+      case (index)
+        0: check_prefetch_case("discarded in r-1, later miss", line, beat, LATER, 1, 0);
+        1: check_prefetch_case("discarded in r-1, lookup in r+1", line, beat, 1, 1, 0);
+        2: check_prefetch_case("discarded in r, later miss", line, beat, LATER, 1, 0);
+        3: check_prefetch_case("discarded in r, lookup in r+1", line, beat, 1, 1, 0);
+        default: check_prefetch_case("discarded in r+1, lookup in r+2", line, beat, 2, 1, 0);
+      endcase
+      park();
+    end
+
+    // no block waits, and L is looked up in r or in r+1
+    for (int index = 0; index < 2; index++) begin
+      line = prefetch_line[8 + index];
+      prefetch_error_line[line] = 1;
+      start_prefetch(line, 0);
+      clear_script();
+      release_beat(beat);
+      if (index == 0) redirect_now(1, line << 3, 0);
+      wait_cycles(1);
+      if (index == 1) redirect_now(1, line << 3, 0);
+      check_prefetch_case(index == 0 ? "lookup in r" : "lookup in r+1", line, beat, index, index, 1 - index);
+      park();
+    end
+
+    // OKAY beats, ahead of the reset that clears the cache
+    okay_discard_cases();
+
+    // rst_n with the prefetch outstanding, then L at the start-up redirect.
+    // Here r is the cycle in which rst_n is asserted.
+    line = prefetch_line[10];
+    prefetch_error_line[line] = 1;
+    start_prefetch(line, 0);
+    clear_script();
+    startup_target = line << 3;
+    beat = cycle;
+    pulse_reset(1, 0);
+    axi_held_line = -1;
+    wait_read(0, line);
+    check_prefetch_case("reset while outstanding", line, beat, LATER, 1, 0);
+  endtask
+
   // LONG TRIPS IN EVERY ENTRY
   // One loop for each loop-table entry, each of a fixed trip count above 255,
   // run one after another. The first pass teaches the trip counts and the
@@ -1985,6 +2278,10 @@
       straight(2);
       void'(branch(long_loop_entry, 100));
       build_switch(32'h0009_0000);
+      for (int index = 0; index < PREFETCH_CASES; index++)
+        prefetch_line[index] = (build_lines(32'h000b_0400 + 32'h1000 * index, 4) >> 3) + 1;
+      for (int index = 0; index < OKAY_CASES; index++)
+        okay_line[index] = (build_lines(32'h000b_0600 + 32'h1000 * index, 4) >> 3) + 1;
     end
     if (test_name == "trips") trips_entry = build_trips(32'h000a_0000);
     startup_decoy = entry_small;
@@ -2133,6 +2430,7 @@
         stopped_redirect(0);
         stopped_redirect(1);
         switch_case();
+        prefetch_error_cases();
       end
       "workload": begin
         startup_target = entry_rate;
