// Dedupe timing equivalence

// compare the demand-record queue with its release version
module dedupe_queue_equiv
  import pfe_pkg::*;
(
  input logic              clk,
  input logic              rst,
  input logic              push,
  input logic [PAGE_W-1:0] push_page,
  input logic [7:0]        merge,
  input logic              pop,
  input logic [7:0]        kill,
  input logic              check_issue,
  input logic [2:0]        check_issue_index,
  input logic              check_done,
  input logic [2:0]        check_done_index
);

  logic [7:0]        release_entry_valid;
  logic [7:0]        release_entry_checking;
  logic [7:0]        release_entry_young;
  logic [7:0]        release_entry_fresh;
  logic [PAGE_W-1:0] release_entry_page [8];
  logic              release_head_valid;
  logic [2:0]        release_head_index;
  logic [PAGE_W-1:0] release_head_page;
  logic [1:0]        release_head_age;
  logic              release_unchecked_valid;
  logic [2:0]        release_unchecked_index;
  logic              release_full;
  logic [2:0]        release_tail_index;

  logic [7:0]        design_entry_valid;
  logic [7:0]        design_entry_checking;
  logic [7:0]        design_entry_young;
  logic [7:0]        design_entry_fresh;
  logic [PAGE_W-1:0] design_entry_page [8];
  logic              design_head_valid;
  logic [2:0]        design_head_index;
  logic [PAGE_W-1:0] design_head_page;
  logic [1:0]        design_head_age;
  logic              design_unchecked_valid;
  logic [2:0]        design_unchecked_index;
  logic              design_full;
  logic [2:0]        design_tail_index;

  pfe_dedupe_demand_queue_release u_release (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_page(push_page),
    .merge(merge),
    .pop(pop),
    .kill(kill),
    .check_issue(check_issue),
    .check_issue_index(check_issue_index),
    .check_done(check_done),
    .check_done_index(check_done_index),
    .entry_valid(release_entry_valid),
    .entry_checking(release_entry_checking),
    .entry_young(release_entry_young),
    .entry_fresh(release_entry_fresh),
    .entry_page(release_entry_page),
    .head_valid(release_head_valid),
    .head_index(release_head_index),
    .head_page(release_head_page),
    .head_age(release_head_age),
    .unchecked_valid(release_unchecked_valid),
    .unchecked_index(release_unchecked_index),
    .full(release_full),
    .tail_index(release_tail_index)
  );

  pfe_dedupe_demand_queue u_design (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_page(push_page),
    .merge(merge),
    .pop(pop),
    .kill(kill),
    .check_issue(check_issue),
    .check_issue_index(check_issue_index),
    .check_done(check_done),
    .check_done_index(check_done_index),
    .entry_valid(design_entry_valid),
    .entry_checking(design_entry_checking),
    .entry_young(design_entry_young),
    .entry_fresh(design_entry_fresh),
    .entry_page(design_entry_page),
    .head_valid(design_head_valid),
    .head_index(design_head_index),
    .head_page(design_head_page),
    .head_age(design_head_age),
    .unchecked_valid(design_unchecked_valid),
    .unchecked_index(design_unchecked_index),
    .full(design_full),
    .tail_index(design_tail_index)
  );

  // start both copies from one reset
  logic reset_seen = 1'b0;

  always_comb begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // prove equal outputs
  always_comb begin
    if (reset_seen) begin
      assert (design_entry_valid == release_entry_valid);
      assert (design_entry_checking == release_entry_checking);
      assert (design_entry_young == release_entry_young);
      assert (design_entry_fresh == release_entry_fresh);
      for (int i = 0; i < 8; i++) begin
        assert (design_entry_page[i] == release_entry_page[i]);
      end
      assert (design_head_valid == release_head_valid);
      assert (design_head_index == release_head_index);
      assert (design_head_page == release_head_page);
      assert (design_head_age == release_head_age);
      assert (design_unchecked_valid == release_unchecked_valid);
      assert (design_unchecked_index == release_unchecked_index);
      assert (design_full == release_full);
      assert (design_tail_index == release_tail_index);
    end
  end

  // Assert the state correspondence as well, because the outputs alone do not make the
  // induction step close.
  always_comb begin
    if (reset_seen) begin
      assert (u_design.head_pointer == u_release.head_pointer);
      assert (u_design.window_pointer == u_release.window_pointer);
      assert (u_design.tail_pointer == u_release.tail_pointer);
      assert (u_design.head_onehot == u_release.head_onehot);
      assert (u_design.entry_checked == u_release.entry_checked);
      for (int i = 0; i < 8; i++) begin
        assert (u_design.entry_age[i] == u_release.entry_age[i]);
      end
      assert (u_release.head_onehot == 8'(1 << u_release.head_pointer[2:0]));
      assert (u_design.head_valid == |(u_design.entry_valid & u_design.head_onehot));
      assert (u_design.head_set == u_design.entry_page[u_design.head_pointer[2:0]][SET_W-1:0]);
    end
  end

endmodule

// compare the timers with their release version
module dedupe_timers_equiv
  import pfe_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [TIMEOUT_W-1:0] fill_timeout,
  input logic                 stall
);

  logic [TIMEOUT_W-1:0] release_now;
  logic [3:0]           release_epoch;
  logic                 release_mark_swap;
  logic                 release_holdoff;
  logic [TIMEOUT_W-1:0] design_now;
  logic [3:0]           design_epoch;
  logic                 design_mark_swap;
  logic                 design_holdoff;

  pfe_dedupe_timers_release u_release (
    .clk(clk),
    .rst(rst),
    .fill_timeout(fill_timeout),
    .stall(stall),
    .now(release_now),
    .epoch(release_epoch),
    .mark_swap(release_mark_swap),
    .holdoff(release_holdoff)
  );

  pfe_dedupe_timers u_design (
    .clk(clk),
    .rst(rst),
    .fill_timeout(fill_timeout),
    .stall(stall),
    .now(design_now),
    .epoch(design_epoch),
    .mark_swap(design_mark_swap),
    .holdoff(design_holdoff)
  );

  // start both copies from one reset
  logic reset_seen = 1'b0;

  always_comb begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // prove equal outputs and the counter correspondence
  always_comb begin
    if (reset_seen) begin
      assert (design_now == release_now);
      assert (design_epoch == release_epoch);
      assert (design_mark_swap == release_mark_swap);
      assert (design_holdoff == release_holdoff);
      assert (u_design.epoch_count == u_release.epoch_count);
      assert (u_design.holdoff_count == u_release.holdoff_count);
      assert (u_design.mark_number == {1'b0, u_release.mark_count} + 1'b1);
    end
  end

endmodule

// compare the dedupe table with its release version
module dedupe_table_equiv
  import pfe_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_mode,
  input logic init_done,
  input logic bist_mode,
  input logic [TIMEOUT_W-1:0] fill_timeout,
  input logic cand_valid,
  input logic [PAGE_W-1:0] cand_page,
  input logic [3:0] cand_priority,
  input logic dem_valid,
  input logic [PAGE_W-1:0] dem_page,
  input logic cpl_valid,
  input logic [PAGE_W-1:0] cpl_page,
  input logic [3:0] cpl_channel,
  input logic pf_ready,
  input bist_cmd_t bist_cmd,
  input logic [1:0] bist_group_sel
);

  localparam int WAYS = DEDUPE_WAYS;

  logic release_pf_valid;
  logic [PAGE_W-1:0] release_pf_page;
  logic [3:0] release_pf_channel;
  logic [3:0] release_pf_priority;
  logic release_lat_valid;
  logic [3:0] release_lat_channel;
  logic [LATENCY_W-1:0] release_lat_cycles;
  logic release_holdoff;
  logic release_prefetch_event;
  logic release_dedupe_drop_event;
  logic release_completion_event;
  logic release_cpl_unmatched_event;
  logic release_scrubbed_event;
  logic release_reset_drop_event;
  logic release_untracked_mark_event;
  logic release_queue_removed_event;
  logic release_slot_lost_event;
  logic [DEDUPE_WAYS-1:0] release_bist_fail;

  logic design_pf_valid;
  logic [PAGE_W-1:0] design_pf_page;
  logic [3:0] design_pf_channel;
  logic [3:0] design_pf_priority;
  logic design_lat_valid;
  logic [3:0] design_lat_channel;
  logic [LATENCY_W-1:0] design_lat_cycles;
  logic design_holdoff;
  logic design_prefetch_event;
  logic design_dedupe_drop_event;
  logic design_completion_event;
  logic design_cpl_unmatched_event;
  logic design_scrubbed_event;
  logic design_reset_drop_event;
  logic design_untracked_mark_event;
  logic design_queue_removed_event;
  logic design_slot_lost_event;
  logic [DEDUPE_WAYS-1:0] design_bist_fail;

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
    .pf_ready(pf_ready),
    .bist_cmd(bist_cmd),
    .bist_group_sel(bist_group_sel),
    .pf_valid(release_pf_valid),
    .pf_page(release_pf_page),
    .pf_channel(release_pf_channel),
    .pf_priority(release_pf_priority),
    .lat_valid(release_lat_valid),
    .lat_channel(release_lat_channel),
    .lat_cycles(release_lat_cycles),
    .holdoff(release_holdoff),
    .prefetch_event(release_prefetch_event),
    .dedupe_drop_event(release_dedupe_drop_event),
    .completion_event(release_completion_event),
    .cpl_unmatched_event(release_cpl_unmatched_event),
    .scrubbed_event(release_scrubbed_event),
    .reset_drop_event(release_reset_drop_event),
    .untracked_mark_event(release_untracked_mark_event),
    .queue_removed_event(release_queue_removed_event),
    .slot_lost_event(release_slot_lost_event),
    .bist_fail(release_bist_fail)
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
    .pf_ready(pf_ready),
    .bist_cmd(bist_cmd),
    .bist_group_sel(bist_group_sel),
    .pf_valid(design_pf_valid),
    .pf_page(design_pf_page),
    .pf_channel(design_pf_channel),
    .pf_priority(design_pf_priority),
    .lat_valid(design_lat_valid),
    .lat_channel(design_lat_channel),
    .lat_cycles(design_lat_cycles),
    .holdoff(design_holdoff),
    .prefetch_event(design_prefetch_event),
    .dedupe_drop_event(design_dedupe_drop_event),
    .completion_event(design_completion_event),
    .cpl_unmatched_event(design_cpl_unmatched_event),
    .scrubbed_event(design_scrubbed_event),
    .reset_drop_event(design_reset_drop_event),
    .untracked_mark_event(design_untracked_mark_event),
    .queue_removed_event(design_queue_removed_event),
    .slot_lost_event(design_slot_lost_event),
    .bist_fail(design_bist_fail)
  );

  // start both copies from one reset
  logic reset_seen = 1'b0;

  always_comb begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // give both copies the same macro read data
  // The macros are free read data, so equal read data for equal macro inputs covers every
  // content that the equal writes could leave in them.
  always_comb begin
    assume (u_design.ram_rdata[0] == u_release.ram_rdata[0]);
    assume (u_design.ram_rdata[1] == u_release.ram_rdata[1]);
    assume (u_design.ram_rdata[2] == u_release.ram_rdata[2]);
    assume (u_design.ram_rdata[3] == u_release.ram_rdata[3]);
  end

  // collect the output, macro input and state comparisons into one property
  // The state correspondence is in the property, because the outputs alone do not make the
  // induction step close, and one property lets pdr prove it in one pass.
  logic equal;

  always_comb begin
    equal = 1'b1;
    if (reset_seen) begin
      equal = equal && (design_pf_valid == release_pf_valid);
      equal = equal && (design_pf_page == release_pf_page);
      equal = equal && (design_pf_channel == release_pf_channel);
      equal = equal && (design_pf_priority == release_pf_priority);
      equal = equal && (design_lat_valid == release_lat_valid);
      equal = equal && (design_lat_channel == release_lat_channel);
      equal = equal && (design_lat_cycles == release_lat_cycles);
      equal = equal && (design_holdoff == release_holdoff);
      equal = equal && (design_prefetch_event == release_prefetch_event);
      equal = equal && (design_dedupe_drop_event == release_dedupe_drop_event);
      equal = equal && (design_completion_event == release_completion_event);
      equal = equal && (design_cpl_unmatched_event == release_cpl_unmatched_event);
      equal = equal && (design_scrubbed_event == release_scrubbed_event);
      equal = equal && (design_reset_drop_event == release_reset_drop_event);
      equal = equal && (design_untracked_mark_event == release_untracked_mark_event);
      equal = equal && (design_queue_removed_event == release_queue_removed_event);
      equal = equal && (design_slot_lost_event == release_slot_lost_event);
      equal = equal && (design_bist_fail == release_bist_fail);
      equal = equal && (u_design.ram_ren == u_release.ram_ren);
      equal = equal && (u_design.ram_raddr == u_release.ram_raddr);
      equal = equal && (u_design.ram_wen == u_release.ram_wen);
      for (int w = 0; w < WAYS; w++) begin
        equal = equal && (u_design.ram_waddr[w] == u_release.ram_waddr[w]);
        equal = equal && (u_design.ram_wdata[w] == u_release.ram_wdata[w]);
      end
      equal = equal && (u_design.cpl_held == u_release.cpl_held);
      equal = equal && (u_design.cpl_page_held == u_release.cpl_page_held);
      equal = equal && (u_design.cpl_channel_held == u_release.cpl_channel_held);
      equal = equal && (u_design.scrub_pointer == u_release.scrub_pointer);
      equal = equal && (u_design.scrub_turn == u_release.scrub_turn);
      equal = equal && (u_design.d1_cpl == u_release.d1_cpl);
      equal = equal && (u_design.d1_cand == u_release.d1_cand);
      equal = equal && (u_design.d1_dchk == u_release.d1_dchk);
      equal = equal && (u_design.d1_uchk == u_release.d1_uchk);
      equal = equal && (u_design.d1_scrub == u_release.d1_scrub);
      equal = equal && (u_design.d1_page == u_release.d1_page);
      equal = equal && (u_design.d1_channel == u_release.d1_channel);
      equal = equal && (u_design.d1_priority == u_release.d1_priority);
      equal = equal && (u_design.d1_index == u_release.d1_index);
      equal = equal && (u_design.d2_cpl == u_release.d2_cpl);
      equal = equal && (u_design.d2_cand == u_release.d2_cand);
      equal = equal && (u_design.d2_dchk == u_release.d2_dchk);
      equal = equal && (u_design.d2_uchk == u_release.d2_uchk);
      equal = equal && (u_design.d2_scrub == u_release.d2_scrub);
      equal = equal && (u_design.d2_page == u_release.d2_page);
      equal = equal && (u_design.d2_channel == u_release.d2_channel);
      equal = equal && (u_design.d2_priority == u_release.d2_priority);
      equal = equal && (u_design.d2_index == u_release.d2_index);
      equal = equal && (u_design.d2_read_match == u_release.d2_read_match);
      equal = equal && (u_design.d2_read_old == u_release.d2_read_old);
      equal = equal && (u_design.d2_read_kind == u_release.d2_read_kind);
      equal = equal && (u_design.d2_read_pair == u_release.d2_read_pair);
      equal = equal && (u_design.d2_now == u_release.d2_now);
      equal = equal && (u_design.d2_alloc_match == u_release.d2_alloc_match);
      equal = equal && (u_design.d2_alloc_set == u_release.d2_alloc_set);
      equal = equal && (u_design.d2_demand_match == u_release.d2_demand_match);
      equal = equal && (u_design.d2_demand_set == u_release.d2_demand_set);
      equal = equal && (u_design.d2_record_match == u_release.d2_record_match);
      equal = equal && (u_design.d2_incoming_match == u_release.d2_incoming_match);
      equal = equal && (u_design.d2_written == u_release.d2_written);
      equal = equal && (u_design.d2_written_match == u_release.d2_written_match);
      equal = equal && (u_design.d2_pushed == u_release.d2_pushed);
      equal = equal && (u_design.d2_pushed_index == u_release.d2_pushed_index);
      equal = equal && (u_design.hint_valid == u_release.hint_valid);
      equal = equal && (u_design.hint_set == u_release.hint_set);
      equal = equal && (u_design.d3_valid == u_release.d3_valid);
      equal = equal && (u_design.d3_way == u_release.d3_way);
      equal = equal && (u_design.d3_page == u_release.d3_page);
      equal = equal && (u_design.d4_valid == u_release.d4_valid);
      equal = equal && (u_design.d4_way == u_release.d4_way);
      equal = equal && (u_design.d4_page == u_release.d4_page);
      equal = equal && (u_design.m1_valid == u_release.m1_valid);
      equal = equal && (u_design.m1_way == u_release.m1_way);
      equal = equal && (u_design.m1_page == u_release.m1_page);
      equal = equal && (u_design.m1_young == u_release.m1_young);
      equal = equal && (u_design.m2_valid == u_release.m2_valid);
      equal = equal && (u_design.m2_way == u_release.m2_way);
      equal = equal && (u_design.m2_page == u_release.m2_page);
      equal = equal && (u_design.m3_valid == u_release.m3_valid);
      equal = equal && (u_design.m3_way == u_release.m3_way);
      equal = equal && (u_design.m3_page == u_release.m3_page);
      equal = equal && (u_design.u_timers.now == u_release.u_timers.now);
      equal = equal && (u_design.u_timers.epoch_count == u_release.u_timers.epoch_count);
      equal = equal && (u_design.u_timers.epoch == u_release.u_timers.epoch);
      equal = equal && (u_design.u_timers.holdoff_count == u_release.u_timers.holdoff_count);
      equal = equal && (u_design.u_timers.holdoff == u_release.u_timers.holdoff);
      equal = equal && (u_design.u_demand_queue.head_pointer == u_release.u_demand_queue.head_pointer);
      equal = equal && (u_design.u_demand_queue.window_pointer == u_release.u_demand_queue.window_pointer);
      equal = equal && (u_design.u_demand_queue.tail_pointer == u_release.u_demand_queue.tail_pointer);
      equal = equal && (u_design.u_demand_queue.head_onehot == u_release.u_demand_queue.head_onehot);
      equal = equal && (u_design.u_demand_queue.entry_valid == u_release.u_demand_queue.entry_valid);
      equal = equal && (u_design.u_demand_queue.entry_checking == u_release.u_demand_queue.entry_checking);
      equal = equal && (u_design.u_demand_queue.entry_checked == u_release.u_demand_queue.entry_checked);
      equal = equal && (u_design.u_marks.current == u_release.u_marks.current);
      equal = equal && (u_design.u_marks.previous == u_release.u_marks.previous);
      equal = equal && (u_design.u_marks.needs_check == u_release.u_marks.needs_check);
      equal = equal && (u_design.u_marks.entry_valid == u_release.u_marks.entry_valid);
      equal = equal && (u_design.u_issue.entry_valid == u_release.u_issue.entry_valid);
      equal = equal && (u_design.u_issue.head_pointer == u_release.u_issue.head_pointer);
      equal = equal && (u_design.u_issue.tail_pointer == u_release.u_issue.tail_pointer);
      equal = equal && (u_design.u_issue.remove_held == u_release.u_issue.remove_held);
      equal = equal && (u_design.u_issue.remove_page_held == u_release.u_issue.remove_page_held);
      equal = equal && (u_design.u_issue.left_valid == u_release.u_issue.left_valid);
      equal = equal && (u_design.u_issue.probe_entry == u_release.u_issue.probe_entry);
      equal = equal && (u_design.u_issue.probe_port == u_release.u_issue.probe_port);
      equal = equal && (u_design.u_issue.probe_left == u_release.u_issue.probe_left);
      equal = equal && (u_design.u_issue.stall == u_release.u_issue.stall);
      for (int i = 0; i < WAYS; i++) begin
        equal = equal && (u_design.way_valid[i] == u_release.way_valid[i]);
      end
      for (int i = 0; i < WAYS; i++) begin
        equal = equal && (u_design.d2_read_stamp[i] == u_release.d2_read_stamp[i]);
      end
      for (int i = 0; i < 8; i++) begin
        equal = equal && (u_design.u_demand_queue.entry_page[i] == u_release.u_demand_queue.entry_page[i]);
      end
      for (int i = 0; i < 8; i++) begin
        equal = equal && (u_design.u_demand_queue.entry_age[i] == u_release.u_demand_queue.entry_age[i]);
      end
      for (int i = 0; i < 2; i++) begin
        equal = equal && (u_design.u_marks.entry_age[i] == u_release.u_marks.entry_age[i]);
      end
      for (int i = 0; i < 2; i++) begin
        equal = equal && (u_design.u_marks.entry_page[i] == u_release.u_marks.entry_page[i]);
      end
      for (int i = 0; i < 8; i++) begin
        equal = equal && (u_design.u_issue.entry_page[i] == u_release.u_issue.entry_page[i]);
      end
      for (int i = 0; i < 8; i++) begin
        equal = equal && (u_design.u_issue.entry_priority[i] == u_release.u_issue.entry_priority[i]);
      end
      for (int i = 0; i < 3; i++) begin
        equal = equal && (u_design.u_issue.left_page[i] == u_release.u_issue.left_page[i]);
      end
      equal = equal && (u_design.u_timers.mark_number == {1'b0, u_release.u_timers.mark_count} + 1'b1);
      equal = equal && (u_release.u_demand_queue.head_onehot == 8'(1 << u_release.u_demand_queue.head_pointer[2:0]));
      equal = equal && (u_design.u_demand_queue.head_valid
              == |(u_design.u_demand_queue.entry_valid & u_design.u_demand_queue.head_onehot));
      equal = equal && (u_design.u_demand_queue.head_set
              == u_design.u_demand_queue.entry_page[u_design.u_demand_queue.head_pointer[2:0]][SET_W-1:0]);
    end
  end

  always_comb begin
    assert (equal);
  end

endmodule

// model the macros by free read data and leave their clocks unused

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = 1'b0;
endmodule
