// Loop-end table of 32 entries in flops, predicting loop-backs and final iterations.
module ifu_loop_table (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          sweeping,
  input  logic          loop_en,

  // UPDATE
  input  logic          upd_valid,
  input  logic [23:1]   upd_pc,
  input  logic [23:1]   upd_target,
  input  logic          upd_taken,
  input  logic          upd_loop_end,

  // LOOKUP
  input  logic [23:1]   lt_pc,
  input  logic          issue,
  input  logic [1:0]    lt_take_by_issue,
  output logic          lt_hit,
  output logic          lt_final,
  output logic [23:1]   lt_target
);

  localparam int ENTRIES = 32;
  localparam int GROUPS = ENTRIES / 8;
  localparam logic [9:0] COUNT_MAX = 10'd1023;

  // ENTRIES
  logic [ENTRIES-1:0] valid;
  logic [23:1]        loop_end [ENTRIES];
  logic [23:1]        loop_start [ENTRIES];
  logic [9:0]         trip_code [ENTRIES];  // ~(trip - 1), zero for an unknown trip
  logic [9:0]         resolved [ENTRIES];
  logic [9:0]         speculative [ENTRIES];
  logic [4:0]         pointer;              // next entry to allocate

  // PENDING WRITE
  // An update is matched in its own cycle, and the matches are registered. The
  // entry is chosen and written in the next cycle, and every read of the table
  // in that cycle sees the write through the bypasses below, so the late upd_pc
  // drives only the compare and these registers.
  logic               pending_update;
  logic [ENTRIES-1:0] pending_match;
  logic               pending_hit;
  logic [ENTRIES-1:0] pending_select;       // entry written in this cycle
  logic               pending_taken;
  logic               pending_allocate;
  logic [23:1]        pending_pc;
  logic [23:1]        pending_target;
  logic [ENTRIES-1:0] replacing;

  assign replacing = pending_allocate ? pending_select : '0;

  // MATCHES
  // An entry being allocated matches on its new loop end, not on the old one.
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] update_match;
  logic               lookup_new;
  logic               update_new;

  assign lookup_new = lt_pc == pending_pc;
  assign update_new = upd_pc == pending_pc;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (replacing[i]) begin
        lookup_match[i] = loop_en & lookup_new;
        update_match[i] = update_new;
      end else begin
        lookup_match[i] = loop_en & valid[i] & (loop_end[i] == lt_pc);
        update_match[i] = valid[i] & (loop_end[i] == upd_pc);
      end
    end
  end

  // UPDATE
  // The pointer moves in the pending cycle, which is still before the next
  // update chooses its entry.
  logic update;

  assign update = upd_valid & upd_loop_end & ~sweeping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_update <= 1'b0;
      pending_match <= '0;
      pending_taken <= 1'b0;
    end else begin
      pending_update <= update;
      pending_match <= update_match;
      pending_taken <= upd_taken;
    end
  end

  assign pending_hit = |pending_match;
  assign pending_allocate = pending_update & ~pending_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending_select[i] = pending_update & (pending_match[i] | (~pending_hit & (pointer == 5'(i))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 5'd0;
    end else if (pending_allocate) begin
      pointer <= pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      pending_pc <= upd_pc;
      pending_target <= upd_target;
    end
  end

  // COUNT UPDATE
  // An allocated entry still holds the counts of the loop it replaces, so they
  // read as zero here.
  logic [9:0]         current_trip_code;
  logic [9:0]         current_resolved;
  logic               resolved_full;
  logic [9:0]         new_trip_code;
  logic [9:0]         new_resolved;
  logic               clear_speculative;
  logic               start_write;

  always_comb begin
    current_trip_code = 10'd0;
    current_resolved = 10'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      current_trip_code = current_trip_code | ({10{pending_select[i] & ~pending_allocate}} & trip_code[i]);
      current_resolved = current_resolved | ({10{pending_select[i] & ~pending_allocate}} & resolved[i]);
    end
  end

  assign resolved_full = current_resolved == COUNT_MAX;

  // A not-taken update sets the trip to resolved plus one, whose code is the
  // complement of the resolved count. A full count gives code zero that way.
  always_comb begin
    if (pending_taken) begin
      new_trip_code = current_trip_code;
      new_resolved = resolved_full ? COUNT_MAX : current_resolved + 10'd1;
    end else begin
      new_trip_code = ~current_resolved;
      new_resolved = 10'd0;
    end
  end

  assign clear_speculative = pending_allocate | (~pending_taken & ~resolved_full & (current_resolved != ~current_trip_code));
  assign start_write = pending_taken | pending_allocate;

  // LOOKUP
  logic               lookup_pending;
  logic [9:0]         stored_trip_code;
  logic [9:0]         stored_speculative;
  logic [23:1]        stored_start;
  logic [9:0]         lookup_trip_code;
  logic [9:0]         lookup_speculative;
  logic [9:0]         predicted_speculative;

  always_comb begin
    stored_trip_code = 10'd0;
    stored_speculative = 10'd0;
    stored_start = 23'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      stored_trip_code = stored_trip_code | ({10{lookup_match[i]}} & trip_code[i]);
      stored_speculative = stored_speculative | ({10{lookup_match[i]}} & speculative[i]);
      stored_start = stored_start | ({23{lookup_match[i]}} & loop_start[i]);
    end
  end

  assign lookup_pending = |(lookup_match & pending_select);
  assign lookup_trip_code = lookup_pending ? new_trip_code : stored_trip_code;
  assign lookup_speculative = (lookup_pending & clear_speculative) ? 10'd0 : stored_speculative;

  assign lt_hit = |lookup_match;
  assign lt_target = (lookup_pending & start_write) ? pending_target : stored_start;

  // The trip code turns the final-iteration test into a plain comparison.
  assign lt_final = (lookup_trip_code != 10'd0) & (lookup_speculative == ~lookup_trip_code);

  always_comb begin
    if (lt_final) begin
      predicted_speculative = 10'd0;
    end else if (lookup_speculative == COUNT_MAX) begin
      predicted_speculative = COUNT_MAX;
    end else begin
      predicted_speculative = lookup_speculative + 10'd1;
    end
  end

  // GATED GROUPS
  // The gate opens on a lookup match before the take is known, to keep the
  // late issue decision off the gate enable.
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = |pending_select[8*g +: 8] | |lookup_match[8*g +: 8];

    ifu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable[g]),
      .scan_mode (scan_mode),
      .gclk      (group_clk[g])
    );

    for (genvar e = 8 * g; e < 8 * g + 8; e++) begin : g_entry
      logic        entry_valid;
      logic [23:1] entry_end;
      logic [23:1] entry_start;
      logic [9:0]  entry_trip_code;
      logic [9:0]  entry_resolved;
      logic [9:0]  entry_speculative;
      logic [9:0]  speculative_kept;

      always_ff @(posedge group_clk[g] or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
        end else if (replacing[e]) begin
          entry_valid <= 1'b1;
        end
      end

      // A prediction made with the bypassed counts already holds the update's
      // clearing, so it wins over the pending clear.
      assign speculative_kept = (pending_select[e] && clear_speculative) ? 10'd0 : entry_speculative;

      // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
      // into a register's enable logic.
      for (genvar v = 0; v < 2; v++) begin : g_issue
        (* keep *) logic [9:0] speculative_d;

        assign speculative_d = (lt_take_by_issue[v] && lookup_match[e]) ? predicted_speculative : speculative_kept;
      end

      always_ff @(posedge group_clk[g]) begin
        if (replacing[e]) begin
          entry_end <= pending_pc;
        end
        if (pending_select[e] && start_write) begin
          entry_start <= pending_target;
        end
        if (pending_select[e]) begin
          entry_trip_code <= new_trip_code;
          entry_resolved <= new_resolved;
        end
        entry_speculative <= issue ? g_issue[1].speculative_d : g_issue[0].speculative_d;
      end

      assign valid[e] = entry_valid;
      assign loop_end[e] = entry_end;
      assign loop_start[e] = entry_start;
      assign trip_code[e] = entry_trip_code;
      assign resolved[e] = entry_resolved;
      assign speculative[e] = entry_speculative;
    end
  end

endmodule
