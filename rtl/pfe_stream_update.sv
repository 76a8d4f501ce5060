// Stream update in S3

module pfe_stream_update
  import pfe_pkg::*;
  import pfe_stream_pkg::*;
(
  // read in S3
  input  logic                valid,
  input  logic [PAGE_W-1:0]   page,
  input  logic [TIME_W-1:0]   read_time,

  // stream entry after the forwards
  input  logic                hit,
  input  entry_t              entry,
  input  logic [WAY_W-1:0]    hit_way,
  input  logic [WAY_W-1:0]    victim_way,
  input  next_t               entry_next,
  input  logic [AVG_W-1:0]    entry_moved_avg,

  // carried state and stride history
  input  logic                carry_hit,
  input  logic [STRIDE_W-1:0] carry_stride,
  input  logic [CONF_W-1:0]   carry_conf,
  input  logic                carry_timed,
  input  logic [DIST_W-1:0]   carry_distance,
  input  logic [CUT_W-1:0]    carry_cut,
  input  next_t               carry_next,
  input  logic [AVG_W-1:0]    carry_moved_avg,
  input  logic                history_hit,
  input  logic [STRIDE_W-1:0] history_stride,
  input  next_t               history_next,

  // control
  input  logic [CONF_W-1:0]   conf_threshold,
  input  logic                pf_enable,

  // distance controller
  output logic                ladder_from_carry,
  output logic                ladder_timed,
  output logic [DIST_W-1:0]   distance_base,
  output logic [CUT_W-1:0]    cut_base,
  output logic [COUNT_W-1:0]  used_base,
  output logic [COUNT_W-1:0]  unused_base,
  input  logic [DIST_W-1:0]   distance_new,
  input  logic [CUT_W-1:0]    cut_new,
  input  logic [COUNT_W-1:0]  used_new,
  input  logic [COUNT_W-1:0]  unused_new,

  // results
  output logic [WAY_W-1:0]    way,
  output entry_t              new_entry,
  output logic                allocate,
  output logic                candidate,
  output logic [STRIDE_W-1:0] candidate_stride,
  output logic [DIST_W-1:0]   candidate_distance,
  output logic                carry_write,
  output logic [PAGE_W-1:0]   carry_page,
  output logic                history_insert
);

  logic [OFFSET_W-1:0] offset;
  logic                same;
  logic                step;
  logic                use_carry;
  logic                learn;
  logic                use_history;
  logic                fresh;
  logic                restart;
  logic                moved;

  assign offset = page[OFFSET_W-1:0];

  // classify the read
  // A read of the stream's last page or its expected next page keeps the stream. Otherwise a
  // matching carry entry takes over, even on a hit.
  assign same = hit & (entry.tag.last_off == offset);
  assign step = hit & ~same & entry.tag.next_in & (entry.tag.next_off == offset);
  assign use_carry = carry_hit & ~same & ~step;
  assign learn = hit & ~same & ~step & ~carry_hit;
  assign use_history = ~hit & ~carry_hit & history_hit;
  assign fresh = ~hit & ~carry_hit & ~history_hit;
  assign restart = use_carry | use_history | fresh;
  assign moved = step | use_carry | learn;

  // stride and confidence
  logic [STRIDE_W-1:0] stride;
  logic [CONF_W-1:0]   conf;
  logic [OFFSET_W:0]   learn_delta;

  assign learn_delta = {1'b0, offset} - {1'b0, entry.tag.last_off};

  always_comb begin
    stride = '0;
    conf = '0;
    if (same) begin
      stride = entry.tag.stride;
      conf = entry.tag.conf;
    end else if (step) begin
      stride = entry.tag.stride;
      conf = (entry.tag.conf == CONF_W'(CONF_MAX)) ? entry.tag.conf : entry.tag.conf + CONF_W'(1);
    end else if (use_carry) begin
      stride = carry_stride;
      conf = (carry_conf == CONF_W'(CONF_MAX)) ? carry_conf : carry_conf + CONF_W'(1);
    end else if (learn) begin
      stride = {{(STRIDE_W-OFFSET_W-1){learn_delta[OFFSET_W]}}, learn_delta};
      conf = CONF_W'(1);
    end else if (use_history) begin
      stride = history_stride;
      conf = CONF_W'(2);
    end
  end

  // next page, inside the region or not
  // Each stride source has its sum formed from registers, so the class only selects one.
  next_t             learn_next;
  next_t             chosen;
  logic [PAGE_W-1:0] next_page;
  logic              next_in;

  assign learn_next = next_of(page[STRIDE_W-1:0], {{(STRIDE_W-OFFSET_W-1){learn_delta[OFFSET_W]}}, learn_delta});

  always_comb begin
    chosen = ({$bits(next_t){same | step}} & entry_next)
           | ({$bits(next_t){use_carry}} & carry_next)
           | ({$bits(next_t){learn}} & learn_next)
           | ({$bits(next_t){use_history}} & history_next);
    if (fresh) begin
      chosen.low = page[STRIDE_W-1:0];
    end
  end

  assign next_in = chosen.same_region;

  // move the upper page bits by at most one
  logic [PAGE_W-1:STRIDE_W] upper_next;
  logic [PAGE_W-1:STRIDE_W] upper_prior;

  assign upper_next = page[PAGE_W-1:STRIDE_W] + 1'b1;
  assign upper_prior = page[PAGE_W-1:STRIDE_W] - 1'b1;

  always_comb begin
    next_page[STRIDE_W-1:0] = chosen.low;
    if (chosen.up) begin
      next_page[PAGE_W-1:STRIDE_W] = upper_next;
    end else if (chosen.down) begin
      next_page[PAGE_W-1:STRIDE_W] = upper_prior;
    end else begin
      next_page[PAGE_W-1:STRIDE_W] = page[PAGE_W-1:STRIDE_W];
    end
  end

  // inter-arrival average, in eighths of a cycle
  // Both sources have their sampled average formed ahead of the class decision.
  logic [AVG_W-1:0]  moved_avg;
  logic [AVG_W-1:0]  avg;
  logic              timed;
  logic [TIME_W-1:0] last_time;

  assign moved_avg = use_carry ? carry_moved_avg : entry_moved_avg;

  always_comb begin
    if (moved) begin
      avg = moved_avg;
      timed = 1'b1;
      last_time = read_time;
    end else if (restart) begin
      avg = '0;
      timed = 1'b0;
      last_time = read_time;
    end else begin
      avg = entry.stat.avg;
      timed = entry.stat.timed;
      last_time = entry.stat.last_time;
    end
  end

  // distance controller inputs
  assign ladder_from_carry = use_carry;

  always_comb begin
    if (use_carry) begin
      ladder_timed = carry_timed;
      distance_base = carry_distance;
      cut_base = carry_cut;
    end else if (restart) begin
      ladder_timed = 1'b0;
      distance_base = DIST_W'(DISTANCE_MIN);
      cut_base = '0;
    end else begin
      ladder_timed = entry.stat.timed;
      distance_base = entry.stat.distance;
      cut_base = entry.stat.cut;
    end
  end

  assign used_base = restart ? '0 : entry.stat.used;
  assign unused_base = restart ? '0 : entry.stat.unused;

  // new entry
  always_comb begin
    new_entry = '0;
    new_entry.tag.valid = 1'b1;
    new_entry.tag.tag = page[PAGE_W-1:PAGE_W-REGION_TAG_W];
    new_entry.tag.last_off = offset;
    new_entry.tag.next_off = chosen.low[OFFSET_W-1:0];
    new_entry.tag.next_in = next_in;
    new_entry.tag.stride = stride;
    new_entry.tag.conf = conf;
    new_entry.stat.last_time = last_time;
    new_entry.stat.avg = avg;
    new_entry.stat.timed = timed;
    new_entry.stat.distance = distance_new;
    new_entry.stat.cut = cut_new;
    new_entry.stat.used = used_new;
    new_entry.stat.unused = unused_new;
  end

  assign way = hit ? hit_way : victim_way;
  assign allocate = valid & ~hit;

  // candidate at the stored distance
  assign candidate = valid & pf_enable & (moved | use_history) & (stride != '0) & (conf >= conf_threshold);
  assign candidate_stride = stride;
  assign candidate_distance = distance_base;

  // carry a stream whose next page leaves the region
  // A next page past either end of the page range writes no entry, since no read can equal it.
  logic past_end;

  assign past_end = (chosen.up & (&page[PAGE_W-1:STRIDE_W])) | (chosen.down & ~|page[PAGE_W-1:STRIDE_W]);
  assign carry_write = valid & (moved | use_history) & (stride != '0) & ~next_in & ~past_end;

  assign carry_page = next_page;

  // allocations with no carried state go to the stride history
  assign history_insert = valid & ~hit & ~carry_hit;

endmodule
