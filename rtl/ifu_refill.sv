// AXI4 read master for demand refills and next-line prefetch.
module ifu_refill (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          prefetch_en,

  // LOOKUP AND MISS
  input  logic          issue,
  input  logic [23:4]   m_addr,
  input  logic [1:0]    lookup_miss_by_issue,  // the lookup of this cycle missed, late in the cycle
  input  logic          miss_valid,       // miss registered at the end of the previous cycle
  input  logic [23:4]   miss_addr,
  input  logic          wait_valid,       // a block waits, as at the start of the cycle
  input  logic [23:4]   wait_addr,

  // FILL OF THE WAITING BLOCK
  output logic          fill_valid,
  output logic          fill_error,
  output logic [23:4]   fill_addr,
  output logic [127:0]  fill_data,

  // INSTALL
  output logic          install_valid,
  output logic [23:4]   install_addr,
  output logic [127:0]  install_data,

  output logic          ev_prefetch,

  // AXI4 READ
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [23:0]   axi_araddr,
  output logic          axi_arid,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rid
);

  localparam logic [1:0] BUFFER_EMPTY = 2'd0;
  localparam logic [1:0] BUFFER_BUSY = 2'd1;
  localparam logic [1:0] BUFFER_HELD = 2'd2;

  localparam logic [1:0] WAIT_DEMAND = 2'd0;
  localparam logic [1:0] WAIT_PREFETCH = 2'd1;
  localparam logic [1:0] WAIT_BUFFER = 2'd2;

  // STATE
  logic          demand_request;          // requested, AR not yet loaded
  logic [23:4]   demand_request_line;
  logic          demand_busy;             // AR loaded, beat not yet returned
  logic [23:4]   demand_line;
  logic          demand_beat;             // beat registered, used this cycle
  logic          demand_error;
  logic [127:0]  demand_data;

  logic          prefetch_request;
  logic [23:4]   prefetch_request_line;
  logic [1:0]    buffer_state;
  logic          buffer_arrived;          // beat registered, used this cycle
  logic          buffer_waited;           // a block waited for it in the beat cycle
  logic [23:4]   buffer_line;
  logic          buffer_error;
  logic [127:0]  buffer_data;

  logic [1:0]    wait_kind;
  logic          ar_valid;
  logic [23:4]   ar_line;
  logic          ar_id;

  // LOOKUP CASES
  // A miss is classed by the state in its lookup cycle. The comparisons use
  // the registered lookup address, so they are ready early and are simply
  // registered beside the miss.
  logic          lookup_buffer;
  logic          lookup_prefetch;
  logic          lookup_demand;
  logic [23:4]   lookup_next;
  logic          lookup_next_read;        // next line already being read
  logic          case_buffer;
  logic          case_prefetch;
  logic          case_demand;
  logic          case_next_read;
  logic          case_prefetch_en;

  assign lookup_buffer = (buffer_state == BUFFER_HELD) & (buffer_line == m_addr);
  assign lookup_prefetch = (buffer_state == BUFFER_BUSY) & (buffer_line == m_addr);
  assign lookup_demand = (demand_busy & (demand_line == m_addr))
                       | (demand_request & (demand_request_line == m_addr));
  assign lookup_next = m_addr + 20'd1;

  // A demand read or pending request of the next line also stops its
  // prefetch, because both beats would otherwise be installed, one in each way.
  assign lookup_next_read = ((buffer_state != BUFFER_EMPTY) & (buffer_line == lookup_next))
                          | (demand_busy & (demand_line == lookup_next))
                          | (demand_request & (demand_request_line == lookup_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      case_buffer <= 1'b0;
      case_prefetch <= 1'b0;
      case_demand <= 1'b0;
      case_next_read <= 1'b0;
      case_prefetch_en <= 1'b1;
    end else begin
      case_buffer <= lookup_buffer;
      case_prefetch <= lookup_prefetch;
      case_demand <= lookup_demand;
      case_next_read <= lookup_next_read;
      case_prefetch_en <= prefetch_en;
    end
  end

  // MISS REQUESTS
  logic          new_demand;
  logic          new_prefetch;
  logic [23:4]   next_line;
  logic [1:0]    miss_kind;
  logic [1:0]    current_kind;

  assign new_demand = miss_valid & ~case_buffer & ~case_prefetch & ~case_demand;
  assign next_line = miss_addr + 20'd1;
  assign new_prefetch = miss_valid & case_prefetch_en & ~case_next_read;

  always_comb begin
    if (case_buffer) begin
      miss_kind = WAIT_BUFFER;
    end else if (case_prefetch) begin
      miss_kind = WAIT_PREFETCH;
    end else begin
      miss_kind = WAIT_DEMAND;
    end
  end

  assign current_kind = miss_valid ? miss_kind : wait_kind;

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      wait_kind <= miss_kind;
    end
  end

  // FILL AND INSTALL
  // Each read fills the waiting block only if that block waits for this kind
  // of read. A prefetch line is installed when a block waited for it in the
  // beat cycle, even if that block was released then, or when a miss of that
  // cycle waits for it. Only one of the two can hold, because no lookup is made
  // while a block waits, so the take needs no address comparison. A held line
  // taken by a miss fills its block even when a demand beat holds the install
  // port, and is then not installed.
  logic          prefetch_waiting;
  logic          demand_fill;
  logic          prefetch_take;
  logic          prefetch_fill;
  logic          buffer_fill;
  logic          demand_install;

  assign prefetch_waiting = wait_valid & (current_kind == WAIT_PREFETCH) & (wait_addr == buffer_line);
  assign demand_fill = demand_beat & wait_valid & (current_kind == WAIT_DEMAND) & (wait_addr == demand_line);
  assign prefetch_take = buffer_arrived & (buffer_waited | (miss_valid & case_prefetch));
  assign prefetch_fill = prefetch_take & wait_valid;
  assign buffer_fill = miss_valid & case_buffer;
  assign demand_install = demand_beat & ~demand_error;

  assign fill_valid = demand_fill | prefetch_fill | buffer_fill;
  assign fill_error = demand_fill ? demand_error : buffer_error;
  assign fill_addr = wait_addr;
  assign fill_data = fill_error ? 128'd0 : (demand_fill ? demand_data : buffer_data);

  assign install_valid = demand_install | ((prefetch_take | buffer_fill) & ~buffer_error);
  assign install_addr = demand_install ? demand_line : (prefetch_take ? buffer_line : miss_addr);
  assign install_data = demand_install ? demand_data : buffer_data;

  // READ BEATS
  logic          demand_return;
  logic          prefetch_return;
  logic          beat_error;

  assign demand_return = axi_rvalid & ~axi_rid & demand_busy;
  assign prefetch_return = axi_rvalid & axi_rid & (buffer_state == BUFFER_BUSY);
  assign beat_error = axi_rresp[1];

  // AR REGISTER
  // A miss that will read its line on the demand ID keeps any prefetch out of
  // the AR register at the end of its lookup cycle, and drops a waiting
  // prefetch of that line, so that no line is read on both IDs. That miss is
  // known only late in the cycle, so it reaches the valid flag, the request
  // and the buffer state and line alone. The address and ID may load without
  // it, because they are not looked at while the valid flag is low.
  logic          ar_free;
  logic          demand_want;
  logic [23:4]   demand_want_line;
  logic          prefetch_drop;
  logic          prefetch_want;
  logic [23:4]   prefetch_want_line;
  logic          demand_load;
  logic          prefetch_ready;

  assign ar_free = ~ar_valid | axi_arready;

  assign demand_want = new_demand | demand_request;
  assign demand_want_line = new_demand ? miss_addr : demand_request_line;
  assign prefetch_drop = new_demand & (prefetch_request_line == miss_addr);
  assign prefetch_want = new_prefetch | (prefetch_request & ~prefetch_drop);
  assign prefetch_want_line = new_prefetch ? next_line : prefetch_request_line;

  assign demand_load = ar_free & demand_want & ~demand_busy;
  assign prefetch_ready = ar_free & prefetch_want & ~demand_want & (buffer_state != BUFFER_BUSY);

  // ISSUE CASES
  // The lookup's miss comes late behind the aligner's issue, so every flop
  // behind it has its next value formed for both values of the issue, and the
  // issue selects at the flop.
  logic [1:0]    buffer_state_no_load;

  always_comb begin
    if (prefetch_return) begin
      buffer_state_no_load = BUFFER_HELD;
    end else if (prefetch_take || (buffer_fill && buffer_state == BUFFER_HELD)) begin
      buffer_state_no_load = BUFFER_EMPTY;
    end else begin
      buffer_state_no_load = buffer_state;
    end
  end

  // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
  // into a register's enable logic.
  for (genvar v = 0; v < 2; v++) begin : g_issue
    logic          lookup_new_demand;
    logic          prefetch_load;
    (* keep *) logic          ar_valid_d;
    (* keep *) logic          prefetch_request_d;
    (* keep *) logic [1:0]    buffer_state_d;
    (* keep *) logic [23:4]   buffer_line_d;

    assign lookup_new_demand = lookup_miss_by_issue[v] & ~lookup_buffer & ~lookup_prefetch & ~lookup_demand;
    assign prefetch_load = prefetch_ready & ~lookup_new_demand;

    assign ar_valid_d = ar_free ? (demand_load | prefetch_load) : ar_valid;
    assign prefetch_request_d = prefetch_want & ~prefetch_load;
    assign buffer_state_d = prefetch_load ? BUFFER_BUSY : buffer_state_no_load;
    assign buffer_line_d = prefetch_load ? prefetch_want_line : buffer_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_line <= 20'd0;
      ar_id <= 1'b0;
    end else begin
      ar_valid <= issue ? g_issue[1].ar_valid_d : g_issue[0].ar_valid_d;
      if (demand_load | prefetch_ready) begin
        ar_line <= demand_load ? demand_want_line : prefetch_want_line;
        ar_id <= ~demand_load;
      end
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_araddr = {ar_line, 4'd0};
  assign axi_arid = ar_id;
  assign ev_prefetch = ar_valid & axi_arready & ar_id;

  // The port leaves reset with the clk domain, so the synchronized reset
  // itself is the ready flag.
  assign axi_rready = rst_n;

  // DEMAND READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demand_request <= 1'b0;
      demand_busy <= 1'b0;
      demand_beat <= 1'b0;
    end else begin
      demand_request <= demand_want & ~demand_load;
      demand_busy <= demand_load | (demand_busy & ~demand_return);
      demand_beat <= demand_return;
    end
  end

  always_ff @(posedge clk) begin
    if (new_demand) begin
      demand_request_line <= miss_addr;
    end
    if (demand_load) begin
      demand_line <= demand_want_line;
    end
    if (demand_return) begin
      demand_error <= beat_error;
      demand_data <= axi_rdata;
    end
  end

  // PREFETCH BUFFER
  // A held line taken by a miss is emptied a cycle after the lookup. The data
  // stays valid for that cycle because only a beat overwrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_request <= 1'b0;
      buffer_state <= BUFFER_EMPTY;
      buffer_arrived <= 1'b0;
      buffer_waited <= 1'b0;
    end else begin
      prefetch_request <= issue ? g_issue[1].prefetch_request_d : g_issue[0].prefetch_request_d;
      buffer_arrived <= prefetch_return;
      buffer_waited <= prefetch_return & prefetch_waiting;
      buffer_state <= issue ? g_issue[1].buffer_state_d : g_issue[0].buffer_state_d;
    end
  end

  always_ff @(posedge clk) begin
    if (new_prefetch) begin
      prefetch_request_line <= next_line;
    end
    buffer_line <= issue ? g_issue[1].buffer_line_d : g_issue[0].buffer_line_d;
    if (prefetch_return) begin
      buffer_error <= beat_error;
      buffer_data <= axi_rdata;
    end
  end

endmodule
