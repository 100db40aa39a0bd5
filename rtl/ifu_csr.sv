// Control, status and event-counter registers of the register port.
module ifu_csr (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE APB CROSSING
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  // EVENTS
  input  logic        issue,
  input  logic        ev_packet,
  input  logic [1:0]  ev_miss_by_issue,
  input  logic        ev_prefetch,
  input  logic        ev_redirect,
  input  logic [1:0]  ev_prediction_by_issue,
  input  logic        ev_credit_stall,

  // STATUS
  input  logic        st_sweeping,
  input  logic        st_stopped,
  input  logic        st_idle,
  input  logic [2:0]  st_queued,
  input  logic [3:0]  st_credits_in_hand,
  input  logic [2:0]  st_credits,

  // CONTROL
  output logic        prefetch_en,
  output logic        btb_en,
  output logic        loop_en
);

  localparam int COUNTERS = 6;
  localparam logic [5:0] WORD_CTRL   = 6'd0;
  localparam logic [5:0] WORD_STATUS = 6'd1;
  localparam logic [5:0] WORD_COUNT  = 6'd2;
  localparam logic [5:0] WORD_ID     = 6'd8;
  localparam logic [31:0] ID_VALUE   = 32'h4946_5501;

  logic [5:0]                word;
  logic                      mapped;
  logic [2:0]                ctrl;
  logic [31:0]               status;
  logic [COUNTERS-1:0]       count_write;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] count_base;
  logic [COUNTERS-1:0]       count_pending;   // event of the last cycle, not yet in the base
  logic [31:0]               read_value;

  // DECODE
  assign word      = acc_addr[7:2];
  assign mapped    = (acc_addr[1:0] == 2'b00) & (word <= WORD_ID);
  assign acc_error = ~mapped;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_write[i] = acc_valid & acc_write & mapped & (word == WORD_COUNT + 6'(i));
    end
  end

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 3'b111;
    end else if (acc_valid & acc_write & mapped & (word == WORD_CTRL)) begin
      ctrl <= acc_wdata[2:0];
    end
  end

  assign prefetch_en = ctrl[0];
  assign btb_en      = ctrl[1];
  assign loop_en     = ctrl[2];

  // STATUS
  assign status = {17'b0, st_credits, st_credits_in_hand, 1'b0, st_queued, 1'b0, st_idle, st_stopped, st_sweeping};

  // EVENT COUNTERS
  // Several events come late in the cycle, so each is registered first and
  // added one cycle later. A counter reads as its base plus the pending event,
  // which gives the same value in every cycle as an immediate count. The miss
  // and prediction events follow the aligner's issue, so the pending events
  // are formed for both values of the issue and the issue selects at the flops.
  // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
  // into a register's enable logic.
  for (genvar v = 0; v < 2; v++) begin : g_issue
    logic [COUNTERS-1:0] events;
    (* keep *) logic [COUNTERS-1:0] count_pending_d;

    assign events = {ev_credit_stall, ev_prediction_by_issue[v], ev_redirect, ev_prefetch, ev_miss_by_issue[v], ev_packet};
    assign count_pending_d = events & ~count_write;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_base <= '0;
      count_pending <= '0;
    end else begin
      count_pending <= issue ? g_issue[1].count_pending_d : g_issue[0].count_pending_d;
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_write[i]) begin
          count_base[i] <= acc_wdata;
        end else begin
          count_base[i] <= count[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count[i] = count_base[i] + 32'(count_pending[i]);
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (word)
      WORD_CTRL:   read_value = {29'b0, ctrl};
      WORD_STATUS: read_value = status;
      WORD_ID:     read_value = ID_VALUE;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == WORD_COUNT + 6'(i)) begin
            read_value = count[i];
          end
        end
      end
    endcase
  end

  // A write or an error returns zero.
  assign acc_rdata = (mapped & ~acc_write) ? read_value : '0;

endmodule
