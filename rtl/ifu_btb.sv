// Branch target buffer of 256 entries held in one SRAM macro.
module ifu_btb (
  input  logic          clk,
  input  logic          rst_n,

  // SWEEP
  input  logic          sweeping,
  input  logic [7:0]    sweep_index,

  // LOOKUP
  input  logic          a_read,
  input  logic [11:4]   a_addr,
  input  logic [23:12]  m_addr,
  output logic          m_pred_valid,
  output logic [2:0]    m_pred_pos,
  output logic [23:1]   m_pred_target,

  // UPDATE
  input  logic          upd_valid,
  input  logic [23:1]   upd_pc,
  input  logic [23:1]   upd_target,
  input  logic          upd_taken,
  input  logic          upd_loop_end,

  // MACRO
  output logic          btb_csb,
  output logic          btb_web,
  output logic [7:0]    btb_addr,
  output logic [31:0]   btb_din,
  input  logic [31:0]   btb_dout
);

  // UPDATE REGISTER
  logic        update_write;
  logic [7:0]  update_index;
  logic [31:0] update_word;
  logic        same_region;

  assign same_region = upd_target[23:17] == upd_pc[23:17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_write <= 1'b0;
    end else begin
      update_write <= upd_valid & ~upd_loop_end & ~sweeping;
    end
  end

  // Any update that is not a taken branch within the region clears the entry.
  always_ff @(posedge clk) begin
    update_index <= upd_pc[11:4];
    if (upd_taken && same_region) begin
      update_word <= {1'b1, upd_pc[23:12], upd_pc[3:1], upd_target[16:1]};
    end else begin
      update_word <= 32'd0;
    end
  end

  // MACRO PORT
  always_comb begin
    if (sweeping) begin
      btb_addr = sweep_index;
    end else if (update_write) begin
      btb_addr = update_index;
    end else begin
      btb_addr = a_addr;
    end
  end

  assign btb_csb = ~(sweeping | update_write | a_read);
  assign btb_web = ~(sweeping | update_write);
  assign btb_din = sweeping ? 32'd0 : update_word;

  // PREDICTION
  logic port_written;                     // stage A lost the port to a write

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_written <= 1'b0;
    end else begin
      port_written <= sweeping | update_write;
    end
  end

  assign m_pred_valid = ~port_written & btb_dout[31] & (btb_dout[30:19] == m_addr[23:12]);
  assign m_pred_pos = btb_dout[18:16];
  assign m_pred_target = {m_addr[23:17], btb_dout[15:0]};

endmodule
