// Demand-record queue

module pfe_dedupe_demand_queue
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [PAGE_W-1:0]      push_page,
  input  logic [DEDUPE_WAYS-1:0] push_row,
  input  logic [7:0]             merge,
  input  logic                   pop,
  input  logic [7:0]             kill,
  input  logic [7:0]             check_issue,
  input  logic                   check_done,
  input  logic [2:0]             check_done_index,
  input  logic [SET_W-1:0]       row_set,
  input  logic [DEDUPE_WAYS-1:0] row_clear,
  input  logic [DEDUPE_WAYS-1:0] row_fill,
  input  logic [DEDUPE_WAYS-1:0] head_fill,
  output logic [7:0]             entry_valid,
  output logic [7:0]             entry_checking,
  output logic [7:0]             entry_young,
  output logic [PAGE_W-1:0]      entry_page [8],
  output logic                   head_valid,
  output logic [2:0]             head_index,
  output logic [7:0]             head_onehot,
  output logic [PAGE_W-1:0]      head_page,
  output logic [1:0]             head_age,
  output logic [DEDUPE_WAYS-1:0] head_row,
  output logic                   head_checking,
  output logic                   head_fresh,
  output logic                   unchecked_valid,
  output logic [7:0]             unchecked_onehot,
  output logic [2:0]             unchecked_index,
  output logic [PAGE_W-1:0]      unchecked_page,
  output logic                   full,
  output logic [2:0]             push_index
);

  localparam int DEPTH = 8;
  localparam int WAYS = DEDUPE_WAYS;

  logic [DEPTH-1:0] entry_older [DEPTH];
  logic [1:0]       entry_age [DEPTH];
  logic [DEPTH-1:0] entry_checked;
  logic [DEPTH-1:0] entry_fresh;
  logic [DEPTH-1:0] unchecked;
  logic [WAYS-1:0]  entry_row [DEPTH];
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] push_onehot;
  logic             head_leaves;
  logic [DEPTH-1:0] rest_valid;
  logic [DEPTH-1:0] next_onehot;
  logic [2:0]       next_index;

  // A record takes the lowest free slot, and entry_older keeps the order of arrival, so a
  // record removed from the middle frees its slot at once.
  assign full = &entry_valid;

  // The head is kept in registers and always points at the oldest live record, so the
  // decisions that read it start from flops. An empty queue keeps the head on the slot that
  // the next record takes.
  assign head_valid = |(entry_valid & head_onehot);

  always_comb begin
    head_page = '0;
    head_age = '0;
    head_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_page = head_page | (entry_page[i] & {PAGE_W{head_onehot[i]}});
      head_age = head_age | (entry_age[i] & {2{head_onehot[i]}});
      head_row = head_row | (entry_row[i] & {WAYS{head_onehot[i]}});
    end
  end

  assign head_checking = |(entry_checking & head_onehot);
  assign head_fresh = |(entry_fresh & head_onehot);

  // choose the slot of an arriving record
  // An empty queue puts it on the head, and a full one in the slot of the head, which must
  // leave in the same cycle for the record to be pushed.
  always_comb begin
    free_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
      end
    end
    push_onehot = (!head_valid || full) ? head_onehot : free_onehot;
    push_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (push_onehot[i]) begin
        push_index = push_index | 3'(i);
      end
    end
  end

  // find the oldest record not yet checked
  always_comb begin
    unchecked = entry_valid & ~entry_checked & ~entry_checking;
    for (int i = 0; i < DEPTH; i++) begin
      unchecked_onehot[i] = unchecked[i] && !(|(unchecked & entry_older[i]));
    end
    unchecked_index = '0;
    unchecked_page = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (unchecked_onehot[i]) begin
        unchecked_index = unchecked_index | 3'(i);
      end
      unchecked_page = unchecked_page | (entry_page[i] & {PAGE_W{unchecked_onehot[i]}});
    end
  end

  assign unchecked_valid = |unchecked;

  // flag records that arrived in the last two cycles
  // A merged repeat restarts the age of the record that it joins.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_young[i] = entry_age[i] != 2'd3;
      entry_fresh[i] = entry_age[i] == 2'd1;
    end
  end

  // find the head that follows the current one, for the case that the head leaves
  // A head that stays stays where it is, so only a head that leaves moves. The table pops the
  // head whenever it removes it, kills included. The search does not wait for the pop: it
  // takes the oldest record that stays, else the slot that an arriving record takes, since a
  // record always finds room when the head leaves. Without one the queue is empty and the
  // head waits on that slot.
  assign head_leaves = pop && head_valid;

  always_comb begin
    rest_valid = entry_valid & ~kill & ~head_onehot;
    for (int i = 0; i < DEPTH; i++) begin
      next_onehot[i] = rest_valid[i] && !(|(rest_valid & entry_older[i]));
    end
    if (!(|rest_valid)) begin
      next_onehot = push_onehot;
    end
    next_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_onehot[i]) begin
        next_index = next_index | 3'(i);
      end
    end
  end

  // move the head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      head_onehot <= 8'b1;
    end else if (head_leaves) begin
      head_index <= next_index;
      head_onehot <= next_onehot;
    end
  end

  // keep the order of arrival
  // An arriving record is younger than every record, and no record is younger than a slot's
  // former record once the slot is taken again.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_older[i] <= '0;
      end
    end else if (push) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_onehot[i]) begin
          entry_older[i] <= entry_valid & ~push_onehot;
        end else begin
          entry_older[i] <= entry_older[i] & ~push_onehot;
        end
      end
    end
  end

  // update the records
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_checking <= '0;
      entry_checked <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_page[i] <= '0;
        entry_age[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (merge[i]) begin
          entry_age[i] <= 2'd1;
        end else if (entry_age[i] != 2'd3) begin
          entry_age[i] <= entry_age[i] + 2'd1;
        end
        if (kill[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (head_leaves && head_onehot[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (check_done && check_done_index == 3'(i) && entry_checking[i]) begin
          entry_checking[i] <= 1'b0;
          entry_checked[i] <= 1'b1;
        end
        if (check_issue[i]) begin
          entry_checking[i] <= 1'b1;
        end
      end
      if (push) begin
        entry_valid[push_index] <= 1'b1;
        entry_checking[push_index] <= 1'b0;
        entry_checked[push_index] <= 1'b0;
        entry_page[push_index] <= push_page;
        entry_age[push_index] <= 2'd1;
      end
    end
  end

  // keep the valid bits of each record's set, as the table's valid flops will hold them
  // Every slot follows the flops of its set, whether it holds a record or not, so the head's
  // row comes from a register. The table gives the clears and allocations of its D2 set
  // (row_set), the way that the head takes, and the row of an arriving record.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_row[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic at_row_set;
        logic at_head_set;
        at_row_set = entry_page[i][SET_W-1:0] == row_set;
        at_head_set = entry_page[i][SET_W-1:0] == head_page[SET_W-1:0];
        if (push && push_onehot[i]) begin
          entry_row[i] <= push_row;
        end else begin
          entry_row[i] <= (entry_row[i] & ~(at_row_set ? row_clear : '0))
                          | (at_row_set ? row_fill : '0) | (at_head_set ? head_fill : '0);
        end
      end
    end
  end

endmodule
