// Fetch buffer: block storage and the aligner's three-block window.
module ifu_fetch_buffer #(
  parameter int FETCH_BLOCKS = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,

  // WRITE
  input  logic                                issue,
  input  logic [1:0][FETCH_BLOCKS-1:0]        alloc_by_issue,   // allocated in stage A
  input  logic [FETCH_BLOCKS-1:0]             lookup,           // in its lookup cycle
  input  logic                                lookup_hit,       // that lookup hit
  input  logic [127:0]                        m_data,
  input  logic                                m_pred_valid,
  input  logic [2:0]                          m_pred_pos,
  input  logic [23:1]                         m_pred_target,
  input  logic [FETCH_BLOCKS-1:0]             refill,           // waiting block takes the refill line
  input  logic [127:0]                        fill_data,
  input  logic                                fill_error,

  // WINDOW
  input  logic [2:0][FETCH_BLOCKS-1:0]        window_select,
  output logic [2:0][127:0]                   window_data,
  output logic [2:0]                          window_filled,
  output logic [2:0]                          window_error,
  output logic                                head_pred_valid,
  output logic [2:0]                          head_pred_pos,
  output logic [23:1]                         head_pred_target
);

  // BLOCK STORAGE
  logic [FETCH_BLOCKS-1:0][127:0] data_q;
  logic [FETCH_BLOCKS-1:0]        error_q;
  logic [FETCH_BLOCKS-1:0]        pred_valid_q;
  logic [FETCH_BLOCKS-1:0][2:0]   pred_pos_q;
  logic [FETCH_BLOCKS-1:0][23:1]  pred_target_q;
  logic [FETCH_BLOCKS-1:0]        filled_q;
  logic [FETCH_BLOCKS-1:0]        block_clk;

  logic         refill_any;
  logic [127:0] write_data;

  // Only one of the two sources writes in a cycle. A lookup is captured
  // whether or not it hits, because filled_q alone decides whether the data
  // is used, and this keeps the late hit signal off the clock-gate enables.
  // A block filled by a refill carries no prediction.
  assign refill_any = |refill;
  assign write_data = refill_any ? (fill_error ? 128'b0 : fill_data) : m_data;

  for (genvar b = 0; b < FETCH_BLOCKS; b++) begin : g_block
    ifu_clock_gate u_gate (
      .clk       (clk),
      .enable    (lookup[b] | refill[b]),
      .scan_mode (scan_mode),
      .gclk      (block_clk[b])
    );

    logic [127:0] data;
    logic         error;
    logic         pred_valid;
    logic [2:0]   pred_pos;
    logic [23:1]  pred_target;

    always_ff @(posedge block_clk[b]) begin
      data <= write_data;
      error <= refill[b] & fill_error;
      pred_valid <= m_pred_valid & ~refill[b];
      pred_pos <= m_pred_pos;
      pred_target <= m_pred_target;
    end

    assign data_q[b] = data;
    assign error_q[b] = error;
    assign pred_valid_q[b] = pred_valid;
    assign pred_pos_q[b] = pred_pos;
    assign pred_target_q[b] = pred_target;

    // An allocation clears the flag ahead of a fill in the same cycle.
    logic filled_kept;

    assign filled_kept = filled_q[b] | (lookup[b] & lookup_hit) | refill[b];

    // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
    // into a register's enable logic.
    for (genvar v = 0; v < 2; v++) begin : g_issue
      (* keep *) logic filled_d;

      assign filled_d = filled_kept & ~alloc_by_issue[v][b];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled_q[b] <= 1'b0;
      end else begin
        filled_q[b] <= issue ? g_issue[1].filled_d : g_issue[0].filled_d;
      end
    end
  end

  // WINDOW
  // In a block that is missing or not yet filled, the size and parallel bits
  // of every halfword read as zero, so the walk ends there on defined values.
  // The other bits are selected without the fill flags to keep the wide mux
  // off the fill path.
  localparam logic [127:0] PREDECODE_BITS = {8{16'h0003}};

  logic [2:0][FETCH_BLOCKS-1:0] ready;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      ready[w] = window_select[w] & filled_q;
      window_data[w] = '0;
      window_error[w] = 1'b0;
      for (int b = 0; b < FETCH_BLOCKS; b++) begin
        window_data[w] = window_data[w] | ({128{window_select[w][b]}} & ~PREDECODE_BITS & data_q[b])
                                        | ({128{ready[w][b]}} & PREDECODE_BITS & data_q[b]);
        window_error[w] = window_error[w] | (ready[w][b] & error_q[b]);
      end
      window_filled[w] = |ready[w];
    end
  end

  always_comb begin
    head_pred_valid = 1'b0;
    head_pred_pos = '0;
    head_pred_target = '0;
    for (int b = 0; b < FETCH_BLOCKS; b++) begin
      head_pred_valid = head_pred_valid | (ready[0][b] & pred_valid_q[b]);
      head_pred_pos = head_pred_pos | ({3{ready[0][b]}} & pred_pos_q[b]);
      head_pred_target = head_pred_target | ({23{ready[0][b]}} & pred_target_q[b]);
    end
  end

endmodule
