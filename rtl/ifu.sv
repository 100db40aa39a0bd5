// Instruction fetch unit of one DSP core, with its cache, predictors and register port.
module ifu #(
  parameter int FETCH_BLOCKS = 7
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
  output logic [3:0]    dsp_length,       // halfwords minus one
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

  // The chains are stitched after placement, and single beats make rlast
  // redundant.
  logic unused_inputs;

  assign unused_inputs = scan_en | (|scan_in) | axi_rlast;
  assign scan_out = '0;

  // RESETS
  logic rst_clk_n;
  logic rst_pclk_n;

  ifu_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_clk_n)
  );

  ifu_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_in_n  (preset_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_pclk_n)
  );

  // STAGE A AND M
  logic          a_read;
  logic [11:4]   a_index;
  logic          port_busy;
  logic          sweeping;
  logic [7:0]    sweep_index;
  logic [1:0]    m_valid_by_issue;
  logic [23:4]   m_addr;
  logic          m_hit;
  logic          m_miss;
  logic [127:0]  m_data;
  logic          m_pred_valid;
  logic [2:0]    m_pred_pos;
  logic [23:1]   m_pred_target;

  // REFILL
  logic          miss_valid;
  logic [23:4]   miss_addr;
  logic          wait_valid;
  logic [23:4]   wait_addr;
  logic          fill_valid;
  logic          fill_error;
  logic [23:4]   fill_addr;
  logic [127:0]  fill_data;
  logic          install_valid;
  logic [23:4]   install_addr;
  logic [127:0]  install_data;

  // FETCH BUFFER
  logic [1:0][FETCH_BLOCKS-1:0] alloc_by_issue;
  logic [FETCH_BLOCKS-1:0]      lookup;
  logic                         lookup_hit;
  logic [FETCH_BLOCKS-1:0]      refill;
  logic [2:0][FETCH_BLOCKS-1:0] window_select;
  logic [2:0][127:0]            window_data;
  logic [2:0]                   window_filled;
  logic [2:0]                   window_error;
  logic                         head_pred_valid;
  logic [2:0]                   head_pred_pos;
  logic [23:1]                  head_pred_target;

  // ALIGNER
  logic          issue;
  logic [1:0]    issue_error_by_issue;
  logic [2:1]    advance;
  logic [1:0]    switch_stream_by_issue;
  logic [1:0]    predict_by_issue;
  logic [23:4]   predict_block;
  logic [4:0]    packet_id;
  logic          target_pending;
  logic          run;
  logic [1:0]    flush_go_by_issue;
  logic [1:0]    target_go_by_issue;
  logic [1:0][2:0] target_delay_by_issue;
  logic [23:1]   redirect_target;
  logic [1:0]    queue_flush_by_issue;
  logic [1:0]    queue_discard_by_issue;
  logic          queue_full;
  logic [7:0]    q_slot_valid;
  logic [255:0]  q_slot_insn;
  logic [23:1]   q_pc;
  logic [3:0]    q_length;
  logic          q_pred_taken;
  logic [23:1]   q_pred_target;
  logic          q_loop_end;
  logic          q_error;

  // LOOP TABLE
  logic [23:1]   lt_pc;
  logic [1:0]    lt_take_by_issue;
  logic          lt_hit;
  logic          lt_final;
  logic [23:1]   lt_target;

  // REGISTERS AND STATUS
  logic          prefetch_en;
  logic          btb_en;
  logic          loop_en;
  logic          acc_valid;
  logic          acc_write;
  logic [7:0]    acc_addr;
  logic [31:0]   acc_wdata;
  logic [31:0]   acc_rdata;
  logic          acc_error;
  logic [1:0]    lookup_miss_by_issue;
  logic [1:0]    ev_miss_by_issue;
  logic          ev_prefetch;
  logic          ev_redirect;
  logic          ev_packet;
  logic          ev_credit_stall;
  logic          st_idle;
  logic          st_stopped;
  logic [2:0]    st_queued;
  logic [3:0]    st_credits_in_hand;
  logic [2:0]    st_credits;

  // CORE PIPELINE
  ifu_fetch_ctrl #(
    .FETCH_BLOCKS (FETCH_BLOCKS)
  ) u_fetch_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_clk_n),
    .rdr_valid              (rdr_valid),
    .rdr_flush              (rdr_flush),
    .rdr_target             (rdr_target),
    .rdr_packet_id          (rdr_packet_id),
    .port_busy              (port_busy),
    .sweeping               (sweeping),
    .a_read                 (a_read),
    .a_index                (a_index),
    .m_hit                  (m_hit),
    .m_miss                 (m_miss),
    .m_valid_by_issue       (m_valid_by_issue),
    .m_addr                 (m_addr),
    .fill_valid             (fill_valid),
    .fill_addr              (fill_addr),
    .wait_valid             (wait_valid),
    .wait_addr              (wait_addr),
    .alloc_by_issue         (alloc_by_issue),
    .lookup                 (lookup),
    .lookup_hit             (lookup_hit),
    .refill                 (refill),
    .window_select          (window_select),
    .issue                  (issue),
    .issue_error_by_issue   (issue_error_by_issue),
    .advance                (advance),
    .switch_stream_by_issue (switch_stream_by_issue),
    .predict_by_issue       (predict_by_issue),
    .predict_block          (predict_block),
    .packet_id              (packet_id),
    .target_pending         (target_pending),
    .run                    (run),
    .flush_go_by_issue      (flush_go_by_issue),
    .target_go_by_issue     (target_go_by_issue),
    .target_delay_by_issue  (target_delay_by_issue),
    .redirect_target        (redirect_target),
    .queue_flush_by_issue   (queue_flush_by_issue),
    .queue_discard_by_issue (queue_discard_by_issue),
    .st_idle                (st_idle),
    .st_stopped             (st_stopped),
    .ev_redirect            (ev_redirect)
  );

  ifu_fetch_buffer #(
    .FETCH_BLOCKS (FETCH_BLOCKS)
  ) u_fetch_buffer (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .scan_mode        (scan_mode),
    .issue            (issue),
    .alloc_by_issue   (alloc_by_issue),
    .lookup           (lookup),
    .lookup_hit       (lookup_hit),
    .m_data           (m_data),
    .m_pred_valid     (m_pred_valid),
    .m_pred_pos       (m_pred_pos),
    .m_pred_target    (m_pred_target),
    .refill           (refill),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .window_select    (window_select),
    .window_data      (window_data),
    .window_filled    (window_filled),
    .window_error     (window_error),
    .head_pred_valid  (head_pred_valid),
    .head_pred_pos    (head_pred_pos),
    .head_pred_target (head_pred_target)
  );

  ifu_aligner u_aligner (
    .clk                    (clk),
    .rst_n                  (rst_clk_n),
    .window_data            (window_data),
    .window_filled          (window_filled),
    .window_error           (window_error),
    .head_pred_valid        (head_pred_valid),
    .head_pred_pos          (head_pred_pos),
    .head_pred_target       (head_pred_target),
    .run                    (run),
    .queue_full             (queue_full),
    .loop_en                (loop_en),
    .btb_en                 (btb_en),
    .flush_go_by_issue      (flush_go_by_issue),
    .target_go_by_issue     (target_go_by_issue),
    .target_delay_by_issue  (target_delay_by_issue),
    .redirect_target        (redirect_target),
    .lt_pc                  (lt_pc),
    .lt_hit                 (lt_hit),
    .lt_final               (lt_final),
    .lt_target              (lt_target),
    .lt_take_by_issue       (lt_take_by_issue),
    .issue                  (issue),
    .issue_error_by_issue   (issue_error_by_issue),
    .advance                (advance),
    .switch_stream_by_issue (switch_stream_by_issue),
    .predict_by_issue       (predict_by_issue),
    .predict_block          (predict_block),
    .packet_id              (packet_id),
    .target_pending         (target_pending),
    .q_slot_valid           (q_slot_valid),
    .q_slot_insn            (q_slot_insn),
    .q_pc                   (q_pc),
    .q_length               (q_length),
    .q_pred_taken           (q_pred_taken),
    .q_pred_target          (q_pred_target),
    .q_loop_end             (q_loop_end),
    .q_error                (q_error)
  );

  ifu_issue_queue u_issue_queue (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_mode          (scan_mode),
    .issue              (issue),
    .w_slot_valid       (q_slot_valid),
    .w_slot_insn        (q_slot_insn),
    .w_pc               (q_pc),
    .w_length           (q_length),
    .w_packet_id        (packet_id),
    .w_pred_taken       (q_pred_taken),
    .w_pred_target      (q_pred_target),
    .w_loop_end         (q_loop_end),
    .w_error            (q_error),
    .full               (queue_full),
    .queue_flush_by_issue (queue_flush_by_issue),
    .queue_discard_by_issue (queue_discard_by_issue),
    .rdr_packet_id      (rdr_packet_id),
    .dsp_valid          (dsp_valid),
    .dsp_slot_valid     (dsp_slot_valid),
    .dsp_slot_insn      (dsp_slot_insn),
    .dsp_pc             (dsp_pc),
    .dsp_length         (dsp_length),
    .dsp_packet_id      (dsp_packet_id),
    .dsp_pred_taken     (dsp_pred_taken),
    .dsp_pred_target    (dsp_pred_target),
    .dsp_loop_end       (dsp_loop_end),
    .dsp_error          (dsp_error),
    .dsp_credit         (dsp_credit),
    .st_queued          (st_queued),
    .st_credits_in_hand (st_credits_in_hand),
    .st_credits         (st_credits),
    .ev_packet          (ev_packet),
    .ev_credit_stall    (ev_credit_stall)
  );

  // CACHE AND REFILL
  logic [7:0]    cache_addr;
  logic          cache_web;
  logic [1:0]    data_csb;
  logic [127:0]  data_din;
  logic [127:0]  data_dout_w0;
  logic [127:0]  data_dout_w1;
  logic          tag_csb;
  logic [3:0]    tag_wmask;
  logic [31:0]   tag_din;
  logic [31:0]   tag_dout;

  ifu_cache_ctrl u_cache_ctrl (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .a_read        (a_read),
    .a_addr        (a_index),
    .port_busy     (port_busy),
    .sweeping      (sweeping),
    .sweep_index   (sweep_index),
    .issue         (issue),
    .m_valid_by_issue (m_valid_by_issue),
    .m_addr        (m_addr),
    .m_hit         (m_hit),
    .m_miss        (m_miss),
    .m_data        (m_data),
    .miss_valid    (miss_valid),
    .miss_addr     (miss_addr),
    .lookup_miss_by_issue (lookup_miss_by_issue),
    .ev_miss_by_issue (ev_miss_by_issue),
    .install_valid (install_valid),
    .install_addr  (install_addr),
    .install_data  (install_data),
    .cache_addr    (cache_addr),
    .cache_web     (cache_web),
    .data_csb      (data_csb),
    .data_din      (data_din),
    .data_dout_w0  (data_dout_w0),
    .data_dout_w1  (data_dout_w1),
    .tag_csb       (tag_csb),
    .tag_wmask     (tag_wmask),
    .tag_din       (tag_din),
    .tag_dout      (tag_dout)
  );

  ifu_refill u_refill (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .prefetch_en   (prefetch_en),
    .issue         (issue),
    .m_addr        (m_addr),
    .lookup_miss_by_issue (lookup_miss_by_issue),
    .miss_valid    (miss_valid),
    .miss_addr     (miss_addr),
    .wait_valid    (wait_valid),
    .wait_addr     (wait_addr),
    .fill_valid    (fill_valid),
    .fill_error    (fill_error),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .install_valid (install_valid),
    .install_addr  (install_addr),
    .install_data  (install_data),
    .ev_prefetch   (ev_prefetch),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rid       (axi_rid)
  );

  // CACHE MACROS
  // Bank k of way w holds word k of every line of that way.
  ifu_sram u_data_w0_b0 (
    .clk   (clk),
    .csb   (data_csb[0]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[31:0]),
    .dout  (data_dout_w0[31:0])
  );

  ifu_sram u_data_w0_b1 (
    .clk   (clk),
    .csb   (data_csb[0]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[63:32]),
    .dout  (data_dout_w0[63:32])
  );

  ifu_sram u_data_w0_b2 (
    .clk   (clk),
    .csb   (data_csb[0]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[95:64]),
    .dout  (data_dout_w0[95:64])
  );

  ifu_sram u_data_w0_b3 (
    .clk   (clk),
    .csb   (data_csb[0]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[127:96]),
    .dout  (data_dout_w0[127:96])
  );

  ifu_sram u_data_w1_b0 (
    .clk   (clk),
    .csb   (data_csb[1]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[31:0]),
    .dout  (data_dout_w1[31:0])
  );

  ifu_sram u_data_w1_b1 (
    .clk   (clk),
    .csb   (data_csb[1]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[63:32]),
    .dout  (data_dout_w1[63:32])
  );

  ifu_sram u_data_w1_b2 (
    .clk   (clk),
    .csb   (data_csb[1]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[95:64]),
    .dout  (data_dout_w1[95:64])
  );

  ifu_sram u_data_w1_b3 (
    .clk   (clk),
    .csb   (data_csb[1]),
    .web   (cache_web),
    .wmask (4'b1111),
    .addr  (cache_addr),
    .din   (data_din[127:96]),
    .dout  (data_dout_w1[127:96])
  );

  ifu_sram u_tag (
    .clk   (clk),
    .csb   (tag_csb),
    .web   (cache_web),
    .wmask (tag_wmask),
    .addr  (cache_addr),
    .din   (tag_din),
    .dout  (tag_dout)
  );

  // TARGET BUFFER AND LOOP TABLE
  logic          btb_csb;
  logic          btb_web;
  logic [7:0]    btb_addr;
  logic [31:0]   btb_din;
  logic [31:0]   btb_dout;

  ifu_btb u_btb_ctrl (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .sweeping      (sweeping),
    .sweep_index   (sweep_index),
    .a_read        (a_read),
    .a_addr        (a_index),
    .m_addr        (m_addr[23:12]),
    .m_pred_valid  (m_pred_valid),
    .m_pred_pos    (m_pred_pos),
    .m_pred_target (m_pred_target),
    .upd_valid     (upd_valid),
    .upd_pc        (upd_pc),
    .upd_target    (upd_target),
    .upd_taken     (upd_taken),
    .upd_loop_end  (upd_loop_end),
    .btb_csb       (btb_csb),
    .btb_web       (btb_web),
    .btb_addr      (btb_addr),
    .btb_din       (btb_din),
    .btb_dout      (btb_dout)
  );

  ifu_sram u_btb (
    .clk   (clk),
    .csb   (btb_csb),
    .web   (btb_web),
    .wmask (4'b1111),
    .addr  (btb_addr),
    .din   (btb_din),
    .dout  (btb_dout)
  );

  ifu_loop_table u_loop_table (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .scan_mode        (scan_mode),
    .sweeping         (sweeping),
    .loop_en          (loop_en),
    .upd_valid        (upd_valid),
    .upd_pc           (upd_pc),
    .upd_target       (upd_target),
    .upd_taken        (upd_taken),
    .upd_loop_end     (upd_loop_end),
    .lt_pc            (lt_pc),
    .issue            (issue),
    .lt_take_by_issue (lt_take_by_issue),
    .lt_hit           (lt_hit),
    .lt_final         (lt_final),
    .lt_target        (lt_target)
  );

  // REGISTER PORT
  ifu_apb u_apb (
    .pclk        (pclk),
    .rst_pclk_n  (rst_pclk_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_clk_n   (rst_clk_n),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .acc_error   (acc_error)
  );

  ifu_csr u_csr (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .acc_error          (acc_error),
    .issue              (issue),
    .ev_packet          (ev_packet),
    .ev_miss_by_issue   (ev_miss_by_issue),
    .ev_prefetch        (ev_prefetch),
    .ev_redirect        (ev_redirect),
    .ev_prediction_by_issue (predict_by_issue),
    .ev_credit_stall    (ev_credit_stall),
    .st_sweeping        (sweeping),
    .st_stopped         (st_stopped),
    .st_idle            (st_idle),
    .st_queued          (st_queued),
    .st_credits_in_hand (st_credits_in_hand),
    .st_credits         (st_credits),
    .prefetch_en        (prefetch_en),
    .btb_en             (btb_en),
    .loop_en            (loop_en)
  );

endmodule
