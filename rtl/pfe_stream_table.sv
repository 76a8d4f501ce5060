// Stream table

module pfe_stream_table
  import pfe_pkg::*;
  import pfe_stream_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 init_done,

  // S0 record from the intake
  input  logic                 rd_valid,
  input  logic [PAGE_W-1:0]    rd_page,

  // cache feedback port
  input  logic                 fb_valid,
  input  logic [PAGE_W-1:4]    fb_page,
  input  logic [1:0]           fb_status,

  // control
  input  logic [LATENCY_W-1:0] chan_latency [CHANNELS],
  input  logic [CONF_W-1:0]    conf_threshold,
  input  logic                 pf_enable,

  // candidates to the dedupe table
  output logic                 cand_valid,
  output logic [PAGE_W-1:0]    cand_page,
  output logic [3:0]           cand_priority,

  // counter events
  output logic                 candidate_event,
  output logic                 fb_received_event,
  output logic                 fb_dropped_event,
  output logic                 fb_ignored_event,
  output logic                 fb_reset_drop_event,

  // MBIST
  input  bist_cmd_t            bist_cmd,
  input  logic [1:0]           bist_group_sel,
  output logic [2*STREAM_WAYS-1:0] bist_fail
);

  localparam int WAYS = STREAM_WAYS;
  localparam int GROUP_SIZE = MACROS / 2;

  function automatic logic [WAYS-1:0] way_onehot(input logic [WAY_W-1:0] way);
    way_onehot = WAYS'(1) << way;
  endfunction

  // time of each read
  logic [TIME_W-1:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + TIME_W'(1);
    end
  end

  // S1: read address to every macro
  logic              s1_valid;
  logic [PAGE_W-1:0] s1_page;
  logic [TIME_W-1:0] s1_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_page <= '0;
      s1_time <= '0;
    end else begin
      s1_valid <= rd_valid;
      s1_page <= rd_page;
      s1_time <= now;
    end
  end

  // S2: lookup
  logic                                s2_valid;
  logic [PAGE_W-1:0]                   s2_page;
  logic [TIME_W-1:0]                   s2_time;
  logic [TIME_W-1:AGE_LONG_LOG]        s2_time_upper_prior;
  logic [AGE_LONG_LOG-1:AGE_SHORT_LOG] s2_time_middle_prior;
  logic                                s2_time_middle_zero;

  // The age compares in S2 need the upper parts of the read time less one, so those are
  // formed here from s1_time. The reset values match s2_time = 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_page <= '0;
      s2_time <= '0;
      s2_time_upper_prior <= '1;
      s2_time_middle_prior <= '1;
      s2_time_middle_zero <= 1'b1;
    end else begin
      s2_valid <= s1_valid;
      s2_page <= s1_page;
      s2_time <= s1_time;
      s2_time_upper_prior <= s1_time[TIME_W-1:AGE_LONG_LOG] - 1'b1;
      s2_time_middle_prior <= s1_time[AGE_LONG_LOG-1:AGE_SHORT_LOG] - 1'b1;
      s2_time_middle_zero <= s1_time[AGE_LONG_LOG-1:AGE_SHORT_LOG] == '0;
    end
  end

  // registers of S3, S4 and S5, declared ahead of the forwards
  logic                s3_valid;
  logic [PAGE_W-1:0]   s3_page;
  logic [TIME_W-1:0]   s3_time;
  logic [WAYS-1:0]     s3_hit_vector;
  entry_t              s3_entry;
  logic [WAYS-1:0]     s3_way_valid;
  logic [CONF_W-1:0]   s3_way_conf [WAYS];
  logic [1:0]          s3_way_age [WAYS];
  logic                s3_match_newest;
  logic                s3_match_older;
  entry_t              s3_forward_entry;
  logic [WAY_W-1:0]    s3_forward_way;
  logic                s3_set_match_newest;
  logic [WAYS-1:0]     s3_busy;
  logic                s3_carry_hit;
  carry_state_t        s3_carry;
  logic                s3_ahead_fits;
  logic [STRIDE_W-1:0] s3_ahead_delta;
  logic                s3_history_with_valid;
  logic [STRIDE_W-1:0] s3_history_with_stride;
  logic                s3_history_without_valid;
  logic [STRIDE_W-1:0] s3_history_without_stride;
  logic [SUM_W-1:0]    s3_fb_used;
  logic [SUM_W-1:0]    s3_fb_unused;

  logic                s4_valid;
  logic [PAGE_W-1:0]   s4_page;
  logic [WAY_W-1:0]    s4_way;
  logic [WAYS-1:0]     s4_way_onehot;
  entry_t              s4_entry;
  logic                s4_candidate;
  logic [STRIDE_W-1:0] s4_candidate_stride;
  logic [DIST_CODE_W-1:0] s4_candidate_distance;
  logic [5:0]          s4_candidate_power;
  logic                s4_carry_write;
  logic [PAGE_W-1:0]   s4_carry_page;
  carry_state_t        s4_carry_state;
  logic                s4_history_insert;

  logic [WAY_W-1:0]    s5_way;
  logic [WAYS-1:0]     s5_way_onehot;
  entry_t              s5_entry;

  // Compare S2 against the updates in flight. S3 is written two edges later, S4 on the next
  // edge, and S5 was written on the edge that captured this read. Each compare is made in S1
  // against the read one stage earlier and registered, so S2 starts from flops.
  logic            match_s3;
  logic            match_s4;
  logic            match_s5;
  logic            set_match_s3;
  logic            set_match_s4;
  logic            set_match_s5;
  logic [WAYS-1:0] busy_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_s3 <= 1'b0;
      match_s4 <= 1'b0;
      match_s5 <= 1'b0;
      set_match_s3 <= 1'b0;
      set_match_s4 <= 1'b0;
      set_match_s5 <= 1'b0;
    end else begin
      match_s3 <= s2_valid & (s2_page[PAGE_W-1:4] == s1_page[PAGE_W-1:4]);
      match_s4 <= s3_valid & (s3_page[PAGE_W-1:4] == s1_page[PAGE_W-1:4]);
      match_s5 <= s4_valid & (s4_page[PAGE_W-1:4] == s1_page[PAGE_W-1:4]);
      set_match_s3 <= s2_valid & (s2_page[10:4] == s1_page[10:4]);
      set_match_s4 <= s3_valid & (s3_page[10:4] == s1_page[10:4]);
      set_match_s5 <= s4_valid & (s4_page[10:4] == s1_page[10:4]);
    end
  end

  assign busy_s2 = ({WAYS{set_match_s4}} & s4_way_onehot) | ({WAYS{set_match_s5}} & s5_way_onehot);

  // ways and their macros
  logic [63:0]       tag_rdata [WAYS];
  logic [63:0]       stat_rdata [WAYS];
  logic [WAYS-1:0]   way_hit;
  entry_t            way_entry [WAYS];
  logic [WAYS-1:0]   way_valid;
  logic [CONF_W-1:0] way_conf [WAYS];
  logic [1:0]        way_age [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam int TAG_MACRO = 2 * w;
    localparam int STAT_MACRO = 2 * w + 1;

    logic write_enable;

    assign write_enable = s4_valid & s4_way_onehot[w];

    pfe_sram_128x64 u_tag (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .ren(s1_valid),
      .raddr(s1_page[10:4]),
      .rdata(tag_rdata[w]),
      .wen(write_enable),
      .waddr(s4_page[10:4]),
      .wdata(s4_entry.tag),
      .bist(bist_cmd),
      .bist_group_sel(bist_group_sel[TAG_MACRO / GROUP_SIZE]),
      .bist_fail(bist_fail[TAG_MACRO])
    );

    pfe_sram_128x64 u_stat (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .ren(s1_valid),
      .raddr(s1_page[10:4]),
      .rdata(stat_rdata[w]),
      .wen(write_enable),
      .waddr(s4_page[10:4]),
      .wdata(s4_entry.stat),
      .bist(bist_cmd),
      .bist_group_sel(bist_group_sel[STAT_MACRO / GROUP_SIZE]),
      .bist_fail(bist_fail[STAT_MACRO])
    );

    pfe_stream_way u_compare (
      .tag_rdata(tag_rdata[w]),
      .stat_rdata(stat_rdata[w]),
      .lookup_valid(s2_valid),
      .lookup_tag(s2_page[PAGE_W-1:PAGE_W-REGION_TAG_W]),
      .busy(busy_s2[w]),
      .lookup_time(s2_time),
      .lookup_upper_prior(s2_time_upper_prior),
      .lookup_middle_prior(s2_time_middle_prior),
      .lookup_middle_zero(s2_time_middle_zero),
      .hit(way_hit[w]),
      .hit_entry(way_entry[w]),
      .way_valid(way_valid[w]),
      .way_conf(way_conf[w]),
      .way_age(way_age[w])
    );
  end

  // merge the way bus
  entry_t merged_entry;

  always_comb begin
    merged_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      merged_entry = merged_entry | way_entry[w];
    end
  end

  // carry table and stride history
  logic                carry_hit;
  carry_state_t        carry_state_s2;
  logic                history_with_valid;
  logic [STRIDE_W-1:0] history_with_stride;
  logic                history_without_valid;
  logic [STRIDE_W-1:0] history_without_stride;
  logic                history_insert;

  // The carried state is the stream state written in S4, so only the key has its own register.
  always_comb begin
    s4_carry_state.stride = s4_entry.tag.stride;
    s4_carry_state.conf = s4_entry.tag.conf;
    s4_carry_state.last_time = s4_entry.stat.last_time;
    s4_carry_state.avg = s4_entry.stat.avg;
    s4_carry_state.timed = s4_entry.stat.timed;
    s4_carry_state.distance = s4_entry.stat.distance;
    s4_carry_state.cut = s4_entry.stat.cut;
  end

  pfe_carry_table u_carry (
    .clk(clk),
    .rst(rst),
    .s1_page(s1_page),
    .s2_page(s2_page),
    .lookup_hit(carry_hit),
    .lookup_state(carry_state_s2),
    .write_valid(s4_carry_write),
    .write_page(s4_carry_page),
    .write_state(s4_carry_state)
  );

  // step from the read one ahead, for the carry write that is still in S3
  logic [PAGE_W-1:0] ahead_diff;
  logic              ahead_fits;

  assign ahead_diff = s2_page - s3_page;
  assign ahead_fits = (ahead_diff[PAGE_W-1:STRIDE_W-1] == '0) | (ahead_diff[PAGE_W-1:STRIDE_W-1] == '1);

  pfe_stride_history u_history (
    .clk(clk),
    .rst(rst),
    .s1_page(s1_page),
    .s2_valid(s2_valid),
    .s2_page(s2_page),
    .s3_valid(s3_valid),
    .s3_page(s3_page),
    .insert(history_insert),
    .with_valid(history_with_valid),
    .with_stride(history_with_stride),
    .without_valid(history_without_valid),
    .without_stride(history_without_stride)
  );

  // feedback table
  logic [SUM_W-1:0] fb_used;
  logic [SUM_W-1:0] fb_unused;

  pfe_feedback_table u_feedback (
    .clk(clk),
    .rst(rst),
    .init_done(init_done),
    .fb_valid(fb_valid),
    .fb_page(fb_page),
    .fb_status(fb_status),
    .lookup_valid(s1_valid),
    .lookup_region(s1_page[PAGE_W-1:4]),
    .take_valid(s2_valid),
    .take_used(fb_used),
    .take_unused(fb_unused),
    .fb_received_event(fb_received_event),
    .fb_dropped_event(fb_dropped_event),
    .fb_ignored_event(fb_ignored_event),
    .fb_reset_drop_event(fb_reset_drop_event)
  );

  // S3 register: merged lookup, forwards and side tables
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_page <= '0;
      s3_time <= '0;
      s3_hit_vector <= '0;
      s3_entry <= '0;
      s3_way_valid <= '0;
      for (int w = 0; w < WAYS; w++) begin
        s3_way_conf[w] <= '0;
        s3_way_age[w] <= '0;
      end
      s3_match_newest <= 1'b0;
      s3_match_older <= 1'b0;
      s3_forward_entry <= '0;
      s3_forward_way <= '0;
      s3_set_match_newest <= 1'b0;
      s3_busy <= '0;
      s3_carry_hit <= 1'b0;
      s3_carry <= '0;
      s3_ahead_fits <= 1'b0;
      s3_ahead_delta <= '0;
      s3_history_with_valid <= 1'b0;
      s3_history_with_stride <= '0;
      s3_history_without_valid <= 1'b0;
      s3_history_without_stride <= '0;
      s3_fb_used <= '0;
      s3_fb_unused <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_page <= s2_page;
      s3_time <= s2_time;
      s3_hit_vector <= way_hit;
      s3_entry <= merged_entry;
      s3_way_valid <= way_valid;
      for (int w = 0; w < WAYS; w++) begin
        s3_way_conf[w] <= way_conf[w];
        s3_way_age[w] <= way_age[w];
      end
      s3_match_newest <= match_s3;
      s3_match_older <= match_s4 | match_s5;
      s3_forward_entry <= match_s4 ? s4_entry : s5_entry;
      s3_forward_way <= match_s4 ? s4_way : s5_way;
      s3_set_match_newest <= set_match_s3;
      s3_busy <= busy_s2;
      s3_carry_hit <= carry_hit;
      s3_carry <= carry_state_s2;
      s3_ahead_fits <= ahead_fits;
      s3_ahead_delta <= ahead_diff[STRIDE_W-1:0];
      s3_history_with_valid <= history_with_valid;
      s3_history_with_stride <= history_with_stride;
      s3_history_without_valid <= history_without_valid;
      s3_history_without_stride <= history_without_stride;
      s3_fb_used <= fb_used;
      s3_fb_unused <= fb_unused;
    end
  end

  // S3: pick the newest copy of the entry
  // The update one ahead is now in S4. A table hit on the way it writes is stale when it
  // belongs to another region.
  logic             stale_hit;
  logic             table_hit;
  logic             hit;
  entry_t           entry;
  logic [WAY_W-1:0] table_way;
  logic [WAY_W-1:0] hit_way;
  logic [WAYS-1:0]  busy;

  always_comb begin
    table_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (s3_hit_vector[w]) begin
        table_way = WAY_W'(w);
      end
    end
  end

  assign stale_hit = s3_set_match_newest & (|(s3_hit_vector & s4_way_onehot));
  assign table_hit = (|s3_hit_vector) & ~stale_hit;
  assign hit = s3_match_newest | s3_match_older | table_hit;
  assign entry = s3_match_newest ? s4_entry : s3_match_older ? s3_forward_entry : s3_entry;
  assign hit_way = s3_match_newest ? s4_way : s3_match_older ? s3_forward_way : table_way;
  assign busy = s3_busy | ({WAYS{s3_set_match_newest}} & s4_way_onehot);

  // victim among the ways no update in flight is writing
  logic [WAY_W-1:0] victim_pointer;
  logic [WAY_W-1:0] victim_way;

  pfe_stream_victim u_victim (
    .way_valid(s3_way_valid),
    .way_conf(s3_way_conf),
    .way_age(s3_way_age),
    .busy(busy),
    .pointer(victim_pointer),
    .victim(victim_way)
  );

  // carried state: the carry write one ahead is now in S4
  // Its key is its page plus its stride, so the match is the registered step from that read
  // compared with the stride instead of a compare of whole pages.
  logic         carry_newest;
  logic         carry_use;
  logic [STRIDE_W-1:0] carry_stride;
  logic [CONF_W-1:0]   carry_conf;
  logic [AVG_W-1:0]    carry_avg;
  logic                carry_timed;
  logic [DIST_W-1:0]   carry_distance;
  logic [CUT_W-1:0]    carry_cut;

  assign carry_newest = s4_carry_write & s3_ahead_fits & (s3_ahead_delta == s4_entry.tag.stride);
  assign carry_use = carry_newest | s3_carry_hit;
  assign carry_stride = carry_newest ? s4_carry_state.stride : s3_carry.stride;
  assign carry_conf = carry_newest ? s4_carry_state.conf : s3_carry.conf;
  assign carry_avg = carry_newest ? s4_carry_state.avg : s3_carry.avg;
  assign carry_timed = carry_newest ? s4_carry_state.timed : s3_carry.timed;
  assign carry_distance = carry_newest ? s4_carry_state.distance : s3_carry.distance;
  assign carry_cut = carry_newest ? s4_carry_state.cut : s3_carry.cut;

  // stride history: the read one ahead may have been inserted at the last edge
  logic                history_hit;
  logic [STRIDE_W-1:0] history_stride;

  assign history_hit = s4_history_insert ? s3_history_with_valid : s3_history_without_valid;
  assign history_stride = s4_history_insert ? s3_history_with_stride : s3_history_without_stride;

  // next pages of every stride source, side by side with the class decision
  next_t entry_next;
  next_t carry_next;
  next_t history_next;
  next_t newest_next;

  assign newest_next = next_of(s3_page[STRIDE_W-1:0], s4_entry.tag.stride);
  assign entry_next = s3_match_newest ? newest_next
                    : s3_match_older ? next_of(s3_page[STRIDE_W-1:0], s3_forward_entry.tag.stride)
                    : next_of(s3_page[STRIDE_W-1:0], s3_entry.tag.stride);
  assign carry_next = carry_newest ? newest_next : next_of(s3_page[STRIDE_W-1:0], s3_carry.stride);
  assign history_next = s4_history_insert ? next_of(s3_page[STRIDE_W-1:0], s3_history_with_stride)
                      : next_of(s3_page[STRIDE_W-1:0], s3_history_without_stride);

  // sampled averages of every source
  logic [AVG_W-1:0] newest_moved_avg;
  logic [AVG_W-1:0] entry_moved_avg;
  logic [AVG_W-1:0] carry_moved_avg;

  assign newest_moved_avg = moved_average(s3_time, s4_entry.stat.last_time, s4_entry.stat.avg, s4_entry.stat.timed);
  assign entry_moved_avg = s3_match_newest ? newest_moved_avg
                         : s3_match_older ? moved_average(s3_time, s3_forward_entry.stat.last_time,
                                                          s3_forward_entry.stat.avg, s3_forward_entry.stat.timed)
                         : moved_average(s3_time, s3_entry.stat.last_time, s3_entry.stat.avg, s3_entry.stat.timed);
  assign carry_moved_avg = carry_newest ? newest_moved_avg
                         : moved_average(s3_time, s3_carry.last_time, s3_carry.avg, s3_carry.timed);

  // update
  logic                ladder_from_carry;
  logic                ladder_timed;
  logic [DIST_W-1:0]   distance_base;
  logic [CUT_W-1:0]    cut_base;
  logic [COUNT_W-1:0]  used_base;
  logic [COUNT_W-1:0]  unused_base;
  logic [DIST_W-1:0]   distance_new;
  logic [CUT_W-1:0]    cut_new;
  logic [COUNT_W-1:0]  used_new;
  logic [COUNT_W-1:0]  unused_new;
  logic [WAY_W-1:0]    update_way;
  entry_t              update_entry;
  logic                allocate;
  logic                candidate;
  logic [STRIDE_W-1:0] candidate_stride;
  logic [DIST_W-1:0]   candidate_distance;
  logic                carry_write;
  logic [PAGE_W-1:0]   carry_write_page;

  pfe_stream_update u_update (
    .valid(s3_valid),
    .page(s3_page),
    .read_time(s3_time),
    .hit(hit),
    .entry(entry),
    .hit_way(hit_way),
    .victim_way(victim_way),
    .entry_next(entry_next),
    .entry_moved_avg(entry_moved_avg),
    .carry_hit(carry_use),
    .carry_stride(carry_stride),
    .carry_conf(carry_conf),
    .carry_timed(carry_timed),
    .carry_distance(carry_distance),
    .carry_cut(carry_cut),
    .carry_next(carry_next),
    .carry_moved_avg(carry_moved_avg),
    .history_hit(history_hit),
    .history_stride(history_stride),
    .history_next(history_next),
    .conf_threshold(conf_threshold),
    .pf_enable(pf_enable),
    .ladder_from_carry(ladder_from_carry),
    .ladder_timed(ladder_timed),
    .distance_base(distance_base),
    .cut_base(cut_base),
    .used_base(used_base),
    .unused_base(unused_base),
    .distance_new(distance_new),
    .cut_new(cut_new),
    .used_new(used_new),
    .unused_new(unused_new),
    .way(update_way),
    .new_entry(update_entry),
    .allocate(allocate),
    .candidate(candidate),
    .candidate_stride(candidate_stride),
    .candidate_distance(candidate_distance),
    .carry_write(carry_write),
    .carry_page(carry_write_page),
    .history_insert(history_insert)
  );

  pfe_distance_ctrl u_distance (
    .clk(clk),
    .rst(rst),
    .chan_latency(chan_latency),
    .lookup_channel(s1_page[3:0]),
    .entry_avg(entry.stat.avg),
    .carry_avg(carry_avg),
    .from_carry(ladder_from_carry),
    .timed(ladder_timed),
    .distance_base(distance_base),
    .cut_base(cut_base),
    .used_base(used_base),
    .unused_base(unused_base),
    .fb_used(s3_fb_used),
    .fb_unused(s3_fb_unused),
    .distance(distance_new),
    .cut(cut_new),
    .used(used_new),
    .unused(unused_new)
  );

  // advance the victim pointer on every allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_pointer <= '0;
    end else if (allocate) begin
      victim_pointer <= (victim_pointer == WAY_W'(WAYS - 1)) ? '0 : victim_pointer + WAY_W'(1);
    end
  end

  // S4 register: macro write, candidate request, carry write
  logic [DIST_CODE_W-1:0] candidate_code;

  assign candidate_code = distance_encode(candidate_distance);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_page <= '0;
      s4_way <= '0;
      s4_way_onehot <= '0;
      s4_entry <= '0;
      s4_candidate <= 1'b0;
      s4_candidate_stride <= '0;
      s4_candidate_distance <= '0;
      s4_candidate_power <= '0;
      s4_carry_write <= 1'b0;
      s4_carry_page <= '0;
      s4_history_insert <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_page <= s3_page;
      s4_way <= update_way;
      s4_way_onehot <= way_onehot(update_way);
      s4_entry <= update_entry;
      s4_candidate <= candidate;
      s4_candidate_stride <= candidate_stride;
      s4_candidate_distance <= candidate_code;
      s4_candidate_power <= 6'(1) << candidate_code[2:0];
      s4_carry_write <= carry_write;
      s4_carry_page <= carry_write_page;
      s4_history_insert <= history_insert;
    end
  end

  // S5 register: the row written on the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_way <= '0;
      s5_way_onehot <= '0;
      s5_entry <= '0;
    end else begin
      s5_way <= s4_way;
      s5_way_onehot <= s4_way_onehot;
      s5_entry <= s4_entry;
    end
  end

  // candidate page in S4, registered for the dedupe table
  pfe_stream_candidate u_candidate (
    .clk(clk),
    .rst(rst),
    .request(s4_candidate),
    .page(s4_page),
    .stride(s4_candidate_stride),
    .distance(s4_candidate_distance),
    .power(s4_candidate_power),
    .cand_valid(cand_valid),
    .cand_page(cand_page),
    .cand_priority(cand_priority)
  );

  assign candidate_event = cand_valid;

endmodule
