// Issue queue: six aligned packets in order, and the dispatcher credits.
module ifu_issue_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,

  // WRITE
  input  logic          issue,
  input  logic [7:0]    w_slot_valid,
  input  logic [255:0]  w_slot_insn,
  input  logic [23:1]   w_pc,
  input  logic [3:0]    w_length,
  input  logic [4:0]    w_packet_id,
  input  logic          w_pred_taken,
  input  logic [23:1]   w_pred_target,
  input  logic          w_loop_end,
  input  logic          w_error,
  output logic          full,

  // DISCARD
  input  logic [1:0]    queue_flush_by_issue,
  input  logic [1:0]    queue_discard_by_issue,
  input  logic [4:0]    rdr_packet_id,

  // DISPATCHER
  output logic          dsp_valid,
  output logic [7:0]    dsp_slot_valid,
  output logic [255:0]  dsp_slot_insn,
  output logic [23:1]   dsp_pc,
  output logic [3:0]    dsp_length,
  output logic [4:0]    dsp_packet_id,
  output logic          dsp_pred_taken,
  output logic [23:1]   dsp_pred_target,
  output logic          dsp_loop_end,
  output logic          dsp_error,
  input  logic          dsp_credit,

  // STATUS
  output logic [2:0]    st_queued,
  output logic [3:0]    st_credits_in_hand,
  output logic [2:0]    st_credits,
  output logic          ev_packet,
  output logic          ev_credit_stall
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic [7:0]   slot_valid;
    logic [255:0] slot_insn;
    logic [23:1]  pc;
    logic [3:0]   length;
    logic [4:0]   packet_id;
    logic         pred_taken;
    logic [23:1]  pred_target;
    logic         loop_end;
    logic         error;
  } entry_t;

  // POINTERS AND VALID BITS
  // Each entry has its own valid bit so that a redirect only clears bits.
  // The valid entries always run in order from the head.
  logic [DEPTH-1:0] head_q;                    // one-hot
  logic [DEPTH-1:0] valid_q;
  logic             head_valid_q;
  logic             full_q;
  logic [2:0]       credit_q;

  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] head_d;
  logic [DEPTH-1:0] pop;
  logic [DEPTH-1:0] remaining;
  logic             send;

  assign send = head_valid_q & (credit_q != 3'd0);
  assign full = full_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tail[i] = ~valid_q[i] & valid_q[(i + DEPTH - 1) % DEPTH];
    end
    if (!(|valid_q)) begin
      tail = head_q;
    end
  end

  assign head_d = send ? {head_q[DEPTH-2:0], head_q[DEPTH-1]} : head_q;
  assign pop = send ? head_q : '0;
  assign remaining = valid_q & ~pop;

  // ENTRIES
  entry_t [DEPTH-1:0] entry_q;
  entry_t             entry_in;
  logic [DEPTH-1:0]   entry_clk;

  assign entry_in.slot_valid = w_slot_valid;
  assign entry_in.slot_insn = w_slot_insn;
  assign entry_in.pc = w_pc;
  assign entry_in.length = w_length;
  assign entry_in.packet_id = w_packet_id;
  assign entry_in.pred_taken = w_pred_taken;
  assign entry_in.pred_target = w_pred_target;
  assign entry_in.loop_end = w_loop_end;
  assign entry_in.error = w_error;

  // DISCARD BY PACKET ID
  // A packet is kept when its id is one of the four after R. Because R is a
  // packet already sent, the kept packets are the front of the queue and the
  // valid bits stay in one run from the head.
  logic [DEPTH-1:0] keep;
  logic             keep_new;

  function automatic logic near_branch(logic [4:0] id, logic [4:0] branch);
    logic result;
    result = 1'b0;
    for (int m = 1; m <= 4; m++) begin
      result = result | (branch == 5'(id - 5'(m)));
    end
    return result;
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = near_branch(entry_q[i].packet_id, rdr_packet_id);
    end
    keep_new = near_branch(w_packet_id, rdr_packet_id);
  end

  // NEXT STATE WITH AND WITHOUT THE ISSUE
  // The late issue only picks between the two results at the flops.
  // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
  // into a register's enable logic.
  for (genvar v = 0; v < 2; v++) begin : g_issue
    logic [DEPTH-1:0] push;
    (* keep *) logic [DEPTH-1:0] valid_d;
    logic [DEPTH-1:0] error_d;
    (* keep *) logic             full_d;
    (* keep *) logic             head_valid_d;
    logic             head_error_d;
    (* keep *) logic             lane_valid_d;

    assign push = 1'(v) ? tail : '0;

    always_comb begin
      valid_d = remaining | push;
      if (queue_flush_by_issue[v]) begin
        valid_d = '0;
      end else if (queue_discard_by_issue[v]) begin
        valid_d = (remaining & keep) | (push & {DEPTH{keep_new}});
      end
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        error_d[i] = push[i] ? w_error : entry_q[i].error;
      end
    end

    assign full_d = &valid_d;
    assign head_valid_d = |(valid_d & head_d);
    assign head_error_d = |(head_d & error_d);
    assign lane_valid_d = head_valid_d & ~head_error_d;
  end

  // ENTRY STORAGE
  // The tail entry takes the aligner's output in every cycle, issued or not, so that the late issue stays
  // off the gate enables, whose clock arrives ahead of the leaves. A free entry's fields are never read:
  // the port reads them as zero and the discard masks them with the valid bits.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ifu_clock_gate u_gate (
      .clk       (clk),
      .enable    (tail[i]),
      .scan_mode (scan_mode),
      .gclk      (entry_clk[i])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_in;
    end

    assign entry_q[i] = stored;
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= 6'b1;
      valid_q <= '0;
      head_valid_q <= 1'b0;
      full_q <= 1'b0;
      credit_q <= 3'd4;
    end else begin
      head_q <= head_d;
      valid_q <= issue ? g_issue[1].valid_d : g_issue[0].valid_d;
      head_valid_q <= issue ? g_issue[1].head_valid_d : g_issue[0].head_valid_d;
      full_q <= issue ? g_issue[1].full_d : g_issue[0].full_d;
      credit_q <= credit_q - 3'(send) + 3'(dsp_credit);
    end
  end

  // HEAD SELECTS
  // The output mux is driven by register copies of the head pointer, one for
  // each slot lane and one for the other fields, because a single select
  // drove every output bit through a long buffer tree. The copies follow the
  // early head pointer. Whether the head is valid, and for the lanes whether
  // it is an error packet, comes late and is held in one flop for each copy,
  // applied after the mux.
  logic [7:0][DEPTH-1:0] lane_head_q;
  logic [DEPTH-1:0]      field_head_q;
  logic [7:0]            lane_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_head_q <= {8{6'b1}};
      field_head_q <= 6'b1;
      lane_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_head_q[lane] <= head_d;
        lane_valid_q[lane] <= issue ? g_issue[1].lane_valid_d : g_issue[0].lane_valid_d;
      end
      field_head_q <= head_d;
    end
  end

  // DISPATCHER PORT
  // The fields read as zero while the queue is empty.
  entry_t head_entry;
  entry_t head_fields;

  always_comb begin
    head_fields = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int lane = 0; lane < 8; lane++) begin
        head_fields.slot_valid[lane] = head_fields.slot_valid[lane] | (lane_head_q[lane][i] & entry_q[i].slot_valid[lane]);
        head_fields.slot_insn[32 * lane +: 32] = head_fields.slot_insn[32 * lane +: 32]
          | ({32{lane_head_q[lane][i]}} & entry_q[i].slot_insn[32 * lane +: 32]);
      end
      head_fields.pc = head_fields.pc | ({23{field_head_q[i]}} & entry_q[i].pc);
      head_fields.length = head_fields.length | ({4{field_head_q[i]}} & entry_q[i].length);
      head_fields.packet_id = head_fields.packet_id | ({5{field_head_q[i]}} & entry_q[i].packet_id);
      head_fields.pred_taken = head_fields.pred_taken | (field_head_q[i] & entry_q[i].pred_taken);
      head_fields.pred_target = head_fields.pred_target | ({23{field_head_q[i]}} & entry_q[i].pred_target);
      head_fields.loop_end = head_fields.loop_end | (field_head_q[i] & entry_q[i].loop_end);
      head_fields.error = head_fields.error | (field_head_q[i] & entry_q[i].error);
    end
  end

  always_comb begin
    head_entry = head_valid_q ? head_fields : '0;
    for (int lane = 0; lane < 8; lane++) begin
      head_entry.slot_valid[lane] = head_fields.slot_valid[lane] & lane_valid_q[lane];
      head_entry.slot_insn[32 * lane +: 32] = head_fields.slot_insn[32 * lane +: 32] & {32{lane_valid_q[lane]}};
    end
  end

  assign dsp_valid = send;
  assign dsp_slot_valid = head_entry.slot_valid;
  assign dsp_slot_insn = head_entry.slot_insn;
  assign dsp_pc = head_entry.pc;
  assign dsp_length = head_entry.length;
  assign dsp_packet_id = head_entry.packet_id;
  assign dsp_pred_taken = head_entry.pred_taken;
  assign dsp_pred_target = head_entry.pred_target;
  assign dsp_loop_end = head_entry.loop_end;
  assign dsp_error = head_entry.error;

  // STATUS
  logic [2:0] queued;

  always_comb begin
    queued = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued = queued + 3'(valid_q[i]);
    end
  end

  assign st_queued = queued;
  assign st_credits = credit_q;
  assign st_credits_in_hand = {1'b0, credit_q} - {1'b0, queued};
  assign ev_packet = send;
  assign ev_credit_stall = head_valid_q & (credit_q == 3'd0);

endmodule
