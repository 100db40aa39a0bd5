module ifu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int FETCH_BLOCKS = 7;

  // CONSTANTS
  localparam int KIND_PLAIN = 0;
  localparam int KIND_BRANCH = 1;
  localparam int KIND_LOOP = 2;
  localparam int CREDIT_AT_ONCE = 0;
  localparam int CREDIT_DELAYED = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_MANUAL = 3;
  localparam int REDIRECT_FLUSH = 1;
  localparam int REDIRECT_EARLY = 3;
  localparam int MISMATCH_LIMIT = 5;
  localparam int ERROR_LIMIT = 5;
  localparam int HISTORY = 1024;
  localparam logic [31:0] ID_VALUE = 32'h4946_5501;

  // CLOCKS
  real  clk_period = 12.5;
  real  pclk_period = 40.0;
  real  clk_toggle_time = 0.0;
  real  pclk_toggle_time = 0.0;
  logic clk = 0;
  logic pclk = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      clk_toggle_time = $realtime;
    end
  end

  initial begin
    #(pclk_period / 3.0);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
      pclk_toggle_time = $realtime;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // PORTS
  logic          rst_n = 1;
  logic          preset_n = 1;
  logic          dsp_credit = 0;
  logic          rdr_valid = 0;
  logic          rdr_flush = 0;
  logic [23:1]   rdr_target = '0;
  logic [4:0]    rdr_packet_id = '0;
  logic          upd_valid = 0;
  logic [23:1]   upd_pc = '0;
  logic [23:1]   upd_target = '0;
  logic          upd_taken = 0;
  logic          upd_loop_end = 0;
  logic          axi_arready = 0;
  logic          axi_rvalid = 0;
  logic [127:0]  axi_rdata = '0;
  logic [1:0]    axi_rresp = '0;
  logic          axi_rlast = 1;
  logic          axi_rid = 0;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [7:0]    apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          scan_en = 0;
  logic          scan_mode = 0;
  logic [7:0]    scan_in = '0;

  logic          dut_dsp_valid,       model_dsp_valid;
  logic [7:0]    dut_dsp_slot_valid,  model_dsp_slot_valid;
  logic [255:0]  dut_dsp_slot_insn,   model_dsp_slot_insn;
  logic [23:1]   dut_dsp_pc,          model_dsp_pc;
  logic [3:0]    dut_dsp_length,      model_dsp_length;
  logic [4:0]    dut_dsp_packet_id,   model_dsp_packet_id;
  logic          dut_dsp_pred_taken,  model_dsp_pred_taken;
  logic [23:1]   dut_dsp_pred_target, model_dsp_pred_target;
  logic          dut_dsp_loop_end,    model_dsp_loop_end;
  logic          dut_dsp_error,       model_dsp_error;
  logic          dut_axi_arvalid,     model_axi_arvalid;
  logic [23:0]   dut_axi_araddr,      model_axi_araddr;
  logic          dut_axi_arid,        model_axi_arid;
  logic          dut_axi_rready,      model_axi_rready;
  logic [31:0]   dut_apb_prdata,      model_apb_prdata;
  logic          dut_apb_pready,      model_apb_pready;
  logic          dut_apb_pslverr,     model_apb_pslverr;
  logic [7:0]    dut_scan_out,        model_scan_out;

  // DESIGN AND MODEL
`ifdef IFU_TB_MODEL_AS_DUT
  ifu_model #(.FETCH_BLOCKS(FETCH_BLOCKS)) dut (
`elsif IFU_TB_SET_DEPTH
  ifu #(.FETCH_BLOCKS(FETCH_BLOCKS)) dut (
`else
  ifu dut (
`endif
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .preset_n(preset_n),
    .dsp_valid(dut_dsp_valid), .dsp_slot_valid(dut_dsp_slot_valid), .dsp_slot_insn(dut_dsp_slot_insn),
    .dsp_pc(dut_dsp_pc), .dsp_length(dut_dsp_length), .dsp_packet_id(dut_dsp_packet_id),
    .dsp_pred_taken(dut_dsp_pred_taken), .dsp_pred_target(dut_dsp_pred_target),
    .dsp_loop_end(dut_dsp_loop_end), .dsp_error(dut_dsp_error), .dsp_credit(dsp_credit),
    .rdr_valid(rdr_valid), .rdr_flush(rdr_flush), .rdr_target(rdr_target), .rdr_packet_id(rdr_packet_id),
    .upd_valid(upd_valid), .upd_pc(upd_pc), .upd_target(upd_target), .upd_taken(upd_taken),
    .upd_loop_end(upd_loop_end),
    .axi_arvalid(dut_axi_arvalid), .axi_arready(axi_arready), .axi_araddr(dut_axi_araddr),
    .axi_arid(dut_axi_arid), .axi_rvalid(axi_rvalid), .axi_rready(dut_axi_rready), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rid(axi_rid),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(dut_apb_prdata), .apb_pready(dut_apb_pready),
    .apb_pslverr(dut_apb_pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(dut_scan_out)
  );

  ifu_model #(.FETCH_BLOCKS(FETCH_BLOCKS)) model (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .preset_n(preset_n),
    .dsp_valid(model_dsp_valid), .dsp_slot_valid(model_dsp_slot_valid), .dsp_slot_insn(model_dsp_slot_insn),
    .dsp_pc(model_dsp_pc), .dsp_length(model_dsp_length), .dsp_packet_id(model_dsp_packet_id),
    .dsp_pred_taken(model_dsp_pred_taken), .dsp_pred_target(model_dsp_pred_target),
    .dsp_loop_end(model_dsp_loop_end), .dsp_error(model_dsp_error), .dsp_credit(dsp_credit),
    .rdr_valid(rdr_valid), .rdr_flush(rdr_flush), .rdr_target(rdr_target), .rdr_packet_id(rdr_packet_id),
    .upd_valid(upd_valid), .upd_pc(upd_pc), .upd_target(upd_target), .upd_taken(upd_taken),
    .upd_loop_end(upd_loop_end),
    .axi_arvalid(model_axi_arvalid), .axi_arready(axi_arready), .axi_araddr(model_axi_araddr),
    .axi_arid(model_axi_arid), .axi_rvalid(axi_rvalid), .axi_rready(model_axi_rready), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rid(axi_rid),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(model_apb_prdata), .apb_pready(model_apb_pready),
    .apb_pslverr(model_apb_pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(model_scan_out)
  );

  // RANDOM NUMBERS
  // One stream for each agent, so that the agents of the two clock domains
  // draw the same numbers in every simulator.
  localparam int STREAM_PROGRAM = 0;
  localparam int STREAM_CORE = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_APB = 3;
  localparam int STREAM_RESET = 4;
  longint unsigned random_state [5];

  function automatic int unsigned random32(input int stream);
    longint unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    random_state[stream] = value;
    return value[47:16];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return int'(random32(stream) % 100) < percent;
  endfunction

  // TEST SETTINGS
  string  test_name;
  int     seed;
  int     credit_mode = CREDIT_AT_ONCE;
  int     credit_delay = 1;
  int     credit_percent = 50;
  int     early_percent = 70;
  int     late_min = 4;
  int     late_max = 9;
  int     update_delay_max = 4;
  int     axi_latency_min = 3;
  int     axi_latency_max = 12;
  int     arready_percent = 80;
  int     error_percent = 0;
  int     exokay_percent = 10;
  int     apb_percent = 5;
  int     apb_write_percent = 0;
  int     apb_unstable_percent = 0;
  bit     apb_ctrl_writes = 0;
  int     duplicate_slot_percent = 0;
  int     loop_change_percent = 10;
  longint max_cycles = 100000;

  // ERRORS
  int     mismatch_count = 0;
  int     error_count = 0;
  bit     compare_clk_enabled = 0;
  bit     compare_pclk_enabled = 0;

  bit     finished = 0;

  task automatic finish_fail(input string reason);
    if (!finished) $display("BENCH FAIL %s", reason);
    finished = 1;
    $finish(0);
  endtask

  // Rules that the specification states as outcomes, rather than as
  // mechanism, are checked on the model. Misses are counted through the whole
  // run and fail it at the end.
  int     rule_misses [string];

  task automatic report_rule(input string rule, input string message);
    if (!rule_misses.exists(rule)) rule_misses[rule] = 0;
    rule_misses[rule]++;
    if (rule_misses[rule] <= 3) $display("RULE %s cycle %0d: %s", rule, cycle, message);
  endtask

  task automatic report_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= ERROR_LIMIT) finish_fail("too many errors");
  endtask

  // PROGRAM IMAGE
  logic [15:0]  image [int];
  int           info_length [int];
  int           info_kind [int];
  int           info_target [int];
  int           info_percent [int];
  int           info_loop [int];
  logic [7:0]   info_slots [int];
  logic [255:0] info_lanes [int];
  bit           info_loop_end [int];
  bit           never_error [int];
  bit           retirable [int];
  int           loop_trip [int];
  int           loop_done [int];
  int           loop_trip_low [int];
  int           loop_trip_high [int];
  int           cursor;
  int           far_cursor;
  int           loop_number = 0;

  function automatic logic [31:0] expand(input logic [15:0] half);
    return {5'b0, half[15:5], 11'b0, half[4:2], half[1], 1'b1};
  endfunction

  function automatic logic [15:0] filler(input int address);
    int unsigned mixed;
    mixed = (address * 32'd2654435761) ^ 32'h5bd1e995;
    return mixed[23:8];
  endfunction

  function automatic logic [127:0] line_data(input int line);
    logic [127:0] data;
    int address;
    for (int half = 0; half < 8; half++) begin
      address = (line << 3) + half;
      data[16 * half +: 16] = image.exists(address) ? image[address] : filler(address);
    end
    return data;
  endfunction

  // Writes one packet of `halfwords` halfwords at the cursor.
  function automatic int emit_packet(input int halfwords, input bit with_loop_end);
    int pc, count, wide, low, high, loop_index, address, lane, swap, temporary;
    bit take;
    int lanes_order [8];
    bit is_wide [8];
    logic [15:0] first, second;
    logic [31:0] instruction;
    logic [7:0] slots;
    logic [255:0] lanes;

    pc = cursor;
    low = (halfwords + 1) / 2;
    high = (halfwords < 8) ? halfwords : 8;
    if (with_loop_end && high == halfwords) high = halfwords - 1;
    count = random_range(STREAM_PROGRAM, low, high);
    wide = halfwords - count;

    for (int index = 0; index < 8; index++) begin
      is_wide[index] = index < wide;
      lanes_order[index] = index;
    end
    for (int index = count - 1; index > 0; index--) begin
      swap = random_range(STREAM_PROGRAM, 0, index);
      temporary = is_wide[index];
      is_wide[index] = is_wide[swap];
      is_wide[swap] = temporary[0];
    end
    for (int index = 7; index > 0; index--) begin
      swap = random_range(STREAM_PROGRAM, 0, index);
      temporary = lanes_order[index];
      lanes_order[index] = lanes_order[swap];
      lanes_order[swap] = temporary;
    end
    loop_index = -1;
    if (with_loop_end)
      for (int index = 0; index < count; index++) begin
        take = chance(STREAM_PROGRAM, 50);
        if (is_wide[index] && (loop_index < 0 || take)) loop_index = index;
      end

    slots = '0;
    lanes = '0;
    address = pc;
    for (int index = 0; index < count; index++) begin
      lane = lanes_order[index];
      take = chance(STREAM_PROGRAM, duplicate_slot_percent);
      swap = random_range(STREAM_PROGRAM, 0, (index > 0) ? index - 1 : 0);
      if (index > 0 && take) lane = lanes_order[swap];
      take = chance(STREAM_PROGRAM, 50);
      first = 16'(random32(STREAM_PROGRAM));
      first[4:2] = 3'(lane);
      first[1] = (index < count - 1) ? 1'b1 : (count == 8 && take);
      first[0] = is_wide[index];
      if (is_wide[index]) begin
        if (index == loop_index) first[15:9] = 7'h7F;
        else if (first[15:9] == 7'h7F) first[9] = 1'b0;
        second = 16'(random32(STREAM_PROGRAM));
        image[address] = first;
        image[address + 1] = second;
        address += 2;
        instruction = {second, first};
      end else begin
        image[address] = first;
        address += 1;
        instruction = expand(first);
      end
      lanes[32 * lane +: 32] |= instruction;
      slots[lane] = 1'b1;
    end

    info_length[pc] = halfwords;
    info_kind[pc] = KIND_PLAIN;
    info_target[pc] = 0;
    info_percent[pc] = 0;
    info_loop[pc] = -1;
    info_slots[pc] = slots;
    info_lanes[pc] = lanes;
    info_loop_end[pc] = with_loop_end;
    cursor = address;
    return pc;
  endfunction

  function automatic int random_halfwords();
    int draw;
    draw = random_range(STREAM_PROGRAM, 0, 99);
    if (draw < 15) return random_range(STREAM_PROGRAM, 1, 2);
    if (draw < 55) return random_range(STREAM_PROGRAM, 3, 6);
    if (draw < 85) return random_range(STREAM_PROGRAM, 7, 10);
    return random_range(STREAM_PROGRAM, 11, 16);
  endfunction

  function automatic void mark_never_error(input int pc);
    for (int line = pc >> 3; line <= (pc + info_length[pc] - 1) >> 3; line++) never_error[line] = 1;
  endfunction

  function automatic void straight(input int count);
    int pc;
    for (int index = 0; index < count; index++) pc = emit_packet(random_halfwords(), 0);
  endfunction

  function automatic void delay_slots();
    int pc;
    for (int index = 0; index < 4; index++) begin
      pc = emit_packet(random_halfwords(), 0);
      mark_never_error(pc);
    end
  endfunction

  function automatic int branch(input int target, input int percent);
    int pc;
    pc = emit_packet(random_halfwords(), 0);
    info_kind[pc] = KIND_BRANCH;
    info_target[pc] = target;
    info_percent[pc] = percent;
    delay_slots();
    return pc;
  endfunction

  // A loop of `body` packets, the last holding the loop-end branch, then
  // its four delay slots.
  function automatic int loop_block(input int body, input int trip_low, input int trip_high);
    int start, pc;
    start = cursor;
    straight(body - 1);
    pc = emit_packet(random_range(STREAM_PROGRAM, 2, 12), 1);
    info_kind[pc] = KIND_LOOP;
    info_target[pc] = start;
    info_loop[pc] = loop_number;
    loop_trip_low[loop_number] = trip_low;
    loop_trip_high[loop_number] = trip_high;
    loop_trip[loop_number] = random_range(STREAM_PROGRAM, trip_low, trip_high);
    loop_done[loop_number] = 0;
    loop_number++;
    delay_slots();
    return start;
  endfunction

  function automatic void skip_branch(input int skip, input int percent);
    int pc;
    pc = branch(0, percent);
    straight(skip);
    info_target[pc] = cursor;
    retirable[pc] = 1;
  endfunction

  // A call into the far region, beyond the 128 KB of the caller, which the
  // target buffer does not hold.
  function automatic void far_call();
    int pc, back, far_pc, saved;
    pc = branch(0, 100);
    back = cursor;
    saved = cursor;
    cursor = far_cursor;
    far_pc = cursor;
    straight(random_range(STREAM_PROGRAM, 1, 5));
    back = branch(back, 100);
    far_cursor = cursor + 5;
    cursor = saved;
    info_target[pc] = far_pc;
  endfunction

  function automatic int build_mix(input int base, input int halfwords, input int far_base);
    int entry, draw, pc, size, percent;
    cursor = base;
    far_cursor = far_base;
    entry = cursor;
    while (cursor - base < halfwords) begin
      draw = random_range(STREAM_PROGRAM, 0, 99);
      if (draw < 35) straight(random_range(STREAM_PROGRAM, 2, 8));
      else if (draw < 60) pc = loop_block(random_range(STREAM_PROGRAM, 1, 6), 1, 12);
      else if (draw < 92) begin
        size = random_range(STREAM_PROGRAM, 0, 6);
        percent = random_range(STREAM_PROGRAM, 0, 4) * 25;
        skip_branch(size, percent);
      end
      else far_call();
    end
    pc = branch(entry, 100);
    return entry;
  endfunction

  function automatic int build_loops(input int base, input int count, input int trip_low, input int trip_high,
                                     input int body_high);
    int entry, pc;
    cursor = base + random_range(STREAM_PROGRAM, 0, 7);
    entry = cursor;
    for (int index = 0; index < count; index++) begin
      straight(random_range(STREAM_PROGRAM, 0, 3));
      pc = loop_block(random_range(STREAM_PROGRAM, 1, body_high), trip_low, trip_high);
    end
    straight(2);
    pc = branch(entry, 100);
    return entry;
  endfunction

  // Straight code of 256, 256, 64, 64, 64 and 64 bits from the last halfword
  // of a block.
  localparam int RATE_REPEATS = 78;
  localparam int RATE_START = 30;
  localparam int RATE_PACKETS = 400;

  function automatic int build_rate(input int base);
    int entry, pc;
    int sizes [6] = '{16, 16, 4, 4, 4, 4};
    cursor = base + 7;
    entry = cursor;
    for (int repeat_index = 0; repeat_index < RATE_REPEATS; repeat_index++)
      for (int index = 0; index < 6; index++) pc = emit_packet(sizes[index], 0);
    pc = branch(entry, 100);
    return entry;
  endfunction

  // Warm straight code of 64-bit packets, closed by a jump back.
  function automatic int build_small(input int base, input int count);
    int entry, pc;
    cursor = base;
    entry = cursor;
    for (int index = 0; index < count; index++) pc = emit_packet(4, 0);
    pc = branch(entry, 100);
    return entry;
  endfunction

  // Flush targets of one, two and three blocks, each followed by a jump back
  // to a five-packet loop that parks the unit.
  int park_entry;
  int bound_target [3];
  int bound_blocks [3] = '{1, 2, 3};

  function automatic void build_directed(input int base);
    int pc;
    int offsets [3] = '{2, 5, 7};
    int sizes [3] = '{4, 8, 16};
    cursor = base;
    park_entry = loop_block(1, 1000000, 1000000);
    for (int index = 0; index < 3; index++) begin
      cursor = ((cursor >> 3) + 2) * 8 + offsets[index];
      bound_target[index] = emit_packet(sizes[index], 0);
      straight(2);
      pc = branch(park_entry, 100);
    end
  endfunction

  // Cold lines of two four-halfword packets each, closed by a jump to the
  // parking loop
  int     refill_entry [3];
  localparam int LRU_LINES = 238;
  int     lru_entry [3];
  int     long_loop_entry;

  function automatic int build_lines(input int base, input int lines);
    int entry, pc;
    cursor = base;
    entry = cursor;
    for (int index = 0; index < 2 * lines; index++) pc = emit_packet(4, 0);
    pc = branch(park_entry, 100);
    return entry;
  endfunction

  // Packet X and the four after it hold 16 halfwords each. The target buffer
  // is trained to predict X, and the core takes B, the third after X, as a
  // branch. Big packets keep the aligner behind stage A, and the last starts
  // on the last halfword of a block, so that it waits for two more blocks.
  int     switch_entry, switch_predicted, switch_branch, switch_last;
  int     switch_join, switch_target, switch_far;

  function automatic void build_switch(input int base);
    int pc;
    cursor = base;
    switch_entry = cursor;
    straight(3);
    pc = emit_packet((cursor % 8 == 7) ? 8 : 7 - cursor % 8, 0);
    for (int index = 0; index < 5; index++) begin
      pc = emit_packet(16, 0);
      if (index == 0) switch_predicted = pc;
      if (index == 3) switch_branch = pc;
      if (index == 4) switch_last = pc;
    end
    switch_join = cursor;
    straight(8);
    cursor = base + 32'h200;
    switch_target = cursor;
    straight(8);
    cursor = base + 32'h400;
    switch_far = cursor;
    straight(8);
  endfunction

  // Branch packets whose delay slots, and an error packet after them, are left
  // waiting in the queue. The first case stops on the packet after the fourth
  // delay slot, the second on the third delay slot.
  int     stop_branch [2];
  int     stop_expected [2][6];
  bit     stop_expected_error [2][6];
  int     stop_expected_count [2] = '{6, 5};
  bit     error_line [int];

  function automatic void build_stops(input int base);
    int sizes [2][5] = '{'{4, 3, 3, 3, 3}, '{4, 2, 2, 0, 0}};
    int slots [2] = '{4, 2};
    int pc, target, last;
    for (int index = 0; index < 2; index++) begin
      cursor = base + 32'h100 * index + 32'h80;
      target = emit_packet(4, 0);
      straight(6);
      cursor = base + 32'h100 * index;
      for (int packet = 0; packet <= slots[index]; packet++) begin
        pc = emit_packet(sizes[index][packet], 0);
        stop_expected[index][packet] = pc;
        stop_expected_error[index][packet] = 0;
      end
      stop_branch[index] = stop_expected[index][0];
      error_line[cursor >> 3] = 1;
      last = stop_expected_count[index] - 1;
      if (index == 1) begin
        stop_expected[index][last - 1] = cursor;
        stop_expected_error[index][last - 1] = 1;
      end
      stop_expected[index][last] = target;
      stop_expected_error[index][last] = 0;
    end
  endfunction

  // Trained branches become plain code, so that the target buffer holds
  // stale entries that the core must redirect.
  function automatic int retire_branches(input int percent);
    int count;
    count = 0;
    foreach (retirable[pc]) begin
      if (info_kind[pc] == KIND_BRANCH && chance(STREAM_PROGRAM, percent)) begin
        info_kind[pc] = KIND_PLAIN;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int fallthrough(input int pc);
    int address;
    address = pc + info_length[pc];
    for (int index = 0; index < 4; index++) address += info_length[address];
    return address;
  endfunction

  // RESET VIEW OF THE CLK AGENTS
  int     release_edges = 0;
  longint start_cycle = 0;          // S0 of the latest rst_n release

  // COMPARISON
  function automatic string hex(input logic [255:0] value, input int bits);
    string text;
    text = "";
    for (int nibble = (bits + 3) / 4 - 1; nibble >= 0; nibble--)
      text = {text, $sformatf("%h", value[4 * nibble +: 4])};
    return text;
  endfunction

  task automatic compare(input string port, input logic [255:0] expected, input logic [255:0] seen,
                         input int bits, input longint when);
    if (seen !== expected) begin
      $display("MISMATCH %s cycle %0d port %s expected %s seen %s", port.substr(0, 2) == "apb" ? "pclk" : "clk",
               when, port, hex(expected, bits), hex(seen, bits));
      mismatch_count++;
      if (mismatch_count >= MISMATCH_LIMIT) finish_fail("outputs differ from the model");
    end
  endtask

  // The dsp_ fields read zero on an empty queue and show a head that waits
  // for a credit, so they are compared in every cycle out of reset.
  task automatic compare_clk_outputs();
    compare("dsp_valid", 256'(model_dsp_valid), 256'(dut_dsp_valid), 1, cycle);
    if (model_dsp_valid || (rst_n && release_edges >= 3)) begin
      compare("dsp_slot_valid", 256'(model_dsp_slot_valid), 256'(dut_dsp_slot_valid), 8, cycle);
      compare("dsp_slot_insn", model_dsp_slot_insn, dut_dsp_slot_insn, 256, cycle);
      compare("dsp_pc", 256'(model_dsp_pc), 256'(dut_dsp_pc), 23, cycle);
      compare("dsp_length", 256'(model_dsp_length), 256'(dut_dsp_length), 4, cycle);
      compare("dsp_packet_id", 256'(model_dsp_packet_id), 256'(dut_dsp_packet_id), 5, cycle);
      compare("dsp_pred_taken", 256'(model_dsp_pred_taken), 256'(dut_dsp_pred_taken), 1, cycle);
      compare("dsp_pred_target", 256'(model_dsp_pred_target), 256'(dut_dsp_pred_target), 23, cycle);
      compare("dsp_loop_end", 256'(model_dsp_loop_end), 256'(dut_dsp_loop_end), 1, cycle);
      compare("dsp_error", 256'(model_dsp_error), 256'(dut_dsp_error), 1, cycle);
    end
    compare("axi_arvalid", 256'(model_axi_arvalid), 256'(dut_axi_arvalid), 1, cycle);
    if (model_axi_arvalid) begin
      compare("axi_araddr", 256'(model_axi_araddr), 256'(dut_axi_araddr), 24, cycle);
      compare("axi_arid", 256'(model_axi_arid), 256'(dut_axi_arid), 1, cycle);
    end
    compare("axi_rready", 256'(model_axi_rready), 256'(dut_axi_rready), 1, cycle);
  endtask

  // apb_prdata holds the last access's value, which is known from the first
  // access after preset_n.
  bit     prdata_known = 0;

  always @(posedge pclk) begin
    if (compare_pclk_enabled) begin
      compare("apb_pready", 256'(model_apb_pready), 256'(dut_apb_pready), 1, pclk_cycle);
      if (model_apb_pready || prdata_known)
        compare("apb_prdata", 256'(model_apb_prdata), 256'(dut_apb_prdata), 32, pclk_cycle);
      if (model_apb_pready)
        compare("apb_pslverr", 256'(model_apb_pslverr), 256'(dut_apb_pslverr), 1, pclk_cycle);
    end
    if (!preset_n) prdata_known = 0;
    else if (model_apb_pready) prdata_known = 1;
  end

  // START-UP REDIRECTS
  // Each is {cycle offset from S0, target, flush}; offsets below zero fall
  // before the unit leaves reset and are ignored by it. Policy 5 leaves the
  // unit idle.
  int     startup_policy = 0;
  int     startup_target = 0;
  int     startup_decoy = 0;
  int     startup_offset [$];
  int     startup_address [$];
  bit     startup_flush [$];

  task automatic plan_startup();
    int count;
    startup_offset.delete();
    startup_address.delete();
    startup_flush.delete();
    case (startup_policy)
      1: begin
        startup_offset.push_back(-1);
        startup_address.push_back(startup_decoy);
        startup_flush.push_back(0);
        startup_offset.push_back(0);
        startup_address.push_back(startup_target);
        startup_flush.push_back(1);
      end
      2: begin
        count = random_range(STREAM_RESET, 2, 4);
        for (int index = 0; index < count; index++) begin
          startup_offset.push_back(random_range(STREAM_RESET, index * 60, index * 60 + 50));
          startup_address.push_back(index == count - 1 ? startup_target : startup_decoy);
          startup_flush.push_back(chance(STREAM_RESET, 50));
        end
      end
      3: begin
        startup_offset.push_back(256);
        startup_address.push_back(startup_target);
        startup_flush.push_back(0);
      end
      4: begin
        startup_offset.push_back(255);
        startup_address.push_back(startup_decoy);
        startup_flush.push_back(1);
        startup_offset.push_back(256);
        startup_address.push_back(startup_target);
        startup_flush.push_back(0);
      end
      5: ;
      default: begin
        startup_offset.push_back(0);
        startup_address.push_back(startup_target);
        startup_flush.push_back(1);
      end
    endcase
  endtask

  // DISPATCHER AND CORE
  longint credit_return [$];
  int     credits_out = 0;
  bit     credit_driven = 0;
  bit     manual_release = 0;
  bit     credits_held = 0;
  int     credit_grants = 0;

  bit     core_running = 0;
  int     expected_pc = 0;
  int     slots_left = 0;
  int     slot_target = 0;
  bit     redirect_pending = 0;
  bit     redirect_awaits_slot = 0;
  int     redirect_delay_after = 0;
  longint redirect_cycle = 0;
  bit     redirect_flush = 0;
  int     redirect_target = 0;
  logic [4:0] redirect_branch = '0;
  bit     squash_active = 0;
  longint squash_until = 0;
  bit     squash_flush = 0;
  logic [4:0] squash_branch = '0;

  longint core_packets = 0;
  longint last_packet_cycle = 0;
  longint received_packets = 0;
  longint squashed_packets = 0;
  longint error_packets = 0;
  longint fallthrough_from_length = 0;
  longint predictions_right = 0;
  longint predictions_wrong = 0;
  longint early_redirects = 0;
  longint late_redirects = 0;
  longint flush_redirects = 0;

  bit     order_valid = 0;
  int     order_target = 0;
  bit     order_waiting = 0;
  bit     order_done = 0;
  longint order_issue_cycle = 0;
  longint order_arrival_cycle = 0;
  int     watch_pc = -1;
  longint watch_count = 0;
  longint pass_index = 0;

  int     update_pc [$];
  int     update_target [$];
  bit     update_taken [$];
  bit     update_loop [$];
  longint update_ready [$];

  function automatic bit decide_branch(input int pc);
    int loop;
    bit taken;
    if (info_kind[pc] == KIND_BRANCH) return chance(STREAM_CORE, info_percent[pc]);
    loop = info_loop[pc];
    loop_done[loop]++;
    taken = loop_done[loop] < loop_trip[loop];
    if (!taken) begin
      loop_done[loop] = 0;
      if (chance(STREAM_CORE, loop_change_percent))
        loop_trip[loop] = random_range(STREAM_CORE, loop_trip_low[loop], loop_trip_high[loop]);
    end
    return taken;
  endfunction

  function automatic int redirect_delay();
    if (chance(STREAM_CORE, early_percent)) begin
      early_redirects++;
      return chance(STREAM_CORE, 80) ? 1 : 2;
    end
    late_redirects++;
    return random_range(STREAM_CORE, late_min, late_max);
  endfunction

  task automatic schedule_redirect(input bit flush, input int target, input logic [4:0] branch_id,
                                   input int delay);
    if (redirect_pending) report_error("core: a second redirect while one is pending");
    redirect_pending = 1;
    redirect_cycle = cycle + delay;
    redirect_flush = flush;
    redirect_target = target;
    redirect_branch = branch_id;
    squash_active = 1;
    squash_until = redirect_cycle;
    squash_flush = flush;
    squash_branch = branch_id;
    if (flush) begin
      expected_pc = target;
      slots_left = 0;
      flush_redirects++;
    end
  endtask

  task automatic check_content(input int pc);
    if (!info_length.exists(pc)) begin
      report_error($sformatf("core: no packet of the program at %h", pc));
      return;
    end
    if (int'(model_dsp_length) + 1 != info_length[pc])
      report_error($sformatf("core: packet %h length %0d, program has %0d", pc, model_dsp_length + 1, info_length[pc]));
    if (model_dsp_slot_valid !== info_slots[pc] || model_dsp_slot_insn !== info_lanes[pc])
      report_error($sformatf("core: packet %h lanes differ from the program", pc));
    if (model_dsp_loop_end !== info_loop_end[pc])
      report_error($sformatf("core: packet %h loop_end %0d", pc, model_dsp_loop_end));
  endtask

  // While a sequence scripts the core, packets are only recorded. The core
  // stays scripted to the end of the run.
  bit     core_scripted = 0;
  int     script_pc [$];
  logic [4:0] script_id [$];
  bit     script_error [$];

  task automatic core_receive();
    int pc, length, next, target, delay;
    logic [4:0] id;
    bit taken, was_slot;

    pc = int'(model_dsp_pc);
    length = int'(model_dsp_length) + 1;
    id = model_dsp_packet_id;
    received_packets++;
    if (core_scripted) begin
      script_pc.push_back(pc);
      script_id.push_back(id);
      script_error.push_back(model_dsp_error);
      return;
    end

    if (squash_active && cycle > squash_until) squash_active = 0;
    if (squash_active && (squash_flush || 5'(id - squash_branch - 5'd1) >= 5'd4)) begin
      squashed_packets++;
      return;
    end
    if (!core_running) begin
      report_error($sformatf("core: packet %h before any redirect", pc));
      return;
    end

    if (pc != expected_pc) begin
      report_error($sformatf("core: expected packet %h, received %h (id %0d)", expected_pc, pc, id));
      expected_pc = pc;
      return;
    end

    core_packets++;
    last_packet_cycle = cycle;
    if (order_waiting) begin
      order_waiting = 0;
      order_done = 1;
      order_arrival_cycle = cycle;
    end
    if (pc == watch_pc) begin
      watch_count++;
      pass_index = 0;
    end else begin
      pass_index++;
    end

    if (model_dsp_error) begin
      error_packets++;
      if (slots_left > 0) report_error("core: error packet in delay slots");
      schedule_redirect(1, pc, '0, random_range(STREAM_CORE, 1, 3));
      return;
    end

    check_content(pc);
    if (!info_length.exists(pc)) return;

    taken = 0;
    target = info_target[pc];
    was_slot = slots_left > 0;
    if (redirect_awaits_slot && id == 5'(redirect_branch + 5'd4)) begin
      if (pc + length != redirect_target)
        report_error($sformatf("core: fall-through %h from dsp_length, program has %h", pc + length, redirect_target));
      redirect_awaits_slot = 0;
      redirect_target = pc + length;
      redirect_cycle = cycle + redirect_delay_after;
      squash_until = redirect_cycle;
      fallthrough_from_length++;
    end
    if (was_slot) begin
      if (info_kind[pc] != KIND_PLAIN) report_error($sformatf("core: branch %h in delay slots", pc));
      if (model_dsp_pred_taken) report_error($sformatf("core: prediction on delay slot %h", pc));
      slots_left--;
      next = (slots_left == 0) ? slot_target : pc + length;
    end else begin
      if (info_kind[pc] != KIND_PLAIN) begin
        taken = decide_branch(pc);
        update_pc.push_back(pc);
        update_target.push_back(target);
        update_taken.push_back(taken);
        update_loop.push_back(info_kind[pc] == KIND_LOOP);
        update_ready.push_back(cycle + random_range(STREAM_CORE, 1, update_delay_max));
      end
      if (taken) begin
        slots_left = 4;
        slot_target = target;
      end
      next = pc + length;
      if (model_dsp_pred_taken) begin
        if (taken && int'(model_dsp_pred_target) == target) begin
          predictions_right++;
        end else if (taken) begin
          predictions_wrong++;
          schedule_redirect(0, target, id, redirect_delay());
        end else begin
          // A late redirect takes the fall-through from the fourth delay
          // slot's length, as a core without predecode would.
          predictions_wrong++;
          delay = redirect_delay();
          schedule_redirect(0, fallthrough(pc), id, delay);
          if (delay > 2) begin
            redirect_awaits_slot = 1;
            redirect_delay_after = random_range(STREAM_CORE, 1, 3);
            redirect_cycle = cycle + 100000;
            squash_until = redirect_cycle;
          end
        end
      end else if (taken) begin
        schedule_redirect(0, target, id, redirect_delay());
      end
    end
    expected_pc = next;

    if (order_valid && slots_left == 0 && !redirect_pending) begin
      order_valid = 0;
      schedule_redirect(1, order_target, '0, 1);
      order_waiting = 1;
      order_issue_cycle = redirect_cycle;
    end
  endtask

  task automatic reset_core();
    credit_return.delete();
    credits_out = 0;
    core_running = 0;
    redirect_pending = 0;
    redirect_awaits_slot = 0;
    squash_active = 0;
    slots_left = 0;
    update_pc.delete();
    update_target.delete();
    update_taken.delete();
    update_loop.delete();
    update_ready.delete();
    order_waiting = 0;
    foreach (loop_done[loop]) loop_done[loop] = 0;
  endtask

  task automatic drive_core();
    logic [4:0] filler_id;

    // credits
    credit_driven = 0;
    if (credit_mode == CREDIT_MANUAL) begin
      if (manual_release && credits_out > 0) begin
        credit_driven = 1;
        manual_release = 0;
      end
    end else if (credit_return.size() > 0 && (credit_grants > 0 || (!credits_held && credit_return[0] <= cycle + 1))) begin
      credit_driven = 1;
      void'(credit_return.pop_front());
      if (credit_grants > 0) credit_grants--;
    end
    dsp_credit <= credit_driven;

    // redirects, start-up ones first
    rdr_valid <= 0;
    for (int index = 0; index < startup_offset.size(); index++)
      if (start_cycle + startup_offset[index] == cycle + 1 && release_edges >= 1) begin
        rdr_valid <= 1;
        rdr_flush <= startup_flush[index];
        rdr_target <= 23'(startup_address[index]);
        rdr_packet_id <= 5'(random32(STREAM_CORE));
        if (startup_offset[index] >= 0) begin
          core_running = 1;
          expected_pc = startup_address[index];
          slots_left = 0;
        end
      end
    if (redirect_pending && !redirect_awaits_slot && redirect_cycle == cycle + 1) begin
      redirect_pending = 0;
      filler_id = 5'(random32(STREAM_CORE));
      rdr_valid <= 1;
      rdr_flush <= redirect_flush;
      rdr_target <= 23'(redirect_target);
      rdr_packet_id <= redirect_flush ? filler_id : redirect_branch;
    end

    // target-buffer updates
    upd_valid <= 0;
    if (update_pc.size() > 0 && update_ready[0] <= cycle + 1) begin
      upd_valid <= 1;
      upd_pc <= 23'(update_pc.pop_front());
      upd_target <= 23'(update_target.pop_front());
      upd_taken <= update_taken.pop_front();
      upd_loop_end <= update_loop.pop_front();
      void'(update_ready.pop_front());
    end else if (chance(STREAM_CORE, 30)) begin
      upd_pc <= 23'(random32(STREAM_CORE));
      upd_target <= 23'(random32(STREAM_CORE));
      upd_taken <= random32(STREAM_CORE) % 2 == 1;
      upd_loop_end <= random32(STREAM_CORE) % 2 == 1;
    end
  endtask

  // A packet sent in cycle t uses a credit counted by the end of cycle t-1.
  task automatic dispatcher_arrival();
    longint due;
    if (model_dsp_valid) begin
      if (credits_out >= 4) report_error("dispatcher: packet sent with no credit");
      credits_out++;
      case (credit_mode)
        CREDIT_AT_ONCE: due = cycle + 1;
        CREDIT_DELAYED: due = cycle + credit_delay;
        default: begin
          due = cycle + 1;
          while (!chance(STREAM_CORE, credit_percent) && due < cycle + 40) due++;
        end
      endcase
      if (credit_return.size() > 0 && due <= credit_return[credit_return.size() - 1])
        due = credit_return[credit_return.size() - 1] + 1;
      credit_return.push_back(due);
    end
    if (credit_driven) credits_out--;
  endtask

  // AXI4 SLAVE
  bit     axi_busy [2];
  int     axi_line [2];
  longint axi_due [2];
  longint axi_requests = 0;
  longint axi_prefetches = 0;
  longint axi_error_beats = 0;
  bit     ar_held = 0;
  int     axi_line_latency [int];       // latency of a line's reads, for directed cases
  int     axi_reads [int];              // accepted reads, keyed by line * 2 + ID

  function automatic bit axi_idle();
    return !axi_busy[0] && !axi_busy[1] && !model_axi_arvalid && !axi_rvalid;
  endfunction

  task automatic axi_slave();
    int id, line, pick;
    bit due0, due1, failing;
    int unsigned response, noise;

    // An ID is outstanding from the load of its AR, which is the cycle before
    // the AR shows, up to and including its beat.
    id = int'(model_axi_arid);
    line = int'(model_axi_araddr[23:4]);
    if (model_axi_arvalid && !ar_held) begin
      if (model_axi_araddr[3:0] != 4'b0) report_error("axi: address not aligned to a line");
      if (axi_busy[id]) report_error($sformatf("axi: second read on ID %0d", id));
      for (int other = 0; other < 2; other++)
        if (axi_busy[other] && axi_line[other] == line)
          report_rule("line_read_twice",
                      $sformatf("line %h requested on ID %0d while outstanding on ID %0d", line, id, other));
    end
    ar_held = model_axi_arvalid && !axi_arready;

    if (axi_rvalid) begin
      if (!model_axi_rready) report_error("axi: beat while rready is low");
      axi_busy[axi_rid] = 0;
    end
    if (model_axi_arvalid && axi_arready) begin
      axi_busy[id] = 1;
      axi_line[id] = line;
      axi_due[id] = cycle + random_range(STREAM_AXI, axi_latency_min, axi_latency_max);
      if (axi_line_latency.exists(line)) axi_due[id] = cycle + axi_line_latency[line];
      axi_reads[2 * line + id] = axi_reads.exists(2 * line + id) ? axi_reads[2 * line + id] + 1 : 1;
      axi_requests++;
      if (id == 1) axi_prefetches++;
    end

    axi_arready <= chance(STREAM_AXI, arready_percent);
    due0 = axi_busy[0] && axi_due[0] <= cycle + 1 && !(axi_rvalid && axi_rid == 0);
    due1 = axi_busy[1] && axi_due[1] <= cycle + 1 && !(axi_rvalid && axi_rid == 1);
    pick = -1;
    if (due0 && due1) pick = chance(STREAM_AXI, 50) ? 0 : 1;
    else if (due0) pick = 0;
    else if (due1) pick = 1;
    failing = chance(STREAM_AXI, error_percent);
    response = random32(STREAM_AXI);
    noise = random32(STREAM_AXI);
    if (pick >= 0) begin
      axi_rvalid <= 1;
      axi_rid <= 1'(pick);
      axi_rlast <= 1;
      if (error_line.exists(axi_line[pick]) || (!never_error.exists(axi_line[pick]) && failing)) begin
        axi_rresp <= {1'b1, response[0]};
        axi_rdata <= {4{noise}};
        axi_error_beats++;
      end else begin
        axi_rresp <= (int'(response % 100) < exokay_percent) ? 2'b01 : 2'b00;
        axi_rdata <= line_data(axi_line[pick]);
      end
    end else begin
      axi_rvalid <= 0;
      axi_rresp <= response[1:0];
      axi_rid <= response[2];
      axi_rdata <= {4{noise}};
    end
  endtask

  // REDIRECT BOUND
  // A target packet of k blocks is sent by cycle F + 2 + k, F being the later
  // of the redirect and the fetch of the last delay-slot block, or in the
  // cycle after the packet ahead of it. Cycles in which a refill write takes
  // the SRAM port delay the fetch of the target blocks, so they are skipped
  // when the k fetch cycles are counted. A redirect is left out when a miss,
  // a waiting block or a credit stall falls between it and the target.
  bit     port_free_history [HISTORY];
  bit     hold_history [HISTORY];
  bit     bound_active = 0;
  longint bound_cycle = 0;
  int     bound_kind = 0;
  int     bound_address = 0;
  logic [4:0] bound_branch = '0;
  int     bound_distance = 0;
  longint bound_last_send = 0;
  longint bound_checked = 0;
  longint bound_checked_early = 0;
  longint bound_left_out = 0;
  longint bound_worst = 0;

  task automatic check_bound();
    longint base, limit, fetch_cycle;
    int blocks, fetched, first_block, last_block;
    bit held;
    logic [4:0] id;

    port_free_history[int'((cycle - 1) % HISTORY)] = model.probe_port_free;
    hold_history[int'((cycle - 1) % HISTORY)] = model.probe_miss || model.probe_waiting || model.probe_credit_stall;
    if (model.probe_redirect_kind != 0) begin
      bound_active = 1;
      bound_cycle = cycle - 1;
      bound_kind = model.probe_redirect_kind;
      bound_address = int'(model.probe_redirect_target);
      bound_branch = model.probe_redirect_packet;
      bound_distance = model.probe_redirect_distance;
      bound_last_send = 0;
    end
    if (!bound_active || !model_dsp_valid || cycle <= bound_cycle) return;

    // packets kept ahead of the target
    id = model_dsp_packet_id;
    if (bound_kind != REDIRECT_FLUSH && 5'(id - bound_branch - 5'd1) < 5'd4) begin
      bound_last_send = cycle;
      return;
    end
    bound_active = 0;
    if (int'(model_dsp_pc) != bound_address || cycle - bound_cycle >= HISTORY) return;

    held = 0;
    for (longint past = bound_cycle; past < cycle; past++) held |= hold_history[int'(past % HISTORY)];
    if (held) begin
      bound_left_out++;
      return;
    end

    base = bound_cycle;
    if (bound_kind == REDIRECT_EARLY)
      for (int slot = 1; slot <= 4; slot++) begin
        fetch_cycle = model.issue_fetch_cycle[(int'(bound_branch) + slot) % 32];
        if (fetch_cycle > base) base = fetch_cycle;
      end
    first_block = bound_address >> 3;
    last_block = (bound_address + int'(model_dsp_length)) >> 3;
    blocks = last_block - first_block + 1;
    fetched = 0;
    limit = base;
    while (limit < cycle && fetched < blocks) begin
      if (port_free_history[int'(limit % HISTORY)]) fetched++;
      if (fetched < blocks) limit++;
    end
    limit = limit + 3;
    if (bound_last_send > 0 && bound_last_send + 1 > limit) limit = bound_last_send + 1;

    bound_checked++;
    if (bound_kind == REDIRECT_EARLY) bound_checked_early++;
    if (cycle - bound_cycle > bound_worst) bound_worst = cycle - bound_cycle;
    if (cycle > limit)
      report_rule("redirect_bound",
                  $sformatf("target %h of the redirect in cycle %0d (kind %0d, d %0d, %0d blocks, F %0d) sent in cycle %0d, bound %0d",
                            bound_address, bound_cycle, bound_kind, bound_distance, blocks, base, cycle, limit));
  endtask

  // A line is installed only after its own lookup missed, so no set of the
  // model may hold one line in both ways.
  task automatic check_ways();
    logic [31:0] word;
    for (int set = 0; set < 256; set++) begin
      word = model.tag_word[set];
      if (word[12] && word[28] && word[11:0] == word[27:16])
        report_error($sformatf("model: set %0d holds tag %h in both ways", set, word[11:0]));
    end
  endtask

  // DIRECTED CREDIT TIMING
  int     credit_probe_state = 0;
  longint credit_probe_checked = 0;

  task automatic check_credit_probe();
    case (credit_probe_state)
      1: if (credit_driven) begin
        if (dut_dsp_valid) report_error("credit: packet sent in the cycle that returned the credit");
        credit_probe_state = 2;
      end
      2: begin
        if (!dut_dsp_valid) report_error("credit: no packet in the cycle after the credit");
        credit_probe_checked++;
        credit_probe_state = 0;
      end
      default: ;
    endcase
  endtask

  // CLK AGENTS
  always @(posedge clk) begin
    if (compare_clk_enabled) compare_clk_outputs();
    if (!rst_n) begin
      release_edges = 0;
      reset_core();
      credit_driven = 0;
      dsp_credit <= 0;
      rdr_valid <= 0;
      upd_valid <= 0;
      axi_busy[0] = 0;
      axi_busy[1] = 0;
      ar_held = 0;
      axi_rvalid <= 0;
      axi_arready <= 0;
      bound_active = 0;
    end else begin
      if (release_edges < 1000) release_edges++;
      if (release_edges == 1) start_cycle = cycle + 2;
      check_bound();
      check_credit_probe();
      dispatcher_arrival();
      if (model_dsp_valid) core_receive();
      drive_core();
      axi_slave();
      if (cycle % 512 == 0 && model.sweep_index >= 256) check_ways();
      if (cycle > max_cycles)
        finish_fail($sformatf("watchdog at cycle %0d, %0d packets on the program path, last in cycle %0d",
                              cycle, core_packets, last_packet_cycle));
    end
  end

  // APB MASTER
  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
  apb_state_t apb_state = APB_IDLE;
  bit     apb_start_now = 0;
  bit     apb_directed = 0;
  logic [7:0] apb_directed_address;
  bit     apb_directed_write;
  logic [31:0] apb_directed_data;
  bit     apb_done = 0;
  bit     apb_current_directed = 0;
  logic [31:0] apb_result;
  longint apb_accesses = 0;
  longint apb_errors = 0;
  longint apb_wait = 0;
  bit     apb_unstable = 0;

  task automatic apb_choose();
    int draw;
    logic [31:0] data;
    logic [7:0] address;
    bit write;
    draw = random_range(STREAM_APB, 0, 99);
    if (draw < 70) address = 8'(4 * random_range(STREAM_APB, 0, 8));
    else if (draw < 90) address = 8'(4 * random_range(STREAM_APB, 9, 63));
    else address = 8'(random32(STREAM_APB));
    write = chance(STREAM_APB, apb_write_percent);
    if (write && address == 8'h00 && !apb_ctrl_writes) write = 0;
    apb_paddr <= address;
    apb_pwrite <= write;
    data = random32(STREAM_APB);
    apb_pwdata <= (address == 8'h00) ? {29'b0, data[2:0]} : data;
  endtask

  always @(posedge pclk or negedge preset_n) begin : apb_master
    bit start;
    if (!preset_n) begin
      apb_state <= APB_IDLE;
      apb_psel <= 0;
      apb_penable <= 0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          start = chance(STREAM_APB, apb_percent);
          if (apb_start_now || start) begin
            if (apb_directed && apb_start_now) begin
              apb_paddr <= apb_directed_address;
              apb_pwrite <= apb_directed_write;
              apb_pwdata <= apb_directed_data;
            end else begin
              apb_choose();
            end
            apb_current_directed = apb_directed && apb_start_now;
            apb_start_now = 0;
            apb_psel <= 1;
            apb_penable <= 0;
            apb_state <= APB_SETUP;
            apb_wait = 0;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1;
          apb_state <= APB_ACCESS;
          apb_unstable = 0;
          if (apb_unstable_percent > 0) apb_unstable = chance(STREAM_APB, apb_unstable_percent);
        end
        default: begin
          // Such a master breaks APB by changing pwdata in the wait states.
          // The holding register must keep the value of the access phase.
          if (apb_unstable && apb_pwrite && !model_apb_pready) apb_pwdata <= random32(STREAM_APB);
          apb_wait++;
          if (apb_wait > 2000) finish_fail("register access never ended");
          if (model_apb_pready) begin
            apb_accesses++;
            if (model_apb_pslverr) apb_errors++;
            if (!apb_pwrite && apb_paddr == 8'h20 && !model_apb_pslverr && model_apb_prdata != ID_VALUE)
              report_error("apb: ID register reads wrong");
            if (apb_current_directed) begin
              apb_result = model_apb_prdata;
              apb_done = 1;
            end
            apb_psel <= 0;
            apb_penable <= 0;
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // RESETS
  function automatic bit near_edge();
    real now;
    now = $realtime;
    return (now - clk_toggle_time) < 0.05 || (clk_toggle_time + clk_period / 2.0 - now) < 0.05 ||
           (now - pclk_toggle_time) < 0.05 || (pclk_toggle_time + pclk_period / 2.0 - now) < 0.05;
  endfunction

  task automatic settle();
    while (near_edge()) #0.1;
  endtask

  function automatic real minimum_reset();
    return 4.0 * ((clk_period > pclk_period) ? clk_period : pclk_period) + 0.3;
  endfunction

  // Both resets start together at time zero.
  task automatic power_on();
    #0.5;
    rst_n = 0;
    preset_n = 0;
    // In a two-state simulation a flop whose reset net starts low takes the
    // reset at its first clock edge, where the hardware clears it at once, so
    // each clock's comparison starts after its first edge in reset.
    fork
      begin
        @(posedge clk);
        #0.1 compare_clk_enabled = 1;
      end
      begin
        @(posedge pclk);
        #0.1 compare_pclk_enabled = 1;
      end
    join_none
    #(minimum_reset() + 3.1);
    settle();
    plan_startup();
    rst_n = 1;
    preset_n = 1;
  endtask

  task automatic pulse_reset(input bit clk_side, input bit pclk_side);
    settle();
    if (clk_side) rst_n = 0;
    if (pclk_side) preset_n = 0;
    #(minimum_reset());
    settle();
    if (clk_side) plan_startup();
    if (clk_side) rst_n = 1;
    if (pclk_side) preset_n = 1;
    apb_directed = 0;
    apb_start_now = 1;
  endtask

  // SEQUENCES
  // The sequence acts on falling edges, so that the agents, which act on
  // rising ones, see its requests in the same cycle in every simulator.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_packets(input longint count);
    longint goal;
    goal = core_packets + count;
    while (core_packets < goal) begin
      @(negedge clk);
      if (core_running && cycle - last_packet_cycle > 4000 && release_edges > 400)
        finish_fail($sformatf("no progress since cycle %0d", last_packet_cycle));
    end
  endtask

  task automatic order_flush(input int target);
    order_done = 0;
    order_target = target;
    order_valid = 1;
    while (!order_done) begin
      @(negedge clk);
      if (cycle - last_packet_cycle > 4000) finish_fail("order never served");
    end
  endtask

  task automatic wait_axi_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      quiet = axi_idle() ? quiet + 1 : 0;
    end
  endtask

  task automatic apb_access(input logic [7:0] address, input bit write, input logic [31:0] data);
    apb_directed = 1;
    apb_directed_address = address;
    apb_directed_write = write;
    apb_directed_data = data;
    apb_done = 0;
    apb_start_now = 1;
    while (!apb_done) @(negedge pclk);
    apb_directed = 0;
  endtask

  // Measures packets a kilocycle over the window of the rate program.
  longint rate_figure = 0;

  task automatic measure_rate_window(input int entry);
    longint first_cycle, start_passes;
    watch_pc = entry;
    start_passes = watch_count;
    order_flush(entry);
    while (watch_count < start_passes + 3) @(negedge clk);
    while (pass_index < RATE_START) @(negedge clk);
    first_cycle = last_packet_cycle;
    while (pass_index < RATE_START + RATE_PACKETS) @(negedge clk);
    rate_figure = (1000 * RATE_PACKETS) / (last_packet_cycle - first_cycle);
    watch_pc = -1;
  endtask

  task automatic measure_phase(input int entry, input longint warm, input longint count, output longint figure);
    longint first_cycle, first_packets;
    order_flush(entry);
    wait_packets(warm);
    first_cycle = cycle;
    first_packets = core_packets;
    wait_packets(count);
    figure = (1000 * (core_packets - first_packets)) / (cycle - first_cycle);
  endtask

  task automatic directed_checks();
    longint latency, rate, expected;
    int delays [4] = '{1, 3, 4, 7};

    // five-cycle bound from a flush on warm lines
    for (int pass = 0; pass < 2; pass++)
      for (int index = 0; index < 3; index++) begin
        wait_cycles(60);
        wait_axi_idle();
        order_flush(bound_target[index]);
        latency = order_arrival_cycle - order_issue_cycle;
        if (pass == 1) begin
          $display("DIRECTED flush to a target of %0d blocks: dsp_valid %0d cycles after the redirect",
                   bound_blocks[index], latency);
          if (latency != 2 + bound_blocks[index])
            report_error($sformatf("directed: flush latency %0d, expected %0d", latency, 2 + bound_blocks[index]));
        end
        wait_packets(20);
      end

    // credit loop
    order_flush(startup_decoy);
    wait_packets(400);
    for (int index = 0; index < 4; index++) begin
      credit_mode = CREDIT_DELAYED;
      credit_delay = delays[index];
      measure_phase(startup_decoy, 60, 200, rate);
      expected = (4000 / (delays[index] + 1) > 1000) ? 1000 : 4000 / (delays[index] + 1);
      $display("DIRECTED credits returned %0d cycles after arrival: %0d packets per kilocycle (expected %0d)",
               delays[index], rate, expected);
      if (rate < expected - 20 || rate > expected + 20)
        report_error($sformatf("directed: credit loop rate %0d, expected %0d", rate, expected));
    end

    // a credit returned in cycle t is spent in cycle t+1
    credit_mode = CREDIT_MANUAL;
    for (int index = 0; index < 3; index++) begin
      wait_cycles(30);
      credit_probe_state = 1;
      manual_release = 1;
      while (credit_probe_state != 0) @(negedge clk);
    end
    credit_mode = CREDIT_AT_ONCE;
    credit_return.delete();
    for (int index = 0; index < credits_out; index++) credit_return.push_back(cycle + 1 + index);
    wait_packets(50);
    $display("DIRECTED credit spent in the next cycle: %0d checks", credit_probe_checked);
  endtask

  // REFILL CASES
  // Line L misses while the demand ID reads L+1 (case 0) or still holds a
  // request for it (case 1), so no prefetch of L+1 may be made. In case 2 a
  // prefetch of line Q waits behind a slow prefetch, and a miss on Q with
  // prefetch_en clear requests Q on the demand ID, which must drop the waiting
  // prefetch. Each line of interest must be read once, on the named ID.
  task automatic flush_now(input int target);
    while (redirect_pending) @(negedge clk);
    schedule_redirect(1, target, '0, 1);
  endtask

  task automatic wait_read(input int id, input int line);
    int count;
    count = 0;
    while (!(axi_busy[id] && axi_line[id] == line) && count < 500) begin
      @(negedge clk);
      count++;
    end
    if (count >= 500) report_error($sformatf("refill case: no read of line %h on ID %0d", line, id));
  endtask

  function automatic int reads_of(input int line, input int id);
    return axi_reads.exists(2 * line + id) ? axi_reads[2 * line + id] : 0;
  endfunction

  task automatic check_reads(input int index, input string what, input int line, input int id);
    int own, other;
    own = reads_of(line, id);
    other = reads_of(line, 1 - id);
    $display("DIRECTED refill case %0d, %s: line %h read %0d times on ID %0d and %0d times on ID %0d",
             index, what, line, own, id, other, 1 - id);
    if (own != 1 || other != 0)
      report_error($sformatf("directed: refill case %0d reads line %h on ID %0d %0d times and on ID %0d %0d times",
                             index, line, id, own, 1 - id, other));
  endtask

  task automatic refill_cases();
    int line;

    // case 0: demand read of L+1 outstanding
    line = refill_entry[0] >> 3;
    axi_line_latency[line] = 8;
    axi_line_latency[line + 1] = 30;
    axi_line_latency[line + 2] = 60;
    wait_axi_idle();
    order_target = refill_entry[0];
    order_done = 0;
    order_valid = 1;
    while (order_valid) @(negedge clk);
    wait_read(0, line);
    flush_now((line + 2) << 3);
    wait_read(0, line + 2);
    flush_now((line + 1) << 3);
    wait_packets(30);
    check_reads(0, "miss beside a demand read of the next line", line + 2, 0);

    // case 1: demand request for L+1 still pending
    line = refill_entry[1] >> 3;
    axi_line_latency[line] = 20;
    axi_line_latency[line + 1] = 40;
    axi_line_latency[line + 2] = 60;
    wait_axi_idle();
    order_target = refill_entry[1];
    order_done = 0;
    order_valid = 1;
    while (order_valid) @(negedge clk);
    wait_read(1, line + 1);
    flush_now((line + 2) << 3);
    wait_cycles(4);
    flush_now((line + 1) << 3);
    wait_packets(30);
    check_reads(1, "miss beside a pending demand request for the next line", line + 2, 0);

    // case 2: waiting prefetch dropped by a demand request for its line
    line = refill_entry[2] >> 3;
    axi_line_latency[line + 1] = 150;
    axi_line_latency[line + 4] = 80;
    axi_line_latency[line + 5] = 100;
    wait_axi_idle();
    order_target = refill_entry[2];
    order_done = 0;
    order_valid = 1;
    while (order_valid) @(negedge clk);
    wait_read(1, line + 1);
    flush_now((line + 4) << 3);
    wait_read(0, line + 4);
    apb_access(8'h00, 1, 32'h6);
    flush_now((line + 5) << 3);
    wait_packets(30);
    apb_access(8'h00, 1, 32'h7);
    check_reads(2, "waiting prefetch of a line then read on the demand ID", line + 5, 0);
  endtask

  // LOOP TABLE AND LRU CASES
  // The parking loop runs past 1023 iterations, so that its resolved and
  // speculative counts saturate. Then a burst of loop-end updates alternates
  // its loop start, so that most predictions in the burst read a start
  // written by the update of the cycle before. The loop of 300 iterations
  // runs twice, the second time with a known trip count above 255.
  task automatic loop_cases();
    longint first_predictions;
    order_flush(park_entry);
    wait_packets(5200);
    for (int index = 0; index < 40; index++) begin
      update_pc.push_back(park_entry);
      update_target.push_back(index % 2 == 0 ? bound_target[0] : park_entry);
      update_taken.push_back(1);
      update_loop.push_back(1);
      update_ready.push_back(cycle);
    end
    wait_packets(200);
    first_predictions = predictions_right + predictions_wrong;
    order_flush(long_loop_entry);
    wait_packets(3100);
    $display("DIRECTED loops: the parking loop and a loop of 300 iterations, %0d predictions checked",
             predictions_right + predictions_wrong - first_predictions);
  endtask

  // Regions A, B and C each hold a line of every set but those of the
  // parking loop and of their own closing branches. They run as A, B, A, C
  // and A. The hits of the second pass of A make B the way to replace, so the
  // last pass must hit throughout.
  function automatic int region_reads(input int entry);
    int total;
    total = 0;
    for (int line = entry >> 3; line < (entry >> 3) + LRU_LINES; line++)
      total += reads_of(line, 0) + reads_of(line, 1);
    return total;
  endfunction

  task automatic lru_case();
    int order [5] = '{0, 1, 0, 2, 0};
    int earlier;
    foreach (order[index]) begin
      earlier = region_reads(lru_entry[0]);
      order_flush(lru_entry[order[index]]);
      wait_packets(2 * LRU_LINES + 20);
    end
    earlier = region_reads(lru_entry[0]) - earlier;
    $display("DIRECTED LRU: %0d lines of region A read in its last pass", earlier);
    if (earlier != 0) report_error($sformatf("directed: %0d lines of region A missed in its last pass", earlier));
  endtask

  // PARTIAL REDIRECT IN THE CYCLE OF THE SWITCH
  // X is predicted taken but holds no branch, so B may lie in its delay
  // slots. The core redirects X to its fall-through as soon as it has X, and
  // B in the cycle in which the fourth packet after X is aligned, with no
  // block free. The core is scripted, and the model counts the steals.
  int     switch_steals = 0;

  function automatic int received_id(input int pc);
    foreach (script_pc[index])
      if (script_pc[index] == pc) return int'(script_id[index]);
    return -1;
  endfunction

  // The last packet lies in the first three blocks of C.
  function automatic bit last_ready();
    if (model.current_count < 3 || model.queue_count >= 6) return 0;
    for (int index = 0; index < 3; index++)
      if (model.block_state[model.current_list[index]] != 2'd3) return 0;
    return 1;
  endfunction

  // The sequence drives the redirect pins itself, so that two redirects can
  // follow closely. The core agent lowers rdr_valid at the next edge.
  task automatic redirect_now(input bit flush, input int target, input int packet);
    rdr_valid = 1;
    rdr_flush = flush;
    rdr_target = 23'(target);
    rdr_packet_id = 5'(packet);
  endtask

  task automatic switch_case();
    int first_steals, count;
    bit predicted_sent, branch_sent;
    core_scripted = 1;
    first_steals = model.probe_switch_steals;

    // warm lines, then the target-buffer entry of X
    while (redirect_pending) @(negedge clk);
    redirect_now(1, switch_entry, 0);
    wait_cycles(120);
    update_pc.push_back(switch_predicted);
    update_target.push_back(switch_target);
    update_taken.push_back(1);
    update_loop.push_back(0);
    update_ready.push_back(cycle);
    wait_cycles(20);

    for (int pass = 0; pass < 3; pass++) begin
      script_pc.delete();
      script_id.delete();
      script_error.delete();
      redirect_now(1, switch_entry, 0);
      predicted_sent = 0;
      branch_sent = 0;
      count = 0;
      while (!branch_sent && count < 200) begin
        @(negedge clk);
        count++;
        if (!predicted_sent && received_id(switch_predicted) >= 0) begin
          redirect_now(0, switch_join, received_id(switch_predicted));
          predicted_sent = 1;
        end else if (predicted_sent && received_id(switch_branch) >= 0 && model.delay_count == 1 &&
                     model.position == 23'(switch_last) && last_ready()) begin
          redirect_now(0, switch_far, received_id(switch_branch));
          branch_sent = 1;
        end
      end
      wait_cycles(60);
    end
    switch_steals = model.probe_switch_steals - first_steals;
    $display("DIRECTED partial redirect in the cycle of the switch with no block free: %0d of 3 passes",
             switch_steals);
    // At depth 6 T holds three blocks at most, so after the switch C has none
    // to spare and the case cannot arise.
    if (switch_steals == 0 && FETCH_BLOCKS > 6)
      report_error("directed: no partial redirect met the switch with no block free");
  endtask

  // Flushes to parked code with credits held, until the queue is full and no
  // credit is left, then flushes to the branch with one credit returned. The
  // branch's redirect comes once the unit has stopped on the error packet.
  task automatic stopped_redirect(input int index);
    int count;
    bit matched;
    string verdict;
    core_scripted = 1;
    credits_held = 1;
    while (redirect_pending) @(negedge clk);
    schedule_redirect(1, startup_decoy, '0, 1);
    count = 0;
    while (!(model.credit_count == 0 && model.queue_count == 6) && count < 2000) begin
      @(negedge clk);
      count++;
    end

    script_pc.delete();
    script_id.delete();
    script_error.delete();
    schedule_redirect(1, stop_branch[index], '0, 1);
    wait_cycles(2);
    credit_grants = 1;
    count = 0;
    while (!(model.stopped && script_pc.size() > 0) && count < 2000) begin
      @(negedge clk);
      count++;
    end
    if (count >= 2000) report_error($sformatf("stopped redirect %0d: the unit never stopped", index));

    wait_cycles(3);
    if (script_pc.size() > 0) schedule_redirect(0, stop_expected[index][stop_expected_count[index] - 1], script_id[0], 1);
    wait_cycles(3);
    credits_held = 0;
    count = 0;
    while (script_pc.size() < stop_expected_count[index] && count < 2000) begin
      @(negedge clk);
      count++;
    end

    matched = script_pc.size() >= stop_expected_count[index];
    for (int packet = 0; packet < stop_expected_count[index] && matched; packet++)
      matched = script_pc[packet] == stop_expected[index][packet] && script_error[packet] == stop_expected_error[index][packet];
    verdict = matched ? "as expected" : "not as expected";
    $display("DIRECTED redirect to a stopped unit with %0d delay slots aligned: %0d packets, %s",
             index == 0 ? 4 : 3, script_pc.size(), verdict);
    if (!matched)
      foreach (script_pc[packet])
        if (packet < 8) $display("  received %h id %0d error %0d", script_pc[packet], script_id[packet], script_error[packet]);
    if (!matched) report_error($sformatf("directed: redirect to a stopped unit, case %0d", index));
  endtask

  // LONG TRIPS IN EVERY ENTRY
  // One loop for each loop-table entry, each of a fixed trip count above 255,
  // run one after another. The first pass teaches the trip counts and the
  // second must predict every final iteration, so that every entry's
  // speculative count passes 255.
  localparam int TRIP_LOOPS = 32;
  localparam int TRIP_LOW = 257;
  localparam int TRIP_HIGH = 280;
  int     trips_entry;

  function automatic int build_trips(input int base);
    int entry, pc;
    cursor = base;
    entry = cursor;
    for (int index = 0; index < TRIP_LOOPS; index++) begin
      straight(1);
      pc = loop_block(1, TRIP_LOW, TRIP_HIGH);
    end
    straight(2);
    pc = branch(entry, 100);
    return entry;
  endfunction

  task automatic run_trips();
    int highest [TRIP_LOOPS];
    int counted;
    longint wrong_before;
    foreach (highest[entry]) highest[entry] = 0;
    wrong_before = -1;
    watch_pc = trips_entry;
    startup_target = trips_entry;
    power_on();

    while (watch_count < 3) begin
      @(negedge clk);
      if (watch_count == 2 && wrong_before < 0) wrong_before = predictions_wrong;
      foreach (highest[entry])
        if (model.loop_speculative[entry] > highest[entry]) highest[entry] = model.loop_speculative[entry];
    end
    watch_pc = -1;

    counted = 0;
    foreach (highest[entry]) if (highest[entry] > 255) counted++;
    $display("DIRECTED trips of %0d to %0d: %0d of %0d loop-table entries counted past 255, %0d wrong predictions in the second pass",
             TRIP_LOW, TRIP_HIGH, counted, TRIP_LOOPS, predictions_wrong - wrong_before);
    if (counted != TRIP_LOOPS) report_error($sformatf("trips: %0d loop-table entries counted past 255", counted));
    if (predictions_wrong != wrong_before) report_error("trips: a known trip count was mispredicted");
  endtask

  // TEST SETUP
  int entry_rate, entry_loops, entry_mix, entry_small, entry_extra;

  task automatic setup_test();
    if (!$value$plusargs("test=%s", test_name)) test_name = "mix";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int stream = 0; stream < 5; stream++)
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ (64'(stream + 1) * 64'hBF58_476D_1CE4_E5B9);

    case (test_name)
      "directed": begin
        max_cycles = 60000;
        early_percent = 100;
        axi_latency_min = 2;
        axi_latency_max = 6;
        arready_percent = 100;
      end
      "workload": begin
        max_cycles = 60000;
        early_percent = 100;
        axi_latency_min = 8;
        axi_latency_max = 20;
        arready_percent = 90;
      end
      "redirect": begin
        max_cycles = 45000;
        early_percent = 50;
        late_min = 4;
        late_max = 12;
        axi_latency_min = 2;
        axi_latency_max = 6;
        apb_percent = 3;
      end
      "predict": begin
        max_cycles = 50000;
        early_percent = 60;
        loop_change_percent = 20;
        axi_latency_min = 2;
        axi_latency_max = 8;
      end
      "miss": begin
        max_cycles = 60000;
        axi_latency_min = 1;
        axi_latency_max = 40;
        arready_percent = 50;
        error_percent = 4;
        early_percent = 60;
      end
      "credits": begin
        max_cycles = 50000;
        credit_mode = CREDIT_RANDOM;
        credit_percent = 35;
        early_percent = 50;
        axi_latency_min = 2;
        axi_latency_max = 15;
      end
      "registers": begin
        max_cycles = 120000;
        apb_percent = 40;
        apb_write_percent = 30;
        apb_unstable_percent = 30;
        apb_ctrl_writes = 1;
        error_percent = 2;
        axi_latency_max = 20;
      end
      "trips": begin
        max_cycles = 200000;
        loop_change_percent = 0;
        early_percent = 100;
        axi_latency_min = 2;
        axi_latency_max = 6;
        arready_percent = 100;
      end
      "reset": begin
        max_cycles = 120000;
        credit_mode = CREDIT_RANDOM;
        credit_percent = 40;
        axi_latency_min = 5;
        axi_latency_max = 40;
        arready_percent = 60;
        error_percent = 2;
        apb_percent = 10;
      end
      default: begin
        max_cycles = 60000;
        credit_mode = CREDIT_RANDOM;
        credit_percent = 60;
        early_percent = 50;
        axi_latency_min = 1;
        axi_latency_max = 30;
        arready_percent = 70;
        error_percent = 2;
        apb_percent = 8;
        apb_write_percent = 10;
        duplicate_slot_percent = 2;
      end
    endcase

    // programs, each in a region of its own
    entry_rate = build_rate(32'h0001_0000);
    entry_small = build_small(32'h0002_0000, 260);
    entry_loops = build_loops(32'h0003_0000, 12, 2, 12, 8);
    entry_mix = build_mix(32'h0004_0000, test_name == "miss" ? 24000 : 6000, 32'h0040_0000);
    build_directed(32'h0006_0000);
    build_stops(32'h0005_0000);
    entry_extra = build_loops(32'h0007_0000, 6, 1, 40, 1);

    // The other runs keep their programs and random draws as they were.
    if (test_name == "directed") begin
      refill_entry[0] = build_lines(32'h0006_4600, 4);
      refill_entry[1] = build_lines(32'h0006_8640, 4);
      refill_entry[2] = build_lines(32'h0006_c680, 8);

      // three regions over the sets, and a loop of 300 iterations
      for (int index = 0; index < 3; index++)
        lru_entry[index] = build_lines(32'h0008_0040 + 32'h1000 * index, LRU_LINES);
      cursor = 32'h0007_c000;
      long_loop_entry = loop_block(1, 300, 300);
      straight(2);
      void'(branch(long_loop_entry, 100));
      build_switch(32'h0009_0000);
    end
    if (test_name == "trips") trips_entry = build_trips(32'h000a_0000);
    startup_decoy = entry_small;
  endtask

  // MAIN
  longint loop_figure = 0;
  longint mix_figure = 0;

  // Waits, for a little while at most, until credits are out and reads are
  // outstanding, so that a reset finds both.
  task automatic wait_busy();
    for (int count = 0; count < 300; count++) begin
      if (credits_out > 0 && (axi_busy[0] || axi_busy[1])) return;
      @(negedge clk);
    end
  endtask

  // Each reset alone and both together, in mid-traffic, at minimum length,
  // with a start-up redirect in a different cycle each time.
  task automatic run_reset();
    int kind;
    startup_policy = 0;
    startup_target = entry_mix;
    power_on();
    wait_packets(400);
    for (int index = 0; index < 15; index++) begin
      kind = index % 3;
      startup_policy = (index / 3) % 5;
      startup_target = (index % 2 == 0) ? entry_mix : entry_loops;
      wait_cycles(random_range(STREAM_RESET, 10, 300));
      wait_busy();
      #(random_range(STREAM_RESET, 1, 90) / 10.0);
      pulse_reset(kind != 1, kind != 0);
      if (kind != 1) wait_packets(random_range(STREAM_RESET, 100, 400));
      else wait_packets(random_range(STREAM_RESET, 50, 150));
    end
    run_scan_mode_resets();
  endtask

  // Scan mode takes the reset pins straight to both domains. It is held over
  // a preset_n pulse with an access at once after it, on an idle unit whose
  // clk side is ready, and over an rst_n pulse, for as long as the
  // synchronizers need to fill, because dropping it earlier would reset the
  // domain again. The clock gates stand open meanwhile, so the unit is kept
  // idle and traffic resumes after a reset in functional mode.
  task automatic run_scan_mode_resets();
    startup_policy = 5;
    wait_cycles(20);
    pulse_reset(1, 0);
    wait_cycles(300);
    scan_mode = 1;
    wait_cycles(2);
    pulse_reset(0, 1);
    repeat (12) @(negedge pclk);
    pulse_reset(1, 0);
    repeat (4) @(negedge pclk);
    scan_mode = 0;
    wait_cycles(300);
    startup_policy = 0;
    startup_target = entry_loops;
    pulse_reset(1, 0);
    wait_packets(200);
  endtask

  // Each reset alone and both together, asserted in each cycle of a register
  // transfer, at minimum length, with an access in the first cycle after.
  task automatic run_transfer_resets();
    int span_clk, span_pclk, phase;
    span_pclk = 8;
    span_clk = int'((6.0 * pclk_period + 5.0 * clk_period) / clk_period) + 2;
    for (int scenario = 0; scenario < 3; scenario++) begin
      for (int offset = 0; offset < ((scenario == 1) ? span_pclk : span_clk); offset++) begin
        startup_policy = 0;
        startup_target = entry_mix;
        apb_directed = 0;
        apb_start_now = 1;
        while (apb_state != APB_SETUP) @(negedge pclk);
        if (scenario == 1) repeat (offset) @(negedge pclk);
        else repeat (offset) @(negedge clk);
        phase = random_range(STREAM_RESET, 0, 99);
        if (phase > 0) #(phase * clk_period / 100.0);
        case (scenario)
          0: pulse_reset(1, 0);
          1: pulse_reset(0, 1);
          default: pulse_reset(1, 1);
        endcase
        if (scenario != 1) wait_packets(random_range(STREAM_RESET, 20, 80));
        else wait_cycles(random_range(STREAM_RESET, 20, 60));
      end
    end
  endtask

  task automatic run_phases();
    startup_target = entry_mix;
    power_on();
    case (test_name)
      "redirect": begin
        wait_packets(2500);
        order_flush(entry_loops);
        wait_packets(2500);
        order_flush(entry_mix);
        wait_packets(2500);
        order_flush(entry_extra);
        wait_packets(2500);
      end
      "predict": begin
        order_flush(entry_loops);
        wait_packets(5000);
        order_flush(entry_extra);
        wait_packets(5000);
        order_flush(entry_mix);
        wait_packets(2500);
        $display("ifu_tb: %0d trained branches are now plain code", retire_branches(50));
        wait_packets(2500);
      end
      "registers": begin
        for (int index = 0; index < 6; index++) begin
          pclk_period = random_range(STREAM_RESET, 70, 1000) / 10.0;
          wait_packets(500);
        end
        pclk_period = 40.0;
        run_transfer_resets();
        pclk_period = random_range(STREAM_RESET, 70, 1000) / 10.0;
        run_transfer_resets();
      end
      default: wait_packets(test_name == "miss" ? 4000 : 6000);
    endcase
  endtask

  initial begin
    setup_test();
    $display("ifu_tb: test %s seed %0d, FETCH_BLOCKS %0d, clk %0.3f ns", test_name, seed, FETCH_BLOCKS, clk_period);

    case (test_name)
      "directed": begin
        startup_target = park_entry;
        power_on();
        wait_packets(100);
        apb_access(8'h20, 0, '0);
        if (apb_result != ID_VALUE) report_error("directed: ID register");
        directed_checks();
        refill_cases();
        loop_cases();
        lru_case();
        stopped_redirect(0);
        stopped_redirect(1);
        switch_case();
      end
      "workload": begin
        startup_target = entry_rate;
        power_on();
        measure_rate_window(entry_rate);
        $display("FIGURE packets_per_kcycle %0d", rate_figure);
        if (rate_figure < 990) report_error($sformatf("workload: %0d packets a kilocycle on the straight-line window", rate_figure));
        measure_phase(entry_loops, 1000, 4000, loop_figure);
        $display("FIGURE loop_packets_per_kcycle %0d", loop_figure);
        measure_phase(entry_mix, 300, 3000, mix_figure);
        $display("FIGURE mix_packets_per_kcycle %0d", mix_figure);
      end
      "reset": run_reset();
      "trips": run_trips();
      default: run_phases();
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("ifu_tb: %0d packets on the program path, %0d received, %0d squashed, %0d error packets",
             core_packets, received_packets, squashed_packets, error_packets);
    $display("ifu_tb: predictions %0d right, %0d wrong; redirects %0d early, %0d late, %0d flush",
             predictions_right, predictions_wrong, early_redirects, late_redirects, flush_redirects);
    $display("ifu_tb: %0d reads (%0d prefetches, %0d error beats), %0d register accesses (%0d errors)",
             axi_requests, axi_prefetches, axi_error_beats, apb_accesses, apb_errors);
    $display("ifu_tb: bound checked on %0d redirects (%0d with delay slots), worst %0d cycles; %0d left out",
             bound_checked, bound_checked_early, bound_worst, bound_left_out);
    $display("ifu_tb: %0d fall-through addresses from dsp_length", fallthrough_from_length);
    foreach (rule_misses[rule]) begin
      $display("ifu_tb: %0d times against the rule %s", rule_misses[rule], rule);
      error_count++;
    end
    if (error_count > 0 || mismatch_count > 0) begin
      finish_fail("errors");
    end else if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish(0);
    end
  end

endmodule
