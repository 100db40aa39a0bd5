module ifu_model #(
  parameter int FETCH_BLOCKS = 6
) (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          preset_n,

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

  // REDIRECT
  input  logic          rdr_valid,
  input  logic          rdr_flush,
  input  logic [23:1]   rdr_target,
  input  logic [4:0]    rdr_packet_id,

  // TARGET-BUFFER UPDATE
  input  logic          upd_valid,
  input  logic [23:1]   upd_pc,
  input  logic [23:1]   upd_target,
  input  logic          upd_taken,
  input  logic          upd_loop_end,

  // AXI4 READ
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [23:0]   axi_araddr,
  output logic          axi_arid,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rid,

  // REGISTER PORT
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [7:0]    apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // TEST
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int MAX_BLOCKS = 8;
  localparam int QUEUE_DEPTH = 6;
  localparam int LOOP_ENTRIES = 32;
  localparam int SWEEP_CYCLES = 256;
  localparam int COUNT_LIMIT = 1023;
  localparam logic [31:0] ID_VALUE = 32'h4946_5501;
  localparam int COUNT_PACKETS = 0;
  localparam int COUNT_MISSES = 1;
  localparam int COUNT_PREFETCHES = 2;
  localparam int COUNT_REDIRECTS = 3;
  localparam int COUNT_PREDICTIONS = 4;
  localparam int COUNT_CREDIT_STALLS = 5;

  typedef enum logic [1:0] {FREE, PENDING, WAITING, FILLED} block_state_t;
  typedef enum logic [1:0] {WAIT_DEMAND, WAIT_PREFETCH, WAIT_BUFFER} wait_kind_t;
  typedef enum logic [1:0] {BUFFER_EMPTY, BUFFER_OUTSTANDING, BUFFER_ARRIVED, BUFFER_HELD} buffer_state_t;

  // redirect kinds for the testbench
  localparam int REDIRECT_NONE = 0;
  localparam int REDIRECT_FLUSH = 1;
  localparam int REDIRECT_LATE = 2;
  localparam int REDIRECT_EARLY = 3;

  typedef struct packed {
    logic [7:0]   slot_valid;
    logic [255:0] slot_insn;
    logic [22:0]  pc;
    logic [3:0]   length;
    logic [4:0]   id;
    logic         pred_taken;
    logic [22:0]  pred_target;
    logic         loop_end;
    logic         error;
  } packet_t;

  // RESET SYNCHRONIZERS
  bit clk_sync_first, clk_sync_second;
  bit pclk_sync_first, pclk_sync_second;
  logic axi_rready_q;

  // CACHE, TARGET BUFFER AND LOOP TABLE
  logic [31:0]  tag_word [256];
  logic [127:0] cache_data [2][256];
  bit           lru [256];
  logic [31:0]  btb [256];

  bit           loop_valid [LOOP_ENTRIES];
  logic [22:0]  loop_end_pc [LOOP_ENTRIES];
  logic [22:0]  loop_start [LOOP_ENTRIES];
  int           loop_trip [LOOP_ENTRIES];
  int           loop_resolved [LOOP_ENTRIES];
  int           loop_speculative [LOOP_ENTRIES];
  int           loop_pointer;

  // FETCH BUFFER
  block_state_t block_state [MAX_BLOCKS];
  logic [19:0]  block_address [MAX_BLOCKS];
  logic [127:0] block_data [MAX_BLOCKS];
  bit           block_error [MAX_BLOCKS];
  bit           block_pred_valid [MAX_BLOCKS];
  logic [2:0]   block_pred_position [MAX_BLOCKS];
  logic [22:0]  block_pred_target [MAX_BLOCKS];
  int           block_serial [MAX_BLOCKS];
  longint       block_fetch_cycle [MAX_BLOCKS];
  int           next_serial;

  // STREAMS
  int           current_list [MAX_BLOCKS];
  int           current_count;
  logic [19:0]  current_pointer;
  int           target_list [MAX_BLOCKS];
  int           target_count;
  logic [19:0]  target_pointer;
  bit           target_exists;
  logic [22:0]  target_address;

  // ALIGNER
  logic [22:0]  position;
  int           delay_count;
  logic [4:0]   id_counter;

  // STAGE M
  bit           lookup_valid;
  int           lookup_serial;
  bit           lookup_pred_valid;
  logic [2:0]   lookup_pred_position;
  logic [22:0]  lookup_pred_target;

  // WAITING BLOCK
  bit           wait_active;
  int           wait_serial;
  wait_kind_t   wait_kind;
  logic [19:0]  wait_line;
  bit           miss_last_cycle;

  // REFILL
  bit           ar_valid;
  logic [19:0]  ar_line;
  bit           ar_id;
  bit           demand_outstanding;
  logic [19:0]  demand_line;
  bit           demand_request;
  logic [19:0]  demand_request_line;
  bit           prefetch_request;
  logic [19:0]  prefetch_request_line;
  buffer_state_t buffer_state;
  logic [19:0]  buffer_line;
  logic [127:0] buffer_data;
  bit           buffer_error;
  bit           buffer_waited;                  // a block waited for the prefetch beat of last cycle
  int           buffer_fill_serial;
  bit           beat_valid;                     // demand beat registered last cycle
  logic [19:0]  beat_line;
  logic [127:0] beat_data;
  bit           beat_error;
  bit           buffer_fill_pending;            // prefetch-buffer hit of last cycle's miss
  logic [19:0]  buffer_fill_line;
  logic [127:0] buffer_fill_data;
  bit           buffer_fill_error;

  // TARGET-BUFFER UPDATE REGISTER
  bit           btb_write_pending;
  logic [7:0]   btb_write_index;
  logic [31:0]  btb_write_value;

  // ISSUE QUEUE AND CREDITS
  packet_t      queue [QUEUE_DEPTH];
  int           queue_count;
  int           credit_count;

  // CONTROL
  bit           idle;
  bit           stopped;
  int           sweep_index;
  bit           held_valid;
  logic [22:0]  held_target;

  // REGISTERS
  logic [2:0]   ctrl;
  logic [31:0]  counter [6];                   // PACKETS to CREDIT_STALLS

  // REGISTER PORT CROSSING
  logic         csr_ready_q;
  bit           csr_ack_q;
  logic [31:0]  csr_read_data_q;                // holding register, no reset
  logic         csr_error_q;                    // holding register, no reset
  bit           request_sync_first, request_sync_second;
  logic         apb_request_q;
  logic [7:0]   hold_address_q;                 // holding register, no reset
  logic [31:0]  hold_write_data_q;              // holding register, no reset
  logic         hold_write_q;                   // holding register, no reset
  bit           ack_sync_first, ack_sync_second;
  bit           ready_sync_first, ready_sync_second;

  // PROBES FOR THE TESTBENCH
  longint       cycle_count;
  int           probe_redirect_kind;
  logic [22:0]  probe_redirect_target;
  logic [4:0]   probe_redirect_packet;
  int           probe_redirect_distance;
  bit           probe_port_free;
  bit           probe_waiting;                  // stage A held by a waiting block
  bit           probe_miss;
  bit           probe_credit_stall;
  int           probe_switch_steals = 0;        // steals for a partial redirect in the switch cycle
  longint       issue_fetch_cycle [32];

  // WORK OF ONE CYCLE
  bit           send;
  bit           idle_at_start;
  bit           stopped_at_start;
  bit           waiting_at_start;
  wait_kind_t   wait_kind_at_start;
  logic [19:0]  wait_line_at_start;
  int           occupied_at_start;
  bit           target_exists_at_start;
  int           target_count_at_start;
  int           current_count_at_start;
  int           queue_count_at_start;
  int           credit_at_start;
  logic [2:0]   ctrl_at_start;
  logic [31:0]  status_at_start;
  bit           sweeping;
  bit           issued_prediction;
  bit           switched;
  bit           stop_pending;
  bit           redirect_acted;
  int           discarded_count;
  bit           all_discarded;
  bit           install_valid;
  logic [19:0]  install_line;
  logic [127:0] install_data;
  bit           install_way;
  bit           fill_valid;
  int           fill_serial;
  logic [127:0] fill_data;
  bit           fill_error;
  bit           prefetch_waited;
  bit           miss_now;
  logic [19:0]  miss_line;
  bit           miss_buffer_hit;
  bit           miss_new_demand;
  bit           fetched;
  int           fetched_serial;
  bit           fetched_pred_valid;
  logic [2:0]   fetched_pred_position;
  logic [22:0]  fetched_pred_target;
  bit           loop_predicted;
  int           loop_predicted_entry;
  int           loop_predicted_value;
  bit           counter_event [6];
  bit           counter_written [6];
  logic [31:0]  counter_write_value [6];
  bit           ctrl_written;
  logic [2:0]   ctrl_write_value;

  assign scan_out = '0;

  // FUNCTIONS
  function automatic logic [31:0] expand(input logic [15:0] half);
    return {5'b0, half[15:5], 11'b0, half[4:2], half[1], 1'b1};
  endfunction

  function automatic int saturate(input int value);
    return (value > COUNT_LIMIT) ? COUNT_LIMIT : value;
  endfunction

  function automatic int occupied();
    int count = 0;
    for (int slot = 0; slot < MAX_BLOCKS; slot++)
      if (block_state[slot] != FREE) count++;
    return count;
  endfunction

  function automatic int find_serial(input int serial);
    for (int slot = 0; slot < MAX_BLOCKS; slot++)
      if (block_state[slot] != FREE && block_serial[slot] == serial) return slot;
    return -1;
  endfunction

  function automatic int stream_index(input logic [22:0] address);
    logic [19:0] index;
    index = address[22:3] - position[22:3];
    return int'(index);
  endfunction

  // Reads halfword `address` from stream C. Fails beyond the last allocated
  // block and in a block that is not filled.
  function automatic bit current_halfword(input logic [22:0] address, output logic [15:0] value,
                                          output bit error);
    logic [19:0] index;
    int slot;
    value = '0;
    error = 0;
    index = address[22:3] - position[22:3];
    if (index >= 20'(current_count)) return 0;
    slot = current_list[int'(index)];
    if (block_state[slot] != FILLED) return 0;
    value = block_data[slot][16 * address[2:0] +: 16];
    error = block_error[slot];
    return 1;
  endfunction

  task automatic free_block(input int slot);
    if (wait_active && wait_serial == block_serial[slot]) wait_active = 0;
    block_state[slot] = FREE;
  endtask

  task automatic discard_target_blocks();
    for (int index = 0; index < target_count; index++) begin
      free_block(target_list[index]);
      discarded_count++;
    end
    target_count = 0;
  endtask

  task automatic discard_current_blocks();
    for (int index = 0; index < current_count; index++) begin
      free_block(current_list[index]);
      discarded_count++;
    end
    current_count = 0;
  endtask

  task automatic restart_at(input logic [22:0] target);
    discard_current_blocks();
    discard_target_blocks();
    all_discarded = 1;
    target_exists = 0;
    delay_count = 0;
    current_pointer = target[22:3];
    position = target;
  endtask

  task automatic remove_from_stream(input int slot, output bit found_in_target);
    found_in_target = 0;
    for (int index = 0; index < current_count; index++)
      if (current_list[index] == slot) begin
        for (int later = index; later < current_count - 1; later++)
          current_list[later] = current_list[later + 1];
        current_count--;
        return;
      end
    for (int index = 0; index < target_count; index++)
      if (target_list[index] == slot) begin
        for (int later = index; later < target_count - 1; later++)
          target_list[later] = target_list[later + 1];
        target_count--;
        found_in_target = 1;
        return;
      end
  endtask

  // RESET
  task automatic reset_clk_domain();
    for (int slot = 0; slot < MAX_BLOCKS; slot++) begin
      block_state[slot] = FREE;
      block_serial[slot] = -1;
    end
    for (int set = 0; set < 256; set++) lru[set] = 0;
    for (int entry = 0; entry < LOOP_ENTRIES; entry++) begin
      loop_valid[entry] = 0;
      loop_end_pc[entry] = '0;
      loop_start[entry] = '0;
      loop_trip[entry] = 0;
      loop_resolved[entry] = 0;
      loop_speculative[entry] = 0;
    end
    loop_pointer = 0;
    next_serial = 0;
    current_count = 0;
    current_pointer = '0;
    target_count = 0;
    target_pointer = '0;
    target_exists = 0;
    target_address = '0;
    position = '0;
    delay_count = 0;
    id_counter = '0;
    lookup_valid = 0;
    wait_active = 0;
    miss_last_cycle = 0;
    ar_valid = 0;
    ar_line = '0;
    ar_id = 0;
    demand_outstanding = 0;
    demand_request = 0;
    prefetch_request = 0;
    buffer_state = BUFFER_EMPTY;
    beat_valid = 0;
    buffer_waited = 0;
    buffer_fill_serial = -1;
    buffer_fill_pending = 0;
    btb_write_pending = 0;
    queue_count = 0;
    credit_count = 4;
    idle = 1;
    stopped = 0;
    sweep_index = 0;
    held_valid = 0;
    ctrl = 3'b111;
    for (int index = 0; index < 6; index++) counter[index] = '0;
    request_sync_first = 0;
    request_sync_second = 0;
    csr_ready_q <= 0;
    csr_ack_q <= 0;
    probe_redirect_kind <= REDIRECT_NONE;
    probe_port_free <= 0;
    probe_waiting <= 0;
    probe_miss <= 0;
    probe_credit_stall <= 0;
  endtask

  // START OF CYCLE
  task automatic begin_cycle();
    sweeping = sweep_index < SWEEP_CYCLES;
    send = queue_count > 0 && credit_count != 0;
    idle_at_start = idle;
    stopped_at_start = stopped;
    waiting_at_start = wait_active;
    wait_kind_at_start = wait_kind;
    wait_line_at_start = wait_line;
    occupied_at_start = occupied();
    target_exists_at_start = target_exists;
    target_count_at_start = target_count;
    current_count_at_start = current_count;
    queue_count_at_start = queue_count;
    credit_at_start = credit_count;
    ctrl_at_start = ctrl;
    status_at_start = '0;
    status_at_start[0] = sweeping;
    status_at_start[1] = stopped;
    status_at_start[2] = idle;
    status_at_start[6:4] = 3'(queue_count);
    status_at_start[11:8] = 4'(credit_count - queue_count);
    status_at_start[14:12] = 3'(credit_count);
    issued_prediction = 0;
    switched = 0;
    stop_pending = 0;
    redirect_acted = 0;
    discarded_count = 0;
    all_discarded = 0;
    miss_now = 0;
    miss_buffer_hit = 0;
    miss_new_demand = 0;
    fetched = 0;
    loop_predicted = 0;
    ctrl_written = 0;
    for (int index = 0; index < 6; index++) begin
      counter_written[index] = 0;
      counter_event[index] = 0;
    end

    // queue head leaves on the dispatcher port
    if (send) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) queue[index] = queue[index + 1];
      queue_count--;
    end
  endtask

  // REFILL RETURN
  // The beat registered last cycle, or the prefetch-buffer hit of last
  // cycle's miss, is installed and fills the waiting block in this cycle.
  task automatic prepare_refill();
    install_valid = 0;
    fill_valid = 0;
    prefetch_waited = buffer_state == BUFFER_ARRIVED && buffer_waited;

    if (beat_valid) begin
      if (!beat_error) begin
        install_valid = 1;
        install_line = beat_line;
        install_data = beat_data;
      end
      if (wait_active && wait_kind == WAIT_DEMAND && wait_line == beat_line) begin
        fill_valid = 1;
        fill_serial = wait_serial;
        fill_data = beat_error ? '0 : beat_data;
        fill_error = beat_error;
      end
    end

    if (prefetch_waited) begin
      if (!buffer_error) begin
        install_valid = 1;
        install_line = buffer_line;
        install_data = buffer_data;
      end
      if (buffer_fill_serial >= 0) begin
        fill_valid = 1;
        fill_serial = buffer_fill_serial;
        fill_data = buffer_error ? '0 : buffer_data;
        fill_error = buffer_error;
      end
    end

    // When a demand install takes the port in the same cycle, the buffered
    // line still fills its block but is not installed.
    if (buffer_fill_pending) begin
      if (!buffer_fill_error && !install_valid) begin
        install_valid = 1;
        install_line = buffer_fill_line;
        install_data = buffer_fill_data;
      end
      if (wait_active && wait_kind == WAIT_BUFFER) begin
        fill_valid = 1;
        fill_serial = wait_serial;
        fill_data = buffer_fill_error ? '0 : buffer_fill_data;
        fill_error = buffer_fill_error;
      end
    end

    if (install_valid) install_way = lru[install_line[7:0]];
  endtask

  // ALIGNER
  task automatic align();
    logic [15:0] first, second;
    bit error_first, error_second, any_error, available, loop_end;
    int halfwords;
    logic [2:0] lane;
    logic [31:0] instruction;
    packet_t packet;
    bit predict_taken;
    logic [22:0] predict_target;
    logic [19:0] drop;
    int first_slot;
    longint latest_fetch;
    int block_index;

    if (idle || stopped || queue_count_at_start >= QUEUE_DEPTH) return;

    // walk the packet
    packet = '0;
    halfwords = 0;
    available = 1;
    any_error = 0;
    loop_end = 0;
    for (int count = 0; count < 8; count++) begin
      if (!current_halfword(position + 23'(halfwords), first, error_first)) begin
        available = 0;
        break;
      end
      any_error |= error_first;
      if (first[0]) begin
        if (!current_halfword(position + 23'(halfwords + 1), second, error_second)) begin
          available = 0;
          break;
        end
        any_error |= error_second;
        instruction = {second, first};
        if (first[15:9] == 7'h7F) loop_end = 1;
        halfwords += 2;
      end else begin
        instruction = expand(first);
        halfwords += 1;
      end
      lane = first[4:2];
      packet.slot_insn[32 * lane +: 32] |= instruction;
      packet.slot_valid[lane] = 1;
      if (!first[1]) break;
    end
    if (!available) return;

    packet.pc = position;
    packet.length = 4'(halfwords - 1);
    packet.id = id_counter;
    packet.loop_end = loop_end;
    if (any_error) begin
      packet.slot_insn = '0;
      packet.slot_valid = '0;
      packet.loop_end = 0;
      packet.error = 1;
    end

    // fetch history of the packet, for the testbench
    latest_fetch = 0;
    for (int offset = 0; offset < halfwords; offset += 1) begin
      block_index = stream_index(position + 23'(offset));
      if (block_fetch_cycle[current_list[block_index]] > latest_fetch)
        latest_fetch = block_fetch_cycle[current_list[block_index]];
    end
    issue_fetch_cycle[packet.id] = latest_fetch;

    // prediction
    predict_taken = 0;
    predict_target = '0;
    if (delay_count == 0 && !any_error) begin
      bit loop_hit = 0;
      if (ctrl_at_start[2]) begin
        for (int entry = 0; entry < LOOP_ENTRIES; entry++) begin
          if (loop_valid[entry] && loop_end_pc[entry] == packet.pc && !loop_hit) begin
            loop_hit = 1;
            loop_predicted = 1;
            loop_predicted_entry = entry;
            if (loop_trip[entry] != 0 && loop_speculative[entry] + 1 == loop_trip[entry]) begin
              loop_predicted_value = 0;
            end else begin
              predict_taken = 1;
              predict_target = loop_start[entry];
              loop_predicted_value = saturate(loop_speculative[entry] + 1);
            end
          end
        end
      end
      first_slot = current_list[0];
      if (!loop_hit && ctrl_at_start[1] && block_pred_valid[first_slot] &&
          block_pred_position[first_slot] == packet.pc[2:0]) begin
        predict_taken = 1;
        predict_target = block_pred_target[first_slot];
      end
    end
    packet.pred_taken = predict_taken;
    packet.pred_target = predict_target;

    // issue
    queue[queue_count] = packet;
    queue_count++;
    id_counter++;
    issued_prediction = predict_taken;
    if (any_error) stop_pending = 1;

    // delay slots and the switch
    if (predict_taken) begin
      target_exists = 1;
      target_address = predict_target;
      target_pointer = predict_target[22:3];
      target_count = 0;
      delay_count = 4;
    end else if (delay_count != 0) begin
      delay_count--;
      if (delay_count == 0) switched = 1;
    end

    // advance and release
    if (switched) begin
      for (int index = 0; index < current_count; index++) free_block(current_list[index]);
      for (int index = 0; index < target_count; index++) current_list[index] = target_list[index];
      current_count = target_count;
      current_pointer = target_pointer;
      target_count = 0;
      target_exists = 0;
      position = target_address;
    end else begin
      position = position + 23'(halfwords);
      drop = position[22:3] - packet.pc[22:3];
      for (int index = 0; index < int'(drop); index++) free_block(current_list[index]);
      for (int index = int'(drop); index < current_count; index++)
        current_list[index - int'(drop)] = current_list[index];
      current_count -= int'(drop);
    end
  endtask

  // REDIRECTS
  task automatic take_redirect();
    bit act, flush_like, keep_queue;
    logic [22:0] target;
    logic [4:0] branch;
    int distance;
    int kept;

    act = 0;
    flush_like = 0;
    target = '0;
    branch = '0;
    probe_redirect_kind <= REDIRECT_NONE;

    if (sweeping) begin
      if (rdr_valid) begin
        held_valid = 1;
        held_target = rdr_target;
      end
      return;
    end

    if (rdr_valid) begin
      act = 1;
      target = rdr_target;
      branch = rdr_packet_id;
      flush_like = rdr_flush || idle_at_start || held_valid;
      held_valid = 0;
    end else if (held_valid) begin
      act = 1;
      target = held_target;
      flush_like = 1;
      held_valid = 0;
    end
    if (!act) return;

    redirect_acted = 1;
    distance = int'(5'(id_counter - 5'd1 - branch));
    probe_redirect_target <= target;
    probe_redirect_packet <= branch;
    probe_redirect_distance <= distance;

    // A stopped unit keeps its queued delay slots and restarts at the target
    // as on a flush, also when delay slots remain to be aligned.
    keep_queue = !flush_like && (distance >= 4 || stopped_at_start);
    if (flush_like) begin
      queue_count = 0;
      restart_at(target);
      probe_redirect_kind <= REDIRECT_FLUSH;
    end else if (keep_queue) begin
      kept = 0;
      for (int index = 0; index < queue_count; index++)
        if (5'(queue[index].id - branch - 5'd1) < 5'd4) begin
          queue[kept] = queue[index];
          kept++;
        end
      queue_count = kept;
      restart_at(target);
      probe_redirect_kind <= REDIRECT_LATE;
    end else begin
      discard_target_blocks();
      target_exists = 1;
      target_address = target;
      target_pointer = target[22:3];
      delay_count = 4 - distance;
      probe_redirect_kind <= REDIRECT_EARLY;
    end
    idle = 0;
    stopped = 0;
    stop_pending = 0;
  endtask

  // MISS CANCEL
  // The block fetched in the cycle of a registered miss is released and its
  // stream fetches it again.
  task automatic cancel_after_miss();
    int slot;
    bit in_target;
    if (!miss_last_cycle || !lookup_valid) return;
    slot = find_serial(lookup_serial);
    lookup_valid = 0;
    if (slot < 0) return;
    remove_from_stream(slot, in_target);
    if (in_target) target_pointer = block_address[slot];
    else current_pointer = block_address[slot];
    free_block(slot);
  endtask

  // STAGE A
  task automatic fetch();
    bit use_target, waiting, allocate, old_current;
    int slot, available, current_blocks, youngest;
    logic [19:0] address;
    logic [31:0] entry;

    waiting = redirect_acted ? wait_active : waiting_at_start;
    probe_port_free <= !sweeping && !install_valid;
    probe_waiting <= waiting;
    if (sweeping || idle || stopped || install_valid || waiting) return;

    // The stream is chosen from the state before this cycle's switch, so a
    // fetch for C in the switch cycle is released with the rest of C.
    if (redirect_acted) use_target = target_exists && target_count < FETCH_BLOCKS - 3;
    else use_target = target_exists_at_start && target_count_at_start < FETCH_BLOCKS - 3;
    old_current = switched && !redirect_acted;
    allocate = !(old_current && !use_target);
    if (!allocate) return;

    // block for the fetch
    available = all_discarded ? FETCH_BLOCKS : FETCH_BLOCKS - occupied_at_start + discarded_count;
    current_blocks = (switched && redirect_acted) ? current_count : current_count_at_start;
    if (available <= 0) begin
      if (!use_target || current_blocks <= 3) return;
      if (switched && redirect_acted) probe_switch_steals++;

      // The youngest block of C goes to T and is fetched again if the delay
      // slots need it. After the switch it is already released with C.
      if (!old_current) begin
        youngest = current_list[current_count - 1];
        current_count--;
        current_pointer = block_address[youngest];
        free_block(youngest);
      end
    end

    slot = -1;
    for (int index = MAX_BLOCKS - 1; index >= 0; index--)
      if (block_state[index] == FREE && index < FETCH_BLOCKS) slot = index;
    if (slot < 0) begin
      $error("ifu_model: no free block for stage A");
      return;
    end

    if (use_target && !old_current) begin
      address = target_pointer;
      target_pointer++;
      target_list[target_count] = slot;
      target_count++;
    end else begin
      address = current_pointer;
      current_pointer++;
      current_list[current_count] = slot;
      current_count++;
    end

    block_state[slot] = PENDING;
    block_address[slot] = address;
    block_data[slot] = '0;
    block_error[slot] = 0;
    block_pred_valid[slot] = 0;
    block_serial[slot] = next_serial;
    block_fetch_cycle[slot] = cycle_count;
    next_serial++;

    fetched = 1;
    fetched_serial = block_serial[slot];
    entry = btb[address[7:0]];
    fetched_pred_valid = entry[31] && entry[30:19] == address[19:8] && !btb_write_pending;
    fetched_pred_position = entry[18:16];
    fetched_pred_target = {address[19:13], entry[15:0]};
  endtask

  // STAGE M
  task automatic lookup();
    int slot;
    logic [19:0] line;
    logic [7:0] set;
    logic [31:0] word;
    bit hit0, hit1;

    if (!lookup_valid) return;
    slot = find_serial(lookup_serial);
    if (slot < 0 || block_state[slot] != PENDING) return;
    line = block_address[slot];
    set = line[7:0];
    word = tag_word[set];
    hit0 = word[12] && word[11:0] == line[19:8];
    hit1 = word[28] && word[27:16] == line[19:8];

    if (install_valid && install_line == line) begin
      block_data[slot] = install_data;
      hit0 = 0;
      hit1 = 0;
      block_state[slot] = FILLED;
    end else if (hit0 || hit1) begin
      block_data[slot] = cache_data[hit0 ? 0 : 1][set];
      block_state[slot] = FILLED;
      lru[set] = hit0 ? 1 : 0;
    end else begin
      block_state[slot] = WAITING;
      miss_now = 1;
      miss_line = line;
      wait_active = 1;
      wait_serial = lookup_serial;
      wait_line = line;

      if ((buffer_state == BUFFER_HELD || buffer_state == BUFFER_ARRIVED) && buffer_line == line) begin
        wait_kind = WAIT_BUFFER;
        miss_buffer_hit = 1;
      end else if (buffer_state == BUFFER_OUTSTANDING && buffer_line == line) begin
        wait_kind = WAIT_PREFETCH;
      end else if ((demand_outstanding && demand_line == line) ||
                   (demand_request && demand_request_line == line)) begin
        wait_kind = WAIT_DEMAND;
      end else begin
        wait_kind = WAIT_DEMAND;
        miss_new_demand = 1;
      end
    end

    if (block_state[slot] == FILLED) begin
      block_pred_valid[slot] = lookup_pred_valid;
      block_pred_position[slot] = lookup_pred_position;
      block_pred_target[slot] = lookup_pred_target;
    end
  endtask

  // REFILL FILL AND INSTALL
  task automatic fill_and_install();
    int slot;
    logic [7:0] set;
    if (fill_valid) begin
      slot = find_serial(fill_serial);
      if (slot >= 0 && block_state[slot] == WAITING) begin
        block_state[slot] = FILLED;
        block_data[slot] = fill_data;
        block_error[slot] = fill_error;
        block_pred_valid[slot] = 0;
      end
      if (wait_active && wait_serial == fill_serial) wait_active = 0;
    end
    if (install_valid) begin
      set = install_line[7:0];
      cache_data[install_way][set] = install_data;
      if (install_way) tag_word[set][28:16] = {1'b1, install_line[19:8]};
      else tag_word[set][12:0] = {1'b1, install_line[19:8]};
      lru[set] = !install_way;
    end
  endtask

  // REFILL REQUESTS
  task automatic refill_requests();
    bit accepted;
    bit demand_outstanding_at_start, demand_request_at_start, prefetch_free;
    logic [19:0] next_line, line_at_start, demand_line_at_start, demand_request_line_at_start;
    bit buffer_has_line, demand_has_next;

    demand_outstanding_at_start = demand_outstanding;
    demand_request_at_start = demand_request;
    demand_line_at_start = demand_line;
    demand_request_line_at_start = demand_request_line;
    prefetch_free = buffer_state != BUFFER_OUTSTANDING;
    buffer_has_line = buffer_state != BUFFER_EMPTY;
    line_at_start = buffer_line;
    next_line = miss_line + 20'd1;
    demand_has_next = (demand_outstanding_at_start && demand_line_at_start == next_line) ||
                      (demand_request_at_start && demand_request_line_at_start == next_line);

    // buffer after this cycle's return or hit
    if (buffer_state == BUFFER_ARRIVED) buffer_state = prefetch_waited ? BUFFER_EMPTY : BUFFER_HELD;
    buffer_fill_pending = 0;
    if (miss_buffer_hit) begin
      buffer_fill_pending = 1;
      buffer_fill_line = buffer_line;
      buffer_fill_data = buffer_data;
      buffer_fill_error = buffer_error;
      buffer_state = BUFFER_EMPTY;
    end

    // A new demand read drops a waiting prefetch of its line and keeps every
    // prefetch out of the AR register for this cycle.
    if (miss_new_demand && prefetch_request && prefetch_request_line == miss_line) prefetch_request = 0;

    // AR register
    accepted = ar_valid && axi_arready;
    counter_event[COUNT_PREFETCHES] = accepted && ar_id;
    if (!ar_valid || accepted) begin
      if (demand_request_at_start && !demand_outstanding_at_start) begin
        ar_valid = 1;
        ar_line = demand_request_line;
        ar_id = 0;
        demand_outstanding = 1;
        demand_line = demand_request_line;
        demand_request = 0;
      end else if (prefetch_request && !demand_request_at_start && prefetch_free && !miss_new_demand) begin
        ar_valid = 1;
        ar_line = prefetch_request_line;
        ar_id = 1;
        buffer_state = BUFFER_OUTSTANDING;
        buffer_line = prefetch_request_line;
        prefetch_request = 0;
      end else begin
        ar_valid = 0;
      end
    end

    // read beat
    beat_valid = 0;
    if (axi_rvalid) begin
      if (!axi_rid) begin
        beat_valid = 1;
        beat_line = demand_line;
        beat_data = axi_rdata;
        beat_error = axi_rresp[1];
        demand_outstanding = 0;
      end else begin
        buffer_state = BUFFER_ARRIVED;
        buffer_data = axi_rdata;
        buffer_error = axi_rresp[1];

        // A block waiting at the start of the cycle gets the line installed
        // even when it is released now. One that starts waiting now takes
        // the data too.
        buffer_waited = waiting_at_start && wait_kind_at_start == WAIT_PREFETCH &&
                        wait_line_at_start == buffer_line;
        buffer_fill_serial = -1;
        if (wait_active && wait_kind == WAIT_PREFETCH && wait_line == buffer_line) begin
          buffer_waited = 1;
          buffer_fill_serial = wait_serial;
        end
      end
    end

    // requests of this cycle's miss
    counter_event[COUNT_MISSES] = miss_now;
    if (miss_now) begin
      if (miss_new_demand) begin
        demand_request = 1;
        demand_request_line = miss_line;
      end
      if (ctrl_at_start[0] && !(buffer_has_line && line_at_start == next_line) && !demand_has_next) begin
        prefetch_request = 1;
        prefetch_request_line = next_line;
      end
    end
    miss_last_cycle = miss_now;
  endtask

  // TARGET BUFFER
  task automatic target_buffer();
    if (btb_write_pending) begin
      btb[btb_write_index] = btb_write_value;
      btb_write_pending = 0;
    end
    if (sweeping) begin
      btb[sweep_index] = '0;
      tag_word[sweep_index] = '0;
    end else if (upd_valid && !upd_loop_end) begin
      btb_write_pending = 1;
      btb_write_index = upd_pc[11:4];
      if (upd_taken && upd_target[23:17] == upd_pc[23:17])
        btb_write_value = {1'b1, upd_pc[23:12], upd_pc[3:1], upd_target[16:1]};
      else
        btb_write_value = '0;
    end
  endtask

  // LOOP TABLE
  // The aligner's change to the speculative count goes first, so that the
  // update's clearing of it wins.
  task automatic loop_table();
    int entry;
    int trip;
    if (loop_predicted) loop_speculative[loop_predicted_entry] = loop_predicted_value;
    if (sweeping || !(upd_valid && upd_loop_end)) return;

    entry = -1;
    for (int index = 0; index < LOOP_ENTRIES; index++)
      if (loop_valid[index] && loop_end_pc[index] == upd_pc && entry < 0) entry = index;
    if (entry < 0) begin
      entry = loop_pointer;
      loop_pointer = (loop_pointer + 1) % LOOP_ENTRIES;
      loop_valid[entry] = 1;
      loop_end_pc[entry] = upd_pc;
      loop_start[entry] = '0;
      loop_trip[entry] = 0;
      loop_resolved[entry] = 0;
      loop_speculative[entry] = 0;
    end

    if (upd_taken) begin
      loop_resolved[entry] = saturate(loop_resolved[entry] + 1);
      loop_start[entry] = upd_target;
    end else begin
      if (loop_resolved[entry] == COUNT_LIMIT) begin
        loop_trip[entry] = 0;
      end else begin
        trip = loop_resolved[entry] + 1;
        if (trip != loop_trip[entry]) loop_speculative[entry] = 0;
        loop_trip[entry] = trip;
      end
      loop_resolved[entry] = 0;
    end
  endtask

  // CREDITS
  task automatic credits();
    credit_count = credit_count - int'(send) + int'(dsp_credit);
  endtask

  // REGISTER PORT, CLK SIDE
  task automatic register_access();
    logic [31:0] read_data;
    bit error;
    int index;
    logic [7:0] address;

    if (!csr_ready_q && !request_sync_second) csr_ready_q <= 1;
    if (csr_ack_q && !request_sync_second) csr_ack_q <= 0;

    if (csr_ready_q && request_sync_second && !csr_ack_q) begin
      address = hold_address_q;
      read_data = '0;
      error = 0;
      if (address[1:0] != 2'b00 || address > 8'h20) begin
        error = 1;
      end else begin
        index = int'(address[7:2]);
        case (index)
          0: begin
            read_data = {29'b0, ctrl_at_start};
            if (hold_write_q) begin
              ctrl_written = 1;
              ctrl_write_value = hold_write_data_q[2:0];
            end
          end
          1: read_data = status_at_start;
          8: read_data = ID_VALUE;
          default: begin
            read_data = counter[index - 2];
            if (hold_write_q) begin
              counter_written[index - 2] = 1;
              counter_write_value[index - 2] = hold_write_data_q;
            end
          end
        endcase
      end
      csr_read_data_q <= (hold_write_q || error) ? '0 : read_data;
      csr_error_q <= error;
      csr_ack_q <= 1;
    end

    request_sync_second = request_sync_first;
    request_sync_first = apb_request_q;
  endtask

  // A register read returns the count before this cycle's events, and a
  // write wins over them.
  task automatic counters();
    counter_event[COUNT_PACKETS] = send;
    counter_event[COUNT_REDIRECTS] = rdr_valid;
    counter_event[COUNT_PREDICTIONS] = issued_prediction;
    counter_event[COUNT_CREDIT_STALLS] = queue_count_at_start > 0 && credit_at_start == 0;
    for (int index = 0; index < 6; index++) begin
      if (counter_written[index]) counter[index] = counter_write_value[index];
      else if (counter_event[index]) counter[index] = counter[index] + 32'd1;
    end
    if (ctrl_written) ctrl = ctrl_write_value;
  endtask

  // ONE CYCLE
  task automatic run_cycle();
    begin_cycle();
    prepare_refill();
    align();
    take_redirect();
    cancel_after_miss();
    fetch();
    lookup();
    fill_and_install();
    refill_requests();
    target_buffer();
    loop_table();
    credits();
    register_access();
    counters();

    if (stop_pending) stopped = 1;
    if (sweeping) sweep_index++;
    probe_miss <= miss_now;
    probe_credit_stall <= queue_count_at_start > 0 && credit_at_start == 0;
    lookup_valid = fetched;
    lookup_serial = fetched_serial;
    lookup_pred_valid = fetched_pred_valid;
    lookup_pred_position = fetched_pred_position;
    lookup_pred_target = fetched_pred_target;
  endtask

  // OUTPUT REGISTERS
  task automatic drive_outputs();
    packet_t head;
    bit active;
    active = rst_n && (clk_sync_second || scan_mode);
    head = (queue_count > 0) ? queue[0] : '0;
    dsp_valid <= active && queue_count > 0 && credit_count != 0;
    dsp_slot_valid <= head.slot_valid;
    dsp_slot_insn <= head.slot_insn;
    dsp_pc <= head.pc;
    dsp_length <= head.length;
    dsp_packet_id <= head.id;
    dsp_pred_taken <= head.pred_taken;
    dsp_pred_target <= head.pred_target;
    dsp_loop_end <= head.loop_end;
    dsp_error <= head.error;
    axi_arvalid <= active && ar_valid;
    axi_araddr <= {ar_line, 4'b0};
    axi_arid <= ar_id;
    axi_rready_q <= active;
  endtask

  // In scan mode the reset pins act on the domains directly, so rready
  // follows rst_n between edges.
  assign axi_rready = axi_rready_q | (scan_mode & rst_n);

  // CLK DOMAIN
  initial cycle_count = 0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sync_first = 0;
      clk_sync_second = 0;
      reset_clk_domain();
    end else begin
      if (clk_sync_second || scan_mode) run_cycle();
      else reset_clk_domain();
      clk_sync_second = clk_sync_first;
      clk_sync_first = 1;
    end
    drive_outputs();
  end

  // PCLK DOMAIN
  always @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      pclk_sync_first = 0;
      pclk_sync_second = 0;
      ack_sync_first = 0;
      ack_sync_second = 0;
      ready_sync_first = 0;
      ready_sync_second = 0;
      apb_request_q <= 0;
      apb_pready <= 0;
      apb_pslverr <= 0;
      apb_prdata <= '0;
    end else if (!pclk_sync_second && !scan_mode) begin
      pclk_sync_second = pclk_sync_first;
      pclk_sync_first = 1;
    end else begin
      pclk_sync_second = pclk_sync_first;
      pclk_sync_first = 1;
      apb_pready <= 0;
      apb_pslverr <= 0;
      if (!apb_request_q) begin
        if (apb_psel && apb_penable && !apb_pready) begin
          if (!ready_sync_second) begin
            apb_pready <= 1;
            apb_pslverr <= 1;
            apb_prdata <= '0;
          end else if (!ack_sync_second) begin
            apb_request_q <= 1;
            hold_address_q <= apb_paddr;
            hold_write_data_q <= apb_pwdata;
            hold_write_q <= apb_pwrite;
          end
        end
      end else if (ack_sync_second) begin
        apb_request_q <= 0;
        apb_pready <= 1;
        apb_pslverr <= csr_error_q;
        apb_prdata <= csr_read_data_q;
      end else if (!ready_sync_second) begin
        apb_request_q <= 0;
        apb_pready <= 1;
        apb_pslverr <= 1;
        apb_prdata <= '0;
      end
      ack_sync_second = ack_sync_first;
      ack_sync_first = csr_ack_q;
      ready_sync_second = ready_sync_first;
      ready_sync_first = csr_ready_q;
    end
  end

endmodule
