// Buea-PFE testbench

module buea_pfe_tb;

  import pfe_tb_pkg::*;

  // clock, and a probe edge a quarter period before each rising edge
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic probe = 1'b0;

  // ports
  logic        rst_n = 1'b1;
  logic        axi_clk_phase;
  logic        host_rd_valid = 1'b0;
  logic        host_rd_ready;
  logic [45:0] host_rd_addr = '0;
  logic [16:0] host_rd_tag = '0;
  logic        host_rd_hit = 1'b0;
  logic        fb_valid = 1'b0;
  logic [39:0] fb_page = '0;
  logic [1:0]  fb_status = '0;
  logic        pf_valid;
  logic        pf_ready;
  logic [39:0] pf_page;
  logic [3:0]  pf_channel;
  logic [3:0]  pf_priority;
  logic        cpl_valid;
  logic [39:0] cpl_page;
  logic [3:0]  cpl_channel;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  buea_pfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk_phase(axi_clk_phase),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr(host_rd_addr),
    .host_rd_tag(host_rd_tag),
    .host_rd_hit(host_rd_hit),
    .fb_valid(fb_valid),
    .fb_page(fb_page),
    .fb_status(fb_status),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_page(pf_page),
    .pf_channel(pf_channel),
    .pf_priority(pf_priority),
    .cpl_valid(cpl_valid),
    .cpl_page(cpl_page),
    .cpl_channel(cpl_channel),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  pfe_tb_backend backend (
    .clk(clk),
    .probe(probe),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_page(pf_page),
    .pf_channel(pf_channel),
    .pf_priority(pf_priority),
    .cpl_valid(cpl_valid),
    .cpl_page(cpl_page),
    .cpl_channel(cpl_channel),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr(host_rd_addr),
    .host_rd_hit(host_rd_hit)
  );

  pfe_tb_axi_master axi (
    .clk(clk),
    .probe(probe),
    .rst_n(rst_n),
    .axi_clk_phase(axi_clk_phase),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  pfe_tb_rules rules (
    .clk(clk),
    .probe(probe),
    .rst_n(rst_n),
    .axi_clk_phase(axi_clk_phase),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr(host_rd_addr),
    .host_rd_tag(host_rd_tag),
    .host_rd_hit(host_rd_hit),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_page(pf_page),
    .pf_channel(pf_channel),
    .pf_priority(pf_priority),
    .cpl_valid(cpl_valid),
    .cpl_page(cpl_page),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // request order on pf_*, from the port nets only
  pfe_tb_issue_checks issue_checks (
    .probe(probe),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_page(pf_page)
  );

  // first axi_clk edge after rst_n rises that takes an AXI transfer
  localparam longint FIRST_AXI_EDGE = 9;

  // run settings
  string test = "workload";
  int    seed = 1;
  int    fill_timeout = 640;
  int    errors = 0;
  longint watchdog_edges = 200000;

  // bench view of each edge, taken at the probe before it
  longint edge_index = 0;
  bit     host_fired = 1'b0;

  // Own copies of the rules' edge age and open flag, updated first in this block, so the
  // counts below never depend on which probe process runs first.
  longint rise_now = 0;
  bit     low_seen = 1'b0;
  bit     open_now = 1'b0;
  longint host_fire_edge = 0;
  longint host_fires_since_reset = 0;
  longint host_offered_open = 0;
  longint host_fired_open = 0;
  bit     measuring = 1'b0;
  longint pf_fires_since_reset = 0;
  longint cpl_fires_open = 0;
  longint window_pf = 0;
  longint window_cpl = 0;
  bit     window_open = 1'b0;
  longint pf_valid_rise_edge = 0;
  bit     pf_valid_last = 1'b0;
  longint fb_counted[4];
  longint drops_expected = 0;
  longint edge7_events = 0;
  longint late_events = 0;
  int     drop_window_low = 0;
  int     drop_window_high = 0;

  bit          show_prefetches = 1'b0;
  bit          show_axi = 1'b0;

  // priority against the pages between the latest read and the candidate
  bit          priority_check = 1'b0;
  logic [39:0] last_read_page = '0;
  longint      priority_checked = 0;

  // every page sent on pf_*, with its first priority and edge
  int          sent_count[bit [39:0]];
  logic [3:0]  sent_priority[bit [39:0]];
  longint      sent_edge[bit [39:0]];
  bit   [39:0] sent_order[$];

  always @(posedge probe) begin
    edge_index++;
    host_fired = host_rd_valid && host_rd_ready;
    if (!rst_n) begin
      rise_now = 0;
      low_seen = 1'b1;
    end else if (low_seen) begin
      rise_now++;
    end
    if (!rst_n || bist_mode)
      open_now = 1'b0;
    else if (host_rd_ready)
      open_now = 1'b1;
    if (!rst_n) begin
      host_fires_since_reset = 0;
      pf_fires_since_reset = 0;
      cpl_fires_open = 0;
      foreach (fb_counted[i])
        fb_counted[i] = 0;
      drops_expected = 0;
      edge7_events = 0;
      late_events = 0;
    end
    if (pf_valid && pf_ready && priority_check) begin
      longint ahead;
      ahead = pf_page > last_read_page ? longint'(pf_page - last_read_page) : longint'(last_read_page - pf_page);
      priority_checked++;
      if (ahead == 0 || pf_priority != 4'(15 - (ahead - 1 > 15 ? 15 : ahead - 1)))
        fail($sformatf("page %h left with priority %0d, %0d pages ahead of the read of %h", pf_page, pf_priority,
                       ahead, last_read_page));
    end
    if (host_fired && rst_n) begin
      last_read_page = host_rd_addr[45:6];
      host_fire_edge = edge_index;
      host_fires_since_reset++;
    end
    if (measuring && open_now) begin
      if (host_rd_valid)
        host_offered_open++;
      if (host_fired)
        host_fired_open++;
    end
    if (pf_valid && !pf_valid_last)
      pf_valid_rise_edge = edge_index;
    pf_valid_last = pf_valid;
    if (pf_valid && pf_ready) begin
      if (rst_n)
        pf_fires_since_reset++;
      if (!sent_count.exists(pf_page)) begin
        sent_count[pf_page] = 0;
        sent_priority[pf_page] = pf_priority;
        sent_edge[pf_page] = edge_index;
      end
      sent_count[pf_page]++;
      sent_order.push_back(pf_page);
      if (show_prefetches)
        $display("[%0d] pf %h priority %0d, last read %h", edge_index, pf_page, pf_priority, last_read_page);
      if (window_open)
        window_pf++;
    end
    if (cpl_valid && window_open)
      window_cpl++;
    if (cpl_valid && open_now)
      cpl_fires_open++;
    if (fb_valid && open_now)
      fb_counted[fb_status]++;
    if (rst_n && rise_now >= drop_window_low && rise_now <= drop_window_high)
      drops_expected += 32'(cpl_valid) + 32'(fb_valid);
    if (rst_n && rise_now == 7)
      edge7_events += 32'(cpl_valid) + 32'(fb_valid);
    if (rst_n && rise_now > drop_window_high && rise_now < 137)
      late_events += 32'(cpl_valid) + 32'(fb_valid);
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      #(period_ns / 4.0) probe = 1'b1;
      #(period_ns / 4.0);
      clk = 1'b1;
      probe = 1'b0;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    wait (edge_index >= watchdog_edges);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", edge_index, test);
    $error("watchdog");
    $finish;
  end

  // feedback driver, one report a cycle
  typedef struct {
    logic [39:0] page;
    logic [1:0]  status;
  } feedback_t;
  feedback_t fb_queue[$];

  always @(negedge clk) begin
    if (fb_queue.size() > 0) begin
      feedback_t f;
      f = fb_queue.pop_front();
      fb_valid <= 1'b1;
      fb_page <= f.page;
      fb_status <= f.status;
    end else begin
      fb_valid <= 1'b0;
    end
  end

  function automatic void send_feedback(logic [39:0] page, logic [1:0] status);
    feedback_t f;
    f.page = page;
    f.status = status;
    fb_queue.push_back(f);
  endfunction

  // common steps

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic note(string message);
    $display("[%0d] %s", edge_index, message);
  endtask

  // Offer one host read and return at the negedge after the edge that took it.
  task automatic host_read(logic [45:0] addr, bit hit);
    int waited = 0;
    host_rd_valid = 1'b1;
    host_rd_addr = addr;
    host_rd_hit = hit;
    host_rd_tag = host_rd_tag + 17'd1;
    do begin
      @(negedge clk);
      waited++;
    end while (!host_fired && waited < 100000);
    host_rd_valid = 1'b0;
    if (!host_fired)
      fail($sformatf("host read of %h never accepted", addr));
  endtask

  function automatic logic [45:0] line_of(logic [39:0] page, int line);
    return {page, 6'(line)};
  endfunction

  // Drop rst_n at a random point between an edge and its probe, for the given number of edges.
  task automatic pulse_reset(int edges);
    real offset;
    @(posedge clk);
    offset = period_ns * (0.05 + 0.6 * real'(rng_below(1000)) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    #(period_ns * edges);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic axi_write_check(logic [11:0] addr, logic [31:0] data, logic [1:0] want_resp = RESP_OKAY,
                                 int order = 0, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit ok;
    axi.write(addr, data, strb, order, resp, ok);
    if (!ok)
      fail($sformatf("write of %s lost", reg_name(addr)));
    else if (resp !== want_resp)
      fail($sformatf("write of %s answered %b, expected %b", reg_name(addr), resp, want_resp));
  endtask

  task automatic axi_read_value(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    axi.read(addr, data, resp, ok);
    if (!ok)
      fail($sformatf("read of %s lost", reg_name(addr)));
    else if (resp !== RESP_OKAY)
      fail($sformatf("read of %s answered %b", reg_name(addr), resp));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read_value(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", reg_name(addr), data, want, mask));
  endtask

  // Wait for the AXI slave after reset, set the fill timeout and wait for the init walk.
  task automatic after_reset(bit wait_holdoff = 1'b1);
    rules.holdoff = 0;
    wait (rules.axi_live);
    @(negedge clk);
    axi_write_check(REG_FILL_TIMEOUT, fill_timeout);
    rules.holdoff = fill_timeout;
    backend.latency_bound = fill_timeout - 64;
    if (!bist_mode) begin
      wait (rules.host_open);
      @(negedge clk);
    end
    if (wait_holdoff) begin
      wait (rules.rise_age > 8 + fill_timeout);
      @(negedge clk);
    end
  endtask

  // Power-on reset at its minimum length. rst_n falls just after time 0, so the synchronizer
  // sees an asserting edge as it would at power-up.
  task automatic power_on_reset();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * (0.05 + 0.6 * real'(rng_below(1000)) / 1000.0));
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic start_run();
    power_on_reset();
    after_reset();
  endtask

  // wait until no fill is out and pf_* is empty
  task automatic settle(int limit);
    int waited = 0;
    while ((backend.fills.size() > 0 || pf_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (backend.fills.size() > 0 || pf_valid)
      fail($sformatf("not settled after %0d cycles: %0d fills out, pf_valid %b", limit,
                     backend.fills.size(), pf_valid));
    idle(16);
  endtask

  // compare the counters with the bench's count since reset; call when settled
  task automatic check_counters(bit with_prefetches = 1'b1);
    expect_register(REG_HOST_READS, 32'(host_fires_since_reset));
    if (with_prefetches)
      expect_register(REG_PREFETCHES, 32'(pf_fires_since_reset));
    expect_register(REG_COMPLETIONS, 32'(cpl_fires_open));
    expect_register(REG_FB_RECEIVED, 32'(fb_counted[1] + fb_counted[2]));
    expect_register(REG_FB_IGNORED, 32'(fb_counted[0] + fb_counted[3]));
  endtask

  task automatic print_counters();
    logic [31:0] value;
    for (int a = 'h20; a <= 'h58; a += 4) begin
      axi_read_value(12'(a), value);
      $display("  %-16s %0d", reg_name(12'(a)), value);
    end
  endtask

  // Replay a trace from tests/cases and check its expectations.
  localparam int TRACE_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  logic [95:0] trace_mem[TRACE_DEPTH];
  logic [63:0] expect_mem[EXPECT_DEPTH];

  task automatic play_case(string name);
    int op;
    int arg;
    int flags;
    logic [55:0] value;
    foreach (trace_mem[i])
      trace_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    $readmemh({"tests/cases/", name, ".trace"}, trace_mem);
    $readmemh({"tests/cases/", name, ".expect"}, expect_mem);
    if (trace_mem[0][95:88] == 0) begin
      fail($sformatf("case %s: no trace read", name));
      return;
    end
    note($sformatf("case %s", name));
    for (int i = 0; i < TRACE_DEPTH; i++) begin
      op = int'(trace_mem[i][95:88]);
      arg = int'(trace_mem[i][87:64]);
      flags = int'(trace_mem[i][63:56]);
      value = trace_mem[i][55:0];
      case (op)
        OP_END: break;
        OP_READ: begin
          idle(arg);
          host_read(value[45:0], flags[0]);
        end
        OP_WAIT: idle(arg);
        OP_SETTLE: settle(arg);
        OP_CHECK: check_group(name, arg);
        OP_READY: backend.ready_mode = flags;
        OP_LATENCY: begin
          backend.latency_min = int'(value[15:0]);
          backend.latency_max = int'(value[31:16]);
          backend.demand_latency_min = int'(value[15:0]);
          backend.demand_latency_max = int'(value[31:16]);
        end
        OP_MARK: begin
          logic [31:0] latency;
          longint      total = 0;
          for (int c = 0; c < 16; c++) begin
            axi_read_value(REG_CHAN_LATENCY + 12'(4 * c), latency);
            total += latency;
          end
          note($sformatf("case %s: step %0d, mean channel latency %0d", name, arg, total / 16));
          snapshot_counters(group_counts);
        end
        OP_DELIVER: backend.deliver = flags[0];
        OP_PRIORITY_CHECK: begin
          priority_check = flags[0];
          if (!priority_check && priority_checked == 0)
            fail($sformatf("case %s: no prefetch while checking priorities", name));
          priority_checked = 0;
        end
        default: fail($sformatf("case %s: unknown operation %0d at entry %0d", name, op, i));
      endcase
    end
  endtask

  // counters that explain a group's result
  logic [31:0] group_counts[6];

  task automatic snapshot_counters(output logic [31:0] counts[6]);
    axi_read_value(REG_CANDIDATES, counts[0]);
    axi_read_value(REG_PREFETCHES, counts[1]);
    axi_read_value(REG_DEDUPE_DROPS, counts[2]);
    axi_read_value(REG_SLOT_LOST, counts[3]);
    axi_read_value(REG_DEMAND_RECORDS, counts[4]);
    axi_read_value(REG_UNTRACKED_MARKS, counts[5]);
  endtask

  task automatic check_group(string name, int group);
    logic [31:0] counts[6];
    int kind;
    int want;
    int checked = 0;
    int some_listed = 0;
    int some_sent = 0;
    int some_want = 0;
    int marks_allowed = -1;
    logic [39:0] page;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      kind = int'(expect_mem[i][63:56]);
      if (kind == 0)
        break;
      if (int'(expect_mem[i][55:48]) != group)
        continue;
      want = int'(expect_mem[i][47:40]);
      page = expect_mem[i][39:0];
      checked++;
      case (kind)
        EXPECT_SENT: begin
          if (!sent_count.exists(page))
            fail($sformatf("case %s group %0d: page %h not prefetched", name, group, page));
          else if (want <= 15 && sent_priority[page] != 4'(want))
            fail($sformatf("case %s group %0d: page %h priority %0d, expected %0d", name, group, page,
                           sent_priority[page], want));
        end
        EXPECT_NOT_SENT: begin
          if (sent_count.exists(page))
            fail($sformatf("case %s group %0d: page %h prefetched, expected not", name, group, page));
        end
        EXPECT_ANY_OF: begin
          bit found = 1'b0;
          for (int k = 0; k < want; k++)
            found |= sent_count.exists(page + 40'(k));
          if (!found)
            fail($sformatf("case %s group %0d: no page of %h..%h prefetched", name, group, page,
                           page + 40'(want - 1)));
        end
        EXPECT_SOME_OF: begin
          some_listed++;
          some_want = want;
          if (sent_count.exists(page))
            some_sent++;
        end
        EXPECT_MARKS_AT_MOST: marks_allowed = want;
        default: fail($sformatf("case %s: unknown expectation kind %0d", name, kind));
      endcase
    end
    if (some_listed > 0 && some_sent < some_want)
      fail($sformatf("case %s group %0d: %0d of %0d listed pages prefetched, expected at least %0d", name, group,
                     some_sent, some_listed, some_want));
    snapshot_counters(counts);
    if (marks_allowed >= 0 && counts[5] - group_counts[5] > 32'(marks_allowed))
      fail($sformatf("case %s group %0d: %0d sets marked untracked, expected at most %0d", name, group,
                     counts[5] - group_counts[5], marks_allowed));
    note($sformatf("case %s group %0d: %0d expectations checked; %0d candidates, %0d prefetches, %0d dedupe drops, %0d lost slots, %0d demand records, %0d marks",
                   name, group, checked, counts[0] - group_counts[0], counts[1] - group_counts[1],
                   counts[2] - group_counts[2], counts[3] - group_counts[3], counts[4] - group_counts[4],
                   counts[5] - group_counts[5]));
    if (checked == 0)
      fail($sformatf("case %s group %0d: no expectations", name, group));
  endtask

  // Count prefetches against free cycles over a window. Completions are held for 32 cycles
  // before the window, in its first 32 and in its last 32 cycles, so every completion counted
  // takes its dedupe slot inside the window and the pipeline offset cancels at both ends.
  task automatic measure_free_cycles(int window, output real ratio);
    logic [31:0] start_count[3];
    logic [31:0] end_count[3];
    axi_read_value(REG_CANDIDATES, start_count[0]);
    axi_read_value(REG_DEDUPE_DROPS, start_count[1]);
    axi_read_value(REG_SLOT_LOST, start_count[2]);
    backend.deliver = 1'b0;
    idle(32);
    window_pf = 0;
    window_cpl = 0;
    window_open = 1'b1;
    idle(32);
    backend.deliver = 1'b1;
    idle(window - 64);
    backend.deliver = 1'b0;
    idle(32);
    window_open = 1'b0;
    backend.deliver = 1'b1;
    ratio = real'(window_pf) / real'(window - window_cpl);
    axi_read_value(REG_CANDIDATES, end_count[0]);
    axi_read_value(REG_DEDUPE_DROPS, end_count[1]);
    axi_read_value(REG_SLOT_LOST, end_count[2]);
    note($sformatf("around the window: %0d candidates, %0d dedupe drops, %0d lost slots", end_count[0] - start_count[0],
                   end_count[1] - start_count[1], end_count[2] - start_count[2]));
    note($sformatf("window of %0d cycles: %0d completions, %0d prefetches", window, window_cpl, window_pf));
  endtask

  // sustained workload: a read every cycle from a mix of streams, then the free-cycle figure
  typedef struct {
    logic [39:0] page;
    int          stride;
    int          lines;
    int          line;
  } stream_t;

  bit workload_feedback_on = 1'b0;

  task automatic workload_feedback();
    logic [39:0] page;
    int          pick;
    int          back;
    while (workload_feedback_on) begin
      idle(1 + int'(rng_below(8)));
      if (sent_order.size() == 0)
        continue;
      back = sent_order.size() > 64 ? 63 : sent_order.size() - 1;
      back = int'(rng_below(back));
      page = sent_order[sent_order.size() - 1 - back];
      pick = int'(rng_below(9));
      send_feedback(page, pick < 5 ? FB_USED : pick < 8 ? FB_UNUSED : pick == 8 ? 2'b11 : 2'b00);
    end
  endtask

  task automatic workload_mix(int reads);
    stream_t streams[16];
    int      strides[8] = '{1, 1, 3, -1, 2, 32, -5, 1};
    int      s;
    logic [39:0] page;
    foreach (streams[i]) begin
      streams[i].page = 40'h00_1000_0000 + 40'(i) * 40'h10_0000 + 40'(i * 13);
      streams[i].stride = strides[i % 8];
      streams[i].lines = 1 + int'(rng_below(3));
      streams[i].line = 0;
    end
    for (int n = 0; n < reads; n++) begin
      s = int'(rng_below(15));
      if (rng_below(9) == 0) begin
        page = 40'h00_8000_0000 | 40'(rng() & 32'h00FF_FFFF);
        host_read(line_of(page, int'(rng_below(63))), rng_below(3) == 0);
        continue;
      end
      host_read(line_of(streams[s].page, streams[s].line), rng_below(3) != 0);
      streams[s].line++;
      if (streams[s].line >= streams[s].lines) begin
        streams[s].line = 0;
        streams[s].page = streams[s].page + 40'(signed'(streams[s].stride));
      end
    end
  endtask

  // Each read a hit (or a miss) on a new page of one of several sequential streams. Four streams
  // are kept 32 pages apart in the dedupe sets, so each set meets one prefetch in 128 cycles.
  task automatic new_page_hits(int reads, logic [39:0] base, bit miss = 1'b0, int streams = 4);
    logic [39:0] page[4];
    foreach (page[i])
      page[i] = base + 40'(i) * 40'h1_0000 + 40'(i * 32);
    for (int n = 0; n < reads; n++) begin
      host_read(line_of(page[n % streams], 0), !miss);
      page[n % streams] = page[n % streams] + 40'd1;
    end
  endtask

  task automatic test_workload();
    real         ratio;
    logic [31:0] value;
    int          reads = 4000;

    void'($value$plusargs("reads=%d", reads));
    fill_timeout = 640;
    backend.latency_min = 60;
    backend.latency_max = 400;
    backend.demand_latency_min = 60;
    backend.demand_latency_max = 400;
    backend.ready_mode = 1;
    backend.ready_percent = 85;
    start_run();

    // mix of streams with stalls and feedback
    note("mix");
    measuring = 1'b1;
    workload_feedback_on = 1'b1;
    fork
      workload_feedback();
      begin
        workload_mix(reads);
        measuring = 1'b0;
        workload_feedback_on = 1'b0;
      end
    join
    $display("FIGURE host_reads_per_cycle %.3f", real'(host_fired_open) / real'(host_offered_open));
    if (host_fired_open != host_offered_open)
      fail($sformatf("%0d host reads taken in %0d offered cycles", host_fired_open, host_offered_open));

    // one prefetch in each cycle that no completion takes
    note("free cycles");
    backend.ready_mode = 0;
    backend.latency_min = 150;
    backend.latency_max = 250;
    fork
      new_page_hits(3200, 40'h00_3000_0000);
      begin
        idle(500);
        measure_free_cycles(2400, ratio);
      end
    join
    $display("FIGURE prefetches_per_free_cycle %.3f", ratio);
    if (ratio < 0.9995)
      fail($sformatf("prefetches per free cycle %.4f, expected 1.0", ratio));

    // counters against the bench
    settle(1200);
    check_counters();
    axi_read_value(REG_FB_DROPPED, value);
    $display("FIGURE feedback_dropped %0d", value);
    print_counters();
  endtask

  // first-prefetch latency, then the model's streams
  task automatic test_streams();
    logic [39:0] base = 40'h00_0F00_0000;
    longint      read_edge;
    longint      cycles = -1;

    fill_timeout = 1024;
    backend.latency_min = 300;
    backend.latency_max = 400;
    backend.ready_mode = 0;
    start_run();

    // A stream read every 30 cycles: its first prefetch has the pipeline to itself. The figure
    // counts cycles from the edge that takes the read to the edge after which pf_valid is high.
    note("first prefetch");
    for (int p = 0; p < 16 && cycles < 0; p++) begin
      host_read(line_of(base + 40'(p), 0), 1'b1);
      read_edge = host_fire_edge;
      for (int i = 0; i < 30; i++) begin
        @(negedge clk);
        if (cycles < 0 && pf_valid_rise_edge > read_edge)
          cycles = pf_valid_rise_edge - read_edge - 1;
      end
    end
    $display("FIGURE first_prefetch_cycles %0d", cycles);
    if (cycles < 0)
      fail("no prefetch from a sequential stream of 16 pages");
    else if (cycles > 11)
      fail($sformatf("first prefetch %0d cycles after the read, over 11", cycles));
    settle(2000);

    play_case("streams");
    check_counters();
  endtask

  // Hold completions for a window: with none taking a dedupe slot, a prefetch leaves every cycle.
  task automatic measure_held_window(int window, output longint prefetches);
    logic [31:0] start_count[3];
    logic [31:0] end_count[3];
    axi_read_value(REG_CANDIDATES, start_count[0]);
    axi_read_value(REG_DEDUPE_DROPS, start_count[1]);
    axi_read_value(REG_SLOT_LOST, start_count[2]);
    backend.deliver = 1'b0;
    idle(32);
    window_pf = 0;
    window_open = 1'b1;
    idle(window);
    window_open = 1'b0;
    backend.deliver = 1'b1;
    prefetches = window_pf;
    axi_read_value(REG_CANDIDATES, end_count[0]);
    axi_read_value(REG_DEDUPE_DROPS, end_count[1]);
    axi_read_value(REG_SLOT_LOST, end_count[2]);
    note($sformatf("around the window: %0d candidates, %0d dedupe drops, %0d lost slots", end_count[0] - start_count[0],
                   end_count[1] - start_count[1], end_count[2] - start_count[2]));
  endtask

  // The issue queue sends in the order of its requests, so the pages of a queue that was
  // filled in order leave in that order. Entry skip is one that a demand record removed.
  task automatic check_sent_in_order(logic [39:0] pages[9], int skip, string what);
    int position;
    int previous = -1;
    foreach (pages[i]) begin
      if (i == skip)
        continue;
      position = -1;
      foreach (sent_order[j])
        if (position < 0 && sent_order[j] == pages[i])
          position = j;
      if (position >= 0 && position < previous)
        fail($sformatf("%s: queued page %h left before the page queued ahead of it", what, pages[i]));
      if (position >= 0)
        previous = position;
    end
  endtask

  // Every candidate is lost in D0, dropped in D2, removed from the queue by a demand record or
  // sent. So with pf_* idle and no read in flight, the counters balance. Call when settled.
  task automatic check_candidates_balance(string what);
    logic [31:0] candidates;
    logic [31:0] lost;
    logic [31:0] drops;
    logic [31:0] removed;
    logic [31:0] sent;
    axi_read_value(REG_CANDIDATES, candidates);
    axi_read_value(REG_SLOT_LOST, lost);
    axi_read_value(REG_DEDUPE_DROPS, drops);
    axi_read_value(REG_QUEUE_REMOVED, removed);
    axi_read_value(REG_PREFETCHES, sent);
    if (candidates != lost + drops + removed + sent)
      fail($sformatf("%s: %0d candidates, but %0d lost, %0d dropped, %0d removed and %0d sent", what, candidates, lost,
                     drops, removed, sent));
  endtask

  task automatic test_dedupe();
    logic [39:0] base;
    logic [39:0] queued[9];
    longint      prefetches;
    longint      exemptions;
    logic [31:0] removed;
    logic [31:0] value;

    fill_timeout = 1024;
    backend.latency_min = 20;
    backend.latency_max = 40;
    backend.demand_latency_min = 20;
    backend.demand_latency_max = 40;
    backend.ready_mode = 0;
    start_run();

    // every read a miss on a new page
    note("misses on new pages");
    fork
      new_page_hits(600, 40'h00_0E00_0000, 1'b1, 1);
      begin
        idle(300);
        measure_held_window(96, prefetches);
      end
    join
    note($sformatf("%0d prefetches in 96 cycles without completions", prefetches));
    if (prefetches != 96)
      fail($sformatf("%0d prefetches in 96 free cycles of misses on new pages", prefetches));
    settle(1000);

    // pf_ready low, the held page and a queued page missed by the host
    note("miss on a queued page");
    backend.latency_min = 150;
    backend.latency_max = 250;
    base = 40'h00_0D00_0000;
    for (int p = 0; p < 40; p++)
      host_read(line_of(base + 40'(p), 0), 1'b1);
    idle(20);
    backend.deliver = 1'b0;
    backend.ready_mode = 2;
    for (int i = 0; i < 9; i++)
      host_read(line_of(base + 40'(40 + i), 0), 1'b1);
    idle(20);

    // The held request is the first of the run; the next eight wait in the queue behind it.
    if (!pf_valid || pf_page != base + 40'(40 + 32))
      fail($sformatf("held request %h, the model expects %h", pf_page, base + 40'(40 + 32)));
    foreach (queued[i])
      queued[i] = pf_page + 40'(i);
    exemptions = rules.exemptions;
    axi_read_value(REG_QUEUE_REMOVED, removed);
    host_read(line_of(queued[0], 3), 1'b0);
    host_read(line_of(queued[4], 3), 1'b0);
    idle(20);
    backend.ready_mode = 0;
    backend.deliver = 1'b1;
    idle(60);
    foreach (queued[i]) begin
      if (i == 4 && sent_count.exists(queued[i]))
        fail($sformatf("queued page %h left after the host missed on it", queued[i]));
      if (i != 4 && !sent_count.exists(queued[i]))
        fail($sformatf("queued page %h never left", queued[i]));
    end
    check_sent_in_order(queued, 4, "miss on a queued page");
    if (rules.exemptions != exemptions + 1)
      fail("the held request was not the listed exception");
    expect_register(REG_QUEUE_REMOVED, removed + 1);
    settle(1000);

    // let every untracked-set mark of the misses above time out
    axi_read_value(REG_UNTRACKED_MARKS, value);
    note($sformatf("%0d sets marked so far; waiting out the marks", value));
    idle(2 * fill_timeout + 8);

    // the model's cases
    play_case("dedupe");
    axi_read_value(REG_UNTRACKED_MARKS, value);
    if (value == 0)
      fail("sixteen misses on one dedupe set marked no set");
    check_counters();
    print_counters();
    settle(1000);
    check_candidates_balance("dedupe run");
  endtask

  // unused feedback shortens the distance, used feedback does not
  task automatic report_fills(logic [39:0] area_base, logic [1:0] status, ref int reported, input longint age);
    while (reported < sent_order.size() && sent_edge[sent_order[reported]] + age < edge_index) begin
      if (sent_order[reported] >= area_base && sent_order[reported] < area_base + 40'h10_0000)
        send_feedback(sent_order[reported], status);
      reported++;
    end
  endtask

  task automatic test_feedback();
    logic [39:0] unused_base = 40'h00_0C00_0000;
    logic [39:0] used_base = 40'h00_0B00_0000;
    int          reported_unused = 0;
    int          reported_used = 0;
    int          late_unused_max = 0;
    int          late_used_max = 0;
    int          sent_before;
    logic [31:0] received;
    logic [31:0] dropped;
    logic [31:0] value;

    fill_timeout = 1024;
    backend.latency_min = 150;
    backend.latency_max = 250;
    backend.ready_mode = 0;
    start_run();
    play_case("feedback");

    // Two streams, one reported unused and one used. Each prefetch is reported soon after it
    // leaves, while its region is still ahead of the stream.
    note("unused and used reports");
    sent_before = sent_order.size();
    reported_unused = sent_before;
    reported_used = sent_before;
    for (int p = 0; p < 400; p++) begin
      host_read(line_of(unused_base + 40'(p), 0), 1'b1);
      idle(1);
      host_read(line_of(used_base + 40'(p), 0), 1'b1);
      idle(1);
      report_fills(unused_base, FB_UNUSED, reported_unused, 20);
      report_fills(used_base, FB_USED, reported_used, 20);
    end
    for (int i = sent_before; i < sent_order.size(); i++) begin
      if (sent_edge[sent_order[i]] + 400 < edge_index)
        continue;
      if (sent_order[i] >= unused_base && sent_order[i] < unused_base + 40'h10_0000)
        late_unused_max = sent_priority[sent_order[i]] > late_unused_max ? sent_priority[sent_order[i]] : late_unused_max;
      if (sent_order[i] >= used_base && sent_order[i] < used_base + 40'h10_0000)
        late_used_max = sent_priority[sent_order[i]] > late_used_max ? sent_priority[sent_order[i]] : late_used_max;
    end
    note($sformatf("highest late priority: %0d with unused reports, %0d with used reports",
                   late_unused_max, late_used_max));
    if (late_unused_max == 0)
      fail("unused reports left the distance at 16 pages or more");
    if (late_used_max != 0)
      fail("used reports shortened the distance");
    settle(1500);

    // more regions reported than the feedback table holds
    note("feedback overflow");
    axi_read_value(REG_FB_RECEIVED, received);
    axi_read_value(REG_FB_DROPPED, dropped);
    for (int r = 0; r < 40; r++)
      send_feedback(40'h00_0A00_0000 + 40'(r) * 40'h10, r % 2 ? FB_USED : FB_UNUSED);
    send_feedback(40'h00_0A00_0000, 2'b00);
    send_feedback(40'h00_0A00_0000, 2'b11);
    idle(60);
    expect_register(REG_FB_RECEIVED, received + 40);
    axi_read_value(REG_FB_DROPPED, value);
    $display("FIGURE feedback_dropped %0d", value - dropped);
    if (value - dropped < 24)
      fail($sformatf("%0d of 40 reports to new regions dropped, expected at least 24", value - dropped));
    check_counters();
    long_epoch_scrub();
  endtask

  // background traffic for the reset runs: streams, misses, stalls, feedback and register reads
  bit     traffic_on = 1'b0;
  bit     traffic_quiet = 1'b0;
  longint traffic_base = 0;

  task automatic traffic_host();
    logic [39:0] page;
    int          stream;
    int          step[4] = '{0, 0, 0, 0};
    while (traffic_on) begin
      stream = int'(rng_below(4));
      page = traffic_base + 40'(stream) * 40'h1_0000 + 40'(step[stream]);
      step[stream] = (step[stream] + 1) % 200;
      if (rng_below(9) == 0)
        page = 40'h0F_0000_0000 | 40'(rng());
      host_read(line_of(page, int'(rng_below(63))), rng_below(3) != 0);
    end
  endtask

  task automatic traffic_side();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          ok;
    while (traffic_on) begin
      if (!traffic_quiet && rng_below(5) == 0)
        send_feedback(traffic_base + 40'(rng_below(255)), 2'(rng_below(3)));
      if (rng_below(40) == 0)
        axi.read(REG_ID, value, resp, ok);
      else
        @(negedge clk);
    end
  endtask

  // Hold completions and feedback around the end of the init walk, so each one falls clearly
  // before it (RESET_DROPS) or after it (COMPLETIONS, FB_RECEIVED, FB_IGNORED).
  task automatic init_boundary();
    wait (rules.rise_age == 110);
    traffic_quiet = 1'b1;
    backend.deliver = 1'b0;
    wait (rules.rise_age == 160);
    traffic_quiet = 1'b0;
    backend.deliver = 1'b1;
  endtask

  // Place a completion and a report on edge 6, the last of the core reset, and on edge 7, the
  // first of the init walk; only the second pair reaches RESET_DROPS.
  task automatic first_cycle_accesses();
    wait (rules.rise_age == 5);
    @(posedge clk);
    backend.forced.push_back(40'hFF_FFFF_FF00);
    send_feedback(40'hFF_FFFF_FF01, FB_USED);
    @(posedge clk);
    backend.forced.push_back(40'hFF_FFFF_FF02);
    send_feedback(40'hFF_FFFF_FF03, FB_UNUSED);
  endtask

  task automatic check_reset_drops();
    note($sformatf("reset drops: %0d expected, %0d on edge 7, %0d after the window", drops_expected, edge7_events,
                   late_events));
    expect_register(REG_RESET_DROPS, 32'(drops_expected));
  endtask

  // Requests held under pf_ready low leave in their order once it rises, and every one leaves.
  // Each pass sends one more request ahead of the stall than the pass before, so the oldest
  // held request starts in a different slot of the issue queue in each pass.
  task automatic queue_slot_passes();
    logic [39:0] base;
    int          first;
    note("held requests from each queue slot");
    backend.ready_mode = 0;
    settle(800);
    pulse_reset(8);
    after_reset();
    for (int pass = 0; pass < 8; pass++) begin
      base = 40'h00_0700_0000 + 40'(pass) * 40'h1_0000;

      // train a stream, which sends pass + 1 requests
      for (int p = 0; p < 3 + pass; p++) begin
        host_read(line_of(base + 40'(p), 0), 1'b1);
        idle(3);
      end
      idle(20);

      // hold seven more requests under pf_ready low, then let them go
      // Completions wait meanwhile, so that no candidate loses its slot to one.
      first = sent_order.size();
      backend.deliver = 1'b0;
      backend.ready_mode = 2;
      for (int p = 3 + pass; p < 10 + pass; p++) begin
        host_read(line_of(base + 40'(p), 0), 1'b1);
        idle(1);
      end
      idle(20);
      backend.ready_mode = 0;
      idle(40);
      backend.deliver = 1'b1;
      if (sent_order.size() - first < 7)
        fail($sformatf("queue pass %0d: %0d of 7 held requests left", pass, sent_order.size() - first));
      for (int j = first + 1; j < sent_order.size(); j++)
        if (sent_order[j] <= sent_order[j - 1])
          fail($sformatf("queue pass %0d: %h left after %h", pass, sent_order[j], sent_order[j - 1]));
      settle(800);
      check_candidates_balance($sformatf("queue pass %0d", pass));
    end
  endtask

  task automatic test_resets();
    int cycles;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          ok;
    int          iterations = 6;

    fill_timeout = 300;
    backend.latency_min = 20;
    backend.latency_max = 150;
    backend.ready_mode = 1;
    backend.ready_percent = 70;
    drop_window_low = 7;
    drop_window_high = 130;
    void'($value$plusargs("iterations=%d", iterations));
    start_run();

    // resets at random points of traffic, each at the minimum length
    for (int i = 0; i < iterations; i++) begin
      traffic_base = 40'h00_0200_0000 + 40'(i % 2) * 40'h100;
      traffic_on = 1'b1;
      cycles = 100 + int'(rng_below(400));
      note($sformatf("reset %0d after %0d cycles of traffic", i, cycles));
      fork
        traffic_host();
        traffic_side();
        begin
          idle(cycles);
          fork
            pulse_reset(8);
            first_cycle_accesses();
            init_boundary();
          join
          after_reset();

          // replay the same pages, whose fills from before the reset may still be out
          idle(200);
          traffic_on = 1'b0;
        end
      join
      backend.ready_mode = 0;
      settle(800);
      check_reset_drops();
      check_counters();
      check_candidates_balance($sformatf("reset %0d", i));
      backend.ready_mode = 1;
    end

    // reset in each clk cycle of an AXI transfer, with the request held through it
    for (int j = 0; j < 8; j++) begin
      note($sformatf("reset %0d cycles into an AXI transfer", j));
      axi.next_edge();
      axi.axi_awvalid = 1'b1;
      axi.axi_awaddr = REG_CTRL;
      axi.axi_wvalid = 1'b1;
      axi.axi_wdata = 32'h0000_0301;
      axi.axi_wstrb = 4'hF;
      axi.axi_arvalid = 1'b1;
      axi.axi_araddr = REG_FILL_TIMEOUT;
      axi.axi_bready = (j % 2 == 0);
      axi.axi_rready = (j % 2 == 0);
      fork
        begin
          idle(j);
          pulse_reset(8);
        end
        held_requests();
      join
      after_reset(1'b0);
      expect_register(REG_CTRL, 32'h0000_0301);
      axi_write_check(REG_CTRL, CTRL_RESET);
    end
    queue_slot_passes();
  endtask

  // Keep AW, W and AR up until the slave has taken them after the reset, then collect B and R.
  task automatic held_requests();
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit ar_done = 1'b0;
    bit b_done = 1'b0;
    bit r_done = 1'b0;
    int edges = 0;
    longint first_accept = 0;

    // Wait for the probe that sees the reset, so no handshake flag from before it is counted.
    wait (!rst_n);
    wait (!rules.axi_live);
    while (!(b_done && r_done) && edges < 200) begin
      axi.next_edge();
      edges++;
      if (!rules.axi_live) begin
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        axi.axi_awvalid = 1'b1;
        axi.axi_wvalid = 1'b1;
        axi.axi_arvalid = 1'b1;
        axi.axi_bready = 1'b1;
        axi.axi_rready = 1'b1;
        continue;
      end
      if (show_axi)
        note($sformatf("edge %0d after rst_n rose: aw %b/%b w %b/%b ar %b/%b b %b/%b r %b/%b", rules.rise_age,
                       axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_arvalid, axi_arready, axi_bvalid,
                       axi_bready, axi_rvalid, axi_rready));
      if (first_accept == 0 && (axi.aw_fired || axi.w_fired || axi.ar_fired)) begin
        first_accept = rules.rise_age;
        if (first_accept != FIRST_AXI_EDGE)
          fail($sformatf("held AXI requests first taken on edge %0d after rst_n rose, expected %0d", first_accept,
                         FIRST_AXI_EDGE));
      end
      if (axi.aw_fired) begin
        aw_done = 1'b1;
        axi.axi_awvalid = 1'b0;
      end
      if (axi.w_fired) begin
        w_done = 1'b1;
        axi.axi_wvalid = 1'b0;
      end
      if (axi.ar_fired) begin
        ar_done = 1'b1;
        axi.axi_arvalid = 1'b0;
      end
      if (axi.b_fired) begin
        b_done = 1'b1;
        if (!aw_done || !w_done || axi.b_resp !== RESP_OKAY)
          fail("write held through reset answered out of order or not OKAY");
      end
      if (axi.r_fired) begin
        r_done = 1'b1;
        if (!ar_done || axi.r_resp !== RESP_OKAY || axi.r_data !== FILL_TIMEOUT_RESET)
          fail($sformatf("read held through reset returned %h", axi.r_data));
      end
    end
    axi.axi_awvalid = 1'b0;
    axi.axi_wvalid = 1'b0;
    axi.axi_arvalid = 1'b0;
    axi.axi_bready = 1'b0;
    axi.axi_rready = 1'b0;
    if (!(b_done && r_done))
      fail("requests held through reset were not answered after it");
  endtask

  // register map, reset values, orders, strobes, errors
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          ok;
    bit          read_ok;
    logic [11:0] unmapped[9] = '{12'h018, 12'h01C, 12'h05C, 12'h060, 12'h07C, 12'h0C0, 12'h100, 12'h800, 12'hFFC};

    // read every register at its reset value
    power_on_reset();
    wait (rules.axi_live);
    @(negedge clk);
    note("reset values");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, CTRL_RESET);
    expect_register(REG_FILL_TIMEOUT, FILL_TIMEOUT_RESET);
    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_001F);
    expect_register(REG_BIST_RESULT, 32'h0);
    expect_register(REG_BIST_CYCLES, 32'h0);
    wait (rules.host_open);
    @(negedge clk);
    expect_register(REG_STATUS, 32'h0000_0003);
    for (int a = 'h20; a <= 'h58; a += 4)
      expect_register(12'(a), 32'h0);
    for (int c = 0; c < 16; c++)
      expect_register(REG_CHAN_LATENCY + 12'(4 * c), LATENCY_RESET);

    // write the read-write registers in each order
    note("write orders");
    axi_write_check(REG_CTRL, 32'h0000_0301, RESP_OKAY, 1);
    expect_register(REG_CTRL, 32'h0000_0301);
    axi_write_check(REG_CTRL, 32'h0000_0501, RESP_OKAY, 2);
    expect_register(REG_CTRL, 32'h0000_0501);
    axi_write_check(REG_CTRL, 32'hFFFF_FFFF, RESP_OKAY, 0);
    expect_register(REG_CTRL, 32'h0000_0701);
    axi_write_check(REG_FILL_TIMEOUT, 32'hFFFF_FFFF, RESP_OKAY, 2);
    expect_register(REG_FILL_TIMEOUT, 32'h00FF_FFFF);

    // honour the byte strobes
    note("write strobes");
    axi_write_check(REG_FILL_TIMEOUT, 32'h0012_3456, RESP_OKAY, 0, 4'b0001);
    expect_register(REG_FILL_TIMEOUT, 32'h00FF_FF56);
    axi_write_check(REG_FILL_TIMEOUT, 32'h0012_3456, RESP_OKAY, 1, 4'b0110);
    expect_register(REG_FILL_TIMEOUT, 32'h0012_3456);
    axi_write_check(REG_CTRL, 32'h0000_0000, RESP_OKAY, 0, 4'b0001);
    expect_register(REG_CTRL, 32'h0000_0700);
    axi_write_check(REG_CTRL, 32'h0000_0001, RESP_OKAY, 0, 4'b1110);
    expect_register(REG_CTRL, 32'h0000_0000);
    axi_write_check(REG_CTRL, 32'h0000_0201, RESP_OKAY, 0, 4'b0011);
    expect_register(REG_CTRL, CTRL_RESET);

    // ignore writes to read-only registers
    note("read-only registers");
    axi_write_check(REG_ID, 32'h0, RESP_OKAY);
    expect_register(REG_ID, ID_VALUE);
    axi_write_check(REG_STATUS, 32'hFFFF_FFFF, RESP_OKAY, 1);
    expect_register(REG_STATUS, 32'h0000_0003);
    axi_write_check(REG_BIST_RESULT, 32'hFFFF_FFFF, RESP_OKAY, 2);
    expect_register(REG_BIST_RESULT, 32'h0);
    axi_write_check(REG_BIST_CYCLES, 32'hFFFF_FFFF, RESP_OKAY);
    expect_register(REG_BIST_CYCLES, 32'h0);
    for (int a = 'h20; a <= 'h58; a += 4) begin
      axi_write_check(12'(a), 32'h5555_5555, RESP_OKAY, a % 3);
      expect_register(12'(a), 32'h0);
    end
    for (int c = 0; c < 16; c++) begin
      axi_write_check(REG_CHAN_LATENCY + 12'(4 * c), 32'h1, RESP_OKAY, c % 3);
      expect_register(REG_CHAN_LATENCY + 12'(4 * c), LATENCY_RESET);
    end

    // answer SLVERR outside the map
    note("unmapped addresses");
    foreach (unmapped[i]) begin
      axi.read(unmapped[i], value, resp, ok);
      if (!ok || resp !== RESP_SLVERR || value !== 32'h0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], resp, value));
      axi_write_check(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, i % 3);
    end
    expect_register(REG_CTRL, CTRL_RESET);
    expect_register(REG_FILL_TIMEOUT, 32'h0012_3456);

    // A write and a read of one register in one axi_clk cycle: the read sees the old value.
    note("write and read in one cycle");
    for (int order = 0; order < 3; order++) begin
      axi_read_value(REG_FILL_TIMEOUT, old_value);
      axi.next_edge();
      fork
        axi.write(REG_FILL_TIMEOUT, old_value + 32'h11, 4'hF, 0, resp, ok);
        axi.read(REG_FILL_TIMEOUT, value, read_resp, read_ok);
      join
      if (!ok || !read_ok || resp !== RESP_OKAY || read_resp !== RESP_OKAY)
        fail("write and read in one cycle not answered OKAY");
      else if (value !== old_value)
        fail($sformatf("read in the write's cycle returned %h, expected the old value %h", value, old_value));
      expect_register(REG_FILL_TIMEOUT, old_value + 32'h11);
    end

    // hold responses under back-pressure
    note("response back-pressure");
    axi.bready_delay = 3;
    axi.rready_delay = 4;
    axi_write_check(REG_CTRL, 32'h0000_0101, RESP_OKAY, 1);
    expect_register(REG_CTRL, 32'h0000_0101);
    axi_write_check(12'h018, 32'h1, RESP_SLVERR, 2);
    axi.read(12'h018, value, resp, ok);
    if (!ok || resp !== RESP_SLVERR || value !== 32'h0)
      fail("unmapped read under back-pressure");
    axi.bready_delay = 0;
    axi.rready_delay = 0;

    // hold-off follows FILL_TIMEOUT live
    note("hold-off");
    axi_write_check(REG_CTRL, CTRL_RESET);
    expect_register(REG_STATUS, 32'h0000_0003);
    axi_write_check(REG_FILL_TIMEOUT, 32'd200);
    idle(4);
    expect_register(REG_STATUS, 32'h0000_0001);

    // PF_ENABLE off stops prefetching and on starts it again
    note("PF_ENABLE");
    fill_timeout = 200;
    rules.holdoff = 200;
    backend.latency_bound = 136;
    backend.latency_min = 20;
    backend.latency_max = 100;
    backend.ready_mode = 0;
    axi_write_check(REG_CTRL, 32'h0000_0200);
    sent_count.delete();
    for (int p = 0; p < 48; p++)
      host_read(line_of(40'h00_0123_4000 + 40'(p), 0), 1'b1);
    idle(40);
    if (sent_count.size() != 0)
      fail($sformatf("%0d prefetches with PF_ENABLE clear", sent_count.size()));
    axi_write_check(REG_CTRL, CTRL_RESET);
    for (int p = 48; p < 96; p++)
      host_read(line_of(40'h00_0123_4000 + 40'(p), 0), 1'b1);
    idle(40);
    if (sent_count.size() == 0)
      fail("no prefetch from a sequential stream with PF_ENABLE set");
    settle(400);
    check_counters();

    // A demand fill that never completes is scrubbed after FILL_TIMEOUT to 9 epochs of cycles.
    note("scrub of a lost fill");
    axi_read_value(REG_SCRUBBED, old_value);
    host_read(line_of(40'h00_0123_7777, 0), 1'b0);
    backend.fills.delete(40'h00_0123_7777);
    idle(fill_timeout - 30);
    expect_register(REG_SCRUBBED, old_value);
    idle(9 * ((fill_timeout + 7) / 8) - fill_timeout + 330);
    expect_register(REG_SCRUBBED, old_value + 1);
  endtask

  // MBIST, with an optional planted fault
  task automatic test_mbist();
    string fault;
    string coupling;
    int    fault_macro = -1;
    int    coupling_macro = -1;
    bit    faulty;
    longint start_edge;
    longint cycles;
    logic [31:0] value;
    logic [31:0] want_result;

    if ($value$plusargs("sram_fault=%s", fault))
      void'($value$plusargs("fault_macro=%d", fault_macro));
    want_result = fault_macro >= 0 ? 32'(1) << fault_macro : 32'h0;
    if ($value$plusargs("sram_coupling=%s", coupling))
      void'($value$plusargs("coupling_macro=%d", coupling_macro));
    if (coupling_macro >= 0) begin
      want_result |= 32'(1) << coupling_macro;
      fault = {fault, " ", coupling};
    end
    faulty = want_result != 0;
    bist_mode = 1'b1;
    power_on_reset();
    after_reset(1'b0);

    // wait for the init walk
    value = 0;
    for (int i = 0; i < 100 && !value[0]; i++)
      axi_read_value(REG_STATUS, value);
    if (!value[0] || !value[4])
      fail($sformatf("STATUS %h before MBIST: init walk not done or bist_mode not shown", value));

    // run March C- from a rising bist_start
    note("MBIST start");
    @(negedge clk);
    bist_start = 1'b1;
    start_edge = edge_index;
    while (!bist_done && edge_index - start_edge < 20000)
      @(negedge clk);
    cycles = edge_index - start_edge - 1;
    bist_start = 1'b0;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!bist_done)
      fail("MBIST not done within 20000 cycles");
    if (bist_fail !== faulty)
      fail($sformatf("bist_fail %b with %0s", bist_fail, faulty ? fault : "no fault"));
    expect_register(REG_BIST_RESULT, want_result);
    if (cycles != 2566)
      fail($sformatf("bist_done rose %0d edges after bist_start, expected 2566", cycles));
    expect_register(REG_BIST_CYCLES, 32'd2565);
    expect_register(REG_STATUS, {27'h0, 1'b1, faulty, 1'b1, 1'b0, 1'b1}, 32'h0000_001D);
    idle(50);
    if (!bist_done)
      fail("bist_done fell before reset");

    // leave MBIST through reset, then a stream must prefetch again
    note("leave MBIST");
    bist_mode = 1'b0;
    fill_timeout = 200;
    pulse_reset(8);
    if (bist_done)
      fail("bist_done still high after reset");
    after_reset();
    expect_register(REG_BIST_RESULT, 32'h0);
    if (faulty)
      return;
    backend.latency_min = 20;
    backend.latency_max = 100;
    backend.ready_mode = 0;
    for (int p = 0; p < 64; p++)
      host_read(line_of(40'h00_0777_0000 + 40'(p), 0), 1'b1);
    idle(40);
    if (sent_count.size() == 0)
      fail("no prefetch after leaving MBIST");
    settle(400);
    check_counters();
  endtask

  // Replays of the model counterexamples and of dedupe corner cases, each on pages of its own.
  // The area step moves the stream set and the dedupe set of every new area.
  logic [39:0] replay_area = 40'h00_2000_0000;
  int          rungs[10] = '{32, 24, 16, 12, 8, 6, 4, 3, 2, 1};

  function automatic logic [39:0] next_area();
    replay_area += 40'h1_0230;
    return replay_area;
  endfunction

  // Train a stride-one stream of hits, gap cycles apart, and find the distance of its last reads.
  // A candidate can lose its slot to a completion, so the last four reads are searched.
  task automatic train_stream(logic [39:0] first, int count, int gap, output longint distance);
    logic [39:0] last = first + 40'(count - 1);
    longint      start_edge = edge_index;
    for (int i = 0; i < count; i++) begin
      host_read(line_of(first + 40'(i), 0), 1'b1);
      if (i + 1 < count)
        idle(gap - 1);
    end
    idle(16);
    distance = 0;
    foreach (rungs[i])
      for (int back = 0; back < 4; back++)
        if (distance == 0 && sent_count.exists(last - 40'(back) + 40'(rungs[i]))
            && sent_edge[last - 40'(back) + 40'(rungs[i])] > start_edge)
          distance = rungs[i];
    if (distance == 0)
      fail($sformatf("stream from %h: no prefetch from its last reads", first));
  endtask

  // read pages first..first+count-1 again, gap cycles apart
  task automatic repeat_reads(logic [39:0] first, int count, int gap);
    for (int i = 0; i < count; i++) begin
      host_read(line_of(first + 40'(i), 0), 1'b1);
      idle(gap - 1);
    end
  endtask

  // A plan of host reads and completions, each on a given edge.
  longint      plan_read_edge[$];
  logic [39:0] plan_read_page[$];
  bit          plan_read_hit[$];
  longint      plan_cpl_edge[$];
  logic [39:0] plan_cpl_page[$];

  task automatic plan_read(longint at, logic [39:0] page, bit hit);
    plan_read_edge.push_back(at);
    plan_read_page.push_back(page);
    plan_read_hit.push_back(hit);
  endtask

  task automatic plan_completion(longint at, logic [39:0] page);
    plan_cpl_edge.push_back(at);
    plan_cpl_page.push_back(page);
  endtask

  // Play the plan from edge start on. A completion is queued a little after the negedge two
  // edges ahead, so the back end drives it at the next negedge and it is taken on its edge.
  task automatic play_plan(longint start);
    longint last = start;
    bit     reading;
    foreach (plan_read_edge[i])
      last = plan_read_edge[i] > last ? plan_read_edge[i] : last;
    foreach (plan_cpl_edge[i])
      last = plan_cpl_edge[i] > last ? plan_cpl_edge[i] : last;
    if (edge_index >= start - 1)
      fail($sformatf("plan starts on edge %0d, already at %0d", start, edge_index));
    while (edge_index < start - 2)
      @(negedge clk);
    for (longint e = start - 1; e <= last; e++) begin
      reading = 1'b0;
      host_rd_valid = 1'b0;
      foreach (plan_read_edge[i])
        if (plan_read_edge[i] == e) begin
          reading = 1'b1;
          host_rd_valid = 1'b1;
          host_rd_addr = line_of(plan_read_page[i], 7);
          host_rd_hit = plan_read_hit[i];
          host_rd_tag = host_rd_tag + 17'd1;
        end
      #(period_ns / 8.0);
      foreach (plan_cpl_edge[i])
        if (plan_cpl_edge[i] == e + 1)
          backend.forced.push_back(plan_cpl_page[i]);
      @(negedge clk);
      if (reading && !host_fired)
        fail($sformatf("planned read on edge %0d not taken", e));
    end
    host_rd_valid = 1'b0;
    plan_read_edge.delete();
    plan_read_page.delete();
    plan_read_hit.delete();
    plan_cpl_edge.delete();
    plan_cpl_page.delete();
  endtask

  // age_in_stall: a request held 600 cycles under pf_ready low keeps its entry
  task automatic replay_age_in_stall();
    logic [39:0] base = next_area();
    logic [39:0] page;
    longint      distance;
    logic [31:0] scrubbed;
    note("replay age_in_stall");
    train_stream(base, 16, 7, distance);
    backend.ready_mode = 2;
    host_read(line_of(base + 40'd16, 0), 1'b1);
    page = base + 40'd16 + 40'(distance);
    idle(20);
    if (!pf_valid || pf_page != page)
      fail($sformatf("age_in_stall: %h held on pf_*, expected %h", pf_page, page));
    axi_read_value(REG_SCRUBBED, scrubbed);
    idle(600);
    backend.ready_mode = 0;
    idle(2);
    repeat_reads(base + 40'd12, 5, 6);
    idle(30);
    if (!sent_count.exists(page) || sent_count[page] != 1)
      fail($sformatf("age_in_stall: %h left %0d times", page, sent_count.exists(page) ? sent_count[page] : 0));
    settle(1000);
    expect_register(REG_SCRUBBED, scrubbed);
  endtask

  // no_holdoff and holdoff_takes_candidates: a miss before a reset, a stream in the hold-off
  task automatic replay_holdoff();
    logic [39:0] base = next_area();
    logic [39:0] page = base + 40'd70;
    longint      sent_before;
    logic [31:0] candidates;
    logic [31:0] lost;
    note("replay no_holdoff and holdoff_takes_candidates");
    backend.demand_latency_min = 180;
    backend.demand_latency_max = 180;
    host_read(line_of(page, 5), 1'b0);
    idle(2);
    pulse_reset(8);
    after_reset(1'b0);
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    sent_before = sent_order.size();
    for (int i = 0; i < 20; i++) begin
      host_read(line_of(base + 40'(i), 0), 1'b1);
      idle(4);
    end
    wait (rules.rise_age > 8 + fill_timeout);
    idle(40);
    if (sent_order.size() != sent_before)
      fail($sformatf("holdoff: %0d requests left after the hold-off with no read since",
                     sent_order.size() - sent_before));
    axi_read_value(REG_CANDIDATES, candidates);
    axi_read_value(REG_SLOT_LOST, lost);
    note($sformatf("holdoff: %0d candidates in the hold-off, %0d lost", candidates, lost));
    if (candidates == 0 || lost != candidates)
      fail($sformatf("holdoff: %0d candidates in the hold-off but %0d counted in SLOT_LOST", candidates, lost));
    repeat_reads(base + 40'd20, 61, 5);
    note($sformatf("holdoff: %h left %0d times after the hold-off", page,
                   sent_count.exists(page) ? sent_count[page] : 0));
    settle(1000);
  endtask

  // held_cleared: the completion of a held page arrives before the request leaves
  task automatic replay_held_cleared();
    logic [39:0] base = next_area();
    logic [39:0] page;
    longint      distance;
    note("replay held_cleared");
    train_stream(base, 16, 7, distance);
    backend.ready_mode = 2;
    host_read(line_of(base + 40'd16, 0), 1'b1);
    page = base + 40'd16 + 40'(distance);
    idle(20);
    if (!pf_valid || pf_page != page)
      fail($sformatf("held_cleared: %h held on pf_*, expected %h", pf_page, page));
    backend.demand_latency_min = 30;
    backend.demand_latency_max = 30;
    host_read(line_of(page, 2), 1'b0);
    idle(50);
    if (backend.fills.exists(page))
      fail($sformatf("held_cleared: demand fill of %h not complete", page));
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    backend.ready_mode = 0;
    idle(2);
    repeat_reads(base + 40'd12, 5, 6);
    idle(30);
    if (!sent_count.exists(page) || sent_count[page] != 1 || !backend.fills.exists(page))
      fail($sformatf("held_cleared: %h left %0d times, expected once and still out", page,
                     sent_count.exists(page) ? sent_count[page] : 0));
  endtask

  // queue_kept: a miss on the second queued page, then its completion, then pf_ready
  task automatic replay_queue_kept();
    logic [39:0] base = next_area();
    logic [39:0] held;
    logic [39:0] page;
    longint      distance;
    logic [31:0] removed;
    note("replay queue_kept");
    train_stream(base, 16, 7, distance);
    backend.ready_mode = 2;
    host_read(line_of(base + 40'd16, 0), 1'b1);
    idle(6);
    host_read(line_of(base + 40'd17, 0), 1'b1);
    held = base + 40'd16 + 40'(distance);
    page = base + 40'd17 + 40'(distance);
    idle(20);
    if (!pf_valid || pf_page != held)
      fail($sformatf("queue_kept: %h held on pf_*, expected %h", pf_page, held));
    axi_read_value(REG_QUEUE_REMOVED, removed);
    backend.demand_latency_min = 30;
    backend.demand_latency_max = 30;
    host_read(line_of(page, 2), 1'b0);
    idle(50);
    if (backend.fills.exists(page))
      fail($sformatf("queue_kept: demand fill of %h not complete", page));
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    backend.ready_mode = 0;
    idle(30);
    if (sent_count.exists(page))
      fail($sformatf("queue_kept: %h left after the miss removed it", page));
    expect_register(REG_QUEUE_REMOVED, removed + 1);
  endtask

  // no_d4 and late_record: a miss on P offset edges from the read whose candidate is P
  task automatic replay_record_offsets();
    logic [39:0] base;
    logic [39:0] page;
    longint      distance;
    longint      start;
    note("replay no_d4 and late_record");
    for (int offset = -6; offset <= 6; offset++) begin
      if (offset == 0)
        continue;
      base = next_area();
      train_stream(base, 12, 5, distance);
      page = base + 40'd12 + 40'(distance);
      start = edge_index + 4;
      plan_read(start + 6, base + 40'd12, 1'b1);
      plan_read(start + 6 + offset, page, 1'b0);
      play_plan(start);
      idle(12);
    end
  endtask

  // clear_newer and merged repeat: miss on P, completion of P first_wait edges later, a second
  // miss again edges after the completion, and the read whose candidate is P offset edges after it
  task automatic replay_second_miss(int first_wait, int again, int offset);
    logic [39:0] base = next_area();
    logic [39:0] page;
    longint      distance;
    longint      start;
    longint      second;
    train_stream(base, 12, 5, distance);
    page = base + 40'd12 + 40'(distance);
    start = edge_index + 8;
    second = start + 4 + first_wait + again;
    plan_read(start + 4, page, 1'b0);
    plan_completion(start + 4 + first_wait, page);
    plan_read(second, page, 1'b0);
    plan_read(second + offset, base + 40'd12, 1'b1);
    play_plan(start);
    idle(12);
    if (sent_count.exists(page))
      fail($sformatf("second miss: %h left before its second completion (wait %0d, again %0d, offset %0d)", page,
                     first_wait, again, offset));
  endtask

  // mark release after overflow: a record that finds its set full and its queue full marks the
  // set, and the completions of the pages that filled the set do not release the mark
  task automatic replay_mark_release();
    logic [39:0] base = next_area();
    logic [39:0] page;
    logic [39:0] fillers[4];
    longint      distance;
    longint      start;
    logic [31:0] marks;
    logic [31:0] value;
    note("replay mark release after overflow");
    train_stream(base, 12, 5, distance);
    page = base + 40'd12 + 40'(distance);
    backend.demand_latency_min = 700;
    backend.demand_latency_max = 700;
    axi_read_value(REG_UNTRACKED_MARKS, marks);

    // fill the page's dedupe set with four demand records
    foreach (fillers[i]) begin
      fillers[i] = page - 40'(128 * (i + 1));
      host_read(line_of(fillers[i], 0), 1'b0);
    end
    idle(20);

    // Keep the read port busy with unmatched completions, so the record of the page can be neither
    // checked nor written, and let twelve more records arrive behind it.
    start = edge_index + 4;
    for (int i = 0; i < 40; i++)
      plan_completion(start + i, 40'hEE_0000_0000 + 40'(i));
    plan_read(start + 4, page, 1'b0);
    for (int i = 0; i < 12; i++)
      plan_read(start + 5 + i, page + 40'h100 + 40'(i * 3), 1'b0);
    play_plan(start);
    idle(20);
    axi_read_value(REG_UNTRACKED_MARKS, value);
    note($sformatf("mark release: %0d sets marked", value - marks));
    if (value == marks)
      fail("mark release: a full set and a full queue marked no set");

    // complete the pages that filled the set, then offer the page
    start = edge_index + 4;
    foreach (fillers[i])
      plan_completion(start + i, fillers[i]);
    play_plan(start);
    idle(10);
    host_read(line_of(base + 40'd12, 0), 1'b1);
    idle(30);
    if (sent_count.exists(page))
      fail($sformatf("mark release: %h left while its untracked fill was out", page));
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
  endtask

  task automatic test_replays();
    fill_timeout = 256;
    backend.latency_min = 100;
    backend.latency_max = 180;
    backend.demand_latency_min = 100;
    backend.demand_latency_max = 180;
    backend.ready_mode = 0;
    start_run();
    replay_age_in_stall();
    replay_holdoff();

    // longer fills for the rest, so every distance stays at 32
    fill_timeout = 1024;
    axi_write_check(REG_FILL_TIMEOUT, fill_timeout);
    backend.latency_bound = fill_timeout - 64;
    backend.latency_min = 300;
    backend.latency_max = 400;
    backend.demand_latency_min = 300;
    backend.demand_latency_max = 400;
    replay_held_cleared();
    replay_queue_kept();
    replay_record_offsets();

    note("replay clear_newer");
    for (int again = 0; again <= 2; again++)
      for (int offset = -4; offset <= 6; offset++)
        if (offset != 0)
          replay_second_miss(30, again, offset);
    note("replay merged repeat");
    for (int first_wait = 1; first_wait <= 3; first_wait++)
      for (int again = 0; again <= 2; again++)
        for (int offset = 1; offset <= 6; offset++)
          replay_second_miss(first_wait, again, offset);

    replay_mark_release();
    settle(3000);
    check_counters();
    print_counters();
  endtask

  // Directed checks of single rules, each on pages of its own. The first three parts depend on
  // the state right after reset (victim pointer, demand queue and feedback ring), so they run first.

  // Read a counter and compare its change with the expected one.
  task automatic expect_change(logic [11:0] addr, logic [31:0] previous, int want, string what);
    logic [31:0] value;
    axi_read_value(addr, value);
    if (value - previous != 32'(want))
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, reg_name(addr), value - previous, want));
  endtask

  // One read, then the change of CANDIDATES it gives.
  task automatic read_candidates(logic [39:0] page, int want, string what);
    logic [31:0] previous;
    axi_read_value(REG_CANDIDATES, previous);
    host_read(line_of(page, 0), 1'b1);
    idle(12);
    expect_change(REG_CANDIDATES, previous, want, what);
  endtask

  // victim order: eight streams fill one set, then the pointer picks the victims
  task automatic directed_victims();
    logic [39:0] base = 40'h00_4000_0000;
    int          spread[9] = '{0, 1, 3, 6, 10, 15, 21, 28, 36};
    logic [39:0] region_page[9];
    note("directed victim order");
    foreach (spread[k])
      region_page[k] = base + 40'(spread[k]) * 40'h800;

    // Allocate ways 0 to 7, then train each stream to confidence 2 with hits.
    for (int offset = 0; offset < 3; offset++)
      for (int k = 0; k < 8; k++) begin
        host_read(line_of(region_page[k] + 40'(offset), 0), 1'b1);
        idle(4);
      end

    // Raise ways 1 to 3 to confidence 3. A read of the same page changes no stream and
    // allocates nothing.
    for (int k = 1; k < 4; k++) begin
      host_read(line_of(region_page[k] + 40'd3, 0), 1'b1);
      idle(4);
    end
    host_read(line_of(region_page[7] + 40'd2, 1), 1'b1);
    idle(100);

    // Eight allocations since reset leave the pointer at way 0, which is of the lowest
    // confidence, so the ninth stream takes it. The next allocation takes way 4.
    host_read(line_of(region_page[8], 0), 1'b1);
    idle(6);
    read_candidates(region_page[0] + 40'd3, 0, "victim: stream of way 0 after the ninth allocation");
    for (int k = 1; k < 4; k++)
      read_candidates(region_page[k] + 40'd4, 1, $sformatf("victim: stream of way %0d", k));
    for (int k = 5; k < 8; k++)
      read_candidates(region_page[k] + 40'd3, 1, $sformatf("victim: stream of way %0d", k));
  endtask

  // A young way is kept while older ways of the set can be chosen. Way 2 is the only one of
  // confidence 1 and has just moved, the seven others are of confidence 2 and idle for 100 cycles.
  task automatic directed_victim_age();
    logic [39:0] base = 40'h00_4300_03C0;
    logic [39:0] region_page[9];
    note("directed victim age classes");
    foreach (region_page[k])
      region_page[k] = base + 40'(k) * 40'h800;
    for (int k = 0; k < 8; k++) begin
      host_read(line_of(region_page[k], 0), 1'b1);
      idle(4);
    end
    for (int k = 0; k < 8; k++) begin
      host_read(line_of(region_page[k] + 40'd1, 0), 1'b1);
      idle(4);
    end
    for (int k = 0; k < 8; k++) begin
      if (k == 2)
        continue;
      host_read(line_of(region_page[k] + 40'd2, 0), 1'b1);
      idle(4);
    end
    idle(100);

    // Way 2 learns a stride of 4 pages, then a ninth stream allocates in the set.
    host_read(line_of(region_page[2] + 40'd5, 0), 1'b1);
    idle(4);
    host_read(line_of(region_page[8], 0), 1'b1);
    idle(12);
    read_candidates(region_page[2] + 40'd9, 1, "victim age: young stream of way 2 after an allocation among idle ways");
  endtask

  // demand records into one dedupe set with one way free are kept without a mark
  task automatic directed_records();
    logic [39:0] base = 40'h00_5000_0055;
    int          spread[6] = '{0, 1, 3, 7, 12, 18};
    logic [31:0] marks;
    logic [39:0] released = 40'h00_5200_0055;
    logic [31:0] drops;
    longint      marked_at;
    note("directed demand records");
    backend.demand_latency_min = 80;
    backend.demand_latency_max = 80;
    host_read(line_of(base, 0), 1'b0);
    backend.demand_latency_min = 900;
    backend.demand_latency_max = 900;
    for (int k = 1; k < 4; k++)
      host_read(line_of(base + 40'(spread[k]) * 40'd128, 0), 1'b0);
    idle(10);
    expect_register(REG_DEMAND_RECORDS, 32'd4);
    expect_register(REG_UNTRACKED_MARKS, 32'd0);
    idle(120);
    host_read(line_of(base + 40'(spread[4]) * 40'd128, 0), 1'b0);
    idle(20);
    expect_register(REG_DEMAND_RECORDS, 32'd5);
    expect_register(REG_UNTRACKED_MARKS, 32'd0);

    // A record to the full set marks it.
    host_read(line_of(base + 40'(spread[5]) * 40'd128, 0), 1'b0);
    marked_at = edge_index;
    idle(20);
    expect_register(REG_DEMAND_RECORDS, 32'd6);
    expect_register(REG_UNTRACKED_MARKS, 32'd1);
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;

    // The completion of the marking page releases the mark well before the mark times out, so
    // a stream's first candidate into the set leaves. The set's other fills are complete by then.
    axi_read_value(REG_DEDUPE_DROPS, drops);
    while (edge_index < marked_at + 930)
      @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      host_read(line_of(released + 40'(k) - 40'd3, 0), 1'b1);
      idle(3);
    end
    idle(12);
    if (edge_index > marked_at + 1024)
      fail($sformatf("marks: candidate %0d cycles after the mark, past the fill timeout", edge_index - marked_at));
    if (!sent_count.exists(released))
      fail($sformatf("marks: no prefetch of %h after the completion that released its set's mark", released));
    expect_change(REG_DEDUPE_DROPS, drops, 0, "marks: candidate after the release");
  endtask

  // A record checked behind others finds its set full once it is the oldest, and marks the set.
  task automatic directed_blocked_record();
    logic [39:0] base = 40'h00_5100_002A;
    logic [31:0] marks;
    note("directed blocked record");
    backend.demand_latency_min = 900;
    backend.demand_latency_max = 900;
    for (int i = 0; i < 4; i++)
      host_read(line_of(base + 40'(i) * 40'h1000, 0), 1'b0);
    idle(20);
    axi_read_value(REG_UNTRACKED_MARKS, marks);
    for (int i = 0; i < 3; i++)
      host_read(line_of(base + 40'h10 + 40'(i) * 40'h1001, 0), 1'b0);
    host_read(line_of(base + 40'h4000, 0), 1'b0);
    idle(30);
    expect_change(REG_UNTRACKED_MARKS, marks, 1, "blocked record");
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
  endtask

  // the feedback table takes 16 regions in ring order and drops the rest
  task automatic directed_feedback_slots();
    note("directed feedback slots");
    for (int r = 0; r < 20; r++)
      send_feedback(40'h00_6000_0000 + 40'(r) * 40'h10, FB_UNUSED);
    idle(30);
    expect_register(REG_FB_RECEIVED, 32'd20);
    expect_register(REG_FB_DROPPED, 32'd4);

    // Take all 16 slots with new regions, then report each region again. Every repeat must
    // find its own slot. Bit 4 of each region is set and the others differ.
    for (int r = 0; r < 16; r++)
      send_feedback(40'h00_6100_0100 + 40'(r) * 40'h200, FB_USED);
    idle(30);
    expect_register(REG_FB_DROPPED, 32'd20);
    for (int r = 0; r < 16; r++)
      send_feedback(40'h00_6100_0100 + 40'(r) * 40'h200, FB_UNUSED);
    idle(30);
    expect_register(REG_FB_RECEIVED, 32'd52);
    expect_register(REG_FB_DROPPED, 32'd20);
  endtask

  // stride history: each pair of the four held pages, across a 2048-page boundary both ways
  int noise_count = 0;

  task automatic noise_read();
    noise_count++;
    host_read(line_of(40'h00_7E00_0000 + 40'(noise_count * noise_count * 977 + noise_count * 131), 0), 1'b1);
    idle(3);
  endtask

  task automatic directed_history();
    logic [39:0] first;
    logic [39:0] want;
    int          stride;
    int          seq;
    // noise reads before the second and the third page, for pages (i, j) of the history
    int          before_second[6] = '{0, 1, 2, 0, 1, 0};
    int          before_third[6] = '{0, 0, 0, 1, 1, 2};
    note("directed stride history");

    // Let the long demand fills of the parts before complete, then hold completions during
    // each sequence, so no candidate loses its read slot to one. The boundary falls between
    // the first two pages, then between the last two.
    settle(1200);
    seq = 0;
    foreach (before_second[pair])
      for (int down = 0; down < 2; down++)
      for (int late = 0; late < 2; late++) begin
        seq++;
        backend.deliver = 1'b0;
        stride = down ? -40 : 40;
        first = 40'h00_7000_0000 + 40'(seq) * 40'h1_0000 + 40'h800
                + 40'(down ? 20 + 40 * late + seq % 16 : -20 - 40 * late - seq % 16);
        host_read(line_of(first, 0), 1'b1);
        idle(3);
        repeat (before_second[pair]) noise_read();
        host_read(line_of(first + 40'(stride), 0), 1'b1);
        idle(3);
        repeat (before_third[pair]) noise_read();
        host_read(line_of(first + 40'(2 * stride), 0), 1'b1);
        idle(20);
        want = first + 40'(3 * stride);
        if (!sent_count.exists(want))
          fail($sformatf("history: stride %0d from %h with %0d and %0d reads between gave no prefetch of %h", stride,
                         first, before_second[pair], before_third[pair], want));
        else if (sent_priority[want] != 4'd15)
          fail($sformatf("history: %h left with priority %0d, expected 15", want, sent_priority[want]));
        backend.deliver = 1'b1;
        idle(8);
      end
  endtask

  // A stream found by the history carries into its next region, where it reaches confidence 3.
  // The reads come 4 cycles apart, then back to back.
  task automatic directed_history_carry();
    logic [39:0] first;
    int          gap;
    note("directed history carry at threshold 3");
    axi_write_check(REG_CTRL, 32'h0000_0301);
    for (int pass = 0; pass < 2; pass++) begin
      first = 40'h00_7100_0123 + 40'(pass) * 40'h1_0000;
      gap = pass == 0 ? 4 : 1;
      backend.deliver = 1'b0;
      for (int n = 0; n < 4; n++) begin
        host_read(line_of(first + 40'(40 * n), 0), 1'b1);
        idle(gap - 1);
      end
      idle(20);
      backend.deliver = 1'b1;
      if (sent_count.exists(first + 40'd120))
        fail($sformatf("history carry: %h left from a stream of confidence 2 at threshold 3", first + 40'd120));
      if (!sent_count.exists(first + 40'd160))
        fail($sformatf("history carry: reads %0d cycles apart gave no prefetch of %h from the carried stream", gap,
                       first + 40'd160));
      else if (sent_priority[first + 40'd160] != 4'd15)
        fail($sformatf("history carry: %h left with priority %0d, expected 15", first + 40'd160,
                       sent_priority[first + 40'd160]));
      idle(8);
    end
    axi_write_check(REG_CTRL, CTRL_RESET);
  endtask

  // a stride learned on the last read of a region carries into the next region
  task automatic directed_learn_boundary();
    int strides[4] = '{1, 3, -1, -3};
    logic [39:0] base;
    logic [39:0] first;
    logic [39:0] want;
    note("directed learn at a region boundary");
    backend.deliver = 1'b0;
    foreach (strides[i]) begin
      base = 40'h00_7800_0000 + 40'(i) * 40'h1_0130;
      first = strides[i] > 0 ? base + 40'(16 - 2 * strides[i]) : base + 40'(15 - 2 * strides[i]);
      for (int n = 0; n < 3; n++) begin
        host_read(line_of(first + 40'(n * strides[i]), 0), 1'b1);
        idle(3);
      end
      idle(20);
      want = first + 40'(3 * strides[i]);
      if (!sent_count.exists(want))
        fail($sformatf("learn boundary: stride %0d from %h gave no prefetch of %h", strides[i], first, want));
    end
    backend.deliver = 1'b1;
  endtask

  // misses on every queued prefetch remove each one
  task automatic directed_queue_removal();
    logic [39:0] base = 40'h00_7A00_0000;
    logic [39:0] held;
    logic [31:0] removed;
    note("directed removal of every queued prefetch");
    for (int p = 0; p < 40; p++)
      host_read(line_of(base + 40'(p), 0), 1'b1);
    idle(20);
    backend.deliver = 1'b0;
    backend.ready_mode = 2;
    for (int i = 0; i < 9; i++)
      host_read(line_of(base + 40'(40 + i), 0), 1'b1);
    idle(20);
    held = pf_page;
    if (!pf_valid || held != base + 40'(72))
      fail($sformatf("queue removal: held request %h, expected %h", held, base + 40'(72)));
    axi_read_value(REG_QUEUE_REMOVED, removed);
    for (int i = 1; i <= 8; i++)
      host_read(line_of(held + 40'(i), 3), 1'b0);
    idle(20);
    backend.ready_mode = 0;
    backend.deliver = 1'b1;
    idle(60);
    expect_change(REG_QUEUE_REMOVED, removed, 8, "queue removal");
    if (!sent_count.exists(held))
      fail($sformatf("queue removal: held request %h never left", held));
    for (int i = 1; i <= 8; i++)
      if (sent_count.exists(held + 40'(i)))
        fail($sformatf("queue removal: %h left after the host missed on it", held + 40'(i)));
    settle(1500);
  endtask

  // an outstanding demand fill is not scrubbed before FILL_TIMEOUT
  task automatic directed_scrub_age();
    logic [39:0] base = next_area();
    logic [39:0] page;
    longint      distance;
    logic [31:0] scrubbed;
    note("directed scrub age");
    train_stream(base, 12, 5, distance);
    page = base + 40'd12 + 40'(distance);
    axi_read_value(REG_SCRUBBED, scrubbed);
    backend.demand_latency_min = fill_timeout - 80;
    backend.demand_latency_max = fill_timeout - 80;
    host_read(line_of(page, 2), 1'b0);
    idle(fill_timeout * 3 / 4);
    backend.deliver = 1'b0;
    host_read(line_of(base + 40'd12, 0), 1'b1);
    idle(20);
    backend.deliver = 1'b1;
    if (sent_count.exists(page))
      fail($sformatf("scrub age: %h left while its demand fill of age %0d was out", page, fill_timeout * 3 / 4));
    expect_change(REG_SCRUBBED, scrubbed, 0, "scrub age");
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    settle(2 * fill_timeout);
  endtask

  // Unused reports cut the distance by half, also when a report meets the read that takes the
  // region's counts, and used reports raise it again.
  task automatic directed_cutback();
    logic [39:0] base;
    logic [39:0] want;
    longint      distance;
    int          gap = 8;
    int          shift;
    note("directed cut-back");

    // Keep the channel averages high, so every stream stays at distance 32 before its cut.
    backend.latency_min = 600;
    backend.latency_max = 700;

    // Each pass takes one new slot of the feedback table, so every slot meets every offset.
    for (int pass = 0; pass < 64; pass++) begin
      shift = pass / 16;
      base = 40'h00_7B00_0000 + 40'(pass) * 40'h1_0470;
      backend.deliver = 1'b0;
      train_stream(base, 6, gap, distance);

      // two reports taken by one read, one more waiting, one beside the next read
      idle(5);
      send_feedback(base, FB_UNUSED);
      send_feedback(base + 40'd1, FB_UNUSED);
      idle(gap - 6);
      host_read(line_of(base + 40'd6, 0), 1'b1);
      idle(5);
      send_feedback(base + 40'd2, FB_UNUSED);
      idle(gap - 6);
      fork
        host_read(line_of(base + 40'd7, 0), 1'b1);
        begin
          idle(shift);
          #(period_ns / 8.0);
          send_feedback(base + 40'd3, FB_UNUSED);
        end
      join
      idle(gap - 1 - shift);
      host_read(line_of(base + 40'd8, 0), 1'b1);
      idle(gap - 1);
      host_read(line_of(base + 40'd9, 0), 1'b1);
      idle(20);
      want = base + 40'd9 + 40'(distance / 2);
      if (!sent_count.exists(want))
        fail($sformatf("cut-back: four unused reports (last %0d cycles after its read) did not halve distance %0d, no prefetch of %h",
                       shift, distance, want));

      // five used reports between two reads
      send_feedback(base + 40'd4, FB_USED);
      repeat (4) send_feedback(base + 40'd5, FB_USED);
      idle(8);
      host_read(line_of(base + 40'd10, 0), 1'b1);
      idle(gap - 1);
      host_read(line_of(base + 40'd11, 0), 1'b1);
      idle(20);
      want = base + 40'd11 + 40'(distance);
      if (!sent_count.exists(want))
        fail($sformatf("cut-back: five used reports did not restore distance %0d, no prefetch of %h", distance, want));
      backend.deliver = 1'b1;
      idle(40);
    end
    backend.latency_min = 100;
    backend.latency_max = 180;
    settle(1500);
  endtask

  // one channel's average moves from its own value only
  task automatic directed_latency();
    logic [39:0] base = 40'h00_7D00_0000;
    logic [31:0] channel_zero;
    logic [31:0] previous;
    logic [31:0] value;
    int          low;
    int          high;
    note("directed channel latency");
    backend.demand_latency_min = 100;
    backend.demand_latency_max = 100;
    for (int k = 0; k < 11; k++) begin
      host_read(line_of(base + 40'(k) * 40'h1010, 0), 1'b0);
      idle(9);
    end
    settle(800);
    axi_read_value(REG_CHAN_LATENCY, channel_zero);
    axi_read_value(REG_CHAN_LATENCY + 12'd8, previous);
    note($sformatf("channel 0 at %0d, channel 2 at %0d", channel_zero, previous));
    host_read(line_of(base + 40'h8_0002, 0), 1'b0);
    settle(800);
    axi_read_value(REG_CHAN_LATENCY + 12'd8, value);
    low = int'(previous) + (92 - int'(previous)) / 8;
    high = int'(previous) + (108 - int'(previous)) / 8;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("channel 2 moved from %0d to %0d on a sample of about 100, expected %0d to %0d", previous, value,
                     low, high));
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
  endtask

  // Move channel 0's average onto a multiple of three between 258 and 510. Then floor(8 L / 3)
  // has no fraction to round away, so a stream on the rung-3 limit tests the eight-thirds
  // figure to its last bit, and bit 8 of the latency takes part in it.
  task automatic steer_latency(output int latency);
    logic [31:0] value;
    int          target;
    int          step;
    int          sample;
    int          moved;
    int          lag_low = 0;
    int          lag_high = 16;
    int          low;
    int          high;
    axi_read_value(REG_CHAN_LATENCY, value);
    latency = int'(value);
    target = latency < 258 ? 258 : latency > 510 ? 510 : latency;
    target -= target % 3;
    note($sformatf("channel 0 at %0d, steering to %0d", latency, target));

    // Each demand sample moves the average by (sample - average) / 8, toward zero. The monitor
    // counts from the record's write, a few cycles after the back end starts the fill, so narrow
    // that lag from every move and aim at the middle of the wanted step.
    for (int n = 0; n < 16 && latency != target; n++) begin
      step = target - latency;
      step = step > 8 ? 8 : step < -8 ? -8 : step;
      sample = latency + 8 * step + (step > 0 ? 4 : -4) + (lag_low + lag_high) / 2;
      backend.demand_latency_min = sample;
      backend.demand_latency_max = sample;
      host_read(line_of(40'h00_7F00_0000 + 40'(n) * 40'h1010, 0), 1'b0);
      settle(sample + 400);
      axi_read_value(REG_CHAN_LATENCY, value);
      moved = int'(value) - latency;
      low = latency + 8 * moved - (moved > 0 ? 0 : 7);
      high = latency + 8 * moved + (moved < 0 ? 0 : 7);
      lag_low = sample - high > lag_low ? sample - high : lag_low;
      lag_high = sample - low < lag_high ? sample - low : lag_high;
      latency = int'(value);
      note($sformatf("channel 0 at %0d after a fill of %0d, lag %0d to %0d", latency, sample, lag_low, lag_high));
    end
    if (latency != target)
      fail($sformatf("channel 0 average stayed at %0d, not steered to %0d", latency, target));

    // A sample from the average up to 7 above it must leave the average where it is.
    sample = latency + lag_high;
    low = latency;
    high = latency + (lag_high - lag_low) / 8;
    backend.demand_latency_min = sample;
    backend.demand_latency_max = sample;
    host_read(line_of(40'h00_7F00_8000, 0), 1'b0);
    settle(sample + 400);
    axi_read_value(REG_CHAN_LATENCY, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("channel 0 moved from %0d to %0d on a fill of %0d cycles, lag %0d to %0d", latency, value, sample,
                     lag_low, lag_high));
    latency = int'(value);
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
  endtask

  // distance rungs and priorities from the channel 0 average, two streams for each rung
  task automatic directed_distances();
    int          divisor[9] = '{2, 3, 4, 6, 8, 12, 16, 24, 32};
    int          gap[18];
    int          rung[10] = '{32, 24, 16, 12, 8, 6, 4, 3, 2, 1};
    int          expect_distance;
    int          latency;
    logic [39:0] base[18];
    logic [39:0] want;
    longint      start;
    bit          taken_edges[int];
    logic [31:0] other;

    // Give channel 10 an average of 1,024 to 2,047 first. The rungs below take channel 0's
    // figure alone, so its bit 10 must not reach them.
    axi_read_value(REG_CHAN_LATENCY + 12'd40, other);
    for (int n = 0; n < 8 && other[31:10] != 22'd1; n++) begin
      backend.demand_latency_min = other < 1024 ? 3800 : 1100;
      backend.demand_latency_max = backend.demand_latency_min;
      host_read(line_of(40'h00_7F80_000A + 40'(n) * 40'h1010, 0), 1'b0);
      settle(4200);
      axi_read_value(REG_CHAN_LATENCY + 12'd40, other);
    end
    if (other[31:10] != 22'd1)
      fail($sformatf("channel 10 average at %0d, not between 1024 and 2047", other));
    note($sformatf("channel 10 at %0d", other));
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    steer_latency(latency);
    note($sformatf("directed distances at a channel latency of %0d", latency));

    // one stream on each rung's limit and one a cycle slower, just past it
    foreach (divisor[d]) begin
      gap[2 * d] = latency / divisor[d];
      gap[2 * d + 1] = latency / divisor[d] + 1;
    end
    foreach (gap[j])
      base[j] = 40'h00_7C00_0000 + 40'(j) * 40'h1010;

    // Each stream learns its stride on page 15 and carries into page 16, whose read (channel 0)
    // writes the distance that the candidate of page 17 uses. Completions wait until the end.
    // Move each stream's first read until none of its reads shares an edge with another stream.
    backend.deliver = 1'b0;
    start = edge_index + 8;
    foreach (gap[j]) begin
      int  first = 0;
      bit  clash;
      do begin
        clash = 1'b0;
        for (int n = 0; n < 4; n++)
          clash |= taken_edges.exists(first + n * gap[j]);
        if (clash)
          first++;
      end while (clash);
      for (int n = 0; n < 4; n++) begin
        taken_edges[first + n * gap[j]] = 1'b1;
        plan_read(start + first + n * gap[j], base[j] + 40'(14 + n), 1'b1);
      end
    end
    play_plan(start);
    idle(20);
    backend.deliver = 1'b1;
    foreach (gap[j]) begin
      expect_distance = 1;
      foreach (rung[i])
        if (expect_distance == 1 && rung[i] * gap[j] <= latency)
          expect_distance = rung[i];
      want = base[j] + 40'd17 + 40'(expect_distance);
      if (!sent_count.exists(want))
        fail($sformatf("distances: stream read every %0d cycles gave no prefetch of %h at distance %0d", gap[j], want,
                       expect_distance));
      else if (sent_priority[want] != 4'(15 - (expect_distance - 1 > 15 ? 15 : expect_distance - 1)))
        fail($sformatf("distances: %h at distance %0d left with priority %0d", want, expect_distance,
                       sent_priority[want]));
    end
    settle(2000);
  endtask

  // A stream that the history finds with its next page inside its region writes no carry entry,
  // so a later read of that next page, after the stream has learned another stride, is of
  // class learn. The three pages fall in three regions. The reads come 4 cycles apart, then
  // the first three back to back.
  task automatic directed_history_inside();
    int          history_pages[3] = '{15, 24, 33};
    logic [39:0] base;
    int          gap;
    note("directed history stream inside its region");
    for (int pass = 0; pass < 2; pass++) begin
      base = 40'h00_7300_0000 + 40'(pass) * 40'h1_0000;
      gap = pass == 0 ? 4 : 1;
      backend.deliver = 1'b0;
      foreach (history_pages[n]) begin
        host_read(line_of(base + 40'(history_pages[n]), 0), 1'b1);
        idle(gap - 1);
      end
      idle(12);
      if (!sent_count.exists(base + 40'd42))
        fail($sformatf("history inside: stride 9 from %h gave no prefetch of %h", base + 40'd15, base + 40'd42));

      // Learn a stride of 3, then read the page that the history stream expected.
      read_candidates(base + 40'd36, 0, "history inside: learn read of stride 3");
      read_candidates(base + 40'd42, 0, "history inside: read of the history stream's next page");
      if (sent_count.exists(base + 40'd51))
        fail($sformatf("history inside: %h left from a carry entry that the history stream may not write",
                       base + 40'd51));
      backend.deliver = 1'b1;
      idle(8);
    end
  endtask

  // The scrub revisits a set after it clears an entry there, so two lost fills of one set
  // that age together are both cleared within a few idle cycles of each other.
  task automatic directed_scrub_revisit();
    logic [39:0] page = 40'h00_7400_0031;
    logic [31:0] scrubbed;
    logic [31:0] value;
    int          polls;
    note("directed scrub revisit");
    settle(2000);
    axi_read_value(REG_SCRUBBED, scrubbed);
    for (int k = 0; k < 2; k++) begin
      host_read(line_of(page + 40'(k) * 40'h80, 0), 1'b0);
      backend.fills.delete(page + 40'(k) * 40'h80);
    end
    idle(fill_timeout - 30);
    expect_register(REG_SCRUBBED, scrubbed);

    // Wait for the first clear, then allow a few cycles for the revisit.
    value = scrubbed;
    for (polls = 0; polls < 400 && value == scrubbed; polls++)
      axi_read_value(REG_SCRUBBED, value);
    if (value == scrubbed)
      fail("scrub revisit: neither lost fill was scrubbed");
    idle(16);
    expect_change(REG_SCRUBBED, scrubbed, 2, "scrub revisit: second lost fill of the set");
  endtask

  // A completion that arrives after its record's dem_valid removes the waiting record or clears
  // its way, so none of these fills is left for the scrub. The fill lengths step across the
  // record's check and write, and each length meets every slot of the demand-record queue.
  task automatic directed_short_fills();
    logic [39:0] base = 40'h00_7500_0000;
    logic [31:0] scrubbed;
    int          n = 0;
    note("directed short demand fills");
    axi_read_value(REG_SCRUBBED, scrubbed);
    for (int latency = 3; latency < 15; latency++)
      for (int slot = 0; slot < 8; slot++) begin
        n++;
        backend.demand_latency_min = latency;
        backend.demand_latency_max = latency;
        host_read(line_of(base + 40'(n * n * 4099 + n * 131), 0), 1'b0);
        idle(30);
      end
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    idle(9 * ((fill_timeout + 7) / 8) + 300);
    expect_change(REG_SCRUBBED, scrubbed, 0, "short fills");
  endtask

  // The request after a handshake is shown in the next cycle, also when the last queued entry
  // is the only one left. The queue fills behind a held request, its entries 2 to 7 are removed,
  // and the removal of entry 1 comes a few cycles before or after the handshake. Entry 1 leaves
  // next if its removal comes too late, else entry 8 does.
  task automatic directed_last_entry();
    logic [39:0] base;
    logic [39:0] held;
    int          waited;
    note("directed last queued request");
    for (int pass = 0; pass < 8; pass++) begin
      base = 40'h00_7600_0000 + 40'(pass) * 40'h1_0000;
      for (int p = 0; p < 40; p++)
        host_read(line_of(base + 40'(p), 0), 1'b1);
      idle(20);
      backend.deliver = 1'b0;
      backend.ready_mode = 2;
      for (int i = 0; i < 9; i++)
        host_read(line_of(base + 40'(40 + i), 0), 1'b1);
      idle(20);
      held = pf_page;
      for (int i = 2; i <= 7; i++)
        host_read(line_of(held + 40'(i), 3), 1'b0);
      idle(8);
      host_read(line_of(held + 40'd1, 3), 1'b0);
      idle(pass % 4);
      backend.ready_mode = 0;

      // Wait for the held request to leave, then expect the last entry at once.
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (pf_valid && pf_page == held && waited < 40);
      if (!pf_valid || (pf_page != held + 40'd1 && pf_page != held + 40'd8))
        fail($sformatf("last entry: cycle after the handshake of %h shows %s%h, expected %h or %h", held,
                       pf_valid ? "" : "no request, page ", pf_page, held + 40'd1, held + 40'd8));
      note($sformatf("last entry: %h followed %h", pf_page, held));
      backend.deliver = 1'b1;
      settle(1500);
    end
  endtask

  // The scrub uses idle slots of the read port only. A lost fill ages out while a stream read on
  // every cycle keeps the port busy with its candidates, and is scrubbed once the stream stops.
  task automatic directed_busy_scrub();
    logic [39:0] lost = 40'h00_7700_0045;
    logic [39:0] base = 40'h00_7710_0000;
    logic [31:0] scrubbed;
    logic [31:0] during;
    note("directed scrub held off by a busy read port");
    settle(2000);
    axi_read_value(REG_SCRUBBED, scrubbed);
    host_read(line_of(lost, 0), 1'b0);
    backend.fills.delete(lost);
    idle(fill_timeout - 150);
    fork
      for (int p = 0; p < 800; p++)
        host_read(line_of(base + 40'(p), 0), 1'b1);
      begin
        idle(700);
        axi_read_value(REG_SCRUBBED, during);
      end
    join
    if (during != scrubbed)
      fail($sformatf("busy scrub: SCRUBBED rose by %0d while every slot of the read port was taken",
                     during - scrubbed));
    settle(1500);
    idle(200);
    expect_change(REG_SCRUBBED, scrubbed, 1, "busy scrub: lost fill after the stream");
  endtask

  // The intake filter holds the last 64 recorded pages. Misses on 64 new pages are each
  // recorded once, and misses on the same pages again before any fill completes are not.
  task automatic directed_filter();
    logic [39:0] base = 40'h00_7800_0000;
    logic [31:0] records;
    note("directed intake filter");
    settle(2000);
    backend.demand_latency_min = 400;
    backend.demand_latency_max = 400;
    axi_read_value(REG_DEMAND_RECORDS, records);
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 64; k++)
        host_read(line_of(base + 40'(k) * 40'h1_0001, pass + 1), 1'b0);
    idle(8);
    expect_change(REG_DEMAND_RECORDS, records, 64, "filter: two misses on each of 64 pages");
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    settle(1500);
  endtask

  // A stream of stride -1 crosses a boundary of 2^18 pages, where the candidate adder borrows
  // from the upper page bits. Every prefetch must lie just below the stream's reads.
  task automatic directed_descending();
    logic [39:0] boundary = 40'h00_7A04_0000;
    int          first;
    int          below = 0;
    note("directed descending stream across a 2^18-page boundary");
    settle(2000);
    first = sent_order.size();
    for (int k = 3; k >= -3; k--) begin
      host_read(line_of(boundary + 40'(k), 0), 1'b1);
      idle(7);
    end
    idle(30);
    for (int i = first; i < sent_order.size(); i++) begin
      if (sent_order[i] > boundary + 40'd3 || sent_order[i] + 40'd40 < boundary)
        fail($sformatf("descending: prefetch of %h from reads of %h down to %h", sent_order[i], boundary + 40'd3,
                       boundary - 40'd3));
      below += sent_order[i] < boundary;
    end
    if (below == 0)
      fail("descending: no prefetch below the boundary");
    settle(1500);
  endtask

  // Reports on the four regions beside a stream's own, one unused report each, are all taken by
  // its next read and cut its distance in half. A fifth region far away takes a slot with six
  // used reports in every pass, so each of the 16 slots is refilled from a region with counts
  // and holds each offset once. The stream's region has bit 16 set.
  task automatic directed_neighbours();
    logic [39:0] base;
    logic [39:0] filler;
    logic [39:0] want;
    longint      distance;
    int          offsets[4] = '{-2, -1, 1, 2};
    note("directed reports on neighbour regions");
    backend.latency_min = 600;
    backend.latency_max = 700;
    for (int pass = 0; pass < 20; pass++) begin
      base = 40'h00_6410_0108 + 40'(pass) * 40'h1050;
      filler = 40'h00_6500_0000 + 40'(pass) * 40'h100;
      backend.deliver = 1'b0;
      train_stream(base, 6, 8, distance);
      if (distance < 2)
        fail($sformatf("neighbours: stream from %h trained to distance %0d", base, distance));
      foreach (offsets[k])
        send_feedback(base + 40'(offsets[k] * 16), FB_UNUSED);
      repeat (6) send_feedback(filler, FB_USED);
      idle(16);
      host_read(line_of(base + 40'd6, 0), 1'b1);
      idle(7);
      host_read(line_of(base + 40'd7, 0), 1'b1);
      idle(20);
      want = base + 40'd7 + 40'(distance / 2);
      if (!sent_count.exists(want))
        fail($sformatf("neighbours: unused reports beside the region of %h did not halve distance %0d, no prefetch of %h",
                       base, distance, want));
      backend.deliver = 1'b1;
      idle(40);
    end
    backend.latency_min = 100;
    backend.latency_max = 180;
    settle(1500);
  endtask

  // A stream read so slowly that only rung 1 fits, cut back once, keeps distance 1 (the clamp),
  // so its next candidate is the page after the read. The reads run from page c - 3 to c + 1
  // of a region, where channel c has the lowest average, and the gap is set by the highest
  // average of channels c - 2 to c + 1.
  task automatic directed_rung_one();
    logic [39:0] region = 40'h00_6600_4000;
    logic [39:0] first;
    logic [31:0] value;
    int          latency[16];
    int          channel = 3;
    int          highest = 0;
    int          gap;
    longint      start;
    note("directed cut-back at rung 1");
    settle(1500);
    for (int c = 0; c < 16; c++) begin
      axi_read_value(REG_CHAN_LATENCY + 12'(4 * c), value);
      latency[c] = int'(value);
    end
    for (int c = 3; c <= 14; c++)
      if (latency[c] < latency[channel])
        channel = c;
    for (int c = channel - 2; c <= channel + 1; c++)
      highest = latency[c] > highest ? latency[c] : highest;
    gap = highest / 2 + 24;
    first = region + 40'(channel - 3);
    note($sformatf("rung 1: channel %0d at %0d, reads every %0d cycles", channel, latency[channel], gap));
    for (int n = 0; n < 3; n++) begin
      host_read(line_of(first + 40'(n), 0), 1'b1);
      idle(n < 2 ? gap - 1 : 10);
    end

    // Four unused reports reach the read that writes the distance. Completions wait only
    // around the candidate of the read after it.
    repeat (4) send_feedback(first, FB_UNUSED);
    idle(gap - 11);
    host_read(line_of(first + 40'd3, 0), 1'b1);
    idle(gap - 21);
    backend.deliver = 1'b0;
    idle(20);
    start = edge_index;
    host_read(line_of(first + 40'd4, 0), 1'b1);
    idle(16);
    backend.deliver = 1'b1;
    if (!sent_count.exists(first + 40'd5) || sent_edge[first + 40'd5] < start)
      fail($sformatf("rung 1: no prefetch of %h at distance 1 after the cut-back", first + 40'd5));
    else if (sent_priority[first + 40'd5] != 4'd15)
      fail($sformatf("rung 1: %h left with priority %0d, expected 15", first + 40'd5, sent_priority[first + 40'd5]));
    settle(1500);
  endtask

  // Three reads on consecutive cycles form a stride-40 stream across a 2048-page boundary, which
  // falls between the first two pages or the last two, going up or down. Page bit 25 is set.
  task automatic directed_history_back_to_back();
    logic [39:0] boundary;
    logic [39:0] first;
    logic [39:0] want;
    int          stride;
    note("directed stride history, reads back to back across a 2048-page boundary");
    for (int down = 0; down < 2; down++)
      for (int late = 0; late < 2; late++) begin
        boundary = 40'h00_6620_0800 + 40'(2 * down + late) * 40'h1_0000;
        stride = down ? -40 : 40;
        first = boundary + 40'(down ? 20 + 40 * late : -20 - 40 * late);
        backend.deliver = 1'b0;
        for (int n = 0; n < 3; n++)
          host_read(line_of(first + 40'(n * stride), 0), 1'b1);
        idle(20);
        want = first + 40'(3 * stride);
        if (!sent_count.exists(want))
          fail($sformatf("history back to back: stride %0d from %h gave no prefetch of %h", stride, first, want));
        else if (sent_priority[want] != 4'd15)
          fail($sformatf("history back to back: %h left with priority %0d, expected 15", want, sent_priority[want]));
        backend.deliver = 1'b1;
        idle(8);
      end
  endtask

  // A step read right behind the read that set its stride has its next page inside the region,
  // so it writes no carry entry. After the stream learns another stride, a read of that page
  // is of class learn and gives no candidate. Page bit 9 is set.
  task automatic directed_next_inside();
    logic [39:0] first = 40'h00_6700_0200;
    note("directed next page inside the region, behind the newest update");
    backend.deliver = 1'b0;
    host_read(line_of(first, 0), 1'b1);
    idle(3);
    host_read(line_of(first + 40'd1, 0), 1'b1);
    host_read(line_of(first + 40'd2, 0), 1'b1);
    idle(12);
    if (!sent_count.exists(first + 40'd3))
      fail($sformatf("next inside: step read of %h gave no prefetch of %h", first + 40'd2, first + 40'd3));
    read_candidates(first + 40'd7, 0, "next inside: learn read of stride 5");
    read_candidates(first + 40'd3, 0, "next inside: read of the page after the step");
    backend.deliver = 1'b1;
    idle(8);
  endtask

  // Eight streams fill one set, seven at confidence 3 and one at 2. A ninth region evicts the
  // stream of confidence 2, and a read of that stream's next page in the next cycle misses.
  task automatic directed_stale_way();
    logic [39:0] base = 40'h00_6800_4050;
    logic [39:0] region_page[9];
    logic [31:0] previous;
    note("directed read of an evicted stream one cycle after the eviction");
    foreach (region_page[k])
      region_page[k] = base + 40'(k) * 40'h800;
    backend.deliver = 1'b0;
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 8; k++) begin
        if (n < 3 || k != 7)
          host_read(line_of(region_page[k] + 40'(n), 0), 1'b1);
        idle(3);
      end
    backend.deliver = 1'b1;
    idle(100);
    axi_read_value(REG_CANDIDATES, previous);
    host_read(line_of(region_page[8], 0), 1'b1);
    host_read(line_of(region_page[7] + 40'd3, 0), 1'b1);
    idle(12);
    expect_change(REG_CANDIDATES, previous, 0, "stale way: new region, then the evicted stream's next page");
    settle(1500);
  endtask

  // Three stride-32 streams read in turn, one every 4 cycles each, so each carry lookup meets
  // the carry write of the read three cycles ahead, and each stream's entries go round all 16
  // slots. Every read from a stream's third on gives a candidate.
  task automatic directed_carry_writes();
    logic [39:0] first[3] = '{40'h00_6900_0000, 40'h00_6910_0013, 40'h00_6920_0405};
    logic [31:0] previous;
    longint      start;
    int          want = 0;
    note("directed carry lookups beside carry writes");
    settle(1500);
    axi_read_value(REG_CANDIDATES, previous);
    backend.deliver = 1'b0;
    start = edge_index + 8;
    for (int n = 0; n < 23; n++)
      for (int s = 0; s < 3; s++)
        if (s < 2 || n >= 3) begin
          plan_read(start + 4 * n + s, first[s] + 40'(32 * (s < 2 ? n : n - 3)), 1'b1);
          want += (s < 2 ? n : n - 3) >= 2;
        end
    play_plan(start);
    idle(20);
    expect_change(REG_CANDIDATES, previous, want, "carry writes: three interleaved stride-32 streams");
    backend.deliver = 1'b1;
    settle(1500);
  endtask

  // A record that finds its set full marks it and lists its page. The completion of the page
  // in the record's own cycle leaves the mark, and one in any of the next four cycles releases
  // it, so once the set's other fills have completed a stream's candidate into the set is
  // dropped or leaves.
  task automatic directed_mark_boundary();
    logic [39:0] page;
    logic [39:0] target;
    logic [31:0] marks;
    logic [31:0] drops;
    logic [31:0] value;
    longint      start;
    note("directed mark release at the record's cycle and the next");
    settle(1500);
    for (int late = 0; late < 5; late++) begin
      page = 40'h00_6B00_0015 + 40'(late) * 40'h1_0010;
      target = page + 40'h1000;
      backend.demand_latency_min = 900;
      backend.demand_latency_max = 900;
      for (int i = 0; i < 4; i++)
        host_read(line_of(page + 40'(128 * (i + 1)), 0), 1'b0);
      idle(20);
      axi_read_value(REG_UNTRACKED_MARKS, marks);
      start = edge_index + 4;
      plan_read(start, page, 1'b0);
      plan_completion(start + 2 + late, page);
      play_plan(start);
      idle(20);
      axi_read_value(REG_UNTRACKED_MARKS, value);
      note($sformatf("mark boundary: completion %0d cycles after the record, %0d sets marked", late, value - marks));

      // complete the set's other fills, then offer the stream's candidate
      start = edge_index + 4;
      for (int i = 0; i < 4; i++)
        plan_completion(start + i, page + 40'(128 * (i + 1)));
      play_plan(start);
      idle(10);
      backend.demand_latency_min = backend.latency_min;
      backend.demand_latency_max = backend.latency_max;
      axi_read_value(REG_DEDUPE_DROPS, drops);
      for (int k = 3; k > 0; k--) begin
        host_read(line_of(target - 40'(k), 0), 1'b1);
        idle(3);
      end
      idle(12);
      expect_change(REG_DEDUPE_DROPS, drops, late > 0 ? 0 : 1,
                    $sformatf("mark boundary: candidate into the set, completion %0d cycles after the record", late));
      if ((late > 0) != sent_count.exists(target))
        fail($sformatf("mark boundary: %h %s with the completion %0d cycles after the record", target,
                       late > 0 ? "did not leave" : "left", late));
    end
    settle(1500);
  endtask

  // A blocked record's check and a completion of its page never share the D2 slot. A completion
  // one or more cycles after the record reaches D2 after the check has marked the set, and
  // releases the mark through the list of marks, so a candidate into the set leaves once the
  // set's other fills complete. The marks of earlier checks time out first, so that the list
  // has a free entry.
  task automatic directed_completion_at_check();
    logic [39:0] page;
    logic [39:0] target;
    logic [31:0] marks;
    logic [31:0] drops;
    longint      start;
    note("directed completion at the blocked record's check");
    settle(1500);
    idle(2 * fill_timeout + 16);
    for (int late = 1; late <= 12; late++) begin
      page = 40'h00_6D00_0035 + 40'(late) * 40'h1_0010;
      target = page + 40'h1000;

      // let the last candidate's fill complete, so that no completion takes its slot
      idle(200);

      // fill the set with four demand fills that stay out
      backend.demand_latency_min = 900;
      backend.demand_latency_max = 900;
      for (int i = 0; i < 4; i++)
        host_read(line_of(page + 40'(128 * (i + 1)), 0), 1'b0);
      idle(20);
      axi_read_value(REG_UNTRACKED_MARKS, marks);

      // the record finds the set full, and its page completes late cycles after it
      start = edge_index + 4;
      plan_read(start, page, 1'b0);
      plan_completion(start + 2 + late, page);
      play_plan(start);
      idle(20);
      note($sformatf("completion at check: completion %0d cycles after the record", late));
      expect_change(REG_UNTRACKED_MARKS, marks, 1,
                    $sformatf("completion at check: record into a full set, completion %0d cycles after it", late));

      // complete the set's other fills, then offer the stream's candidate
      start = edge_index + 4;
      for (int i = 0; i < 4; i++)
        plan_completion(start + i, page + 40'(128 * (i + 1)));
      play_plan(start);
      idle(10);
      backend.demand_latency_min = backend.latency_min;
      backend.demand_latency_max = backend.latency_max;
      axi_read_value(REG_DEDUPE_DROPS, drops);
      for (int k = 3; k > 0; k--) begin
        host_read(line_of(target - 40'(k), 0), 1'b1);
        idle(3);
      end
      idle(12);
      expect_change(REG_DEDUPE_DROPS, drops, 0,
                    $sformatf("completion at check: candidate into the set, completion %0d cycles after the record", late));
      if (!sent_count.exists(target))
        fail($sformatf("completion at check: %h did not leave with the completion %0d cycles after the record",
                       target, late));
    end
    settle(1500);
  endtask

  // Three demand records wait behind a record whose set is full while unmatched completions
  // hold the read port. The completion of the first, 7 cycles after its record, removes it. The
  // third record's page completes in the record's own cycle, which keeps it, and misses again
  // two cycles later, which joins the waiting record. A second completion in the cycle of that
  // miss keeps the joined record, which is then written and, with no fill left to complete it,
  // scrubbed. So the scrub clears exactly one entry of the part.
  task automatic directed_waiting_record();
    logic [39:0] page = 40'h00_6A00_0033;
    logic [39:0] waiting[3];
    logic [31:0] unmatched;
    logic [31:0] scrubbed;
    logic [31:0] value;
    longint      start;
    int          fillers = 0;
    note("directed completions of waiting demand records");
    settle(1500);
    backend.demand_latency_min = 700;
    backend.demand_latency_max = 700;
    for (int i = 0; i < 4; i++)
      host_read(line_of(page + 40'(128 * (i + 1)), 0), 1'b0);
    idle(20);
    axi_read_value(REG_CPL_UNMATCHED, unmatched);
    axi_read_value(REG_SCRUBBED, scrubbed);
    foreach (waiting[i])
      waiting[i] = 40'h00_6A10_0000 + 40'(i) * 40'h1001;
    start = edge_index + 4;
    for (int i = 0; i < 30; i++)
      if (i == 14) begin
        plan_completion(start + i, waiting[0]);
      end else if (i == 9 || i == 12) begin
        plan_completion(start + i, waiting[2]);
      end else begin
        plan_completion(start + i, 40'hED_0000_0000 + 40'(i));
        fillers++;
      end
    plan_read(start + 4, page, 1'b0);
    foreach (waiting[i])
      plan_read(start + 5 + i, waiting[i], 1'b0);
    plan_read(start + 10, waiting[2], 1'b0);
    play_plan(start);
    idle(20);

    // The two completions that meet only the newer record of their page may or may not count
    // as unmatched. The scrub count below settles the records.
    axi_read_value(REG_CPL_UNMATCHED, value);
    if (value - unmatched < 32'(fillers) || value - unmatched > 32'(fillers + 2))
      fail($sformatf("waiting record: CPL_UNMATCHED rose by %0d, expected %0d to %0d", value - unmatched, fillers,
                     fillers + 2));
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
    settle(1500);
    idle(9 * ((fill_timeout + 7) / 8) + 300);
    expect_change(REG_SCRUBBED, scrubbed, 1, "waiting record: entries left after the completions");
  endtask

  // A demand record that arrives at a full queue whose oldest record has a free way but is still
  // under its check marks its own set and is dropped. The oldest record waits behind unmatched
  // completions in a full set, and seven records queue behind it. The last completion frees a
  // way of that set, the idle slot after it checks the oldest record, and the next record arrives
  // in that check's last cycle. An earlier mark keeps the first list entry, so the new mark takes
  // the second. With the marking page absent, its completion releases the mark. With its
  // prefetch in the table, the release check in a later idle slot does.
  task automatic directed_overflow_mark(bit prefetched);
    logic [39:0] base = 40'h00_9100_0000 + (prefetched ? 40'h40_0000 : 40'h0);
    logic [39:0] listed = base + 40'h7_0000 + 40'h11;
    logic [39:0] blocked = base + 40'h22;
    logic [39:0] arriving = base + 40'h3_0000 + 40'h33;
    logic [39:0] target;
    logic [31:0] marks;
    logic [31:0] drops;
    longint      start;
    string       what = prefetched ? "overflow mark, page in the table" : "overflow mark, page absent";
    int          latency[4] = '{backend.latency_min, backend.latency_max, backend.demand_latency_min,
                                backend.demand_latency_max};
    note($sformatf("directed %s", what));
    settle(1500);
    idle(2 * fill_timeout + 16);
    backend.demand_latency_min = 900;
    backend.demand_latency_max = 900;
    backend.latency_min = 900;
    backend.latency_max = 900;

    // mark one set through a blocked record, which takes the first list entry
    for (int i = 1; i <= 4; i++)
      host_read(line_of(listed + 40'(i) * 40'h80, 0), 1'b0);
    idle(20);
    host_read(line_of(listed, 0), 1'b0);
    idle(20);

    // fill the set of the oldest record, and prefetch the arriving page if asked
    for (int i = 1; i <= 4; i++)
      host_read(line_of(blocked + 40'(i) * 40'h80, 0), 1'b0);
    if (prefetched) begin
      for (int k = 3; k > 0; k--) begin
        host_read(line_of(arriving - 40'(k), 0), 1'b1);
        idle(3);
      end
      idle(12);
      if (!sent_count.exists(arriving))
        fail($sformatf("%s: no prefetch of %h to start with", what, arriving));
    end
    idle(20);
    axi_read_value(REG_UNTRACKED_MARKS, marks);

    // oldest record and seven behind it under completions, then the arriving record
    start = edge_index + 8;
    for (int i = 0; i < 16; i++)
      plan_completion(start + i, 40'hEC_0000_0000 + 40'(i) * 40'h80 + 40'h5A);
    plan_completion(start + 16, blocked + 40'h80);
    plan_read(start + 4, blocked, 1'b0);
    for (int i = 1; i <= 7; i++)
      plan_read(start + 4 + i, base + 40'h5_0000 + 40'(i) * 40'h1001 + 40'h40, 1'b0);
    plan_read(start + 18, arriving, 1'b0);
    play_plan(start);
    idle(30);
    expect_change(REG_UNTRACKED_MARKS, marks, 1, $sformatf("%s: record at a full queue", what));

    // a candidate into the marked set is dropped until the release
    if (!prefetched) begin
      target = arriving + 40'h1000;
      axi_read_value(REG_DEDUPE_DROPS, drops);
      for (int k = 3; k > 0; k--) begin
        host_read(line_of(target - 40'(k), 0), 1'b1);
        idle(3);
      end
      idle(12);
      expect_change(REG_DEDUPE_DROPS, drops, 1, $sformatf("%s: candidate into the marked set", what));
      if (sent_count.exists(target))
        fail($sformatf("%s: %h left into a marked set", what, target));
      start = edge_index + 4;
      plan_completion(start, arriving);
      play_plan(start);
      idle(20);
    end

    // after the release a candidate into the set leaves
    target = arriving + 40'h2000;
    axi_read_value(REG_DEDUPE_DROPS, drops);
    for (int k = 3; k > 0; k--) begin
      host_read(line_of(target - 40'(k), 0), 1'b1);
      idle(3);
    end
    idle(12);
    expect_change(REG_DEDUPE_DROPS, drops, 0, $sformatf("%s: candidate after the release", what));
    if (!sent_count.exists(target))
      fail($sformatf("%s: %h did not leave after the release", what, target));
    backend.latency_min = latency[0];
    backend.latency_max = latency[1];
    backend.demand_latency_min = latency[2];
    backend.demand_latency_max = latency[3];
    settle(1500);
  endtask

  // SCRUBBED counts each entry that the scrub clears, once. A lost fill ages out while unmatched
  // completions into its set hold the read port, and a record written beside it asks for a
  // revisit of the set in that time. The revisit waits for an idle slot, so the lost fill is
  // counted once, when it is cleared.
  task automatic directed_scrub_count();
    logic [39:0] lost = 40'h00_9300_0066;
    logic [31:0] scrubbed;
    longint      written;
    longint      start;
    int          epoch = (fill_timeout + 7) / 8;
    note("directed scrub count under completions");
    settle(1500);
    axi_read_value(REG_SCRUBBED, scrubbed);
    host_read(line_of(lost, 0), 1'b0);
    backend.fills.delete(lost);
    written = edge_index;
    start = written + fill_timeout - 20;
    for (int i = 0; i < 9 * epoch - fill_timeout + 80; i++)
      plan_completion(start + i, 40'hEB_0000_0000 + 40'(i) * 40'h80 + 40'h66);
    plan_read(written + 9 * epoch + 16, lost + 40'h1000, 1'b0);
    play_plan(start);
    idle(400);
    expect_change(REG_SCRUBBED, scrubbed, 1, "scrub count: one lost fill");
    settle(1500);
  endtask

  // A second mark on a set that is already marked stays until it times out, even when the page
  // of the first mark completes. The first mark comes from a blocked record of the listed page,
  // which takes a list entry. The second comes from a record that arrives at a full queue, as in
  // the overflow mark above, and drops that entry. The set's bit 3 is 0.
  task automatic directed_second_mark();
    logic [39:0] base = 40'h00_9500_0000;
    logic [39:0] listed = base + 40'h7_0000 + 40'h11;
    logic [39:0] blocked = base + 40'h22;
    logic [39:0] arriving = base + 40'h3_0000 + 40'h11;
    logic [39:0] target = arriving + 40'h1000;
    logic [31:0] marks;
    logic [31:0] drops;
    longint      start;
    int          latency[4] = '{backend.latency_min, backend.latency_max, backend.demand_latency_min,
                                backend.demand_latency_max};
    note("directed second mark on a marked set");
    settle(1500);
    idle(2 * fill_timeout + 16);
    backend.demand_latency_min = 900;
    backend.demand_latency_max = 900;
    backend.latency_min = 900;
    backend.latency_max = 900;

    // mark the set through a blocked record of the listed page
    for (int i = 1; i <= 4; i++)
      host_read(line_of(listed + 40'(i) * 40'h80, 0), 1'b0);
    idle(20);
    axi_read_value(REG_UNTRACKED_MARKS, marks);
    host_read(line_of(listed, 0), 1'b0);
    idle(20);
    expect_change(REG_UNTRACKED_MARKS, marks, 1, "second mark: blocked record of the listed page");

    // fill the set of the oldest record
    for (int i = 1; i <= 4; i++)
      host_read(line_of(blocked + 40'(i) * 40'h80, 0), 1'b0);
    idle(20);
    axi_read_value(REG_UNTRACKED_MARKS, marks);

    // oldest record and seven behind it under completions, then a record into the marked set
    start = edge_index + 8;
    for (int i = 0; i < 16; i++)
      plan_completion(start + i, 40'hEE_0000_0000 + 40'(i) * 40'h80 + 40'h5A);
    plan_completion(start + 16, blocked + 40'h80);
    plan_read(start + 4, blocked, 1'b0);
    for (int i = 1; i <= 7; i++)
      plan_read(start + 4 + i, base + 40'h5_0000 + 40'(i) * 40'h1001 + 40'h40, 1'b0);
    plan_read(start + 18, arriving, 1'b0);
    play_plan(start);
    idle(30);
    expect_change(REG_UNTRACKED_MARKS, marks, 1, "second mark: record at a full queue into the marked set");

    // complete the listed page, then the set's other fills
    start = edge_index + 4;
    plan_completion(start, listed);
    for (int i = 1; i <= 4; i++)
      plan_completion(start + 2 + i, listed + 40'(i) * 40'h80);
    play_plan(start);
    idle(20);

    // the set stays marked, so a candidate into it is dropped
    axi_read_value(REG_DEDUPE_DROPS, drops);
    for (int k = 3; k > 0; k--) begin
      host_read(line_of(target - 40'(k), 0), 1'b1);
      idle(3);
    end
    idle(12);
    expect_change(REG_DEDUPE_DROPS, drops, 1, "second mark: candidate after the listed page completed");
    if (sent_count.exists(target))
      fail($sformatf("second mark: %h left into a set marked twice", target));
    backend.latency_min = latency[0];
    backend.latency_max = latency[1];
    backend.demand_latency_min = latency[2];
    backend.demand_latency_max = latency[3];
    settle(1500);
  endtask

  // Victim choice by age class and confidence, each case in a stream set of its own and after
  // a reset, so that the set starts empty and the victim pointer counts from 0. Way k of the
  // set is allocated by the k-th read and trained to confidence conf[k]. Its last read lands
  // age[k] cycles before the read that allocates the ninth stream, and the victim that the
  // rules of Victim choice give is checked by reading every stream again: a kept stream steps
  // and gives a candidate, the evicted one is read last and starts a new stream.
  int victim_pointer = 0;

  function automatic int predicted_victim(int conf[8], longint age[8], int pointer);
    bit chosen[8];
    int lowest = 8;
    int limit = 0;
    foreach (age[k])
      if (age[k] >= 1024)
        limit = 1024;
    if (limit == 0)
      foreach (age[k])
        if (age[k] >= 64)
          limit = 64;
    foreach (age[k]) begin
      chosen[k] = age[k] >= limit;
      if (chosen[k] && conf[k] < lowest)
        lowest = conf[k];
    end
    for (int step = 0; step < 8; step++)
      if (chosen[(pointer + step) % 8] && conf[(pointer + step) % 8] == lowest)
        return (pointer + step) % 8;
    return -1;
  endfunction

  task automatic victim_case(string what, logic [39:0] base, int conf[8], int age[8], int phase = -1);
    int          spread[9] = '{0, 1, 3, 6, 10, 15, 21, 28, 36};
    logic [39:0] region_page[9];
    longint      read_edge[8];
    longint      measured[8];
    longint      start;
    longint      allocate_edge;
    int          oldest = 0;
    int          victim;
    note($sformatf("directed victim classes: %s", what));
    foreach (region_page[k])
      region_page[k] = base + 40'(spread[k]) * 40'h800;

    // allocate ways 0 to 7 of the empty set, then train all but the last read of each
    for (int k = 0; k < 8; k++) begin
      host_read(line_of(region_page[k], 0), 1'b1);
      idle(5);
    end
    victim_pointer = (victim_pointer + 8) % 8;
    for (int k = 0; k < 8; k++)
      for (int step = 1; step < conf[k]; step++) begin
        host_read(line_of(region_page[k] + 40'(step), 0), 1'b1);
        idle(5);
      end

    // place each way's last read age[k] edges before the allocation
    foreach (age[k])
      oldest = age[k] > oldest ? age[k] : oldest;
    start = edge_index + 8;
    allocate_edge = start + oldest;
    if (phase >= 0)
      allocate_edge += longint'((phase - allocate_edge % 64 + 64) % 64);
    for (int k = 0; k < 8; k++) begin
      read_edge[k] = allocate_edge - age[k];
      plan_read(read_edge[k], region_page[k] + 40'(conf[k]), 1'b1);
    end
    plan_read(allocate_edge, region_page[8], 1'b1);
    play_plan(allocate_edge - oldest);
    foreach (measured[k])
      measured[k] = allocate_edge - read_edge[k];
    victim = predicted_victim(conf, measured, victim_pointer);
    victim_pointer = (victim_pointer + 1) % 8;
    note($sformatf("victim classes: %s, way %0d expected, allocation at edge %0d (edge mod 64 = %0d)", what, victim,
                   allocate_edge, allocate_edge % 64));
    idle(12);

    // read the kept streams, then the evicted one
    for (int k = 0; k < 8; k++)
      if (k != victim)
        read_candidates(region_page[k] + 40'(conf[k] + 1), 1, $sformatf("victim classes: %s, kept stream of way %0d", what, k));
    read_candidates(region_page[victim] + 40'(conf[victim] + 1), 0,
                    $sformatf("victim classes: %s, evicted stream of way %0d", what, victim));
    victim_pointer = (victim_pointer + 1) % 8;
  endtask

  task automatic directed_victim_classes();
    note("directed victim choice by age class and confidence");

    // Young ways of the lowest confidence beside idle ones. Ways 3 and 7 moved 60 and 40
    // cycles ago, so the victim comes from the six idle ways. The time base is not visible at
    // the ports, so the case runs again with the allocation on edges 16 and 48 modulo 64. In
    // one of the two, way 3's age borrows from bit 6 of the time.
    victim_case("young ways of low confidence", 40'h00_A000_0010, '{2, 2, 2, 1, 2, 2, 2, 1},
                '{300, 260, 220, 60, 180, 140, 100, 40});
    victim_case("young ways of low confidence, allocation on edge 16 modulo 64", 40'h00_A100_0020, '{2, 2, 2, 1, 2, 2, 2, 1},
                '{300, 260, 220, 60, 180, 140, 100, 40}, 16);
    victim_case("young ways of low confidence, allocation on edge 48 modulo 64", 40'h00_A200_0030, '{2, 2, 2, 1, 2, 2, 2, 1},
                '{300, 260, 220, 60, 180, 140, 100, 40}, 48);

    // One idle way of the highest confidence among young ones: it is the only way of 64 cycles
    // or more, so it goes.
    victim_case("one idle way of high confidence", 40'h00_A300_0040, '{2, 2, 2, 2, 2, 2, 2, 3},
                '{50, 44, 38, 30, 24, 18, 12, 200});

    // Ways of 1,024 cycles or more go first whatever their confidence.
    victim_case("long-idle ways of high confidence", 40'h00_A400_0050, '{1, 4, 1, 1, 1, 3, 1, 1},
                '{600, 1200, 400, 300, 50, 1100, 30, 10});

    // Equal confidence in all three classes: the pointer picks among the long-idle ways.
    victim_case("equal confidence in three classes", 40'h00_A500_0060, '{2, 2, 2, 2, 2, 2, 2, 2},
                '{500, 400, 1300, 300, 50, 30, 1150, 10});
  endtask

  // The scrub counts its epochs from the end of the core reset, and an epoch ends once it is
  // ceil(FILL_TIMEOUT / 8) unstalled cycles long for the value of the moment. FILL_TIMEOUT is
  // written in the first epoch and eight demand records early in the second, so their entries
  // are old only when the tenth epoch begins. The back end never completes them.
  task automatic directed_scrub_epochs();
    int          timeout = 8000;
    int          epoch = (timeout + 7) / 8;
    logic [39:0] page;
    logic [31:0] scrubbed;
    note("directed scrub epochs after a reset");

    // keep the reset value at the first write, then shorten it early in the first epoch
    fill_timeout = 32'h2_0000;
    settle(1500);
    pulse_reset(8);
    after_reset(1'b0);
    axi_write_check(REG_FILL_TIMEOUT, timeout);
    fill_timeout = timeout;
    rules.holdoff = timeout;
    backend.latency_bound = timeout - 64;

    // write eight entries early in the second epoch, in sets of their own
    if (rules.rise_age > 6 + epoch / 4)
      fail($sformatf("scrub epochs: FILL_TIMEOUT written %0d edges after reset, late in the first epoch", rules.rise_age));
    wait (rules.rise_age >= 6 + epoch + 30);
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      page = 40'h00_9600_0000 + 40'(i * i) * 40'h1_3001 + 40'(i) * 40'h11;
      host_read(line_of(page, 0), 1'b0);
      backend.fills.delete(page);
      idle(3);
    end

    // check that none is scrubbed before the tenth epoch and all are in it
    wait (rules.rise_age >= 6 + 10 * epoch - 300);
    @(negedge clk);
    axi_read_value(REG_SCRUBBED, scrubbed);
    if (scrubbed != 0)
      fail($sformatf("scrub epochs: %0d entries scrubbed 300 cycles before the tenth epoch", scrubbed));
    wait (rules.rise_age >= 6 + 10 * epoch + 600);
    @(negedge clk);
    axi_read_value(REG_SCRUBBED, scrubbed);
    if (scrubbed != 8)
      fail($sformatf("scrub epochs: %0d of 8 entries scrubbed 600 cycles into the tenth epoch", scrubbed));
  endtask

  // A mark whose page has its prefetch in the table is released only by a release check in an
  // idle slot. While candidates hold the read port in every cycle, no idle slot comes, so a
  // candidate of the listed page itself, which is dropped as outstanding, releases nothing, and
  // a later candidate into the set is dropped. The record at a full queue is set up as in the
  // overflow mark above.
  task automatic directed_release_busy_port();
    logic [39:0] base = 40'h00_9800_0000;
    logic [39:0] listed = base + 40'h7_0000 + 40'h11;
    logic [39:0] blocked = base + 40'h22;
    logic [39:0] arriving = base + 40'h3_0000 + 40'h3B;
    logic [39:0] target = arriving + 40'h1000;
    logic [39:0] filler = base + 40'h9_0000 + 40'h1_0000;
    logic [31:0] marks;
    logic [31:0] drops;
    longint      start;
    int          filler_step = 3;
    int          latency[4] = '{backend.latency_min, backend.latency_max, backend.demand_latency_min,
                                backend.demand_latency_max};
    note("directed mark release under a busy read port");
    settle(1500);
    idle(2 * fill_timeout + 16);
    backend.demand_latency_min = 900;
    backend.demand_latency_max = 900;
    backend.latency_min = 900;
    backend.latency_max = 900;

    // mark one set through a blocked record, which takes the first list entry
    for (int i = 1; i <= 4; i++)
      host_read(line_of(listed + 40'(i) * 40'h80, 0), 1'b0);
    idle(20);
    host_read(line_of(listed, 0), 1'b0);
    idle(20);

    // fill the set of the oldest record and prefetch the arriving page
    for (int i = 1; i <= 4; i++)
      host_read(line_of(blocked + 40'(i) * 40'h80, 0), 1'b0);
    for (int k = 3; k > 0; k--) begin
      host_read(line_of(arriving - 40'(k), 0), 1'b1);
      idle(3);
    end
    idle(12);
    if (!sent_count.exists(arriving))
      fail($sformatf("release under a busy port: no prefetch of %h to start with", arriving));

    // train the target's stream and a filler stream, each one read short of a candidate
    host_read(line_of(target - 40'd3, 0), 1'b1);
    idle(3);
    host_read(line_of(target - 40'd2, 0), 1'b1);
    idle(3);
    for (int k = 0; k < filler_step; k++) begin
      host_read(line_of(filler + 40'(k), 0), 1'b1);
      idle(3);
    end
    idle(20);
    axi_read_value(REG_UNTRACKED_MARKS, marks);
    axi_read_value(REG_DEDUPE_DROPS, drops);

    // oldest record and seven behind it under completions, then the arriving record, then a
    // candidate in every cycle: the filler stream's, the arriving page's and the target's
    start = edge_index + 8;
    for (int i = 0; i < 16; i++)
      plan_completion(start + i, 40'hEF_0000_0000 + 40'(i) * 40'h80 + 40'h5A);
    plan_completion(start + 16, blocked + 40'h80);
    plan_read(start + 4, blocked, 1'b0);
    for (int i = 1; i <= 7; i++)
      plan_read(start + 4 + i, base + 40'h5_0000 + 40'(i) * 40'h1001 + 40'h40, 1'b0);
    plan_read(start + 18, arriving, 1'b0);
    // The listed page's own candidate comes from a stream of stride 32 that the stride history
    // starts at its third page, with distance 1.
    plan_read(start + 13, arriving - 40'd96, 1'b1);
    plan_read(start + 15, arriving - 40'd64, 1'b1);
    for (int at = 13; at <= 27; at++)
      if (at == 19) begin
        plan_read(start + at, arriving - 40'd32, 1'b1);
      end else if (at == 13 || at == 15) begin
        continue;
      end else if (at == 21) begin
        plan_read(start + at, target - 40'd1, 1'b1);
      end else if (at != 18) begin
        plan_read(start + at, filler + 40'(filler_step), 1'b1);
        filler_step++;
      end
    play_plan(start);
    idle(30);
    expect_change(REG_UNTRACKED_MARKS, marks, 1, "release under a busy port: record at a full queue");
    expect_change(REG_DEDUPE_DROPS, drops, 2, "release under a busy port: the listed page's and the target's candidates");
    if (sent_count.exists(target))
      fail($sformatf("release under a busy port: %h left into the marked set", target));
    backend.latency_min = latency[0];
    backend.latency_max = latency[1];
    backend.demand_latency_min = latency[2];
    backend.demand_latency_max = latency[3];
    settle(1500);
  endtask

  // A completion of a recorded page takes it out of the intake's filter, so a later miss on the
  // page is recorded again, and a miss before its next completion is not. Sixty-four pages take
  // every slot of the filter once.
  task automatic directed_filter_completion();
    logic [39:0] base = 40'h00_9900_0045;
    logic [31:0] records;
    int          waited = 0;
    note("directed filter entries cleared by completions");
    settle(1500);
    for (int pass = 1; pass < 4; pass++) begin
      axi_read_value(REG_DEMAND_RECORDS, records);
      for (int k = 0; k < 64; k++)
        host_read(line_of(base + 40'(k) * 40'h1_0001, pass), 1'b0);
      idle(8);
      expect_change(REG_DEMAND_RECORDS, records, pass < 3 ? 64 : 0,
                    $sformatf("filter: misses on 64 pages, pass %0d", pass));

      // let every fill complete after the first pass
      while (pass == 1 && backend.fills.size() > 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      idle(4);
    end
    settle(1500);
  endtask

  // Pages 2,600 cycles apart against channel latencies of at most 2,048 leave the largest rung
  // at 1. Four unused reports raise the stream's cut-back level to 1, and max(1, 1 >> 1) keeps
  // its distance at 1.
  task automatic directed_distance_floor();
    logic [39:0] base = 40'h00_9A00_0030;
    note("directed distance floor after a cut-back");
    for (int k = 0; k < 3; k++) begin
      host_read(line_of(base + 40'(k), 0), 1'b1);
      idle(k < 2 ? 2600 : 5);
    end
    repeat (4) send_feedback(base, FB_UNUSED);
    idle(10);
    host_read(line_of(base + 40'd3, 0), 1'b1);
    idle(5);
    host_read(line_of(base + 40'd4, 0), 1'b1);
    idle(12);
    foreach (sent_count[page])
      if (page >= base && page < base + 40'h10)
        note($sformatf("distance floor: %h sent", page));
    if (!sent_count.exists(base + 40'd5))
      fail($sformatf("distance floor: no prefetch of %h at distance 1 after the cut-back", base + 40'd5));
  endtask

  // An epoch of more than 8,191 cycles. An entry whose fill never completes is scrubbed no
  // earlier than FILL_TIMEOUT and no later than 9 epochs after its write, once the scrub walk
  // comes by.
  task automatic long_epoch_scrub();
    int          timeout = 65544;
    int          epoch = (timeout + 7) / 8;
    logic [39:0] page = 40'h00_9B00_0077;
    logic [31:0] scrubbed;
    longint      written;
    note("scrub with epochs of more than 8,191 cycles");
    settle(1500);
    axi_write_check(REG_FILL_TIMEOUT, timeout);
    fill_timeout = timeout;
    backend.latency_bound = timeout - 64;
    axi_read_value(REG_SCRUBBED, scrubbed);
    host_read(line_of(page, 0), 1'b0);
    backend.fills.delete(page);
    written = edge_index;
    idle(timeout - 200);
    expect_change(REG_SCRUBBED, scrubbed, 0, "long epochs: 200 cycles before FILL_TIMEOUT");
    idle(9 * epoch - timeout + 800);
    expect_change(REG_SCRUBBED, scrubbed, 1, "long epochs: 600 cycles after 9 epochs");
    note($sformatf("long epochs: checked %0d cycles after the write", edge_index - written));
  endtask

  // Cases at the ends of the issue queue, the demand-record queue and the page range. Each
  // starts after a reset, so that every table is empty and the feedback ring is at slot 0.
  task automatic restart_case(string what);
    settle(2000);
    pulse_reset(8);
    after_reset();
    expect_register(REG_STATUS, 32'h0, 32'h2);
    note(what);
  endtask

  // pages sent on pf_* from entry first of the sent order, as offsets from origin
  function automatic string pages_since(int first, logic [39:0] origin);
    string text = "";
    for (int i = first; i < sent_order.size(); i++)
      text = {text, $sformatf(" P+%0d", longint'(sent_order[i] - origin))};
    return text == "" ? " none" : text;
  endfunction

  // pages sent on pf_* from entry first of the sent order, with their first priority
  function automatic string pages_with_priority(int first);
    string text = "";
    for (int i = first; i < sent_order.size(); i++)
      text = {text, $sformatf(" %h (priority %0d)", sent_order[i], sent_priority[sent_order[i]])};
    return text == "" ? " none" : text;
  endfunction

  // A request removed by a demand record gives up its place in the issue queue. Under pf_ready
  // low a stride-one stream fills pf_* and the queue and loses five candidates, misses remove
  // three queued requests, and the three candidates after them are queued.
  task automatic removed_request_place();
    logic [39:0] first = 40'h00_C000_0000;
    int          leave[9] = '{3, 35, 37, 39, 41, 42, 48, 49, 50};
    string       what = "removed request";
    logic [31:0] lost;
    logic [31:0] removed;
    logic [31:0] drops;
    int          sent_before;
    bit          same;
    restart_case("queue ends: a removed request gives up its place in the issue queue");
    axi_read_value(REG_SLOT_LOST, lost);
    axi_read_value(REG_QUEUE_REMOVED, removed);
    axi_read_value(REG_DEDUPE_DROPS, drops);
    sent_before = sent_order.size();
    backend.deliver = 1'b0;
    backend.ready_mode = 2;

    // fill pf_* and the queue
    for (int i = 0; i < 16; i++) begin
      host_read(line_of(first + 40'(i), 0), 1'b1);
      idle(9);
    end
    idle(10);
    if (!pf_valid || pf_page != first + 40'd3)
      fail($sformatf("%s: %h held on pf_*, expected P+3 (%h)", what, pf_page, first + 40'd3));
    expect_change(REG_SLOT_LOST, lost, 5, $sformatf("%s: stream P to P+15 under pf_ready low", what));

    // misses on three queued pages
    for (int i = 36; i <= 40; i += 2) begin
      host_read(line_of(first + 40'(i), 0), 1'b0);
      idle(5);
    end
    idle(10);
    expect_change(REG_QUEUE_REMOVED, removed, 3, $sformatf("%s: misses on P+36, P+38 and P+40", what));

    // three candidates into the freed places
    for (int i = 16; i <= 18; i++) begin
      host_read(line_of(first + 40'(i), 0), 1'b1);
      idle(9);
    end
    idle(10);
    expect_change(REG_SLOT_LOST, lost, 5, $sformatf("%s: hits on P+16 to P+18", what));
    expect_change(REG_DEDUPE_DROPS, drops, 1, $sformatf("%s: candidate P+42 of the stride-2 stream", what));

    // release the stall
    backend.ready_mode = 0;
    idle(30);
    same = sent_order.size() == sent_before + 9;
    foreach (leave[j])
      if (same && sent_order[sent_before + j] != first + 40'(leave[j]))
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: left after the stall:%s, expected: P+3 P+35 P+37 P+39 P+41 P+42 P+48 P+49 P+50", what,
                     pages_since(sent_before, first)));
    backend.deliver = 1'b1;
  endtask

  // A demand record removed from the middle of the record queue gives up its place. Record R0
  // waits for a way of its full set S while a completion in every cycle holds the read port,
  // and R1 to R8 queue behind it. The completion of R3 leaves seven records when R8 arrives,
  // so R0 waits for the way that a completion of S frees and no set is marked. With R3 kept
  // and R8 left out the queue is full without a ninth record, and with R3 kept and R8 sent
  // the ninth record finds the queue full and R0 marks S.
  task automatic removed_record_place(bit removal, bit ninth);
    logic [39:0] set = 40'h2B;
    logic [39:0] set_pages[4];
    logic [39:0] records[9];
    string       what = "removed record";
    int          want_marks = !removal && ninth ? 1 : 0;
    int          fillers = 0;
    logic [31:0] marks;
    logic [31:0] unmatched;
    longint      start;
    if (!removal)
      what = {what, ", without the completion of R3"};
    if (!ninth)
      what = {what, ", without R8"};
    restart_case($sformatf("queue ends: %s", what));
    backend.demand_latency_min = 900;
    backend.demand_latency_max = 900;
    foreach (set_pages[i])
      set_pages[i] = 40'h00_C100_0000 + 40'(i) * 40'h1_3000 + set;
    records[0] = 40'h00_C180_0000 + set;
    for (int i = 1; i < 9; i++)
      records[i] = 40'h00_C200_0000 + 40'(i) * 40'h1_1000 + set + 40'(8 * i);

    // four outstanding fills in set S
    foreach (set_pages[i])
      host_read(line_of(set_pages[i], 0), 1'b0);
    idle(30);
    axi_read_value(REG_UNTRACKED_MARKS, marks);
    axi_read_value(REG_CPL_UNMATCHED, unmatched);
    backend.deliver = 1'b0;

    // A completion in cycle T + i is on cpl_* in that cycle and is taken on edge T + i + 1.
    start = edge_index + 8;
    for (int i = 0; i < 160; i++)
      if (i == 24 && removal) begin
        plan_completion(start + i + 1, records[3]);
      end else if (i == 80) begin
        plan_completion(start + i + 1, set_pages[0]);
      end else begin
        plan_completion(start + i + 1, 40'hE9_0000_0000 + 40'(i) * 40'h80 + 40'h5A);
        fillers++;
      end
    for (int i = 0; i < 7; i++)
      plan_read(start + 5 + i, records[i], 1'b0);
    plan_read(start + 34, records[7], 1'b0);
    if (ninth)
      plan_read(start + 40, records[8], 1'b0);
    play_plan(start);
    idle(20);
    expect_change(REG_UNTRACKED_MARKS, marks, want_marks, what);
    expect_change(REG_CPL_UNMATCHED, unmatched, fillers, what);
    backend.deliver = 1'b1;
    backend.demand_latency_min = backend.latency_min;
    backend.demand_latency_max = backend.latency_max;
  endtask

  // A read takes the feedback counts of regions region - 2 to region + 2 inside 0 to 2^36 - 1
  // only. The far regions take the first slots of the ring, 16 regions in all fill it, and
  // after the read as many new regions take the far regions' slots again and drop their counts.
  task automatic feedback_window_ends(logic [35:0] read_region, logic [35:0] far_region, int far_count);
    string       what = $sformatf("feedback window, read in region %0h, counts in %0d region(s) from %0h", read_region,
                                  far_count, far_region);
    logic [31:0] dropped;
    restart_case($sformatf("range ends: %s", what));
    axi_read_value(REG_FB_DROPPED, dropped);

    // far regions first, then fill the ring
    for (int i = 0; i < far_count; i++)
      send_feedback({far_region + 36'(i), 4'h9}, FB_UNUSED);
    for (int i = far_count; i < 16; i++)
      send_feedback(40'h00_C300_0000 + 40'(i) * 40'h100, FB_UNUSED);
    idle(16 + 40);

    // the read, then new regions into the far regions' slots
    host_read(line_of({read_region, 4'h5}, 0), 1'b1);
    idle(20);
    for (int i = 0; i < far_count; i++)
      send_feedback(40'h00_C3F0_0000 + 40'(i) * 40'h100, FB_UNUSED);
    idle(10);
    expect_change(REG_FB_DROPPED, dropped, far_count, what);
  endtask

  // A stream whose next page lies past either end of the page range leaves no carry entry, so
  // a read of the page at the other end is of class new and gives no candidate.
  task automatic carry_key_ends(bit descending);
    logic [39:0] pages[3];
    logic [39:0] other_end;
    logic [39:0] wrong;
    string       what;
    int          sent_before;
    if (descending) begin
      pages = '{40'd2, 40'd1, 40'd0};
      other_end = 40'hFF_FFFF_FFFF;
      wrong = 40'hFF_FFFF_FFDF;
    end else begin
      pages = '{40'hFF_FFFF_FFFD, 40'hFF_FFFF_FFFE, 40'hFF_FFFF_FFFF};
      other_end = 40'd0;
      wrong = 40'd32;
    end
    what = $sformatf("carry key, stream from %h to %h, then a read of %h", pages[0], pages[2], other_end);
    restart_case($sformatf("range ends: %s", what));
    sent_before = sent_order.size();
    foreach (pages[i]) begin
      host_read(line_of(pages[i], 0), 1'b1);
      idle(7);
    end
    read_candidates(other_end, 0, what);
    idle(10);
    if (sent_order.size() != sent_before)
      fail($sformatf("%s: left on pf_*:%s, expected none (a wrapped carry gives %h)", what,
                     pages_with_priority(sent_before), wrong));
  endtask

  // A difference in the stride history is taken over the whole page range, so pages at both
  // ends are never one stride apart.
  task automatic history_difference_ends();
    logic [39:0] pages[3] = '{40'hFF_FFFF_FFCE, 40'd100, 40'd250};
    string       what = "stride history, reads of 2^40 - 50, 100 and 250";
    logic [31:0] candidates;
    int          sent_before;
    restart_case($sformatf("range ends: %s", what));
    sent_before = sent_order.size();
    axi_read_value(REG_CANDIDATES, candidates);
    foreach (pages[i]) begin
      host_read(line_of(pages[i], 0), 1'b1);
      idle(2);
    end
    idle(12);
    expect_change(REG_CANDIDATES, candidates, 0, what);
    if (sent_order.size() != sent_before)
      fail($sformatf("%s: left on pf_*:%s, expected none (a wrapped difference gives page 400)", what,
                     pages_with_priority(sent_before)));
  endtask

  task automatic queue_ends_cases();
    fill_timeout = 4096;
    removed_request_place();
    removed_record_place(1'b1, 1'b1);
    removed_record_place(1'b0, 1'b0);
    removed_record_place(1'b0, 1'b1);
    feedback_window_ends(36'h0, 36'hF_FFFF_FFFF, 1);
    feedback_window_ends(36'h1, 36'hF_FFFF_FFFF, 1);
    feedback_window_ends(36'hF_FFFF_FFFE, 36'h0, 1);
    feedback_window_ends(36'hF_FFFF_FFFF, 36'h0, 2);
    carry_key_ends(1'b1);
    carry_key_ends(1'b0);
    history_difference_ends();
    settle(2000);
  endtask

  task automatic test_queue_ends();
    fill_timeout = 4096;
    backend.latency_min = 100;
    backend.latency_max = 180;
    backend.demand_latency_min = 100;
    backend.demand_latency_max = 180;
    backend.ready_mode = 0;
    start_run();
    queue_ends_cases();
    check_counters();
    print_counters();
  endtask

  task automatic test_directed();
    fill_timeout = 1024;
    backend.latency_min = 100;
    backend.latency_max = 180;
    backend.demand_latency_min = 100;
    backend.demand_latency_max = 180;
    backend.ready_mode = 0;
    start_run();
    directed_victims();
    directed_records();
    directed_feedback_slots();
    directed_victim_age();
    directed_blocked_record();
    directed_history();
    directed_history_carry();
    directed_learn_boundary();
    directed_history_inside();
    directed_queue_removal();
    directed_scrub_age();
    directed_cutback();
    directed_neighbours();
    directed_latency();
    directed_scrub_revisit();
    directed_short_fills();
    directed_filter();
    directed_last_entry();
    directed_descending();
    directed_busy_scrub();
    directed_history_back_to_back();
    directed_next_inside();
    directed_stale_way();
    directed_carry_writes();
    directed_mark_boundary();
    directed_waiting_record();
    directed_rung_one();
    directed_overflow_mark(1'b0);
    directed_overflow_mark(1'b1);
    directed_scrub_count();

    // longer fills allowed, so completions can wait out the distance streams
    fill_timeout = 4096;
    axi_write_check(REG_FILL_TIMEOUT, fill_timeout);
    backend.latency_bound = fill_timeout - 64;
    directed_distances();
    directed_completion_at_check();
    check_counters();
    print_counters();

    // added cases, after a reset so that they start from an empty table
    note("directed cases after a reset");
    fill_timeout = 1024;
    settle(1500);
    pulse_reset(8);
    after_reset();
    directed_victim_classes();
    directed_second_mark();
    directed_release_busy_port();
    directed_filter_completion();
    check_counters();
    check_candidates_balance("directed cases after a reset");
    print_counters();
    directed_scrub_epochs();
    directed_distance_floor();
    check_counters();
    print_counters();

    // queue and range ends, each after a reset
    queue_ends_cases();
    check_counters();
    print_counters();
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fill_timeout=%d", fill_timeout));
    show_prefetches = $test$plusargs("show_prefetches");
    show_axi = $test$plusargs("show_axi");
    rng_seed(seed);
    note($sformatf("test %s seed %0d", test, seed));
    case (test)
      "workload": test_workload();
      "streams": test_streams();
      "dedupe": test_dedupe();
      "feedback": test_feedback();
      "resets": test_resets();
      "mbist": test_mbist();
      "registers": test_registers();
      "replays": test_replays();
      "directed": test_directed();
      "queue_ends": test_queue_ends();
      default: fail($sformatf("unknown test %s", test));
    endcase
    idle(4);
    errors += rules.failures + backend.failures + issue_checks.failures;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
