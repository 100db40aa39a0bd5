// APB slave and the request and acknowledge crossing to the register file.
module ifu_apb (
  // PCLK DOMAIN
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLK DOMAIN
  input  logic        clk,
  input  logic        rst_clk_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  // pclk
  logic        request;
  logic        ready_seen;
  logic        ack_seen;
  logic [7:0]  hold_addr;       // no reset
  logic [31:0] hold_wdata;      // no reset
  logic        hold_write;      // no reset
  logic        access;
  logic        refuse;
  logic        launch;
  logic        complete;
  logic        abort;
  logic        finish;

  // clk
  logic        request_seen;
  logic        ready;
  logic        ack;
  logic [31:0] hold_rdata;      // no reset
  logic        hold_error;      // no reset

  // PCLK SIDE

  ifu_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (ack),
    .q     (ack_seen)
  );

  ifu_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (ready),
    .q     (ready_seen)
  );

  // The cycle with apb_pready high still shows an access phase, and it
  // belongs to the access that ends there.
  assign access   = apb_psel & apb_penable & ~request & ~apb_pready;
  assign refuse   = access & ~ready_seen;
  assign launch   = access & ready_seen & ~ack_seen;
  assign complete = request & ack_seen;
  assign abort    = request & ~ack_seen & ~ready_seen;
  assign finish   = refuse | complete | abort;

  always_ff @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      request     <= launch | (request & ~complete & ~abort);
      apb_pready  <= finish;
      apb_pslverr <= refuse | abort | (complete & hold_error);
      if (finish) begin
        apb_prdata <= complete ? hold_rdata : '0;
      end
    end
  end

  // Held while the request is high
  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // CLK SIDE

  ifu_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (request),
    .q     (request_seen)
  );

  assign acc_valid = ready & request_seen & ~ack;
  assign acc_write = hold_write;
  assign acc_addr  = hold_addr;
  assign acc_wdata = hold_wdata;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ready <= 1'b0;
      ack   <= 1'b0;
    end else begin
      ready <= ready | ~request_seen;
      ack   <= acc_valid | (ack & request_seen);
    end
  end

  // Held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      hold_rdata <= acc_rdata;
      hold_error <= acc_error;
    end
  end

endmodule
