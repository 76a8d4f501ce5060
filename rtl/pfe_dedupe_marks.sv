// Untracked-fill marks

module pfe_dedupe_marks
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  swap,
  input  logic                  mark_head,
  input  logic                  mark_demand,
  input  logic [PAGE_W-1:0]     demand_page,
  input  logic [PAGE_W-1:0]     head_page,
  input  logic [1:0]            head_age,
  input  logic [SET_W-1:0]      lookup_set,
  output logic                  marked,
  input  logic                  rearm_valid,
  input  logic [SET_W-1:0]      rearm_set,
  output logic                  check_valid,
  output logic                  check_index,
  output logic [PAGE_W-1:0]     check_page,
  input  logic                  check_issue,
  input  logic [1:0]            release_entry,
  output logic [1:0]            entry_valid,
  output logic [PAGE_W-1:0]     entry_page [2],
  output logic [1:0]            entry_settled
);

  localparam int LIST_DEPTH = 2;

  logic [SETS-1:0]       current;
  logic [SETS-1:0]       previous;
  logic [SETS-1:0]       mark_mask;
  logic [SETS-1:0]       release_mask;
  logic [LIST_DEPTH-1:0] needs_check;
  logic                  list_take;
  logic                  list_free;
  logic                  free_index;
  logic [2:0]            entry_age [LIST_DEPTH];
  logic [PAGE_W-1:0]     mark_page;
  logic [1:0]            mark_age;
  logic                  demand_set_marked;
  logic                  head_set_marked;
  logic [SETS-1:0]       head_decode;
  logic [SETS-1:0]       demand_decode;

  assign marked = current[lookup_set] | previous[lookup_set];

  // look up both possible marked sets from flops and select late
  // The mark comes from the arriving record (mark_demand) or from the head of the queue
  // (mark_head), never from both, and the choice is known only late in the cycle.
  assign demand_set_marked = current[demand_page[SET_W-1:0]] | previous[demand_page[SET_W-1:0]];
  assign head_set_marked = current[head_page[SET_W-1:0]] | previous[head_page[SET_W-1:0]];
  assign mark_page = mark_demand ? demand_page : head_page;
  assign mark_age = mark_demand ? 2'd0 : head_age;

  // decode the sets that change
  // Both possible marked sets are decoded ahead, so the late strobes only gate them.
  always_comb begin
    head_decode = '0;
    head_decode[head_page[SET_W-1:0]] = 1'b1;
    demand_decode = '0;
    demand_decode[demand_page[SET_W-1:0]] = 1'b1;
    mark_mask = (head_decode & {SETS{mark_head && !mark_demand}}) | (demand_decode & {SETS{mark_demand}});
    release_mask = '0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (release_entry[i] && entry_valid[i]) begin
        release_mask[entry_page[i][SET_W-1:0]] = 1'b1;
      end
    end
  end

  // age the marks by swapping the two arrays
  // A mark set in any cycle therefore stands for at least one full timeout.
  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
      previous <= '0;
    end else if (swap) begin
      current <= mark_mask;
      previous <= current & ~release_mask;
    end else begin
      current <= (current & ~release_mask) | mark_mask;
      previous <= previous & ~release_mask;
    end
  end

  // pick the entry for the next check and a free entry
  always_comb begin
    check_valid = 1'b0;
    check_index = 1'b0;
    list_free = 1'b0;
    free_index = 1'b0;
    for (int i = LIST_DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i] && needs_check[i]) begin
        check_valid = 1'b1;
        check_index = i[0];
      end
      if (!entry_valid[i]) begin
        list_free = 1'b1;
        free_index = i[0];
      end
    end
  end

  assign check_page = entry_page[check_index];

  // list the page of a mark on a set that was not marked, if an entry is free
  assign list_take = list_free && (mark_demand ? !demand_set_marked : (mark_head && !head_set_marked));

  // count the cycles since the listed record arrived, up to four
  // A completion sits in D2 three cycles after its port cycle, so a count of four there
  // means that the record arrived before the completion.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LIST_DEPTH; i++) begin
        entry_age[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LIST_DEPTH; i++) begin
        if (list_take && free_index == i[0]) begin
          entry_age[i] <= {1'b0, mark_age} + 3'd1;
        end else if (entry_age[i] != 3'd4) begin
          entry_age[i] <= entry_age[i] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      entry_settled[i] = entry_age[i] == 3'd4;
    end
  end

  // keep the pages that alone explain a mark
  // A second mark on a set that is already marked cannot be cleared by one page, so it drops
  // the list entry of that set and leaves the mark to time out. The entries are compared with
  // both possible marked sets ahead of the late choice between them.
  logic [LIST_DEPTH-1:0] remark;

  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      logic head_same;
      logic demand_same;
      head_same = entry_page[i][SET_W-1:0] == head_page[SET_W-1:0];
      demand_same = entry_page[i][SET_W-1:0] == demand_page[SET_W-1:0];
      remark[i] = mark_demand ? (demand_set_marked && demand_same) : (mark_head && head_set_marked && head_same);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      needs_check <= '0;
      for (int i = 0; i < LIST_DEPTH; i++) begin
        entry_page[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LIST_DEPTH; i++) begin
        if (release_entry[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (swap && !current[entry_page[i][SET_W-1:0]]) begin
          entry_valid[i] <= 1'b0;
        end
        if (remark[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (rearm_valid && entry_page[i][SET_W-1:0] == rearm_set) begin
          needs_check[i] <= 1'b1;
        end
        if (check_issue && check_index == i[0]) begin
          needs_check[i] <= 1'b0;
        end
      end
      if (list_take) begin
        entry_valid[free_index] <= 1'b1;
        entry_page[free_index] <= mark_page;
        needs_check[free_index] <= 1'b1;
      end
    end
  end

endmodule
