module powerup_proof (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_clk_n,
  input  logic        rst_pclk_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;

  // Every register of the port starts in any state. The clocks, the
  // synchronized resets and the APB master are free, except that the clk
  // side is held in reset over the first three rising edges of pclk, which
  // the minimum length of rst_n gives.
  ifu_apb dut (.*);

  // FIRST EDGES OF PCLK
  logic [1:0] edges = 2'd0;
  logic       launched = 1'b0;   // an access launched once the clk side's first reset has been seen

  always_ff @(posedge pclk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
    if (edges == 2'd3 && dut.launch) launched <= 1'b1;
  end

  // PROPERTIES
  // The request the pclk side powered up with is gone by the third edge, and
  // the clk side makes no access before the pclk side has launched one.
  always_comb begin
    if (edges != 2'd3) assume (!rst_clk_n);
    if (edges == 2'd3 && !launched) assert (!dut.request);
    assert (launched || !acc_valid);
  end

  // INVARIANTS FOR THE INDUCTION
  always_comb begin
    if (edges == 2'd1 || edges == 2'd2) assert (!dut.u_ack_sync.stage1 && !dut.u_ready_sync.stage1);
    if (edges == 2'd2) assert (!dut.ack_seen && !dut.ready_seen);
    if (edges == 2'd3 && !launched) assert (!dut.u_request_sync.stage1 && !dut.request_seen && !dut.ack);
  end

endmodule
