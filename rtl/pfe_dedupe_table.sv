// Dedupe table

module pfe_dedupe_table
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   init_done,
  input  logic                   bist_mode,
  input  logic [TIMEOUT_W-1:0]   fill_timeout,

  input  logic                   cand_valid,
  input  logic [PAGE_W-1:0]      cand_page,
  input  logic [3:0]             cand_priority,

  input  logic                   dem_valid,
  input  logic [PAGE_W-1:0]      dem_page,

  input  logic                   cpl_valid,
  input  logic [PAGE_W-1:0]      cpl_page,
  input  logic [3:0]             cpl_channel,

  output logic                   pf_valid,
  input  logic                   pf_ready,
  output logic [PAGE_W-1:0]      pf_page,
  output logic [3:0]             pf_channel,
  output logic [3:0]             pf_priority,

  output logic                   lat_valid,
  output logic [3:0]             lat_channel,
  output logic [LATENCY_W-1:0]   lat_cycles,

  output logic                   holdoff,
  output logic                   prefetch_event,
  output logic                   dedupe_drop_event,
  output logic                   completion_event,
  output logic                   cpl_unmatched_event,
  output logic                   scrubbed_event,
  output logic                   reset_drop_event,
  output logic                   untracked_mark_event,
  output logic                   queue_removed_event,
  output logic                   slot_lost_event,

  input  bist_cmd_t              bist_cmd,
  // every dedupe macro is in group B, so bit 0 (group A) is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             bist_group_sel,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DEDUPE_WAYS-1:0] bist_fail
);

  localparam int WAYS = DEDUPE_WAYS;
  localparam int TAG_W = DEDUPE_TAG_W;
  localparam int STAMP_W = TIMEOUT_W;
  localparam int EPOCH_W = 4;
  localparam int QUEUE_SLOTS = 8;

  // word layout
  localparam int KIND_BIT = TAG_W;
  localparam int STAMP_LSB = TAG_W + 1;
  localparam int EPOCH_LSB = STAMP_LSB + STAMP_W;

  // an entry is old once nine epoch steps have passed, that is eight whole epochs
  localparam logic [EPOCH_W-1:0] OLD_EPOCHS = 4'd9;
  localparam logic [STAMP_W-1:0] LATENCY_LIMIT = STAMP_W'((1 << LATENCY_W) - 1);
  // the fill latency is subtracted in two halves, the low one in D1 and the high one in D2
  localparam int AGE_SPLIT = 12;

  // timers and status

  logic                 active;
  logic [STAMP_W-1:0]   now;
  logic [EPOCH_W-1:0]   epoch;
  logic                 mark_swap;
  logic                 port_stall;

  assign active = init_done && !bist_mode;

  pfe_dedupe_timers u_timers (
    .clk(clk),
    .rst(rst),
    .fill_timeout(fill_timeout),
    .stall(port_stall),
    .now(now),
    .epoch(epoch),
    .mark_swap(mark_swap),
    .holdoff(holdoff)
  );

  // completion port register

  logic              cpl_held;
  logic [PAGE_W-1:0] cpl_page_held;
  logic [3:0]        cpl_channel_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_held <= 1'b0;
      cpl_page_held <= '0;
      cpl_channel_held <= '0;
    end else begin
      cpl_held <= cpl_valid;
      cpl_page_held <= cpl_page;
      cpl_channel_held <= cpl_channel;
    end
  end

  // valid flops

  logic [SETS-1:0] way_valid [WAYS];

  function automatic logic [WAYS-1:0] row_of(input logic [SET_W-1:0] set);
    logic [WAYS-1:0] row;
    for (int w = 0; w < WAYS; w++) begin
      row[w] = way_valid[w][set];
    end
    return row;
  endfunction

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] request);
    logic [WAYS-1:0] grant;
    grant = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (request[w]) begin
        grant = '0;
        grant[w] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [WAYS-1:0] highest(input logic [WAYS-1:0] request);
    logic [WAYS-1:0] grant;
    grant = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (request[w]) begin
        grant = '0;
        grant[w] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [WAYS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        index = index | 2'(w);
      end
    end
    return index;
  endfunction

  function automatic logic at_least_two(input logic [WAYS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int w = 0; w < WAYS; w++) begin
      total = total + {2'b0, bits[w]};
    end
    return total >= 3'd2;
  endfunction

  // macros

  logic [WAYS-1:0]   ram_ren;
  logic [SET_W-1:0]  ram_raddr;
  logic [63:0]       ram_rdata [WAYS];
  logic [WAYS-1:0]   ram_wen;
  logic [SET_W-1:0]  ram_waddr [WAYS];
  logic [63:0]       ram_wdata [WAYS];

  for (genvar d = 0; d < WAYS; d++) begin : g_way
    pfe_sram_128x64 u_ram (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .ren(ram_ren[d]),
      .raddr(ram_raddr),
      .rdata(ram_rdata[d]),
      .wen(ram_wen[d]),
      .waddr(ram_waddr[d]),
      .wdata(ram_wdata[d]),
      .bist(bist_cmd),
      .bist_group_sel(bist_group_sel[1]),
      .bist_fail(bist_fail[d])
    );
  end

  // shared state seen by several stages

  logic              queue_push;
  logic              queue_pop;
  logic [7:0]        queue_kill;
  logic [7:0]        queue_check_issue;
  logic [7:0]        queue_check_onehot;
  logic [2:0]        queue_check_index;
  logic              queue_check_done;
  logic [2:0]        queue_check_done_index;
  logic [7:0]        queue_entry_valid;
  logic [7:0]        queue_entry_checking;
  logic [7:0]        queue_entry_young;
  logic [PAGE_W-1:0] queue_entry_page [8];
  logic              head_valid;
  logic [2:0]        head_index;
  logic [7:0]        head_onehot;
  logic [PAGE_W-1:0] head_page;
  logic [1:0]        head_age;
  logic              head_checking;
  logic              head_fresh;
  logic              unchecked_valid;
  logic [7:0]        unchecked_onehot;
  logic [2:0]        unchecked_index;
  logic [PAGE_W-1:0] unchecked_page;
  logic              queue_full;
  logic [2:0]        queue_push_index;

  logic              mark_valid;
  logic              d2_marked;
  logic              list_check_valid;
  logic              list_check_index;
  logic [PAGE_W-1:0] list_check_page;
  logic              list_check_issue;
  logic [1:0]        list_release;
  logic [1:0]        list_valid;
  logic [PAGE_W-1:0] list_page [2];
  logic [1:0]        list_settled;

  logic [3:0]        issue_count;
  logic              issue_probe_hit;

  // pipeline registers
  logic              d1_cpl;
  logic              d1_cand;
  logic              d1_dchk;
  logic              d1_uchk;
  logic              d1_scrub;
  logic [PAGE_W-1:0] d1_page;
  logic [3:0]        d1_channel;
  logic [3:0]        d1_priority;
  logic [2:0]        d1_index;

  logic              d2_cpl;
  logic              d2_cand;
  logic              d2_dchk;
  logic              d2_uchk;
  logic              d2_scrub;
  logic [PAGE_W-1:0] d2_page;
  logic [3:0]        d2_channel;
  logic [3:0]        d2_priority;
  logic [2:0]        d2_index;

  // allocation writes: decided in D2, written from D3, then D4 for the forwards
  logic              d3_valid;
  logic [1:0]        d3_way;
  logic [WAYS-1:0]   d3_onehot;
  logic [PAGE_W-1:0] d3_page;
  logic              d4_valid;
  logic [1:0]        d4_way;
  logic [PAGE_W-1:0] d4_page;

  // demand writes: picked, then written from M2, then M3 for the forwards
  logic              m1_valid;
  logic [1:0]        m1_way;
  logic [WAYS-1:0]   m1_onehot;
  logic [PAGE_W-1:0] m1_page;
  logic              m1_young;
  logic              m2_valid;
  logic [1:0]        m2_way;
  logic [PAGE_W-1:0] m2_page;
  logic              m3_valid;
  logic [1:0]        m3_way;
  logic [PAGE_W-1:0] m3_page;

  // D0: arbitrate the read port

  logic              dem_in;
  logic [WAYS-1:0]   head_row;
  logic              head_blocked;
  logic [WAYS-1:0]   scrub_row;
  logic [SET_W-1:0]  scrub_pointer;
  logic              scrub_turn;
  logic              hint_valid;
  logic [SET_W-1:0]  hint_set;
  logic              cand_room;
  logic              take_cpl;
  logic              take_cand;
  logic              idle;
  logic              want_block_check;
  logic              want_dchk;
  logic              take_dchk;
  logic              take_uchk;
  logic              take_hint;
  logic              take_walk;
  logic              take_scrub;
  logic              slot_lost;
  logic              read_any;
  logic [PAGE_W-1:0] d0_page;

  assign dem_in = dem_valid && active;
  assign head_blocked = &head_row;
  assign scrub_row = row_of(scrub_pointer);

  assign cand_room = {1'b0, issue_count} + {4'b0, d1_cand} + {4'b0, d2_cand} < 5'(QUEUE_SLOTS);

  assign take_cpl = active && cpl_held;
  assign take_cand = active && cand_valid && !cpl_held && !holdoff && cand_room;
  assign slot_lost = active && cand_valid && !take_cand;
  assign idle = active && !cpl_held && !take_cand;

  // give idle slots to demand-record checks first, a blocked record ahead of a new one,
  // then alternate the mark checks and revisits with the scrub walk
  assign want_block_check = head_valid && head_blocked && !head_checking;
  assign want_dchk = want_block_check || unchecked_valid;
  assign take_dchk = idle && want_dchk;
  assign queue_check_index = want_block_check ? head_index : unchecked_index;
  assign queue_check_onehot = want_block_check ? head_onehot : unchecked_onehot;
  assign take_uchk = idle && !want_dchk && !scrub_turn && list_check_valid;
  assign take_hint = idle && !want_dchk && !scrub_turn && !list_check_valid && hint_valid;
  assign take_walk = idle && !want_dchk && !take_uchk && !take_hint && |scrub_row;
  assign take_scrub = take_hint || take_walk;
  assign read_any = take_cpl || take_cand || take_dchk || take_uchk || take_scrub;

  always_comb begin
    d0_page = {{(PAGE_W - SET_W){1'b0}}, scrub_pointer};
    if (take_cpl) begin
      d0_page = cpl_page_held;
    end else if (take_cand) begin
      d0_page = cand_page;
    end else if (take_dchk) begin
      d0_page = want_block_check ? head_page : unchecked_page;
    end else if (take_uchk) begin
      d0_page = list_check_page;
    end else if (take_hint) begin
      d0_page = {{(PAGE_W - SET_W){1'b0}}, hint_set};
    end
  end

  assign ram_ren = {WAYS{read_any}};
  assign ram_raddr = d0_page[SET_W-1:0];
  assign queue_check_issue = take_dchk ? queue_check_onehot : 8'b0;
  assign list_check_issue = take_uchk;

  // walk the scrub over every set, skipping empty ones without a read
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
      scrub_turn <= 1'b0;
    end else begin
      scrub_turn <= !scrub_turn;
      if (idle && !take_dchk && !take_uchk && !take_hint) begin
        scrub_pointer <= scrub_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_cpl <= 1'b0;
      d1_cand <= 1'b0;
      d1_dchk <= 1'b0;
      d1_uchk <= 1'b0;
      d1_scrub <= 1'b0;
      d1_page <= '0;
      d1_channel <= '0;
      d1_priority <= '0;
      d1_index <= '0;
    end else begin
      d1_cpl <= take_cpl;
      d1_cand <= take_cand;
      d1_dchk <= take_dchk;
      d1_uchk <= take_uchk;
      d1_scrub <= take_scrub;
      d1_page <= d0_page;
      d1_channel <= cpl_channel_held;
      d1_priority <= cand_priority;
      d1_index <= take_dchk ? queue_check_index : {2'b0, list_check_index};
    end
  end

  // D1: compare the ways, the pending writes and the waiting records

  logic [WAYS-1:0]    read_match;
  logic [WAYS-1:0]    read_old;
  logic [WAYS-1:0]    read_kind;
  logic [5:0]         read_pair;
  logic [2:0]         alloc_match;
  logic [2:0]         alloc_set;
  logic [3:0]         demand_match;
  logic [3:0]         demand_set;
  logic [7:0]         record_match;
  logic               incoming_same;
  logic               incoming_match;

  logic [TAG_W-1:0]   read_tag [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [EPOCH_W-1:0] epochs;
      read_tag[w] = ram_rdata[w][TAG_W-1:0];
      read_match[w] = read_tag[w] == d1_page[PAGE_W-1:SET_W];
      epochs = epoch - ram_rdata[w][EPOCH_LSB +: EPOCH_W];
      read_old[w] = epochs >= OLD_EPOCHS;
      read_kind[w] = ram_rdata[w][KIND_BIT];
    end
    read_pair[0] = read_tag[0] == read_tag[1];
    read_pair[1] = read_tag[0] == read_tag[2];
    read_pair[2] = read_tag[0] == read_tag[3];
    read_pair[3] = read_tag[1] == read_tag[2];
    read_pair[4] = read_tag[1] == read_tag[3];
    read_pair[5] = read_tag[2] == read_tag[3];
  end

  // compare against the writes that the read may have missed
  // The allocation in D2 is compared by address here and qualified by its outcome in the
  // next cycle, when it sits in D3. A completion leaves alone the demand records that arrived
  // in its own port cycle or later, which are the young ones here, and a waiting record that
  // an arriving repeat joins in this cycle.
  always_comb begin
    alloc_match[0] = d1_page == d2_page;
    alloc_set[0] = d1_page[SET_W-1:0] == d2_page[SET_W-1:0];
    alloc_match[1] = d1_page == d3_page;
    alloc_set[1] = d1_page[SET_W-1:0] == d3_page[SET_W-1:0];
    alloc_match[2] = d1_page == d4_page;
    alloc_set[2] = d1_page[SET_W-1:0] == d4_page[SET_W-1:0];
    demand_match[0] = head_valid && d1_page == head_page && !(d1_cpl && queue_entry_young[head_index]);
    demand_set[0] = d1_page[SET_W-1:0] == head_page[SET_W-1:0];
    demand_match[1] = d1_page == m1_page && !(d1_cpl && m1_young);
    demand_set[1] = d1_page[SET_W-1:0] == m1_page[SET_W-1:0];
    demand_match[2] = d1_page == m2_page;
    demand_set[2] = d1_page[SET_W-1:0] == m2_page[SET_W-1:0];
    demand_match[3] = d1_page == m3_page;
    demand_set[3] = d1_page[SET_W-1:0] == m3_page[SET_W-1:0];
    incoming_same = dem_in && dem_page == d1_page;
    for (int i = 0; i < 8; i++) begin
      record_match[i] = queue_entry_valid[i] && queue_entry_page[i] == d1_page
                        && !(d1_cpl && (queue_entry_young[i] || incoming_same));
    end
    incoming_match = incoming_same && !d1_cpl;
  end

  // resolve in D1 the writes that D2 will see as M2 to M4, D4 and D5, newest last, so that
  // D2 is left with the two writes decided in the D1 cycle
  logic [WAYS-1:0] written;
  logic [WAYS-1:0] written_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      written[w] = 1'b0;
      written_match[w] = 1'b0;
      if (m3_valid && m3_way == 2'(w) && demand_set[3]) begin
        written[w] = 1'b1;
        written_match[w] = demand_match[3];
      end
      if (d4_valid && d4_way == 2'(w) && alloc_set[2]) begin
        written[w] = 1'b1;
        written_match[w] = alloc_match[2];
      end
      if (m2_valid && m2_way == 2'(w) && demand_set[2]) begin
        written[w] = 1'b1;
        written_match[w] = demand_match[2];
      end
      if (d3_valid && d3_way == 2'(w) && alloc_set[1]) begin
        written[w] = 1'b1;
        written_match[w] = alloc_match[1];
      end
      if (m1_valid && m1_way == 2'(w) && demand_set[1]) begin
        written[w] = 1'b1;
        written_match[w] = demand_match[1];
      end
    end
  end

  logic [WAYS-1:0]              d2_read_match;
  logic [WAYS-1:0]              d2_read_old;
  logic [WAYS-1:0]              d2_read_kind;
  logic [5:0]                   d2_read_pair;
  logic [AGE_SPLIT-1:0]         d2_read_age_low [WAYS];
  logic [WAYS-1:0]              d2_read_borrow;
  logic [STAMP_W-AGE_SPLIT-1:0] d2_read_stamp_high [WAYS];
  logic [STAMP_W-1:AGE_SPLIT]   d2_now;
  logic [LATENCY_W-1:0]         d2_read_latency [WAYS];
  logic                         d2_alloc_match;
  logic                         d2_alloc_set;
  logic                         d2_demand_match;
  logic                         d2_demand_set;
  logic [7:0]                   d2_record_match;
  logic                         d2_incoming_match;
  logic [WAYS-1:0]              d2_written;
  logic [WAYS-1:0]              d2_written_match;
  logic                         d2_pushed;
  logic [2:0]                   d2_pushed_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_cpl <= 1'b0;
      d2_cand <= 1'b0;
      d2_dchk <= 1'b0;
      d2_uchk <= 1'b0;
      d2_scrub <= 1'b0;
      d2_page <= '0;
      d2_channel <= '0;
      d2_priority <= '0;
      d2_index <= '0;
      d2_read_match <= '0;
      d2_read_old <= '0;
      d2_read_kind <= '0;
      d2_read_pair <= '0;
      d2_read_borrow <= '0;
      for (int w = 0; w < WAYS; w++) begin
        d2_read_age_low[w] <= '0;
        d2_read_stamp_high[w] <= '0;
      end
      d2_now <= '0;
      d2_alloc_match <= 1'b0;
      d2_alloc_set <= 1'b0;
      d2_demand_match <= 1'b0;
      d2_demand_set <= 1'b0;
      d2_record_match <= '0;
      d2_incoming_match <= 1'b0;
      d2_written <= '0;
      d2_written_match <= '0;
      d2_pushed <= 1'b0;
      d2_pushed_index <= '0;
    end else begin
      d2_cpl <= d1_cpl;
      d2_cand <= d1_cand;
      d2_dchk <= d1_dchk;
      d2_uchk <= d1_uchk;
      d2_scrub <= d1_scrub;
      d2_page <= d1_page;
      d2_channel <= d1_channel;
      d2_priority <= d1_priority;
      d2_index <= d1_index;
      d2_read_match <= read_match;
      d2_read_old <= read_old;
      d2_read_kind <= read_kind;
      d2_read_pair <= read_pair;
      // the low half of each way's fill latency, against the time that D2 will see
      for (int w = 0; w < WAYS; w++) begin
        {d2_read_borrow[w], d2_read_age_low[w]} <= {1'b0, now[AGE_SPLIT-1:0]}
                                                   - {1'b0, ram_rdata[w][STAMP_LSB +: AGE_SPLIT]};
        d2_read_stamp_high[w] <= ram_rdata[w][STAMP_LSB + AGE_SPLIT +: STAMP_W - AGE_SPLIT];
      end
      d2_now <= now[STAMP_W-1:AGE_SPLIT];
      d2_alloc_match <= alloc_match[0];
      d2_alloc_set <= alloc_set[0];
      d2_demand_match <= demand_match[0];
      d2_demand_set <= demand_set[0];
      d2_record_match <= record_match;
      d2_incoming_match <= incoming_match;
      d2_written <= written;
      d2_written_match <= written_match;
      d2_pushed <= queue_push;
      d2_pushed_index <= queue_push_index;
    end
  end

  // D2: decide

  logic [WAYS-1:0] d2_row;
  logic [WAYS-1:0] overridden;
  logic [WAYS-1:0] effective_match;
  logic [WAYS-1:0] hit;
  logic            hit_any;
  logic            record_hit;
  logic [WAYS-1:0] alloc_candidates;
  logic [WAYS-1:0] alloc_onehot;
  logic            alloc_room;
  logic            cand_alloc;
  logic            cand_drop;
  logic [WAYS-1:0] settled;
  logic [WAYS-1:0] old_ways;
  logic [WAYS-1:0] repeat_ways;
  logic [WAYS-1:0] scrub_clear;
  logic [WAYS-1:0] repeat_clear;
  logic [WAYS-1:0] clear_ways;
  logic            dchk_live;
  logic            dchk_blocked;
  logic            dchk_absent;
  logic [7:0]      check_kill;
  logic [WAYS-1:0] sampled;
  logic [WAYS-1:0] sample_way;
  logic [7:0]      completion_kill;
  logic            completion_matched;
  logic [1:0]      list_same;

  // take each way's match from the newest write to its row in the window, else from the read
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      overridden[w] = d2_written[w];
      effective_match[w] = d2_written[w] ? d2_written_match[w] : d2_read_match[w];
      if (d3_onehot[w] && d2_alloc_set) begin
        overridden[w] = 1'b1;
        effective_match[w] = d2_alloc_match;
      end
      if (m1_onehot[w] && d2_demand_set) begin
        overridden[w] = 1'b1;
        effective_match[w] = d2_demand_match;
      end
    end
  end

  assign hit = d2_row & effective_match;
  assign hit_any = |hit;
  assign record_hit = |d2_record_match || d2_incoming_match;

  // allocate a candidate, keeping the last free way for demand records
  // The way picked for a demand record in the previous cycle is written in the next one, so
  // the allocation avoids that macro's write port.
  assign alloc_candidates = ~d2_row & ~m1_onehot;
  assign alloc_onehot = lowest(alloc_candidates);
  assign alloc_room = at_least_two(~d2_row);
  assign cand_alloc = d2_cand && !hit_any && !record_hit && !d2_marked && alloc_room;
  assign cand_drop = d2_cand && !cand_alloc;

  // find old entries and repeats among the ways read without a pending write
  assign settled = d2_row & ~overridden;
  assign old_ways = settled & d2_read_old;

  always_comb begin
    repeat_ways[0] = 1'b0;
    repeat_ways[1] = settled[1] && settled[0] && d2_read_pair[0];
    repeat_ways[2] = settled[2] && ((settled[0] && d2_read_pair[1]) || (settled[1] && d2_read_pair[3]));
    repeat_ways[3] = settled[3] && ((settled[0] && d2_read_pair[2]) || (settled[1] && d2_read_pair[4])
                                    || (settled[2] && d2_read_pair[5]));
  end

  assign scrub_clear = lowest(old_ways);
  assign repeat_clear = lowest(repeat_ways);

  // check a demand record: drop a repeat, and settle a blocked record by freeing a repeat
  // or by marking its set
  assign dchk_live = d2_dchk && queue_entry_valid[d2_index] && queue_entry_checking[d2_index];
  assign check_kill = (dchk_live && hit_any) ? 8'(1 << d2_index) : 8'b0;
  assign dchk_blocked = dchk_live && !hit_any && head_valid && head_index == d2_index && &d2_row;
  assign dchk_absent = dchk_blocked && !(|repeat_ways);

  always_comb begin
    clear_ways = '0;
    if (d2_cpl && !issue_probe_hit) begin
      clear_ways = hit;
    end else if (d2_scrub) begin
      clear_ways = |old_ways ? scrub_clear : repeat_clear;
    end else if (dchk_live && !hit_any) begin
      clear_ways = repeat_clear;
    end
  end

  // complete a fill
  // A completion whose page is still queued, held on pf_*, or left in the last three cycles
  // clears nothing, because that request starts a fill of its own. The sample comes from a
  // way read from the macro, since a way written in the last few cycles has no stamp at hand,
  // and from a prefetch entry where there is one, since prefetch fills set the distance.
  assign sampled = hit & ~overridden;
  assign sample_way = |(sampled & d2_read_kind) ? lowest(sampled & d2_read_kind) : lowest(sampled);
  assign completion_kill = (d2_cpl && !issue_probe_hit) ? ((d2_record_match & ~(d2_pushed ? 8'(1 << d2_pushed_index) : 8'b0))
                                                   | ((d2_pushed && d2_incoming_match) ? 8'(1 << d2_pushed_index) : 8'b0))
                                                : 8'b0;
  assign completion_matched = hit_any || record_hit;

  // release a mark whose page is present again or has completed
  // A completion releases only a mark whose record arrived before the completion's port cycle.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      list_same[i] = list_valid[i] && list_page[i] == d2_page;
      list_release[i] = list_same[i] && ((d2_cpl && list_settled[i]) || (d2_uchk && d2_index[0] == i[0] && hit_any));
    end
  end

  // demand records

  logic            head_killed;
  logic            same_set;
  logic [WAYS-1:0] pick_exclude;
  logic [WAYS-1:0] pick_onehot;
  logic            pick_ready;
  logic            pick;
  logic            give_up;
  logic            overflow;
  logic            push_room;
  logic [7:0]      repeat_base;
  logic [7:0]      incoming_repeat;
  logic            repeat_in;
  logic            push_request;
  logic [7:0]      queue_merge;
  logic [WAYS-1:0] row_fill;
  logic [WAYS-1:0] head_fill;
  logic [WAYS-1:0] push_row;

  assign queue_kill = completion_kill | check_kill;
  assign head_killed = |(queue_kill & head_onehot);

  // choose a free way, avoiding the way that D2 may take in the same set
  assign same_set = d2_cand && d2_page[SET_W-1:0] == head_page[SET_W-1:0];
  assign pick_exclude = (same_set && alloc_room) ? alloc_onehot : 4'b0;
  assign pick_onehot = highest(~head_row & ~pick_exclude);
  assign pick_ready = active && head_valid && !head_checking
                      && !(take_dchk && |(queue_check_onehot & head_onehot)) && |pick_onehot;
  assign pick = pick_ready && !head_killed;

  // merge an arriving record into a waiting record of its page
  // The waiting record then counts as arriving now, so a completion already in the pipeline
  // keeps it. A record that a completion removes in this cycle, the head and a record under a
  // check do not take the merge, because a completion or a check result already on its way
  // could remove them without seeing the newer miss. A check issued now goes to the head,
  // which never merges, or to the oldest unchecked record, so the merge decision is formed
  // both ways ahead of the late choice.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      repeat_base[i] = queue_entry_valid[i] && queue_entry_page[i] == dem_page && !completion_kill[i]
                       && !queue_entry_checking[i] && !head_onehot[i];
    end
  end

  assign incoming_repeat = repeat_base & ~queue_check_issue;
  assign repeat_in = dem_in && ((take_dchk && !want_block_check) ? |(repeat_base & ~unchecked_onehot)
                                                                 : |repeat_base);
  assign queue_merge = repeat_in ? incoming_repeat : 8'b0;

  // make room for an arriving record
  // A blocked record gives up when the queue is full, so the intake never waits for the table.
  // An arriving record finds room unless the queue is full and its head stays, and a full
  // queue's head leaves when it is picked, removed or blocked (it then gives up), so the room
  // is known without waiting for the pop. The pop and the room are written with the terms
  // that a removal of the head makes redundant left out.
  assign push_request = dem_in && !repeat_in;
  assign give_up = push_request && queue_full && head_valid && head_blocked && !head_killed && !dchk_absent;
  assign queue_pop = head_killed || dchk_absent || pick_ready || (push_request && queue_full && head_valid && head_blocked);
  assign push_room = !queue_full || !head_valid || head_blocked || head_killed || dchk_absent || pick_ready;
  assign queue_push = push_request && push_room;
  assign overflow = push_request && !push_room;

  assign queue_check_done = d2_dchk;
  assign queue_check_done_index = d2_index;

  assign mark_valid = dchk_absent || give_up || overflow;

  // follow the valid flops of the queued records' sets: the writes of this cycle, and the row
  // of an arriving record as the flops will hold it in the next cycle
  assign row_fill = cand_alloc ? alloc_onehot : 4'b0;
  assign head_fill = pick ? pick_onehot : 4'b0;

  always_comb begin
    logic [WAYS-1:0] row;
    logic            at_d2_set;
    logic            at_head_set;
    row = row_of(dem_page[SET_W-1:0]);
    at_d2_set = dem_page[SET_W-1:0] == d2_page[SET_W-1:0];
    at_head_set = dem_page[SET_W-1:0] == head_page[SET_W-1:0];
    push_row = (row & ~(at_d2_set ? clear_ways : 4'b0)) | (at_d2_set ? row_fill : 4'b0)
               | (at_head_set ? head_fill : 4'b0);
  end

  pfe_dedupe_demand_queue u_demand_queue (
    .clk(clk),
    .rst(rst),
    .push(queue_push),
    .push_page(dem_page),
    .push_row(push_row),
    .merge(queue_merge),
    .pop(queue_pop),
    .kill(queue_kill),
    .check_issue(queue_check_issue),
    .check_done(queue_check_done),
    .check_done_index(queue_check_done_index),
    .row_set(d2_page[SET_W-1:0]),
    .row_clear(clear_ways),
    .row_fill(row_fill),
    .head_fill(head_fill),
    .entry_valid(queue_entry_valid),
    .entry_checking(queue_entry_checking),
    .entry_young(queue_entry_young),
    .entry_page(queue_entry_page),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_onehot(head_onehot),
    .head_page(head_page),
    .head_age(head_age),
    .head_row(head_row),
    .head_checking(head_checking),
    .head_fresh(head_fresh),
    .unchecked_valid(unchecked_valid),
    .unchecked_onehot(unchecked_onehot),
    .unchecked_index(unchecked_index),
    .unchecked_page(unchecked_page),
    .full(queue_full),
    .push_index(queue_push_index)
  );

  pfe_dedupe_marks u_marks (
    .clk(clk),
    .rst(rst),
    .swap(mark_swap),
    .mark_head(dchk_absent || give_up),
    .mark_demand(overflow),
    .demand_page(dem_page),
    .head_page(head_page),
    .head_age(head_age),
    .lookup_set(d2_page[SET_W-1:0]),
    .marked(d2_marked),
    .rearm_valid(pick),
    .rearm_set(head_page[SET_W-1:0]),
    .check_valid(list_check_valid),
    .check_index(list_check_index),
    .check_page(list_check_page),
    .check_issue(list_check_issue),
    .release_entry(list_release),
    .entry_valid(list_valid),
    .entry_page(list_page),
    .entry_settled(list_settled)
  );

  // revisit a set after a clear, or after a record joined other entries there
  always_ff @(posedge clk) begin
    if (rst) begin
      hint_valid <= 1'b0;
      hint_set <= '0;
    end else if (pick && |head_row) begin
      hint_valid <= 1'b1;
      hint_set <= head_page[SET_W-1:0];
    end else if (d2_scrub && |clear_ways) begin
      hint_valid <= 1'b1;
      hint_set <= d2_page[SET_W-1:0];
    end else if (take_hint) begin
      hint_valid <= 1'b0;
    end
  end

  // take the valid bits of the next D2 set a cycle ahead
  // D2 uses the row of its set as the valid flops hold it in its own cycle. The row is read
  // here for the lookup in D1 and brought up to date with the writes of this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_row <= '0;
    end else begin
      logic [WAYS-1:0] row;
      logic            at_d2_set;
      logic            at_head_set;
      row = row_of(d1_page[SET_W-1:0]);
      at_d2_set = d1_page[SET_W-1:0] == d2_page[SET_W-1:0];
      at_head_set = d1_page[SET_W-1:0] == head_page[SET_W-1:0];
      d2_row <= (row & ~(at_d2_set ? clear_ways : 4'b0)) | (at_d2_set ? row_fill : 4'b0)
                | (at_head_set ? head_fill : 4'b0);
    end
  end

  // valid flops: set on allocation and pick, cleared by D2

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WAYS; w++) begin
        way_valid[w] <= '0;
      end
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (clear_ways[w]) begin
          way_valid[w][d2_page[SET_W-1:0]] <= 1'b0;
        end
        if (cand_alloc && alloc_onehot[w]) begin
          way_valid[w][d2_page[SET_W-1:0]] <= 1'b1;
        end
        if (pick && pick_onehot[w]) begin
          way_valid[w][head_page[SET_W-1:0]] <= 1'b1;
        end
      end
    end
  end

  // D3 and the demand write stages: macro writes

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= 1'b0;
      d3_way <= '0;
      d3_onehot <= '0;
      d3_page <= '0;
      d4_valid <= 1'b0;
      d4_way <= '0;
      d4_page <= '0;
      m1_valid <= 1'b0;
      m1_way <= '0;
      m1_onehot <= '0;
      m1_page <= '0;
      m1_young <= 1'b0;
      m2_valid <= 1'b0;
      m2_way <= '0;
      m2_page <= '0;
      m3_valid <= 1'b0;
      m3_way <= '0;
      m3_page <= '0;
    end else begin
      d3_valid <= cand_alloc;
      d3_way <= encode(alloc_onehot);
      d3_onehot <= row_fill;
      d3_page <= d2_page;
      d4_valid <= d3_valid;
      d4_way <= d3_way;
      d4_page <= d3_page;
      m1_valid <= pick;
      m1_way <= encode(pick_onehot);
      m1_onehot <= head_fill;
      m1_page <= head_page;
      m1_young <= head_fresh;
      m2_valid <= m1_valid;
      m2_way <= m1_way;
      m2_page <= m1_page;
      m3_valid <= m2_valid;
      m3_way <= m2_way;
      m3_page <= m2_page;
    end
  end

  // build the words and steer them to the write ports
  // D2 never allocates in the macro that M2 writes, so the two never meet on one port.
  always_comb begin
    logic [63:0] alloc_word;
    logic [63:0] demand_word;
    alloc_word = '0;
    alloc_word[TAG_W-1:0] = d3_page[PAGE_W-1:SET_W];
    alloc_word[KIND_BIT] = 1'b1;
    alloc_word[STAMP_LSB +: STAMP_W] = now;
    alloc_word[EPOCH_LSB +: EPOCH_W] = epoch;
    demand_word = '0;
    demand_word[TAG_W-1:0] = m2_page[PAGE_W-1:SET_W];
    demand_word[KIND_BIT] = 1'b0;
    demand_word[STAMP_LSB +: STAMP_W] = now;
    demand_word[EPOCH_LSB +: EPOCH_W] = epoch;
    for (int w = 0; w < WAYS; w++) begin
      ram_wen[w] = active && ((d3_valid && d3_way == 2'(w)) || (m2_valid && m2_way == 2'(w)));
      if (m2_valid && m2_way == 2'(w)) begin
        ram_waddr[w] = m2_page[SET_W-1:0];
        ram_wdata[w] = demand_word;
      end else begin
        ram_waddr[w] = d3_page[SET_W-1:0];
        ram_wdata[w] = alloc_word;
      end
    end
  end

  // issue queue

  logic issue_prefetch_event;
  logic issue_removed_event;

  pfe_issue_queue u_issue (
    .clk(clk),
    .rst(rst),
    .hold(holdoff || bist_mode),
    .push(cand_alloc),
    .push_page(d2_page),
    .push_priority(d2_priority),
    .remove_valid(dem_in),
    .remove_page(dem_page),
    .count(issue_count),
    .probe_page(d1_page),
    .probe_hit(issue_probe_hit),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_page(pf_page),
    .pf_channel(pf_channel),
    .pf_priority(pf_priority),
    .stall(port_stall),
    .prefetch_event(issue_prefetch_event),
    .removed_event(issue_removed_event)
  );

  // latency samples and events

  // Take each way's fill latency (d2_now - stamp, modulo 2^24) in two halves, because the
  // whole subtract and clamp fit neither behind the macro's read data in D1 nor in D2. D1
  // subtracts the low bits, and D2 the middle bits with D1's borrow. The age is clamped when
  // its top bits are not all zero: they are the time's top bits less the stamp's, less the
  // borrow of the bits below, so the clamp compares the top difference with that borrow
  // instead of waiting for a subtract behind it.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [LATENCY_W-AGE_SPLIT-1:0] age_middle;
      logic                           borrow;
      logic [STAMP_W-LATENCY_W-1:0]   age_high;
      logic                           clamp;
      {borrow, age_middle} = {1'b0, d2_now[LATENCY_W-1:AGE_SPLIT]}
                             - {1'b0, d2_read_stamp_high[w][LATENCY_W-AGE_SPLIT-1:0]}
                             - (LATENCY_W-AGE_SPLIT+1)'(d2_read_borrow[w]);
      age_high = d2_now[STAMP_W-1:LATENCY_W] - d2_read_stamp_high[w][STAMP_W-AGE_SPLIT-1:LATENCY_W-AGE_SPLIT];
      clamp = borrow ? age_high != (STAMP_W-LATENCY_W)'(1) : age_high != '0;
      d2_read_latency[w] = clamp ? LATENCY_LIMIT[LATENCY_W-1:0] : {age_middle, d2_read_age_low[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lat_valid <= 1'b0;
      lat_channel <= '0;
      lat_cycles <= '0;
      dedupe_drop_event <= 1'b0;
      completion_event <= 1'b0;
      cpl_unmatched_event <= 1'b0;
      scrubbed_event <= 1'b0;
      reset_drop_event <= 1'b0;
      untracked_mark_event <= 1'b0;
      slot_lost_event <= 1'b0;
    end else begin
      lat_valid <= d2_cpl && |sample_way;
      lat_channel <= d2_channel;
      lat_cycles <= d2_read_latency[encode(sample_way)];
      dedupe_drop_event <= cand_drop;
      completion_event <= cpl_held && init_done;
      cpl_unmatched_event <= d2_cpl && !completion_matched;
      scrubbed_event <= d2_scrub && |old_ways;
      reset_drop_event <= cpl_held && !init_done;
      untracked_mark_event <= mark_valid;
      slot_lost_event <= slot_lost;
    end
  end

  assign prefetch_event = issue_prefetch_event;
  assign queue_removed_event = issue_removed_event;

endmodule
