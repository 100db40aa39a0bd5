// Fetch control: redirects, the two fetch streams and stage A.
module ifu_fetch_ctrl #(
  parameter int FETCH_BLOCKS = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // REDIRECT
  input  logic                                rdr_valid,
  input  logic                                rdr_flush,
  input  logic [23:1]                         rdr_target,
  input  logic [4:0]                          rdr_packet_id,

  // STAGE A
  input  logic                                port_busy,
  input  logic                                sweeping,
  output logic                                a_read,
  output logic [11:4]                         a_index,

  // STAGE M
  input  logic                                m_hit,
  input  logic                                m_miss,
  output logic [1:0]                          m_valid_by_issue,
  output logic [23:4]                         m_addr,

  // REFILL
  input  logic                                fill_valid,
  input  logic [23:4]                         fill_addr,
  output logic                                wait_valid,
  output logic [23:4]                         wait_addr,

  // FETCH BUFFER
  output logic [1:0][FETCH_BLOCKS-1:0]        alloc_by_issue,
  output logic [FETCH_BLOCKS-1:0]             lookup,
  output logic                                lookup_hit,
  output logic [FETCH_BLOCKS-1:0]             refill,
  output logic [2:0][FETCH_BLOCKS-1:0]        window_select,

  // ALIGNER
  input  logic                                issue,
  input  logic [1:0]                          issue_error_by_issue,
  input  logic [2:1]                          advance,
  input  logic [1:0]                          switch_stream_by_issue,
  input  logic [1:0]                          predict_by_issue,
  input  logic [23:4]                         predict_block,
  input  logic [4:0]                          packet_id,
  input  logic                                target_pending,
  output logic                                run,
  output logic [1:0]                          flush_go_by_issue,
  output logic [1:0]                          target_go_by_issue,
  output logic [1:0][2:0]                     target_delay_by_issue,
  output logic [23:1]                         redirect_target,

  // ISSUE QUEUE
  output logic [1:0]                          queue_flush_by_issue,
  output logic [1:0]                          queue_discard_by_issue,

  // STATUS
  output logic                                st_idle,
  output logic                                st_stopped,
  output logic                                ev_redirect
);

  localparam int B = FETCH_BLOCKS;

  typedef logic [B-1:0]        block_mask_t;
  typedef logic [B-1:0][B-1:0] block_list_t;

  // STATE
  logic        idle_q;
  logic        stopped_q;
  logic        held_q;                         // redirect held over the sweep
  logic [23:1] held_target_q;
  block_list_t current_q;                      // blocks of C in fetch order, one-hot each
  block_list_t target_q;                       // blocks of T
  logic [23:4] current_base_q;                 // fetch pointer is base plus step
  logic        current_step_q;
  logic [23:4] target_base_q;
  logic        target_step_q;
  logic        m_live_q;                       // a block was fetched last cycle
  block_mask_t m_block_q;
  logic [23:4] m_addr_q;
  logic        miss_q;                         // a miss was registered last cycle
  logic        wait_q;
  block_mask_t wait_block_q;
  logic [23:4] wait_addr_q;

  logic [23:4] current_ptr;
  logic [23:4] target_ptr;

  // STREAM MEMBERSHIP
  block_mask_t in_current;
  block_mask_t in_target;
  block_mask_t free;

  always_comb begin
    in_current = '0;
    in_target = '0;
    for (int k = 0; k < B; k++) begin
      in_current = in_current | current_q[k];
      in_target = in_target | target_q[k];
    end
  end

  assign free = ~(in_current | in_target);

  // REDIRECT DECODE
  // d is the number of packets aligned after R. It is found by comparing R
  // with the last ids handed out, both with and without this cycle's issue,
  // so that the late issue only picks between two early results.
  logic       go_fresh;
  logic       go_held;
  logic       go;
  logic       forced_flush;
  logic [4:0] recent;                          // R equals packet_id minus m
  logic [2:0] delay_before;
  logic [2:0] delay_after;
  logic       queue_flush;

  assign go_fresh = rdr_valid & ~sweeping;
  assign go_held = held_q & ~sweeping & ~rdr_valid;
  assign go = go_fresh | go_held;
  assign redirect_target = rdr_valid ? rdr_target : held_target_q;
  assign forced_flush = held_q | rdr_flush | idle_q;

  // The ids of the four packets before the current one are held in registers
  // that count with every issue, as the aligner's own id does, so that R only
  // meets a plain comparison. The incremented ids are kept as nets, because
  // synthesis had folded the issue into the incrementers' carry logic.
  logic [4:1][4:0]            earlier_id_q;
  (* keep *) logic [4:1][4:0] earlier_id_next;

  for (genvar m = 1; m < 5; m++) begin : g_earlier_next
    assign earlier_id_next[m] = earlier_id_q[m] + 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 1; m < 5; m++) begin
        earlier_id_q[m] <= 5'(0 - m);
      end
    end else begin
      earlier_id_q <= issue ? earlier_id_next : earlier_id_q;
    end
  end

  assign recent[0] = rdr_packet_id == packet_id;

  for (genvar m = 1; m < 5; m++) begin : g_recent
    assign recent[m] = rdr_packet_id == earlier_id_q[m];
  end

  assign delay_before = recent[1] ? 3'd4 : recent[2] ? 3'd3 : recent[3] ? 3'd2 : 3'd1;
  assign delay_after = recent[0] ? 3'd4 : recent[1] ? 3'd3 : recent[2] ? 3'd2 : 3'd1;

  // The flush does not depend on the issue. It is still sent as a pair of
  // equal values, so that the issue queue takes both commands alike.
  assign queue_flush = go & forced_flush;
  assign queue_flush_by_issue = {2{queue_flush}};
  assign run = ~idle_q & ~stopped_q;
  assign ev_redirect = rdr_valid;
  assign st_idle = idle_q;
  assign st_stopped = stopped_q;

  // STAGE A
  // The stream is chosen from registers. In the cycle that the fourth delay
  // slot issues, a fetch for the old current stream would be released at once,
  // so it is not made.
  logic        port_free;
  logic        any_free;
  logic        pick_target;
  logic        current_surplus;                // C holds more than three blocks
  logic        target_surplus;
  logic        plain_ok;
  logic        wait_in_target;
  logic        wait_in_current;
  logic        fetch_current;                  // appended to C
  logic        fetch_target;                   // appended to T
  logic [23:4] stream_addr;
  logic [23:4] a_addr;

  assign port_free = ~port_busy & ~sweeping;
  assign any_free = |free;
  assign pick_target = target_pending & ~(|target_q[B - 4]);
  assign current_surplus = |current_q[3];
  assign plain_ok = port_free & ~go & run & ~wait_q;
  assign wait_in_target = |(wait_block_q & in_target);
  assign wait_in_current = |(wait_block_q & in_current);
  assign fetch_current = plain_ok & ~pick_target & any_free;
  assign fetch_target = plain_ok & pick_target & (any_free | current_surplus);

  // The redirect pin passes through the last mux only.
  assign a_read = port_free & (go | (run & ~wait_q & (any_free | (pick_target & current_surplus))));
  assign stream_addr = held_q ? held_target_q[23:4] : (pick_target ? target_ptr : current_ptr);
  assign a_addr = rdr_valid ? rdr_target[23:4] : stream_addr;
  assign a_index = a_addr[11:4];

  // BLOCK ALLOCATION
  // A free block goes first, then a block of T that the redirect discards,
  // and otherwise the youngest block of C. T never holds more than B - 3
  // blocks.
  block_mask_t youngest;
  block_mask_t target_youngest;
  block_mask_t free_first;
  block_mask_t target_first;
  block_mask_t plain_block;

  always_comb begin
    youngest = '0;
    for (int k = 3; k < B; k++) begin
      if (|current_q[k]) begin
        youngest = current_q[k];
      end
    end
    target_youngest = '0;
    for (int k = 3; k < B - 3; k++) begin
      if (|target_q[k]) begin
        target_youngest = target_q[k];
      end
    end
  end

  assign target_surplus = |target_youngest;

  assign free_first = free & (~free + 1'b1);
  assign target_first = in_target & (~in_target + 1'b1);
  assign plain_block = any_free ? free_first : youngest;

  // STAGE M
  logic m_in_current;
  logic m_in_target;
  logic cancel;                                 // newest block cancelled after a miss
  logic refill_hit;

  assign m_in_current = |(m_block_q & in_current);
  assign m_in_target = |(m_block_q & in_target);
  assign cancel = m_live_q & miss_q;
  assign m_addr = m_addr_q;
  assign lookup = m_live_q ? m_block_q : '0;
  // A discarded block leaves its stream in the same cycle and is cleared
  // when it is allocated again, so its fill flag may follow the raw hit.
  assign lookup_hit = m_hit;

  assign refill_hit = fill_valid & wait_q & (fill_addr == wait_addr_q);
  assign refill = refill_hit ? wait_block_q : '0;
  assign wait_valid = wait_q;
  assign wait_addr = wait_addr_q;

  // STREAM LISTS
  block_list_t current_kept;
  block_list_t target_kept;
  block_mask_t cancel_mask;

  assign cancel_mask = cancel ? m_block_q : '0;

  function automatic block_list_t append(block_list_t list, block_mask_t entry, logic enable);
    block_list_t result;
    logic placed;
    result = list;
    placed = ~enable;
    for (int k = 0; k < B; k++) begin
      if (!placed && !(|list[k])) begin
        result[k] = entry;
        placed = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic block_list_t remove(block_list_t list, block_mask_t mask);
    block_list_t result;
    for (int k = 0; k < B; k++) begin
      result[k] = list[k] & ~mask;
    end
    return result;
  endfunction

  // A cancelled or stolen block is the newest of its stream, so it is never
  // one that the aligner releases, and removing it leaves the list in order.
  assign current_kept = remove(append(current_q, free_first, fetch_current), cancel_mask);
  assign target_kept = remove(append(target_q, plain_block, fetch_target), cancel_mask);

  // FETCH POINTERS
  // A pointer is kept as a base and a one-block step, so that a redirect
  // loads the target block without an incrementer behind the late redirect
  // decode. The sum is formed from registers only. The blocks of a stream are
  // consecutive, so the youngest block of a stream lies one below its pointer.
  logic [23:4] current_back;
  logic [23:4] target_back;

  assign current_ptr = current_base_q + 20'(current_step_q);
  assign target_ptr = target_base_q + 20'(target_step_q);
  assign current_back = current_base_q - {19'b0, ~current_step_q};
  assign target_back = target_base_q - {19'b0, ~target_step_q};

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      window_select[w] = current_q[w];
    end
  end

  // ISSUE CASES
  // Case v is the cycle as it would be with the issue equal to v. Only the
  // registers and the pair outputs choose between the two cases.
  // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
  // into a register's enable logic.
  for (genvar v = 0; v < 2; v++) begin : g_issue
    logic        issue_error;
    logic        switch_stream;
    logic        predict;

    assign issue_error = issue_error_by_issue[v];
    assign switch_stream = switch_stream_by_issue[v];
    assign predict = predict_by_issue[v];

    // Redirect commands
    // A redirect on a stopped unit discards queued packets by id for any d,
    // which keeps the delay slots of R, and restarts everything else.
    logic        slots_done;
    logic [2:0]  target_delay;
    logic        queue_discard;
    logic        flush_go;
    logic        target_go;
    (* keep *) logic        stopped_d;

    assign slots_done = 1'(v) ? ~(|recent[3:0]) : ~(|recent[4:1]);
    assign target_delay = 1'(v) ? delay_after : delay_before;
    assign queue_discard = go & ~forced_flush & (stopped_q | slots_done);
    assign flush_go = queue_flush | queue_discard;
    assign target_go = go & ~flush_go;
    assign stopped_d = ~go & (stopped_q | issue_error);

    // Stage A fetch
    // The switch of this cycle acts before a partial redirect, so the old T is
    // then C, none of its blocks is discarded, and a steal takes its youngest
    // block. A waiting block that the switch releases still holds stage A for
    // this cycle.
    logic        redirect_room;
    logic        redirect_ok;
    logic        fetch_redirect;               // target fetched for a partial redirect
    logic        steal;                        // youngest block of C taken for T
    logic        steal_switched;               // youngest block of the old T, after the switch
    (* keep *) logic        a_fetch;                      // a block is allocated and looked up

    assign redirect_room = any_free | (switch_stream ? target_surplus : ((|in_target) | current_surplus));
    assign redirect_ok = ~wait_q | (~switch_stream & wait_in_target);
    assign fetch_redirect = port_free & redirect_room & redirect_ok;
    assign steal = ~any_free & (fetch_target | (target_go & fetch_redirect & ~switch_stream & ~(|in_target)));
    assign steal_switched = ~any_free & target_go & fetch_redirect & switch_stream;
    assign a_fetch = flush_go ? port_free : target_go ? fetch_redirect : (fetch_target | (fetch_current & ~switch_stream));

    // Block choice
    logic        use_target_block;
    (* keep *) block_mask_t alloc_block;
    block_mask_t alloc;
    block_mask_t steal_mask;
    block_mask_t steal_switched_mask;

    assign use_target_block = go & ~any_free & (|in_target) & ~(target_go & switch_stream);
    assign alloc_block = use_target_block ? target_first : steal_switched ? target_youngest : plain_block;
    assign alloc = a_fetch ? alloc_block : '0;
    assign steal_mask = steal ? youngest : '0;
    assign steal_switched_mask = steal_switched ? target_youngest : '0;

    // Stage M result
    logic        m_discard;
    logic        m_valid;
    (* keep *) logic        miss_d;
    logic        wait_discard;
    (* keep *) logic        wait_d;
    (* keep *) block_mask_t wait_block_d;
    (* keep *) logic [23:4] wait_addr_d;

    assign m_discard = flush_go | (switch_stream & m_in_current) | (~switch_stream & target_go & m_in_target)
                     | (|(m_block_q & (steal_mask | steal_switched_mask)));
    assign m_valid = m_live_q & ~miss_q & ~m_discard;
    assign miss_d = m_valid & m_miss;

    assign wait_discard = flush_go | (switch_stream & wait_in_current) | (~switch_stream & target_go & wait_in_target);
    assign wait_d = miss_d | (wait_q & ~(refill_hit | wait_discard));
    assign wait_block_d = miss_d ? m_block_q : wait_block_q;
    assign wait_addr_d = miss_d ? m_addr_q : wait_addr_q;

    // Stream lists
    block_list_t current_shifted;
    block_list_t restart;                      // list holding only the new block
    (* keep *) block_list_t current_d;
    (* keep *) block_list_t target_d;

    always_comb begin
      for (int k = 0; k < B; k++) begin
        if (1'(v) & advance[2]) begin
          current_shifted[k] = (k + 2 < B) ? current_kept[(k + 2) % B] : '0;
        end else if (1'(v) & advance[1]) begin
          current_shifted[k] = (k + 1 < B) ? current_kept[(k + 1) % B] : '0;
        end else begin
          current_shifted[k] = current_kept[k];
        end
      end
    end

    always_comb begin
      restart = '0;
      restart[0] = alloc_block;
    end

    always_comb begin
      if (flush_go) begin
        current_d = port_free ? restart : '0;
      end else if (switch_stream) begin
        current_d = remove(target_kept, steal_switched_mask);
      end else begin
        current_d = remove(current_shifted, steal_mask);
      end
      if (flush_go) begin
        target_d = '0;
      end else if (target_go) begin
        target_d = fetch_redirect ? restart : '0;
      end else if (switch_stream) begin
        target_d = '0;
      end else begin
        target_d = target_kept;
      end
    end

    // Fetch pointers
    logic [23:4] current_base_next;
    logic        current_step_next;
    logic [23:4] target_base_next;
    logic        target_step_next;
    (* keep *) logic [23:4] current_base_d;
    (* keep *) logic        current_step_d;
    (* keep *) logic [23:4] target_base_d;
    (* keep *) logic        target_step_d;

    always_comb begin
      current_base_next = current_base_q;
      current_step_next = current_step_q;
      if (cancel & m_in_current) begin
        current_base_next = m_addr_q;
        current_step_next = 1'b0;
      end else if (steal) begin
        current_base_next = current_back;
        current_step_next = 1'b0;
      end else if (fetch_current) begin
        current_base_next = current_ptr;
        current_step_next = 1'b1;
      end
      target_base_next = target_base_q;
      target_step_next = target_step_q;
      if (cancel & m_in_target) begin
        target_base_next = m_addr_q;
        target_step_next = 1'b0;
      end else if (steal_switched) begin
        target_base_next = target_back;
        target_step_next = 1'b0;
      end else if (fetch_target) begin
        target_base_next = target_ptr;
        target_step_next = 1'b1;
      end
    end

    always_comb begin
      if (flush_go) begin
        current_base_d = redirect_target[23:4];
        current_step_d = port_free;
      end else if (switch_stream) begin
        current_base_d = target_base_next;
        current_step_d = target_step_next;
      end else begin
        current_base_d = current_base_next;
        current_step_d = current_step_next;
      end
      if (target_go) begin
        target_base_d = redirect_target[23:4];
        target_step_d = fetch_redirect;
      end else if (predict) begin
        target_base_d = predict_block;
        target_step_d = 1'b0;
      end else begin
        target_base_d = target_base_next;
        target_step_d = target_step_next;
      end
    end

    // Pair outputs
    assign flush_go_by_issue[v] = flush_go;
    assign target_go_by_issue[v] = target_go;
    assign target_delay_by_issue[v] = target_delay;
    assign queue_discard_by_issue[v] = queue_discard;
    assign alloc_by_issue[v] = alloc;
    assign m_valid_by_issue[v] = m_valid;
  end

  // REGISTERS
  // The issue picks between the two cases in the last gate before each
  // register, because it settles late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      stopped_q <= 1'b0;
      held_q <= 1'b0;
      current_q <= '0;
      target_q <= '0;
      current_base_q <= '0;
      current_step_q <= 1'b0;
      target_base_q <= '0;
      target_step_q <= 1'b0;
      m_live_q <= 1'b0;
      m_block_q <= '0;
      miss_q <= 1'b0;
      wait_q <= 1'b0;
      wait_block_q <= '0;
    end else begin
      idle_q <= idle_q & ~go;
      stopped_q <= issue ? g_issue[1].stopped_d : g_issue[0].stopped_d;
      held_q <= (held_q | rdr_valid) & sweeping;
      current_q <= issue ? g_issue[1].current_d : g_issue[0].current_d;
      target_q <= issue ? g_issue[1].target_d : g_issue[0].target_d;
      current_base_q <= issue ? g_issue[1].current_base_d : g_issue[0].current_base_d;
      current_step_q <= issue ? g_issue[1].current_step_d : g_issue[0].current_step_d;
      target_base_q <= issue ? g_issue[1].target_base_d : g_issue[0].target_base_d;
      target_step_q <= issue ? g_issue[1].target_step_d : g_issue[0].target_step_d;
      m_live_q <= issue ? g_issue[1].a_fetch : g_issue[0].a_fetch;
      m_block_q <= issue ? g_issue[1].alloc_block : g_issue[0].alloc_block;
      miss_q <= issue ? g_issue[1].miss_d : g_issue[0].miss_d;
      wait_q <= issue ? g_issue[1].wait_d : g_issue[0].wait_d;
      wait_block_q <= issue ? g_issue[1].wait_block_d : g_issue[0].wait_block_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rdr_valid & sweeping) begin
      held_target_q <= rdr_target;
    end
    m_addr_q <= a_addr;
    wait_addr_q <= issue ? g_issue[1].wait_addr_d : g_issue[0].wait_addr_d;
  end

endmodule
