// Demand-record queue

module pfe_dedupe_demand_queue
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic                   push_request,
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
  output logic [2:0]             tail_index
);

  localparam int DEPTH = 8;
  localparam int WAYS = DEDUPE_WAYS;

  logic [3:0]       head_pointer;
  logic [3:0]       window_pointer;
  logic [3:0]       tail_pointer;
  logic [3:0]       occupied;
  logic [1:0]       entry_age [DEPTH];
  logic [DEPTH-1:0] entry_checked;
  logic [DEPTH-1:0] entry_fresh;
  logic [DEPTH-1:0] head_mask;
  logic [DEPTH-1:0] unchecked;
  logic [DEPTH-1:0] unchecked_ahead;
  logic [WAYS-1:0]  entry_row [DEPTH];
  logic             head_leaves;
  logic [DEPTH-1:0] rest_valid;
  logic [DEPTH-1:0] after_onehot;
  logic [3:0]       after_pointer;
  logic [DEPTH-1:0] after_mask;
  logic [DEPTH-1:0] ahead;
  logic [DEPTH-1:0] next_onehot;
  logic [2:0]       next_index;
  logic [3:0]       next_tail;

  // The window starts where the old head was, holes included, so fullness is counted as before.
  assign occupied = tail_pointer - window_pointer;
  assign full = occupied == 4'd8;
  assign tail_index = tail_pointer[2:0];

  // The head is kept in registers and always points at the oldest live record, so the
  // decisions that read it start from flops. An empty queue keeps the head on the tail.
  assign head_valid = |(entry_valid & head_onehot);
  assign head_index = head_pointer[2:0];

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

  // find the oldest record not yet checked
  // The search runs cyclically from the head: the first such record in a slot at or above the
  // head's, else the first one in the slots below it.
  always_comb begin
    head_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j <= i; j++) begin
        head_mask[i] = head_mask[i] | head_onehot[j];
      end
    end
    unchecked = entry_valid & ~entry_checked & ~entry_checking;
    unchecked_ahead = unchecked & head_mask;
    unchecked_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (|unchecked_ahead ? unchecked_ahead[i] : unchecked[i]) begin
        unchecked_onehot = '0;
        unchecked_onehot[i] = 1'b1;
      end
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
  // A head that stays stays where it is, and an empty queue keeps its head on the tail, so only
  // a head that leaves moves. The table pops the head whenever it removes it, kills included.
  // The search for the successor starts from the slot after the head and does not wait for the
  // pop: it takes the records that stay and the arriving record, which always finds room when
  // the head leaves (push_request). Records outside the window are never valid, so a cyclic
  // search finds the oldest one, and when none is left the head goes to the tail.
  assign head_leaves = pop && head_valid;

  always_comb begin
    rest_valid = entry_valid & ~kill & ~head_onehot;
    if (push_request) begin
      rest_valid[tail_index] = 1'b1;
    end
    after_onehot = {head_onehot[DEPTH-2:0], head_onehot[DEPTH-1]};
    after_pointer = head_pointer + 4'd1;
    after_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j <= i; j++) begin
        after_mask[i] = after_mask[i] | after_onehot[j];
      end
    end
    ahead = rest_valid & after_mask;
    next_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (|ahead ? ahead[i] : rest_valid[i]) begin
        next_onehot = '0;
        next_onehot[i] = 1'b1;
      end
    end
    next_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_onehot[i]) begin
        next_index = next_index | 3'(i);
      end
    end
  end

  assign next_tail = push ? tail_pointer + 4'd1 : tail_pointer;

  // move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pointer <= '0;
      window_pointer <= '0;
      head_onehot <= 8'b1;
      tail_pointer <= '0;
    end else begin
      if (head_leaves) begin
        if (!(|rest_valid)) begin
          head_pointer <= tail_pointer;
          head_onehot <= 8'(1 << tail_pointer[2:0]);
        end else begin
          head_pointer <= {after_pointer[3] ^ (|ahead ? 1'b0 : 1'b1), next_index};
          head_onehot <= next_onehot;
        end
        window_pointer <= after_pointer;
      end else begin
        window_pointer <= head_pointer;
      end
      tail_pointer <= next_tail;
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
        entry_valid[tail_index] <= 1'b1;
        entry_checking[tail_index] <= 1'b0;
        entry_checked[tail_index] <= 1'b0;
        entry_page[tail_index] <= push_page;
        entry_age[tail_index] <= 2'd1;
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
        if (push && tail_index == 3'(i)) begin
          entry_row[i] <= push_row;
        end else begin
          entry_row[i] <= (entry_row[i] & ~(at_row_set ? row_clear : '0))
                          | (at_row_set ? row_fill : '0) | (at_head_set ? head_fill : '0);
        end
      end
    end
  end

endmodule
