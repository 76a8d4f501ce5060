// Issue queue to the flash back end

module pfe_issue_queue
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,
  input  logic [3:0]        push_priority,
  input  logic              remove_valid,
  input  logic [PAGE_W-1:0] remove_page,
  output logic [3:0]        count,
  input  logic [PAGE_W-1:0] probe_page,
  output logic              probe_hit,
  output logic              pf_valid,
  input  logic              pf_ready,
  output logic [PAGE_W-1:0] pf_page,
  output logic [3:0]        pf_channel,
  output logic [3:0]        pf_priority,
  output logic              stall,
  output logic              prefetch_event,
  output logic              removed_event
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]  entry_valid;
  logic [PAGE_W-1:0] entry_page [DEPTH];
  logic [3:0]        entry_priority [DEPTH];
  logic [DEPTH-1:0]  entry_older [DEPTH];
  logic [DEPTH-1:0]  push_onehot;
  logic              remove_held;
  logic [DEPTH-1:0]  remove_match;
  logic [DEPTH-1:0]  remove_hit;
  logic [DEPTH-1:0]  live;
  logic [DEPTH-1:0]  first_onehot;
  logic              live_any;
  logic              load;
  logic [PAGE_W-1:0] first_page;
  logic [3:0]        first_priority;
  logic [2:0]        left_valid;
  logic [PAGE_W-1:0] left_page [3];

  // count the requests held
  // A request takes the lowest free slot, and entry_older keeps the order of arrival, so a
  // removed request frees its slot at once.
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {3'b0, entry_valid[i]};
    end
  end

  // choose the slot of a pushed request
  // The table pushes only while the count and the candidates on their way leave room.
  always_comb begin
    push_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        push_onehot = '0;
        push_onehot[i] = 1'b1;
      end
    end
  end

  // compare the demand record a cycle ahead against the next state of the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      remove_held <= 1'b0;
      remove_match <= '0;
    end else begin
      remove_held <= remove_valid;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && push_onehot[i]) begin
          remove_match[i] <= push_page == remove_page;
        end else begin
          remove_match[i] <= entry_page[i] == remove_page;
        end
      end
    end
  end

  // remove queued prefetches of the demand page
  // The request already on pf_* is left alone, since a valid request may not be withdrawn.
  assign remove_hit = {DEPTH{remove_held}} & entry_valid & remove_match;
  assign live = entry_valid & ~remove_hit;

  // pick the oldest live entry
  assign live_any = |live;

  always_comb begin
    first_page = '0;
    first_priority = '0;
    for (int j = 0; j < DEPTH; j++) begin
      first_onehot[j] = live[j] && !(|(live & entry_older[j]));
      if (first_onehot[j]) begin
        first_page = first_page | entry_page[j];
        first_priority = first_priority | entry_priority[j];
      end
    end
  end

  assign load = live_any && !hold && (!pf_valid || pf_ready);

  // drive the port from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
      pf_page <= '0;
      pf_priority <= '0;
    end else if (load) begin
      pf_valid <= 1'b1;
      pf_page <= first_page;
      pf_priority <= first_priority;
    end else if (pf_ready) begin
      pf_valid <= 1'b0;
    end
  end

  assign pf_channel = pf_page[3:0];

  // keep the order of arrival
  // A pushed request is younger than every request, and no request is younger than a slot's
  // former request once the slot is taken again.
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

  // update the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_page[i] <= '0;
        entry_priority[i] <= '0;
      end
    end else begin
      entry_valid <= live & ~(load ? first_onehot : '0);
      for (int i = 0; i < DEPTH; i++) begin
        if (push && push_onehot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_page[i] <= push_page;
          entry_priority[i] <= push_priority;
        end
      end
    end
  end

  // tell a completion whether its page has yet to leave
  // The answer is for D2, three cycles after the completion was on the port, so requests
  // that left in those three cycles count as not yet left. The page is taken in D1.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        left_valid[i] <= 1'b0;
        left_page[i] <= '0;
      end
    end else begin
      left_valid[0] <= pf_valid && pf_ready;
      left_page[0] <= pf_page;
      for (int i = 1; i < 3; i++) begin
        left_valid[i] <= left_valid[i-1];
        left_page[i] <= left_page[i-1];
      end
    end
  end

  // compare the probe a cycle ahead against the next state of the queue and the port
  // Every entry is compared beside the oldest-entry select, so no compare follows the select.
  logic [DEPTH-1:0] page_equal;
  logic [DEPTH-1:0] probe_entry;
  logic             probe_port;
  logic [2:0]       probe_left;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      page_equal[i] = entry_page[i] == probe_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_entry <= '0;
      probe_port <= 1'b0;
      probe_left <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && push_onehot[i]) begin
          probe_entry[i] <= push_page == probe_page;
        end else begin
          probe_entry[i] <= page_equal[i];
        end
      end
      if (load) begin
        probe_port <= |(first_onehot & page_equal);
      end else begin
        probe_port <= pf_page == probe_page;
      end
      probe_left[0] <= pf_page == probe_page;
      probe_left[1] <= left_page[0] == probe_page;
      probe_left[2] <= left_page[1] == probe_page;
    end
  end

  assign probe_hit = (pf_valid && probe_port) || |(entry_valid & probe_entry) || |(left_valid & probe_left);

  // report handshakes, removals and stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      prefetch_event <= 1'b0;
      removed_event <= 1'b0;
    end else begin
      stall <= pf_valid && !pf_ready;
      prefetch_event <= pf_valid && pf_ready;
      removed_event <= |remove_hit;
    end
  end

endmodule
