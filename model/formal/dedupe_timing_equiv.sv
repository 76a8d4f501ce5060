// Dedupe table timing equivalence

module pfe_dedupe_table_equiv
  import pfe_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 test_mode,
  input logic                 init_done,
  input logic                 bist_mode,
  input logic [TIMEOUT_W-1:0] fill_timeout,
  input logic                 cand_valid,
  input logic [PAGE_W-1:0]    cand_page,
  input logic [3:0]           cand_priority,
  input logic                 dem_valid,
  input logic [PAGE_W-1:0]    dem_page,
  input logic                 cpl_valid,
  input logic [PAGE_W-1:0]    cpl_page,
  input logic [3:0]           cpl_channel,
  input logic                 pf_ready,
  input bist_cmd_t            bist_cmd,
  input logic [1:0]           bist_group_sel,
  input logic [SET_W-1:0]     probe_set
);

  localparam int WAYS = DEDUPE_WAYS;

  // index 0 is the release table, index 1 the design
  logic                   pf_valid [2];
  logic [PAGE_W-1:0]      pf_page [2];
  logic [3:0]             pf_channel [2];
  logic [3:0]             pf_priority [2];
  logic                   lat_valid [2];
  logic [3:0]             lat_channel [2];
  logic [LATENCY_W-1:0]   lat_cycles [2];
  logic                   holdoff [2];
  logic [8:0]             events [2];
  logic [WAYS-1:0]        bist_fail [2];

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

  // start both copies from one reset
  logic first_cycle = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
    end
  end

  // compare the ports and the macro pins
  // The macro wrappers are cut out by the proof script and their read data is shared, so
  // every wrapper input is compared here.
  logic ports_equal;

  always_comb begin
    ports_equal = pf_valid[0] == pf_valid[1];
    ports_equal &= pf_page[0] == pf_page[1];
    ports_equal &= pf_channel[0] == pf_channel[1];
    ports_equal &= pf_priority[0] == pf_priority[1];
    ports_equal &= lat_valid[0] == lat_valid[1];
    ports_equal &= lat_channel[0] == lat_channel[1];
    ports_equal &= lat_cycles[0] == lat_cycles[1];
    ports_equal &= holdoff[0] == holdoff[1];
    ports_equal &= events[0] == events[1];
    ports_equal &= bist_fail[0] == bist_fail[1];
    ports_equal &= u_release.ram_ren == u_design.ram_ren;
    ports_equal &= u_release.ram_raddr == u_design.ram_raddr;
    ports_equal &= u_release.ram_wen == u_design.ram_wen;
    for (int w = 0; w < WAYS; w++) begin
      ports_equal &= u_release.ram_waddr[w] == u_design.ram_waddr[w];
      ports_equal &= u_release.ram_wdata[w] == u_design.ram_wdata[w];
    end
  end

  // relate the table registers
  logic table_related;

  always_comb begin
    table_related = u_release.cpl_held == u_design.cpl_held;
    table_related &= u_release.cpl_page_held == u_design.cpl_page_held;
    table_related &= u_release.cpl_channel_held == u_design.cpl_channel_held;
    for (int w = 0; w < WAYS; w++) begin
      table_related &= u_release.way_valid[w] == u_design.way_valid[w];
    end
    table_related &= u_release.scrub_pointer == u_design.scrub_pointer;
    table_related &= u_release.scrub_turn == u_design.scrub_turn;
    table_related &= u_release.hint_valid == u_design.hint_valid;
    table_related &= u_release.hint_set == u_design.hint_set;
    table_related &= u_release.d1_cpl == u_design.d1_cpl;
    table_related &= u_release.d1_cand == u_design.d1_cand;
    table_related &= u_release.d1_dchk == u_design.d1_dchk;
    table_related &= u_release.d1_uchk == u_design.d1_uchk;
    table_related &= u_release.d1_scrub == u_design.d1_scrub;
    table_related &= u_release.d1_page == u_design.d1_page;
    table_related &= u_release.d1_channel == u_design.d1_channel;
    table_related &= u_release.d1_priority == u_design.d1_priority;
    table_related &= u_release.d1_index == u_design.d1_index;
    table_related &= u_release.d2_cpl == u_design.d2_cpl;
    table_related &= u_release.d2_cand == u_design.d2_cand;
    table_related &= u_release.d2_dchk == u_design.d2_dchk;
    table_related &= u_release.d2_uchk == u_design.d2_uchk;
    table_related &= u_release.d2_scrub == u_design.d2_scrub;
    table_related &= u_release.d2_page == u_design.d2_page;
    table_related &= u_release.d2_channel == u_design.d2_channel;
    table_related &= u_release.d2_priority == u_design.d2_priority;
    table_related &= u_release.d2_index == u_design.d2_index;
    table_related &= u_release.d2_read_match == u_design.d2_read_match;
    table_related &= u_release.d2_read_old == u_design.d2_read_old;
    table_related &= u_release.d2_read_kind == u_design.d2_read_kind;
    table_related &= u_release.d2_read_pair == u_design.d2_read_pair;
    table_related &= u_release.d2_alloc_match == u_design.d2_alloc_match;
    table_related &= u_release.d2_alloc_set == u_design.d2_alloc_set;
    table_related &= u_release.d2_demand_match == u_design.d2_demand_match;
    table_related &= u_release.d2_demand_set == u_design.d2_demand_set;
    table_related &= u_release.d2_record_match == u_design.d2_record_match;
    table_related &= u_release.d2_incoming_match == u_design.d2_incoming_match;
    table_related &= u_release.d2_written == u_design.d2_written;
    table_related &= u_release.d2_written_match == u_design.d2_written_match;
    table_related &= u_release.d2_pushed == u_design.d2_pushed;
    table_related &= u_release.d2_pushed_index == u_design.d2_pushed_index;
    table_related &= u_release.d3_valid == u_design.d3_valid;
    table_related &= u_release.d3_way == u_design.d3_way;
    table_related &= u_release.d3_page == u_design.d3_page;
    table_related &= u_release.d4_valid == u_design.d4_valid;
    table_related &= u_release.d4_way == u_design.d4_way;
    table_related &= u_release.d4_page == u_design.d4_page;
    table_related &= u_release.m1_valid == u_design.m1_valid;
    table_related &= u_release.m1_way == u_design.m1_way;
    table_related &= u_release.m1_page == u_design.m1_page;
    table_related &= u_release.m1_young == u_design.m1_young;
    table_related &= u_release.m2_valid == u_design.m2_valid;
    table_related &= u_release.m2_way == u_design.m2_way;
    table_related &= u_release.m2_page == u_design.m2_page;
    table_related &= u_release.m3_valid == u_design.m3_valid;
    table_related &= u_release.m3_way == u_design.m3_way;
    table_related &= u_release.m3_page == u_design.m3_page;
  end

  // relate the registers that the design adds or splits
  // The registered D2 row equals the release's row read from the valid flops, the one-hot ways
  // follow their encoded copies, and the split fill-latency subtract holds the low half of the
  // release's difference and the high halves of its operands.
  logic added_related;

  always_comb begin
    added_related = u_design.d2_row == u_release.d2_row;
    added_related &= u_design.d3_onehot == (u_design.d3_valid ? 4'(1 << u_design.d3_way) : 4'b0);
    added_related &= u_design.m1_onehot == (u_design.m1_valid ? 4'(1 << u_design.m1_way) : 4'b0);
    added_related &= u_design.d2_now == u_release.d2_now[TIMEOUT_W-1:12];
    for (int w = 0; w < WAYS; w++) begin
      added_related &= u_design.d2_read_stamp_high[w] == u_release.d2_read_stamp[w][TIMEOUT_W-1:12];
      added_related &= {u_design.d2_read_borrow[w], u_design.d2_read_age_low[w]}
                       == {1'b0, u_release.d2_now[11:0]} - {1'b0, u_release.d2_read_stamp[w][11:0]};
    end
  end

  // relate the demand-record queues
  // Beyond the shared registers, the induction needs a one-hot head with its index, the head
  // as the oldest record, a head that is not valid only on an empty queue, and an age order
  // that is total and transitive over the valid records.
  logic queue_related;

  always_comb begin
    queue_related = u_release.u_demand_queue.head_onehot == u_design.u_demand_queue.head_onehot;
    queue_related &= u_design.u_demand_queue.head_onehot != 8'b0;
    queue_related &= (u_design.u_demand_queue.head_onehot & (u_design.u_demand_queue.head_onehot - 8'd1)) == 8'b0;
    queue_related &= u_release.u_demand_queue.head_index == u_design.u_demand_queue.head_index;
    queue_related &= !(|(u_design.u_demand_queue.entry_valid
                         & u_design.u_demand_queue.entry_older[u_design.u_demand_queue.head_index]));
    for (int i = 0; i < 8; i++) begin
      queue_related &= u_release.u_demand_queue.entry_older[i] == u_design.u_demand_queue.entry_older[i];
      queue_related &= !u_design.u_demand_queue.entry_older[i][i];
      for (int j = 0; j < 8; j++) begin
        if (i != j && u_design.u_demand_queue.entry_valid[i] && u_design.u_demand_queue.entry_valid[j]) begin
          queue_related &= u_design.u_demand_queue.entry_older[i][j] != u_design.u_demand_queue.entry_older[j][i];
          for (int k = 0; k < 8; k++) begin
            if (u_design.u_demand_queue.entry_valid[k] && u_design.u_demand_queue.entry_older[i][j]
                && u_design.u_demand_queue.entry_older[j][k]) begin
              queue_related &= u_design.u_demand_queue.entry_older[i][k];
            end
          end
        end
      end
    end
    queue_related &= u_release.u_demand_queue.entry_valid == u_design.u_demand_queue.entry_valid;
    queue_related &= u_release.u_demand_queue.entry_checking == u_design.u_demand_queue.entry_checking;
    queue_related &= u_release.u_demand_queue.entry_checked == u_design.u_demand_queue.entry_checked;
    for (int i = 0; i < 8; i++) begin
      queue_related &= u_release.u_demand_queue.entry_page[i] == u_design.u_demand_queue.entry_page[i];
      queue_related &= u_release.u_demand_queue.entry_age[i] == u_design.u_demand_queue.entry_age[i];
    end
    queue_related &= u_release.u_demand_queue.head_valid || u_release.u_demand_queue.entry_valid == 8'b0;
  end

  // relate each record's row to the valid flops of its set
  // The rows are compared for every set, and once more for a free set (probe_set) alone, which
  // is the form that the rows task asserts. A free set proves every set at once, and it needs
  // only the relation of every set in the cycle before.
  logic rows_related;
  logic probe_rows_related;

  always_comb begin
    rows_related = 1'b1;
    probe_rows_related = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [SET_W-1:0] set;
      set = u_design.u_demand_queue.entry_page[i][SET_W-1:0];
      for (int s = 0; s < SETS; s++) begin
        rows_related &= set != SET_W'(s) || u_design.u_demand_queue.entry_row[i] == {u_design.way_valid[3][s],
          u_design.way_valid[2][s], u_design.way_valid[1][s], u_design.way_valid[0][s]};
      end
      probe_rows_related &= set != probe_set || u_design.u_demand_queue.entry_row[i] == {u_design.way_valid[3][probe_set],
        u_design.way_valid[2][probe_set], u_design.way_valid[1][probe_set], u_design.way_valid[0][probe_set]};
    end
  end

  // relate the marks
  logic marks_related;

  always_comb begin
    marks_related = u_release.u_marks.current == u_design.u_marks.current;
    marks_related &= u_release.u_marks.previous == u_design.u_marks.previous;
    marks_related &= u_release.u_marks.entry_valid == u_design.u_marks.entry_valid;
    marks_related &= u_release.u_marks.needs_check == u_design.u_marks.needs_check;
    for (int i = 0; i < 2; i++) begin
      marks_related &= u_release.u_marks.entry_age[i] == u_design.u_marks.entry_age[i];
      marks_related &= u_release.u_marks.entry_page[i] == u_design.u_marks.entry_page[i];
    end
  end

  // relate the timers, whose design counters hold one more than the release counts
  logic timers_related;

  always_comb begin
    timers_related = u_release.u_timers.now == u_design.u_timers.now;
    timers_related &= u_release.u_timers.epoch == u_design.u_timers.epoch;
    timers_related &= u_release.u_timers.holdoff_count == u_design.u_timers.holdoff_count;
    timers_related &= u_design.u_timers.epoch_next == {1'b0, u_release.u_timers.epoch_count} + 1'b1;
    timers_related &= u_design.u_timers.mark_next == {1'b0, u_release.u_timers.mark_count} + 1'b1;
  end

  // relate the issue queues
  // The design keeps the demand page's compare where the release kept the page itself.
  logic issue_related;

  always_comb begin
    issue_related = u_release.u_issue.entry_valid == u_design.u_issue.entry_valid;
    for (int i = 0; i < 8; i++) begin
      issue_related &= u_release.u_issue.entry_older[i] == u_design.u_issue.entry_older[i];
      issue_related &= !u_design.u_issue.entry_older[i][i];
      for (int j = 0; j < 8; j++) begin
        if (i != j && u_design.u_issue.entry_valid[i] && u_design.u_issue.entry_valid[j]) begin
          issue_related &= u_design.u_issue.entry_older[i][j] != u_design.u_issue.entry_older[j][i];
          for (int k = 0; k < 8; k++) begin
            if (u_design.u_issue.entry_valid[k] && u_design.u_issue.entry_older[i][j] && u_design.u_issue.entry_older[j][k]) begin
              issue_related &= u_design.u_issue.entry_older[i][k];
            end
          end
        end
      end
    end
    issue_related &= u_release.u_issue.remove_held == u_design.u_issue.remove_held;
    issue_related &= u_release.u_issue.probe_entry == u_design.u_issue.probe_entry;
    issue_related &= u_release.u_issue.probe_port == u_design.u_issue.probe_port;
    issue_related &= u_release.u_issue.probe_left == u_design.u_issue.probe_left;
    issue_related &= u_release.u_issue.left_valid == u_design.u_issue.left_valid;
    issue_related &= u_release.u_issue.stall == u_design.u_issue.stall;
    for (int i = 0; i < 3; i++) begin
      issue_related &= u_release.u_issue.left_page[i] == u_design.u_issue.left_page[i];
    end
    for (int i = 0; i < 8; i++) begin
      issue_related &= u_release.u_issue.entry_page[i] == u_design.u_issue.entry_page[i];
      issue_related &= u_release.u_issue.entry_priority[i] == u_design.u_issue.entry_priority[i];
      issue_related &= !u_release.u_issue.remove_held
                       || u_design.u_issue.remove_match[i]
                          == (u_release.u_issue.entry_page[i] == u_release.u_issue.remove_page_held);
    end
  end

  // prove one group of relations from all of them in the previous cycle
  // The proof is split by group, because the row relation is too slow for the solver in one
  // induction with the rest. Each task assumes every relation one cycle back and asserts its
  // own group now. A first failure of any relation would be a failure of its own task, so the
  // tasks together prove every relation in every cycle after the reset. A task also assumes,
  // in the same cycle, the groups listed before its own below, which is sound because that
  // order has no cycle.
  logic [7:0] related_before = 8'hff;

  always_ff @(posedge clk) begin
    related_before <= {ports_equal, table_related, added_related, queue_related, rows_related,
                       marks_related, timers_related, issue_related} | {8{!reset_seen}};
  end

`ifdef BOUNDED
  always_comb begin
    if (reset_seen) begin
      assert (ports_equal);
    end
  end
`else
  always_comb begin
    assume (&related_before);
  end

  always_comb begin
    if (reset_seen) begin
`ifdef TIMERS
      assert (timers_related);
`endif
`ifdef ISSUE
      assume (timers_related);
      assert (issue_related);
`endif
`ifdef ADDED
      assume (timers_related && issue_related);
      assert (added_related);
`endif
`ifdef QUEUE
      assume (timers_related && issue_related && added_related);
      assert (queue_related);
`endif
`ifdef MARKS
      assume (timers_related && issue_related && added_related && queue_related);
      assert (marks_related);
`endif
`ifdef ROWS
      assume (timers_related && issue_related && added_related && queue_related && marks_related);
      assert (probe_rows_related);
`endif
`ifdef TABLE
      assume (timers_related && issue_related && added_related && queue_related && marks_related
              && rows_related);
      assert (table_related);
`endif
`ifdef PORTS
      assume (timers_related && issue_related && added_related && queue_related && marks_related
              && rows_related && table_related);
      assert (ports_equal);
`endif
    end
  end
`endif

endmodule
