module aligner_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DESIGN
  logic              clk = 0;
  logic              rst_n = 0;
  logic [2:0][127:0] window_data = '0;
  logic [2:0]        window_filled = '0;
  logic [2:0]        window_error = '0;
  logic              head_pred_valid = 0;
  logic [2:0]        head_pred_pos = '0;
  logic [23:1]       head_pred_target = '0;
  logic              run = 0;
  logic              queue_full = 0;
  logic              loop_en = 0;
  logic              btb_en = 0;
  logic              flush_go = 0;
  logic              target_go = 0;
  logic [2:0]        target_delay = '0;
  logic [23:1]       redirect_target = '0;
  logic              lt_hit = 0;
  logic              lt_final = 0;
  logic [23:1]       lt_target = '0;
  logic [23:1]       lt_pc;
  logic              lt_take;
  logic              issue;
  logic              issue_error;
  logic [2:1]        advance;
  logic              switch_stream;
  logic              predict;
  logic [23:4]       predict_block;
  logic [4:0]        packet_id;
  logic              target_pending;
  logic [7:0]        q_slot_valid;
  logic [255:0]      q_slot_insn;
  logic [23:1]       q_pc;
  logic [3:0]        q_length;
  logic              q_pred_taken;
  logic [23:1]       q_pred_target;
  logic              q_loop_end;
  logic              q_error;

  ifu_aligner dut (.*);

  always #5 clk = ~clk;

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      if (failures <= 10) $display("FAIL %s: seen %0h, expected %0h", what, seen, wanted);
    end
  endtask

  // REFERENCE WALK
  logic [15:0]  image [24];
  int           walk_last;
  logic [255:0] walk_lanes;
  logic [7:0]   walk_slots;
  bit           walk_loop_end;
  int           walk_count;

  function automatic logic [31:0] expand(input logic [15:0] first, input logic [15:0] second);
    if (first[0]) return {second, first};
    return {5'b0, first[15:5], 11'b0, first[4:2], first[1], 1'b1};
  endfunction

  task automatic walk(input int start);
    int place;
    bit more;
    place = start;
    walk_lanes = '0;
    walk_slots = '0;
    walk_loop_end = 0;
    walk_count = 0;
    more = 1;
    while (more) begin
      walk_lanes[32 * image[place][4:2] +: 32] |= expand(image[place], image[place + 1]);
      walk_slots[image[place][4:2]] = 1'b1;
      if (image[place][0] && (&image[place][15:9])) walk_loop_end = 1;
      walk_count++;
      more = image[place][1] && walk_count < 8;
      place += 1 + int'(image[place][0]);
    end
    walk_last = place - 1;
  endtask

  task automatic load_window();
    for (int index = 0; index < 24; index++) window_data[index / 8][16 * (index % 8) +: 16] = image[index];
  endtask

  // A single halfword with a clear parallel bit, in slot 0.
  task automatic short_packets();
    for (int index = 0; index < 24; index++) image[index] = 16'h0020;
    load_window();
    window_filled = 3'b111;
    window_error = '0;
  endtask

  // CONTROL
  task automatic place_at(input logic [23:1] address);
    @(negedge clk);
    run = 0;
    flush_go = 1;
    redirect_target = address;
    @(negedge clk);
    flush_go = 0;
  endtask

  task automatic pend_target(input logic [23:1] address, input int slots);
    @(negedge clk);
    run = 0;
    target_go = 1;
    target_delay = 3'(slots);
    redirect_target = address;
    @(negedge clk);
    target_go = 0;
  endtask

  // PACKETS FROM RANDOM WINDOWS
  task automatic random_windows(input int count);
    int offset;
    bit wanted_issue;
    bit error;
    logic [3:0] wanted_length;
    logic [23:1] address;
    for (int round = 0; round < count; round++) begin
      offset = $urandom_range(0, 7);
      address = 23'($urandom);
      address[3:1] = 3'(offset);
      place_at(address);

      for (int index = 0; index < 24; index++) begin
        image[index] = 16'($urandom);
        if ($urandom_range(0, 3) != 0) image[index][1] = 1'b1;
      end
      window_filled = ($urandom_range(0, 3) == 0) ? 3'($urandom_range(0, 7)) : 3'b111;
      window_error = ($urandom_range(0, 7) == 0) ? 3'($urandom_range(0, 7)) : 3'b000;
      // missing and error blocks read as zeros
      for (int index = 0; index < 24; index++)
        if (window_error[index / 8] || !window_filled[index / 8]) image[index] = '0;
      load_window();
      queue_full = ($urandom_range(0, 9) == 0);
      run = 1;
      #1;

      walk(offset);
      error = 0;
      for (int index = offset; index <= walk_last; index++) error |= window_error[index / 8];
      wanted_issue = !queue_full && window_filled[0] && (walk_last < 8 || window_filled[1]) &&
                     (walk_last < 16 || window_filled[2]);
      expect_equal("issue", issue, wanted_issue);
      if (!wanted_issue) continue;

      expect_equal("pc", q_pc, address);
      wanted_length = 4'(walk_last - offset);
      expect_equal("length", q_length, wanted_length);
      expect_equal("error", q_error, error);
      // the queue clears the lanes of an error packet
      expect_equal("lanes", q_slot_insn, walk_lanes);
      expect_equal("slot valid", q_slot_valid, walk_slots);
      expect_equal("loop end", q_loop_end, error ? 1'b0 : walk_loop_end);
      expect_equal("advance", advance, {walk_last >= 15, walk_last >= 7 && walk_last < 15});

      @(negedge clk);
      run = 0;
      #1;
      expect_equal("next pc", lt_pc, address + 23'(walk_last + 1 - offset));
    end
  endtask

  // DELAY SLOTS AND THE SWITCH
  task automatic switch_after(input int slots);
    logic [23:1] start;
    logic [23:1] target;
    start = 23'h01_2345;
    target = 23'h05_4323;
    place_at(start);
    pend_target(target, slots);
    short_packets();
    for (int slot = 1; slot <= slots; slot++) begin
      @(negedge clk);
      run = 1;
      #1;
      expect_equal("delay slot issue", issue, 1'b1);
      expect_equal("switch", switch_stream, slot == slots);
    end
    @(negedge clk);
    run = 0;
    #1;
    expect_equal("position after the switch", lt_pc, target);
    expect_equal("no target pending", target_pending, 1'b0);
  endtask

  // PREDICTIONS
  task automatic btb_prediction();
    logic [23:1] start;
    start = 23'h00_4405;
    place_at(start);
    short_packets();
    btb_en = 1;
    head_pred_valid = 1;
    head_pred_pos = 3'd5;
    head_pred_target = 23'h03_0101;
    @(negedge clk);
    run = 1;
    #1;
    expect_equal("btb taken", q_pred_taken, 1'b1);
    expect_equal("btb target", q_pred_target, 23'h03_0101);
    expect_equal("btb predict", predict, 1'b1);
    @(posedge clk);
    #1;
    head_pred_pos = 3'd6;
    @(negedge clk);
    #1;
    expect_equal("delay count loaded", target_pending, 1'b1);
    expect_equal("delay slot not predicted", q_pred_taken, 1'b0);
    head_pred_valid = 0;
    for (int slot = 1; slot < 4; slot++) begin
      @(negedge clk);
      #1;
    end
    expect_equal("fourth delay slot switches", switch_stream, 1'b1);
    @(negedge clk);
    run = 0;
    #1;
    expect_equal("at the predicted target", lt_pc, 23'h03_0101);

    // position mismatch, then the BTB disabled
    place_at(start + 23'd1);
    head_pred_valid = 1;
    head_pred_pos = 3'd5;
    @(negedge clk);
    run = 1;
    #1;
    expect_equal("btb position differs", q_pred_taken, 1'b0);
    place_at(start);
    btb_en = 0;
    @(negedge clk);
    run = 1;
    #1;
    expect_equal("btb disabled", q_pred_taken, 1'b0);
    run = 0;
    head_pred_valid = 0;
  endtask

  task automatic loop_prediction();
    logic [23:1] start;
    start = 23'h00_6603;
    place_at(start);
    short_packets();
    loop_en = 1;
    btb_en = 1;
    head_pred_valid = 1;
    head_pred_pos = 3'd3;
    head_pred_target = 23'h00_7000;
    lt_hit = 1;
    lt_final = 0;
    lt_target = 23'h00_6500;
    @(negedge clk);
    run = 1;
    #1;
    expect_equal("loop pc", lt_pc, start);
    expect_equal("loop taken", q_pred_taken, 1'b1);
    expect_equal("loop target over btb", q_pred_target, 23'h00_6500);
    expect_equal("loop count update", lt_take, 1'b1);
    run = 0;

    // final iteration: not taken, and the BTB is not asked
    place_at(start);
    lt_final = 1;
    @(negedge clk);
    run = 1;
    #1;
    expect_equal("final iteration", q_pred_taken, 1'b0);
    expect_equal("final target", q_pred_target, 23'b0);
    expect_equal("final count update", lt_take, 1'b1);
    run = 0;

    // error packet: no prediction at all
    place_at(start);
    lt_final = 0;
    window_error = 3'b001;
    for (int index = 0; index < 8; index++) image[index] = '0;
    load_window();
    @(negedge clk);
    run = 1;
    #1;
    expect_equal("error packet", q_error, 1'b1);
    expect_equal("error issue", issue_error, 1'b1);
    expect_equal("error not predicted", q_pred_taken, 1'b0);
    expect_equal("error count untouched", lt_take, 1'b0);
    expect_equal("error loop end", q_loop_end, 1'b0);
    run = 0;
    lt_hit = 0;
    loop_en = 0;
    btb_en = 0;
    head_pred_valid = 0;
    window_error = '0;
  endtask

  // SEQUENCE
  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1;
    random_windows(20000);
    for (int slots = 1; slots <= 4; slots++) switch_after(slots);
    btb_prediction();
    loop_prediction();
    $display("aligner_tb: %0d checks", checks);
    if (failures == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
