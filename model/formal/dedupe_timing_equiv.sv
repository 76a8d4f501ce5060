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
