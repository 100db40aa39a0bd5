module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 40.0;
  localparam real MIN_RESET = 4.0 * PCLK_PERIOD;
  localparam int WINDOW = 400;

  logic clk = 0;
  logic pclk = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 3.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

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
  logic          axi_arready = 1;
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

  logic          dsp_valid;
  logic [7:0]    dsp_slot_valid;
  logic [255:0]  dsp_slot_insn;
  logic [23:1]   dsp_pc;
  logic [3:0]    dsp_length;
  logic [4:0]    dsp_packet_id;
  logic          dsp_pred_taken;
  logic [23:1]   dsp_pred_target;
  logic          dsp_loop_end;
  logic          dsp_error;
  logic          axi_arvalid;
  logic [23:0]   axi_araddr;
  logic          axi_arid;
  logic          axi_rready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [7:0]    scan_out;

  ifu dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .preset_n(preset_n),
    .dsp_valid(dsp_valid), .dsp_slot_valid(dsp_slot_valid), .dsp_slot_insn(dsp_slot_insn),
    .dsp_pc(dsp_pc), .dsp_length(dsp_length), .dsp_packet_id(dsp_packet_id),
    .dsp_pred_taken(dsp_pred_taken), .dsp_pred_target(dsp_pred_target),
    .dsp_loop_end(dsp_loop_end), .dsp_error(dsp_error), .dsp_credit(dsp_credit),
    .rdr_valid(rdr_valid), .rdr_flush(rdr_flush), .rdr_target(rdr_target), .rdr_packet_id(rdr_packet_id),
    .upd_valid(upd_valid), .upd_pc(upd_pc), .upd_target(upd_target), .upd_taken(upd_taken),
    .upd_loop_end(upd_loop_end),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_arid(axi_arid), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rid(axi_rid),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // RESULTS
  int     unknown_count = 0;
  int     rst_releases = 0;
  int     preset_releases = 0;
  int     clk_checks = 0;
  int     pclk_checks = 0;
  longint packets = 0;
  longint reads = 0;
  longint accesses = 0;

  task automatic report_unknown(input string port, input string reset_name, input int release_number);
    unknown_count++;
    if (unknown_count <= 20)
      $display("XCHECK %s unknown at %0.1f ns, after release %0d of %s", port, $realtime, release_number, reset_name);
  endtask

  // CHECKS
  // The dispatcher and AXI4 outputs are sampled mid-cycle from the first
  // release of rst_n on, and the APB flags from the first release of preset_n.
  // The dsp_ fields read zero on an empty queue, so they are held to it too.
  // The address and ID of a read and apb_prdata count only where they are
  // valid.
  task automatic check_port(input string port, input logic [255:0] value, input bit pclk_side);
    if ($isunknown(value)) begin
      if (pclk_side) report_unknown(port, "preset_n", preset_releases);
      else report_unknown(port, "rst_n", rst_releases);
    end
  endtask

  always @(negedge clk) begin
    if (rst_releases > 0) begin
      clk_checks++;
      check_port("dsp_valid", 256'(dsp_valid), 0);
      check_port("dsp_slot_valid", 256'(dsp_slot_valid), 0);
      check_port("dsp_pred_taken", 256'(dsp_pred_taken), 0);
      check_port("dsp_loop_end", 256'(dsp_loop_end), 0);
      check_port("dsp_error", 256'(dsp_error), 0);
      check_port("axi_arvalid", 256'(axi_arvalid), 0);
      check_port("axi_rready", 256'(axi_rready), 0);
      check_port("scan_out", 256'(scan_out), 0);
      check_port("dsp_slot_insn", dsp_slot_insn, 0);
      check_port("dsp_pc", 256'(dsp_pc), 0);
      check_port("dsp_length", 256'(dsp_length), 0);
      check_port("dsp_packet_id", 256'(dsp_packet_id), 0);
      check_port("dsp_pred_target", 256'(dsp_pred_target), 0);
      if (axi_arvalid === 1'b1) begin
        check_port("axi_arid", 256'(axi_arid), 0);
        check_port("axi_araddr", 256'(axi_araddr), 0);
      end
    end
  end

  always @(negedge pclk) begin
    if (preset_releases > 0) begin
      pclk_checks++;
      check_port("apb_pready", 256'(apb_pready), 1);
      check_port("apb_pslverr", 256'(apb_pslverr), 1);
      if (apb_pready === 1'b1) check_port("apb_prdata", 256'(apb_prdata), 1);
    end
  end

  // HANDSHAKE FLAGS
  // An unknown request from the other side reaches no output, because the
  // register file's if takes its else arm on it in four states. The flags of
  // each side are therefore held to known values from that side's release.
  always @(negedge clk) begin
    if (rst_releases > 0) begin
      check_port("u_apb.request_seen", 256'(dut.u_apb.request_seen), 0);
      check_port("u_apb.ready", 256'(dut.u_apb.ready), 0);
      check_port("u_apb.ack", 256'(dut.u_apb.ack), 0);
    end
  end

  always @(negedge pclk) begin
    if (preset_releases > 0) begin
      check_port("u_apb.request", 256'(dut.u_apb.request), 1);
      check_port("u_apb.ack_seen", 256'(dut.u_apb.ack_seen), 1);
      check_port("u_apb.ready_seen", 256'(dut.u_apb.ready_seen), 1);
    end
  end

  // DISPATCHER, CORE AND MEMORY
  // Credits return in the next cycle, and a flush goes to a new line every
  // 96 cycles. Every read is answered after four cycles, every seventh with
  // SLVERR, and the lines read as packets of one 16-bit instruction.
  int     clk_cycles = 0;
  bit     pending [2];
  int     due [2];
  int     beats = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_cycles <= 0;
      dsp_credit <= 0;
      rdr_valid <= 0;
      upd_valid <= 0;
      axi_rvalid <= 0;
      pending[0] = 0;
      pending[1] = 0;
    end else begin
      clk_cycles <= clk_cycles + 1;
      dsp_credit <= dsp_valid;
      if (dsp_valid) packets++;

      rdr_valid <= clk_cycles % 96 == 4;
      rdr_flush <= 1;
      rdr_target <= 23'(((clk_cycles / 96) % 16) * 24 + 3);
      upd_valid <= clk_cycles % 40 == 17;
      upd_pc <= 23'(clk_cycles * 5);
      upd_target <= 23'(clk_cycles * 3);
      upd_taken <= clk_cycles % 3 != 0;
      upd_loop_end <= clk_cycles % 80 == 17;

      if (axi_arvalid && axi_arready) begin
        pending[axi_arid] = 1;
        due[axi_arid] = clk_cycles + 4;
        reads++;
      end
      axi_rvalid <= 0;
      for (int id = 0; id < 2; id++)
        if (pending[id] && due[id] <= clk_cycles && !(axi_rvalid && axi_rid == id)) begin
          pending[id] = 0;
          beats++;
          axi_rvalid <= 1;
          axi_rid <= 1'(id);
          axi_rresp <= (beats % 7 == 0) ? 2'b10 : 2'b00;
          axi_rdata <= '0;
          break;
        end
    end
  end

  // REGISTER MASTER
  // A read of each register in turn and a write of CTRL with its reset value.
  int     pclk_cycles = 0;
  int     register_index = 0;

  always @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_psel <= 0;
      apb_penable <= 0;
      pclk_cycles <= 0;
    end else begin
      pclk_cycles <= pclk_cycles + 1;
      if (!apb_psel && pclk_cycles % 12 == 5) begin
        apb_psel <= 1;
        apb_paddr <= 8'(4 * (register_index % 10));
        apb_pwrite <= register_index % 10 == 9;
        apb_pwdata <= 32'h7;
        register_index++;
      end else if (apb_psel && !apb_penable) begin
        apb_penable <= 1;
      end else if (apb_psel && apb_pready) begin
        apb_psel <= 0;
        apb_penable <= 0;
        apb_paddr <= '0;
        accesses++;
      end
    end
  end

  // RESET SEQUENCES
  // Asserts and releases between clock edges, so that no edge meets a change.
  task automatic between_edges();
    #(CLK_PERIOD / 5.0 + 0.31);
  endtask

  task automatic pulse(input bit clk_side, input bit pclk_side);
    between_edges();
    if (clk_side) rst_n = 0;
    if (pclk_side) preset_n = 0;
    #(MIN_RESET);
    if (clk_side) rst_n = 1;
    if (pclk_side) preset_n = 1;
    if (clk_side) rst_releases++;
    if (pclk_side) preset_releases++;
  endtask

  // rst_n and preset_n overlap by half their length, the first one named
  // released first.
  task automatic staggered(input bit clk_first);
    between_edges();
    if (clk_first) rst_n = 0;
    else preset_n = 0;
    #(MIN_RESET / 2.0);
    if (clk_first) preset_n = 0;
    else rst_n = 0;
    #(MIN_RESET / 2.0);
    if (clk_first) begin
      rst_n = 1;
      rst_releases++;
    end else begin
      preset_n = 1;
      preset_releases++;
    end
    #(MIN_RESET / 2.0);
    if (clk_first) begin
      preset_n = 1;
      preset_releases++;
    end else begin
      rst_n = 1;
      rst_releases++;
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // MAIN
  string  order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "together";

    // unknown state with both resets high and the clocks running
    settle(8);
    case (order)
      "clk_first": staggered(1);
      "pclk_first": staggered(0);
      // rst_n alone first, which the power-up rule excludes
      "apart": begin
        pulse(1, 0);
        settle(40);
        pulse(0, 1);
      end
      default: pulse(1, 1);
    endcase
    settle(WINDOW);

    // each reset alone in traffic, then both
    pulse(1, 0);
    settle(WINDOW);
    pulse(0, 1);
    settle(WINDOW / 4);
    pulse(1, 1);
    settle(WINDOW);

    $display("reset_xcheck: order %s, rst_n released %0d times, preset_n %0d times", order, rst_releases,
             preset_releases);
    $display("reset_xcheck: %0d clk and %0d pclk samples, %0d packets, %0d reads, %0d register accesses",
             clk_checks, pclk_checks, packets, reads, accesses);
    if (unknown_count > 0) begin
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
      $error("reset_xcheck: control outputs unknown after a reset");
    end else if (packets == 0 || reads == 0 || accesses == 0) begin
      $display("XCHECK FAIL no traffic, so the outputs were not exercised");
      $error("reset_xcheck: no traffic");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
