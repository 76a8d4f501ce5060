// Dedupe table random miter

module pfe_dedupe_miter;
  import pfe_pkg::*;

  localparam int WAYS = DEDUPE_WAYS;
  localparam int HISTORY = 16;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // shared inputs
  logic                 rst;
  logic                 test_mode;
  logic                 init_done;
  logic                 bist_mode;
  logic [TIMEOUT_W-1:0] fill_timeout;
  logic                 cand_valid;
  logic [PAGE_W-1:0]    cand_page;
  logic [3:0]           cand_priority;
  logic                 dem_valid;
  logic [PAGE_W-1:0]    dem_page;
  logic                 cpl_valid;
  logic [PAGE_W-1:0]    cpl_page;
  logic [3:0]           cpl_channel;
  logic                 pf_ready;
  bist_cmd_t            bist_cmd;
  logic [1:0]           bist_group_sel;

  // outputs, index 0 for the release table and 1 for the design
  logic                 pf_valid [2];
  logic [PAGE_W-1:0]    pf_page [2];
  logic [3:0]           pf_channel [2];
  logic [3:0]           pf_priority [2];
  logic                 lat_valid [2];
  logic [3:0]           lat_channel [2];
  logic [LATENCY_W-1:0] lat_cycles [2];
  logic                 holdoff [2];
  logic [8:0]           events [2];
  logic [WAYS-1:0]      bist_fail [2];

  pfe_dedupe_table_release u_release (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .fill_timeout(fill_timeout),
    .cand_valid(cand_valid),
    .cand_page(cand_page),
    .cand_priority(cand_priority),
    .dem_valid(dem_valid),
    .dem_page(dem_page),
    .cpl_valid(cpl_valid),
    .cpl_page(cpl_page),
    .cpl_channel(cpl_channel),
    .pf_valid(pf_valid[0]),
    .pf_ready(pf_ready),
    .pf_page(pf_page[0]),
    .pf_channel(pf_channel[0]),
    .pf_priority(pf_priority[0]),
    .lat_valid(lat_valid[0]),
    .lat_channel(lat_channel[0]),
    .lat_cycles(lat_cycles[0]),
    .holdoff(holdoff[0]),
    .prefetch_event(events[0][0]),
    .dedupe_drop_event(events[0][1]),
    .completion_event(events[0][2]),
    .cpl_unmatched_event(events[0][3]),
    .scrubbed_event(events[0][4]),
    .reset_drop_event(events[0][5]),
    .untracked_mark_event(events[0][6]),
    .queue_removed_event(events[0][7]),
    .slot_lost_event(events[0][8]),
    .bist_cmd(bist_cmd),
    .bist_group_sel(bist_group_sel),
    .bist_fail(bist_fail[0])
  );

  pfe_dedupe_table u_design (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .fill_timeout(fill_timeout),
    .cand_valid(cand_valid),
    .cand_page(cand_page),
    .cand_priority(cand_priority),
    .dem_valid(dem_valid),
    .dem_page(dem_page),
    .cpl_valid(cpl_valid),
    .cpl_page(cpl_page),
    .cpl_channel(cpl_channel),
    .pf_valid(pf_valid[1]),
    .pf_ready(pf_ready),
    .pf_page(pf_page[1]),
    .pf_channel(pf_channel[1]),
    .pf_priority(pf_priority[1]),
    .lat_valid(lat_valid[1]),
    .lat_channel(lat_channel[1]),
    .lat_cycles(lat_cycles[1]),
    .holdoff(holdoff[1]),
    .prefetch_event(events[1][0]),
    .dedupe_drop_event(events[1][1]),
    .completion_event(events[1][2]),
    .cpl_unmatched_event(events[1][3]),
    .scrubbed_event(events[1][4]),
    .reset_drop_event(events[1][5]),
    .untracked_mark_event(events[1][6]),
    .queue_removed_event(events[1][7]),
    .slot_lost_event(events[1][8]),
    .bist_cmd(bist_cmd),
    .bist_group_sel(bist_group_sel),
    .bist_fail(bist_fail[1])
  );

  // traffic settings, drawn again for every phase
  int unsigned seed;
  int unsigned cycles;
  int unsigned set_count;
  int unsigned tag_count;
  int unsigned cand_percent;
  int unsigned dem_percent;
  int unsigned cpl_percent;
  int unsigned ready_percent;
  int unsigned phase_left;
  int unsigned reset_left;
  int unsigned init_delay;
  logic [PAGE_W-1:0] history [HISTORY];
  int unsigned history_count;

  // results
  longint unsigned cycle;
  int unsigned mismatches;
  int unsigned prefetches;
  int unsigned samples;
  int unsigned marks;
  int unsigned scrubs;
  int unsigned drops;

  // draw a page from a few sets and tags, so that pages meet in the table
  function automatic logic [PAGE_W-1:0] draw_page();
    logic [PAGE_W-1:0] page;
    int unsigned choice;
    choice = $urandom_range(99);
    if (choice < 30 && history_count > 0) begin
      return history[$urandom_range((history_count < HISTORY ? history_count : HISTORY) - 1)];
    end
    if (choice < 33) begin
      return {$urandom, $urandom};
    end
    page = '0;
    page[SET_W-1:0] = SET_W'($urandom_range(set_count - 1) * (SETS / set_count));
    page[PAGE_W-1:SET_W] = (PAGE_W - SET_W)'($urandom_range(tag_count - 1));
    if ($urandom_range(3) == 0) begin
      page[PAGE_W-1] = 1'b1;
    end
    return page;
  endfunction

  function automatic void remember(input logic [PAGE_W-1:0] page);
    history[history_count % HISTORY] = page;
    history_count++;
  endfunction

  // draw the settings of a phase
  function automatic void draw_phase();
    set_count = ($urandom_range(3) == 0) ? SETS : (1 << $urandom_range(3));
    tag_count = 1 << $urandom_range(1, 4);
    cand_percent = $urandom_range(100);
    dem_percent = $urandom_range(100);
    cpl_percent = $urandom_range(60);
    ready_percent = $urandom_range(100);
    case ($urandom_range(9))
      0: fill_timeout = 0;
      1: fill_timeout = 1;
      2: fill_timeout = 2;
      3: fill_timeout = 5;
      4: fill_timeout = 9;
      5: fill_timeout = 17;
      6: fill_timeout = 40;
      7: fill_timeout = 100;
      8: fill_timeout = 300;
      default: fill_timeout = TIMEOUT_W'($urandom_range(1, 2000));
    endcase
    phase_left = $urandom_range(50, 3000);
    bist_mode = $urandom_range(20) == 0;
    if ($urandom_range(15) == 0) begin
      reset_left = $urandom_range(1, 8);
      init_delay = $urandom_range(1, 150);
    end
  endfunction

  // compare every port and every macro pin
  task automatic compare();
    check("pf_valid", 64'(pf_valid[0]), 64'(pf_valid[1]));
    check("pf_page", 64'(pf_page[0]), 64'(pf_page[1]));
    check("pf_channel", 64'(pf_channel[0]), 64'(pf_channel[1]));
    check("pf_priority", 64'(pf_priority[0]), 64'(pf_priority[1]));
    check("lat_valid", 64'(lat_valid[0]), 64'(lat_valid[1]));
    check("lat_channel", 64'(lat_channel[0]), 64'(lat_channel[1]));
    check("lat_cycles", 64'(lat_cycles[0]), 64'(lat_cycles[1]));
    check("holdoff", 64'(holdoff[0]), 64'(holdoff[1]));
    check("events", 64'(events[0]), 64'(events[1]));
    check("bist_fail", 64'(bist_fail[0]), 64'(bist_fail[1]));
    check("ram_ren", 64'(u_release.ram_ren), 64'(u_design.ram_ren));
    check("ram_raddr", 64'(u_release.ram_raddr), 64'(u_design.ram_raddr));
    check("ram_wen", 64'(u_release.ram_wen), 64'(u_design.ram_wen));
    for (int w = 0; w < WAYS; w++) begin
      check($sformatf("ram_waddr[%0d]", w), 64'(u_release.ram_waddr[w]), 64'(u_design.ram_waddr[w]));
      check($sformatf("ram_wdata[%0d]", w), u_release.ram_wdata[w], u_design.ram_wdata[w]);
    end
  endtask

  task automatic check(input string name, input logic [63:0] release_value, input logic [63:0] design_value);
    if (release_value !== design_value) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("equiv-dedupe: seed %0d cycle %0d: %s release %h design %h", seed, cycle, name,
                 release_value, design_value);
      end
    end
  endtask

  // start from a reset, with the settings of the first phase
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    void'($urandom(seed));
    history_count = 0;
    cycle = 0;
    mismatches = 0;
    prefetches = 0;
    samples = 0;
    marks = 0;
    scrubs = 0;
    drops = 0;
    test_mode = 1'b0;
    cand_valid = 1'b0;
    cand_page = '0;
    cand_priority = '0;
    dem_valid = 1'b0;
    dem_page = '0;
    cpl_valid = 1'b0;
    cpl_page = '0;
    cpl_channel = '0;
    pf_ready = 1'b1;
    bist_cmd = '0;
    bist_group_sel = '0;
    draw_phase();
    bist_mode = 1'b0;
    rst = 1'b1;
    reset_left = $urandom_range(1, 8);
    init_delay = $urandom_range(1, 200);
    init_done = 1'b0;
  end

  // drive new inputs after each edge and compare once they settle
  always @(negedge clk) begin
    cycle++;
    if (phase_left == 0) begin
      draw_phase();
    end
    phase_left--;

    // hold the reset, then raise init_done after the walk
    if (reset_left > 0) begin
      rst = 1'b1;
      init_done = 1'b0;
      reset_left--;
    end else begin
      rst = 1'b0;
      if (init_delay > 0) begin
        init_delay--;
      end
      init_done = init_delay == 0;
    end

    // offer traffic at the phase's rates
    cand_valid = $urandom_range(99) < cand_percent;
    cand_page = draw_page();
    cand_priority = 4'($urandom);
    dem_valid = $urandom_range(99) < dem_percent;
    dem_page = draw_page();
    if (dem_valid) begin
      remember(dem_page);
    end
    cpl_valid = $urandom_range(99) < cpl_percent;
    cpl_page = draw_page();
    cpl_channel = 4'($urandom);
    pf_ready = $urandom_range(99) < ready_percent;
    if (pf_valid[0] && pf_ready) begin
      remember(pf_page[0]);
    end
    if ($urandom_range(20000) == 0) begin
      fill_timeout = TIMEOUT_W'($urandom_range(64));
    end

    // drive the collars in a BIST phase
    bist_group_sel = {bist_mode && $urandom_range(1) == 1, 1'b0};
    bist_cmd = bist_mode ? $bits(bist_cmd_t)'($urandom) : '0;

    #1;
    compare();
    if (!rst) begin
      prefetches += int'(events[0][0]);
      samples += int'(lat_valid[0]);
      marks += int'(events[0][6]);
      scrubs += int'(events[0][4]);
      drops += int'(events[0][1]);
    end
    if (cycle >= cycles) begin
      $display("equiv-dedupe: seed %0d: %0d cycles, %0d mismatches (%0d prefetches, %0d latency samples, %0d marks, %0d scrubs, %0d drops)",
               seed, cycle, mismatches, prefetches, samples, marks, scrubs, drops);
      $finish;
    end
  end

endmodule
