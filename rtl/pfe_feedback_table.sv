// Cache feedback table

module pfe_feedback_table
  import pfe_pkg::*;
  import pfe_stream_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                init_done,

  // feedback port
  input  logic                fb_valid,
  input  logic [PAGE_W-1:4]   fb_page,
  input  logic [1:0]          fb_status,

  // region of the read in S1, take in S2
  input  logic                lookup_valid,
  input  logic [REGION_W-1:0] lookup_region,
  input  logic                take_valid,
  output logic [SUM_W-1:0]    take_used,
  output logic [SUM_W-1:0]    take_unused,

  // counter events
  output logic                fb_received_event,
  output logic                fb_dropped_event,
  output logic                fb_ignored_event,
  output logic                fb_reset_drop_event
);

  localparam int ENTRIES = 16;

  logic                fb_q_valid;
  logic [REGION_W-1:0] fb_q_region;
  logic [1:0]          fb_q_status;

  logic [ENTRIES-1:0]  entry_valid;
  logic [REGION_W-1:0] entry_region [ENTRIES];
  logic [COUNT_W-1:0]  entry_used [ENTRIES];
  logic [COUNT_W-1:0]  entry_unused [ENTRIES];
  logic [ENTRIES-1:0] alloc_slot;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_q_valid <= 1'b0;
      fb_q_region <= '0;
      fb_q_status <= '0;
    end else begin
      fb_q_valid <= fb_valid;
      fb_q_region <= fb_page;
      fb_q_status <= fb_status;
    end
  end

  // classify the feedback
  logic               fb_known;
  logic               fb_accept;
  logic [ENTRIES-1:0] fb_hit;
  logic               fb_alloc;
  logic [ENTRIES-1:0] alloc_onehot;

  assign fb_known = (fb_q_status == 2'b01) | (fb_q_status == 2'b10);
  assign fb_accept = fb_q_valid & init_done & fb_known;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fb_hit[i] = entry_valid[i] & (entry_region[i] == fb_q_region);
    end
  end

  assign fb_alloc = fb_accept & ~|fb_hit;

  assign alloc_onehot = {ENTRIES{fb_alloc}} & alloc_slot;

  // Mark the entries from two regions below to two regions above the read in S1, one mark
  // vector for each offset. An entry refilled for another region on the same edge is left out,
  // because the mark was made against its old region.
  localparam int OFFSETS = 5;

  // entry - read = d is tested as entry + ~read = d - 1. For a sum against a constant, each
  // bit's required carry follows from the bit below alone, so no subtractor is built.
  function automatic logic sum_is(input logic [REGION_W-1:0] a, input logic [REGION_W-1:0] b, input logic [REGION_W-1:0] k);
    logic [REGION_W-1:0] carry_in;
    carry_in = {(a[REGION_W-2:0] & b[REGION_W-2:0]) | ((a[REGION_W-2:0] ^ b[REGION_W-2:0]) & ~k[REGION_W-2:0]), 1'b0};
    sum_is = &(~(a ^ b ^ k ^ carry_in));
  endfunction

  logic [ENTRIES-1:0] near [OFFSETS];
  logic [ENTRIES-1:0] take_mask [OFFSETS];
  logic [ENTRIES-1:0] refilled;
  logic               lower_pair;
  logic               upper_pair;
  logic [OFFSETS-1:0] in_range;

  // leave out offsets past either end of the region range
  // The compare works modulo 2^36, so without this a read of region 0 would take the counts of
  // regions 2^36 - 2 and 2^36 - 1.
  assign lower_pair = ~|lookup_region[REGION_W-1:1];
  assign upper_pair = &lookup_region[REGION_W-1:1];
  assign in_range[0] = ~lower_pair;
  assign in_range[1] = ~(lower_pair & ~lookup_region[0]);
  assign in_range[2] = 1'b1;
  assign in_range[3] = ~(upper_pair & lookup_region[0]);
  assign in_range[4] = ~upper_pair;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        near[o][i] = entry_valid[i] & in_range[o] & sum_is(entry_region[i], ~lookup_region, REGION_W'(o - 3));
      end
    end
  end

  // The refill mask is registered apart from the marks to keep the feedback compare off
  // the mark path.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < OFFSETS; o++) begin
        take_mask[o] <= '0;
      end
      refilled <= '0;
    end else begin
      for (int o = 0; o < OFFSETS; o++) begin
        take_mask[o] <= {ENTRIES{lookup_valid}} & near[o];
      end
      refilled <= alloc_onehot;
    end
  end

  // select one entry for each offset in S2, then add the five
  // An entry that is invalid or was taken since the marks holds zero counts, so only a refill
  // needs masking in the sums.
  logic [ENTRIES-1:0] take_now;
  logic [ENTRIES-1:0] take_sum [OFFSETS];
  logic [COUNT_W-1:0] offset_used [OFFSETS];
  logic [COUNT_W-1:0] offset_unused [OFFSETS];

  always_comb begin
    take_now = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      take_sum[o] = take_mask[o] & ~refilled;
      take_now = take_now | ({ENTRIES{take_valid}} & take_sum[o] & entry_valid);
      offset_used[o] = '0;
      offset_unused[o] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        offset_used[o] = offset_used[o] | ({COUNT_W{take_sum[o][i]}} & entry_used[i]);
        offset_unused[o] = offset_unused[o] | ({COUNT_W{take_sum[o][i]}} & entry_unused[i]);
      end
    end
  end

  assign take_used = (SUM_W'(offset_used[0]) + SUM_W'(offset_used[1]))
                   + (SUM_W'(offset_used[2]) + SUM_W'(offset_used[3]))
                   + SUM_W'(offset_used[4]);
  assign take_unused = (SUM_W'(offset_unused[0]) + SUM_W'(offset_unused[1]))
                     + (SUM_W'(offset_unused[2]) + SUM_W'(offset_unused[3]))
                     + SUM_W'(offset_unused[4]);

  // add feedback, free taken entries, refill in ring order
  logic is_used;
  logic is_unused;

  assign is_used = fb_q_status == 2'b01;
  assign is_unused = fb_q_status == 2'b10;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      alloc_slot <= ENTRIES'(1);
      for (int i = 0; i < ENTRIES; i++) begin
        entry_region[i] <= '0;
        entry_used[i] <= '0;
        entry_unused[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_onehot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_region[i] <= fb_q_region;
          entry_used[i] <= COUNT_W'(is_used);
          entry_unused[i] <= COUNT_W'(is_unused);
        end else if (fb_accept && fb_hit[i]) begin
          if (take_now[i]) begin
            entry_used[i] <= COUNT_W'(is_used);
            entry_unused[i] <= COUNT_W'(is_unused);
          end else begin
            if (is_used && entry_used[i] != COUNT_W'(COUNT_MAX)) begin
              entry_used[i] <= entry_used[i] + COUNT_W'(1);
            end
            if (is_unused && entry_unused[i] != COUNT_W'(COUNT_MAX)) begin
              entry_unused[i] <= entry_unused[i] + COUNT_W'(1);
            end
          end
        end else if (take_now[i]) begin
          entry_valid[i] <= 1'b0;
          entry_used[i] <= '0;
          entry_unused[i] <= '0;
        end
      end
      if (fb_alloc) begin
        alloc_slot <= {alloc_slot[ENTRIES-2:0], alloc_slot[ENTRIES-1]};
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_received_event <= 1'b0;
      fb_dropped_event <= 1'b0;
      fb_ignored_event <= 1'b0;
      fb_reset_drop_event <= 1'b0;
    end else begin
      fb_received_event <= fb_accept;
      fb_dropped_event <= |(alloc_onehot & entry_valid & ~take_now);
      fb_ignored_event <= fb_q_valid & init_done & ~fb_known;
      fb_reset_drop_event <= fb_q_valid & ~init_done;
    end
  end

endmodule
