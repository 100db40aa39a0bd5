// Packet aligner: finds, expands and steers one packet a cycle from the current stream.
module ifu_aligner (
  input  logic               clk,
  input  logic               rst_n,

  // WINDOW
  input  logic [2:0][127:0]  window_data,
  input  logic [2:0]         window_filled,
  input  logic [2:0]         window_error,
  input  logic               head_pred_valid,
  input  logic [2:0]         head_pred_pos,
  input  logic [23:1]        head_pred_target,

  // CONTROL
  input  logic               run,
  input  logic               queue_full,
  input  logic               loop_en,
  input  logic               btb_en,
  input  logic [1:0]         flush_go_by_issue,
  input  logic [1:0]         target_go_by_issue,
  input  logic [1:0][2:0]    target_delay_by_issue,
  input  logic [23:1]        redirect_target,

  // LOOP TABLE
  output logic [23:1]        lt_pc,
  input  logic               lt_hit,
  input  logic               lt_final,
  input  logic [23:1]        lt_target,
  output logic [1:0]         lt_take_by_issue,

  // FETCH CONTROL
  (* keep *) output logic    issue,             // one net for every select, held by the layout's bound
  output logic [1:0]         issue_error_by_issue,
  output logic [2:1]         advance,          // blocks released, one-hot
  output logic [1:0]         switch_stream_by_issue,
  output logic [1:0]         predict_by_issue,
  output logic [23:4]        predict_block,
  output logic [4:0]         packet_id,
  output logic               target_pending,

  // ISSUE QUEUE
  output logic [7:0]         q_slot_valid,
  output logic [255:0]       q_slot_insn,
  output logic [23:1]        q_pc,
  output logic [3:0]         q_length,
  output logic               q_pred_taken,
  output logic [23:1]        q_pred_target,
  output logic               q_loop_end,
  output logic               q_error
);

  // POSITION AND DELAY STATE
  logic [7:0]  offset_q;                       // one-hot halfword offset in the head block
  logic [23:4] block_q;                        // block address at the position
  logic [2:0]  delay_q;
  logic [23:1] target_q;                       // start of the target stream
  logic [4:0]  id_q;

  logic [7:0]  offset_d;
  logic [23:4] block_d;
  logic [2:0]  delay_d;
  logic [23:1] target_d;
  logic [4:0]  id_d;

  // PREDECODE
  logic [23:0][15:0] halfword;
  logic [23:0]       size;
  logic [23:0]       parallel;
  logic [23:0]       loop_branch;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      halfword[k] = window_data[k / 8][16 * (k % 8) +: 16];
      size[k] = halfword[k][0];
      parallel[k] = halfword[k][1];
      loop_branch[k] = halfword[k][0] & (&halfword[k][15:9]);
    end
  end

  // INSTRUCTION STARTS
  // start[i] marks the first halfword of instruction i, one-hot over the
  // three-block window; start[8] marks the halfword after the eighth.
  // Each step is taken two instructions at a time so that the chain is four
  // and-or levels deep instead of eight.
  logic [8:0][23:0] start;
  logic [22:0]      step_one;                  // instruction at k is 16 bits
  logic [21:0]      step_two;                  // 32 bits
  logic [21:0]      pair_two;                  // two 16-bit instructions
  logic [20:0]      pair_three;                // one of each
  logic [19:0]      pair_four;                 // two 32-bit instructions

  assign step_one = ~size[22:0];
  assign step_two = size[21:0];
  assign pair_two = ~size[21:0] & ~size[22:1];
  assign pair_three = (~size[20:0] & size[21:1]) | (size[20:0] & ~size[22:2]);
  assign pair_four = size[19:0] & size[21:2];

  assign start[0] = {16'b0, offset_q};

  for (genvar i = 0; i < 8; i += 2) begin : g_start
    assign start[i + 1] = {start[i][22:0] & step_one, 1'b0}
                        | {start[i][21:0] & step_two, 2'b0};
    assign start[i + 2] = {start[i][21:0] & pair_two, 2'b0}
                        | {start[i][20:0] & pair_three, 3'b0}
                        | {start[i][19:0] & pair_four, 4'b0};
  end

  // PACKET END
  logic [7:0]  stop;
  logic [7:0]  member;                         // instruction i belongs to the packet
  logic [23:0] next;                           // one-hot halfword after the packet
  logic [23:0] taken;                          // instruction starts inside the packet

  for (genvar i = 0; i < 7; i++) begin : g_stop
    assign stop[i] = |(start[i] & ~parallel);
    assign member[i + 1] = member[i] & ~stop[i];
  end

  assign stop[7] = 1'b1;
  assign member[0] = 1'b1;

  // LOOP-END BRANCH IN THE PACKET
  // The term is selected by the packet's last instruction, as next is, and kept as a net of its own
  // without the error term, so that the layout can hold it early. The next dispatcher stepping issues a
  // loop-end packet only with two credits in hand, and that rule takes this net inside the aligner's cycle.
  logic [7:0]         last;                    // instruction i ends the packet
  logic [7:0]         loop_at;                 // instruction i is a loop-end branch
  logic [7:0]         loop_through;            // a loop-end branch among instructions 0 to i
  (* keep *) logic    any_loop;

  assign last = member & stop;

  for (genvar i = 0; i < 8; i++) begin : g_loop_at
    assign loop_at[i] = |(start[i] & loop_branch);
  end

  assign loop_through[0] = loop_at[0];

  for (genvar i = 1; i < 8; i++) begin : g_loop_through
    assign loop_through[i] = loop_through[i - 1] | loop_at[i];
  end

  assign any_loop = |(last & loop_through);

  always_comb begin
    next = '0;
    taken = '0;
    for (int i = 0; i < 8; i++) begin
      next = next | ({24{last[i]}} & start[i + 1]);
      taken = taken | ({24{member[i]}} & start[i]);
    end
  end

  // ISSUE
  logic [7:0] offset_next;
  logic       reach_one;                       // packet reaches window block 1
  logic       reach_two;
  logic       filled_ok;
  logic       error_packet;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      offset_next[j] = next[j] | next[j + 8] | next[j + 16];
    end
  end

  assign advance[1] = |next[15:8];
  assign advance[2] = |next[23:16];
  assign reach_one = |next[23:9];
  assign reach_two = |next[23:17];
  assign filled_ok = window_filled[0] & (~reach_one | window_filled[1]) & (~reach_two | window_filled[2]);
  assign error_packet = window_error[0] | (reach_one & window_error[1]) | (reach_two & window_error[2]);
  assign issue = run & ~queue_full & filled_ok;
  assign issue_error_by_issue = {error_packet, 1'b0};
  assign switch_stream_by_issue = {delay_q == 3'd1, 1'b0};
  assign target_pending = (delay_q != 3'd0);
  assign packet_id = id_q;

  // PACKET ADDRESS AND LENGTH
  logic [2:0] offset_index;
  logic [4:0] next_index;

  always_comb begin
    offset_index = '0;
    for (int j = 0; j < 8; j++) begin
      offset_index = offset_index | ({3{offset_q[j]}} & 3'(j));
    end
    next_index = '0;
    for (int k = 1; k < 24; k++) begin
      next_index = next_index | ({5{next[k]}} & 5'(k));
    end
  end

  assign lt_pc = {block_q, offset_index};
  assign q_pc = lt_pc;
  assign q_length = 4'(next_index - {2'b0, offset_index} - 5'd1);

  // PREDICTION
  logic loop_hit;
  logic loop_taken;
  logic btb_taken;
  logic first_slot;                            // no delay slots pending
  logic [23:1] predicted;

  assign first_slot = ~target_pending & ~error_packet;
  assign loop_hit = loop_en & lt_hit;
  assign loop_taken = loop_hit & ~lt_final;
  assign btb_taken = btb_en & ~loop_hit & head_pred_valid & (head_pred_pos == offset_index);
  assign predicted = loop_hit ? lt_target : head_pred_target;
  assign q_pred_taken = first_slot & (loop_taken | btb_taken);
  assign q_pred_target = q_pred_taken ? predicted : 23'b0;
  assign predict_by_issue = {q_pred_taken, 1'b0};
  assign predict_block = predicted[23:4];
  assign lt_take_by_issue = {first_slot & loop_hit, 1'b0};

  // EXPANSION AND LANE STEERING
  // Lanes are built per halfword position rather than per instruction, so
  // that no instruction index has to be formed. The lanes of an error packet
  // are cleared at the queue output, because the error is known too late to
  // gate every lane here.
  logic [21:0][31:0] expanded;
  logic [21:0][7:0]  lane_select;

  always_comb begin
    for (int k = 0; k < 22; k++) begin
      if (size[k]) begin
        expanded[k] = {halfword[k + 1], halfword[k]};
      end else begin
        expanded[k] = {5'b0, halfword[k][15:5], 11'b0, halfword[k][4:2], halfword[k][1], 1'b1};
      end
      for (int s = 0; s < 8; s++) begin
        lane_select[k][s] = taken[k] & (halfword[k][4:2] == 3'(s));
      end
    end
  end

  always_comb begin
    q_slot_insn = '0;
    q_slot_valid = '0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 22; k++) begin
        q_slot_insn[32 * s +: 32] = q_slot_insn[32 * s +: 32] | ({32{lane_select[k][s]}} & expanded[k]);
        q_slot_valid[s] = q_slot_valid[s] | lane_select[k][s];
      end
    end
  end

  assign q_loop_end = ~error_packet & any_loop;
  assign q_error = error_packet;

  // NEXT POSITION
  logic [23:4] block_plus_one;
  logic [23:4] block_plus_two;

  assign block_plus_one = block_q + 20'd1;
  assign block_plus_two = block_q + 20'd2;

  // NEXT POSITION BY ISSUE
  // The position is formed for both outcomes of this cycle's issue from early signals, and the issue
  // picks one at the registers, because the ECO revision's rule makes the issue the latest net here.
  // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
  // into a register's enable logic.
  for (genvar v = 0; v < 2; v++) begin : g_issue
    (* keep *) logic [7:0]  offset_d;
    (* keep *) logic [23:4] block_d;
    (* keep *) logic [2:0]  delay_d;
    (* keep *) logic [23:1] target_d;
    (* keep *) logic [4:0]  id_d;

    always_comb begin
      offset_d = offset_q;
      block_d = block_q;
      delay_d = delay_q;
      target_d = target_q;
      id_d = id_q;

      if (v == 1) begin
        id_d = id_q + 5'd1;
        if (delay_q == 3'd1) begin
          offset_d = 8'b1 << target_q[3:1];
          block_d = target_q[23:4];
        end else begin
          offset_d = offset_next;
          if (advance[2]) begin
            block_d = block_plus_two;
          end else if (advance[1]) begin
            block_d = block_plus_one;
          end
        end
        if (target_pending) begin
          delay_d = delay_q - 3'd1;
        end else if (q_pred_taken) begin
          delay_d = 3'd4;
          target_d = predicted;
        end
      end

      // The redirect acts after the issue of the same cycle.
      if (flush_go_by_issue[v]) begin
        offset_d = 8'b1 << redirect_target[3:1];
        block_d = redirect_target[23:4];
        delay_d = 3'd0;
      end else if (target_go_by_issue[v]) begin
        delay_d = target_delay_by_issue[v];
        target_d = redirect_target;
      end
    end
  end

  assign offset_d = issue ? g_issue[1].offset_d : g_issue[0].offset_d;
  assign block_d = issue ? g_issue[1].block_d : g_issue[0].block_d;
  assign delay_d = issue ? g_issue[1].delay_d : g_issue[0].delay_d;
  assign target_d = issue ? g_issue[1].target_d : g_issue[0].target_d;
  assign id_d = issue ? g_issue[1].id_d : g_issue[0].id_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= 8'b1;
      block_q <= '0;
      delay_q <= '0;
      target_q <= '0;
      id_q <= '0;
    end else begin
      offset_q <= offset_d;
      block_q <= block_d;
      delay_q <= delay_d;
      target_q <= target_d;
      id_q <= id_d;
    end
  end

endmodule
