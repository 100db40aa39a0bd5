// Tag lookup, way select, LRU state and line install of the two-way instruction cache.
module ifu_cache_ctrl (
  input  logic          clk,
  input  logic          rst_n,

  // STAGE A
  input  logic          a_read,
  input  logic [11:4]   a_addr,
  output logic          port_busy,
  output logic          sweeping,
  output logic [7:0]    sweep_index,

  // STAGE M
  input  logic          issue,
  input  logic [1:0]    m_valid_by_issue,
  input  logic [23:4]   m_addr,
  output logic          m_hit,
  output logic          m_miss,
  output logic [127:0]  m_data,

  // MISS AND INSTALL
  output logic          miss_valid,       // miss registered at the end of the previous cycle
  output logic [23:4]   miss_addr,
  output logic [1:0]    lookup_miss_by_issue,
  output logic [1:0]    ev_miss_by_issue,
  input  logic          install_valid,
  input  logic [23:4]   install_addr,
  input  logic [127:0]  install_data,

  // CACHE MACROS
  output logic [7:0]    cache_addr,       // all nine cache macros
  output logic          cache_web,
  output logic [1:0]    data_csb,         // one per way
  output logic [127:0]  data_din,         // word k to bank k of both ways
  input  logic [127:0]  data_dout_w0,
  input  logic [127:0]  data_dout_w1,
  output logic          tag_csb,
  output logic [3:0]    tag_wmask,
  output logic [31:0]   tag_din,
  input  logic [31:0]   tag_dout
);

  // SWEEP
  logic       sweep_active;
  logic [7:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_count <= 8'd0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweeping = sweep_active;
  assign sweep_index = sweep_count;

  // INSTALL
  logic [255:0] lru;                      // way to replace next, per set
  logic [7:0]   install_set;
  logic         install_way;

  logic         lru_pending;              // lookup result not yet written to lru
  logic         lru_pending_value;

  // The install reads the set's bit as the lookup of the previous cycle left it.
  assign install_set = install_addr[11:4];
  assign install_way = (lru_pending && miss_addr[11:4] == install_set) ? lru_pending_value : lru[install_set];
  assign port_busy = sweep_active | install_valid;

  // MACRO PORTS
  assign cache_web = ~(sweep_active | install_valid);

  always_comb begin
    if (sweep_active) begin
      cache_addr = sweep_count;
    end else if (install_valid) begin
      cache_addr = install_set;
    end else begin
      cache_addr = a_addr;
    end
  end

  assign data_csb[0] = sweep_active | (install_valid ? install_way : ~a_read);
  assign data_csb[1] = sweep_active | (install_valid ? ~install_way : ~a_read);
  assign data_din = install_data;

  // Each way owns two bytes of the tag word, so an install writes its half alone.
  assign tag_csb = ~(sweep_active | install_valid | a_read);
  assign tag_din = sweep_active ? 32'd0 : {3'd0, 1'b1, install_addr[23:12], 3'd0, 1'b1, install_addr[23:12]};

  always_comb begin
    if (sweep_active) begin
      tag_wmask = 4'b1111;
    end else if (install_way) begin
      tag_wmask = 4'b1100;
    end else begin
      tag_wmask = 4'b0011;
    end
  end

  // LOOKUP
  // The tag and data words arrive after the falling edge. Everything from here to
  // the fetch buffer, the miss register and the LRU result has half a cycle, so
  // the way select stays a plain AND-OR and the forward term is settled early
  // from registers.
  logic hit_way0;
  logic hit_way1;
  logic forward;
  logic install_same_set;
  logic miss_registered;

  assign hit_way0 = tag_dout[12] & (tag_dout[11:0] == m_addr[23:12]);
  assign hit_way1 = tag_dout[28] & (tag_dout[27:16] == m_addr[23:12]);
  assign forward = install_valid & (install_addr == m_addr);

  assign m_hit = hit_way0 | hit_way1 | forward;
  assign m_miss = ~m_hit;
  assign m_data = ({128{hit_way0}} & data_dout_w0)
                | ({128{hit_way1}} & data_dout_w1)
                | ({128{forward}} & install_data);

  // An install of the same set in the lookup cycle wins and drops the hit's LRU result.
  assign install_same_set = install_valid & (install_set == m_addr[11:4]);

  // ISSUE CASES
  // The stage M valid comes late behind the aligner's issue, so the lookup is
  // formed for both values of the issue and the issue selects at the flops.
  // The block looked up in the cycle after a miss is cancelled.
  // The next values of both cases are kept as nets, so that synthesis cannot fold the issue back
  // into a register's enable logic.
  for (genvar v = 0; v < 2; v++) begin : g_issue
    logic lookup;
    (* keep *) logic lookup_miss;
    (* keep *) logic lookup_hit;

    assign lookup = m_valid_by_issue[v] & ~miss_registered;
    assign lookup_miss = lookup & ~m_hit;
    assign lookup_hit = lookup & (hit_way0 | hit_way1) & ~install_same_set;
  end

  assign lookup_miss_by_issue = {g_issue[1].lookup_miss, g_issue[0].lookup_miss};
  assign ev_miss_by_issue = lookup_miss_by_issue;

  // MISS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_registered <= 1'b0;
    end else begin
      miss_registered <= issue ? g_issue[1].lookup_miss : g_issue[0].lookup_miss;
    end
  end

  always_ff @(posedge clk) begin
    miss_addr <= m_addr;
  end

  assign miss_valid = miss_registered;

  // LRU UPDATE
  // A hit's new LRU bit is registered with the lookup and written in the next
  // cycle, so that the late hit signals reach two flops rather than every set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru_pending <= 1'b0;
      lru_pending_value <= 1'b0;
    end else begin
      lru_pending <= issue ? g_issue[1].lookup_hit : g_issue[0].lookup_hit;
      lru_pending_value <= hit_way0;
    end
  end

  // An install wins over the pending lookup result of the same set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      for (int set = 0; set < 256; set++) begin
        if (install_valid && install_set == 8'(set)) begin
          lru[set] <= ~install_way;
        end else if (lru_pending && miss_addr[11:4] == 8'(set)) begin
          lru[set] <= lru_pending_value;
        end
      end
    end
  end

endmodule
