// Demand-record queue

module pfe_dedupe_demand_queue
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,
  input  logic [7:0]        merge,
  input  logic              pop,
  input  logic [7:0]        kill,
  input  logic              check_issue,
  input  logic [2:0]        check_issue_index,
  input  logic              check_done,
  input  logic [2:0]        check_done_index,
  output logic [7:0]        entry_valid,
  output logic [7:0]        entry_checking,
  output logic [7:0]        entry_young,
  output logic [7:0]        entry_fresh,
  output logic [PAGE_W-1:0] entry_page [8],
  output logic              head_valid,
  output logic [2:0]        head_index,
  output logic [PAGE_W-1:0] head_page,
  output logic [1:0]        head_age,
  output logic              unchecked_valid,
  output logic [2:0]        unchecked_index,
  output logic              full,
  output logic [2:0]        tail_index
);

  localparam int DEPTH = 8;

  logic [3:0]       head_pointer;
  logic [3:0]       window_pointer;
  logic [3:0]       tail_pointer;
  logic [DEPTH-1:0] head_onehot;
  logic [SET_W-1:0] head_set;
  logic [3:0]       occupied;
  logic [1:0]       entry_age [DEPTH];
  logic [DEPTH-1:0] entry_checked;
  logic [DEPTH-1:0] tail_onehot;
  logic [DEPTH-1:0] kept;
  logic             head_kept;
  logic             head_leaves;
  logic [DEPTH-1:0] rest;
  logic             rest_any;
  logic [3:0]       after_pointer;
  logic [DEPTH-1:0] after_onehot;
  logic [DEPTH-1:0] after_mask;
  logic [DEPTH-1:0] tail_mask;
  logic [DEPTH-1:0] rest_ahead;
  logic [DEPTH-1:0] rest_onehot;
  logic [3:0]       rest_pointer;
  logic [SET_W-1:0] rest_set;
  logic [SET_W-1:0] tail_set;
  logic             tail_on_head;
  logic             tail_first;
  logic [3:0]       tail_wrap_pointer;
  logic [DEPTH-1:0] leave_onehot;
  logic [3:0]       leave_pointer;
  logic [SET_W-1:0] leave_set;
  logic [DEPTH-1:0] leave_push_onehot;
  logic [3:0]       leave_push_pointer;
  logic [SET_W-1:0] leave_push_set;
  logic [DEPTH-1:0] stay_onehot;
  logic [3:0]       stay_pointer;
  logic [SET_W-1:0] stay_set;
  logic [DEPTH-1:0] stay_push_onehot;
  logic [3:0]       stay_push_pointer;
  logic [SET_W-1:0] stay_push_set;
  logic [3:0]       next_tail;

  // The window starts where the old head was, holes included, so fullness is counted as before.
  assign occupied = tail_pointer - window_pointer;
  assign full = occupied == 4'd8;
  assign tail_index = tail_pointer[2:0];

  // The head pointer, its one-hot copy, its valid bit and its set are all flops, so the way
  // lookup of the head starts at a register. The next head is found for each outcome of pop
  // and push ahead of those two late signals, which then only pick among the results.
  assign head_index = head_pointer[2:0];

  always_comb begin
    head_page = '0;
    head_age = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_page = head_page | (entry_page[i] & {PAGE_W{head_onehot[i]}});
      head_age = head_age | (entry_age[i] & {2{head_onehot[i]}});
    end
    head_page[SET_W-1:0] = head_set;
  end

  // find the oldest record not yet checked
  always_comb begin
    unchecked_valid = 1'b0;
    unchecked_index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      logic [2:0] slot;
      slot = 3'(head_pointer[2:0] + 3'(k));
      if (entry_valid[slot] && !entry_checked[slot] && !entry_checking[slot]) begin
        unchecked_valid = 1'b1;
        unchecked_index = slot;
      end
    end
  end

  // flag records that arrived in the last two cycles
  // A merged repeat restarts the age of the record that it joins.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_young[i] = entry_age[i] != 2'd3;
      entry_fresh[i] = entry_age[i] == 2'd1;
    end
  end

  // find the oldest record behind the head that stays
  // Records outside the window are never valid, so a cyclic search from the slot after the
  // head finds the oldest one. With the head kept the same search is not needed, and with the
  // head gone a search from the head itself would give the same record.
  always_comb begin
    tail_onehot = DEPTH'(1) << tail_index;
    kept = entry_valid & ~kill;
    head_kept = |(kept & head_onehot);
    rest = kept & ~head_onehot;
    rest_any = |rest;
    after_pointer = head_pointer + 4'd1;
    after_onehot = {head_onehot[DEPTH-2:0], head_onehot[DEPTH-1]};
    after_mask = '0;
    tail_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j <= i; j++) begin
        after_mask[i] = after_mask[i] | after_onehot[j];
        tail_mask[i] = tail_mask[i] | tail_onehot[j];
      end
    end
    rest_ahead = rest & after_mask;
    rest_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (|rest_ahead ? rest_ahead[i] : rest[i]) begin
        rest_onehot = '0;
        rest_onehot[i] = 1'b1;
      end
    end
    rest_pointer[3] = after_pointer[3] ^ !(|rest_ahead);
    rest_pointer[2:0] = '0;
    rest_set = '0;
    tail_set = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rest_onehot[i]) begin
        rest_pointer[2:0] = rest_pointer[2:0] | 3'(i);
      end
      rest_set = rest_set | (entry_page[i][SET_W-1:0] & {SET_W{rest_onehot[i]}});
      tail_set = tail_set | (entry_page[i][SET_W-1:0] & {SET_W{tail_onehot[i]}});
    end
  end

  // A pushed record heads the queue only when no older record stays before its slot.
  always_comb begin
    tail_on_head = tail_index == head_index;
    tail_first = !(|(rest & (tail_index >= after_pointer[2:0] ? after_mask & ~tail_mask
                                                              : after_mask | ~tail_mask)));
    tail_wrap_pointer = {after_pointer[3] ^ !(tail_index >= after_pointer[2:0]), tail_index};
  end

  // choose the next head for each outcome of pop and push
  always_comb begin
    if (rest_any) begin
      leave_onehot = rest_onehot;
      leave_pointer = rest_pointer;
      leave_set = rest_set;
    end else begin
      leave_onehot = tail_onehot;
      leave_pointer = tail_pointer;
      leave_set = tail_set;
    end
    if (tail_first) begin
      leave_push_onehot = tail_onehot;
      leave_push_pointer = tail_wrap_pointer;
      leave_push_set = push_page[SET_W-1:0];
    end else begin
      leave_push_onehot = rest_onehot;
      leave_push_pointer = rest_pointer;
      leave_push_set = rest_set;
    end
    if (head_kept) begin
      stay_onehot = head_onehot;
      stay_pointer = head_pointer;
      stay_set = head_set;
      stay_push_onehot = head_onehot;
      stay_push_pointer = head_pointer;
      stay_push_set = tail_on_head ? push_page[SET_W-1:0] : head_set;
    end else begin
      stay_onehot = leave_onehot;
      stay_pointer = leave_pointer;
      stay_set = leave_set;
      stay_push_onehot = tail_on_head ? head_onehot : leave_push_onehot;
      stay_push_pointer = tail_on_head ? head_pointer : leave_push_pointer;
      stay_push_set = tail_on_head ? push_page[SET_W-1:0] : leave_push_set;
    end
  end

  assign head_leaves = pop && head_valid;
  assign next_tail = push ? tail_pointer + 4'd1 : tail_pointer;

  // move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pointer <= '0;
      window_pointer <= '0;
      head_onehot <= 8'b1;
      head_valid <= 1'b0;
      head_set <= '0;
      tail_pointer <= '0;
    end else begin
      case ({head_leaves, push})
        2'b00: begin
          head_pointer <= stay_pointer;
          head_onehot <= stay_onehot;
          head_set <= stay_set;
        end
        2'b01: begin
          head_pointer <= stay_push_pointer;
          head_onehot <= stay_push_onehot;
          head_set <= stay_push_set;
        end
        2'b10: begin
          head_pointer <= leave_pointer;
          head_onehot <= leave_onehot;
          head_set <= leave_set;
        end
        default: begin
          head_pointer <= leave_push_pointer;
          head_onehot <= leave_push_onehot;
          head_set <= leave_push_set;
        end
      endcase
      head_valid <= push || (head_leaves ? rest_any : head_kept || rest_any);
      window_pointer <= head_leaves ? after_pointer : head_pointer;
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
        if (pop && head_valid && head_index == 3'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (check_done && check_done_index == 3'(i) && entry_checking[i]) begin
          entry_checking[i] <= 1'b0;
          entry_checked[i] <= 1'b1;
        end
        if (check_issue && check_issue_index == 3'(i)) begin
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

endmodule
