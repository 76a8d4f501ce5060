// Stream way compare and hit gating

module pfe_stream_way
  import pfe_stream_pkg::*;
(
  input  logic [63:0]                         tag_rdata,
  input  logic [63:0]                         stat_rdata,
  input  logic                                lookup_valid,
  input  logic [pfe_pkg::REGION_TAG_W-1:0]    lookup_tag,
  input  logic                                busy,
  input  logic [TIME_W-1:0]                   lookup_time,
  input  logic [TIME_W-1:AGE_LONG_LOG]        lookup_upper_prior,
  input  logic [AGE_LONG_LOG-1:AGE_SHORT_LOG] lookup_middle_prior,
  input  logic                                lookup_middle_zero,
  output logic                                hit,
  output entry_t                              hit_entry,
  output logic                                way_valid,
  output logic [CONF_W-1:0]                   way_conf,
  output logic [1:0]                          way_age
);

  tag_word_t         tag_word;
  logic [TIME_W-1:0] last_time;

  assign tag_word = tag_rdata;
  assign last_time = stat_rdata[63:64-TIME_W];

  // compare the region tag
  // A way written on this read's edge or the next one is masked, because its data is stale
  // or undefined and the forward supplies the entry.
  assign hit = lookup_valid & tag_word.valid & ~busy & (tag_word.tag == lookup_tag);

  // gate the words onto the way bus
  assign hit_entry = {128{hit}} & {tag_word, stat_rdata};

  // victim choice fields
  assign way_valid = tag_word.valid;
  assign way_conf = tag_word.conf;

  // age class of the stream's last page change
  // The age is under 2^k exactly when last_time above bit k equals the lookup time above bit k,
  // less one if the low k bits borrow. Each side of that is an equality against a register, so
  // no carry chain follows the macro read.
  logic upper_same;
  logic upper_prior;
  logic middle_same;
  logic middle_prior;
  logic low_borrow;
  logic middle_borrow;
  logic short_recent;
  logic long_recent;

  assign upper_same = last_time[TIME_W-1:AGE_LONG_LOG] == lookup_time[TIME_W-1:AGE_LONG_LOG];
  assign upper_prior = last_time[TIME_W-1:AGE_LONG_LOG] == lookup_upper_prior;
  assign middle_same = last_time[AGE_LONG_LOG-1:AGE_SHORT_LOG] == lookup_time[AGE_LONG_LOG-1:AGE_SHORT_LOG];
  assign middle_prior = last_time[AGE_LONG_LOG-1:AGE_SHORT_LOG] == lookup_middle_prior;
  assign low_borrow = lookup_time[AGE_SHORT_LOG-1:0] < last_time[AGE_SHORT_LOG-1:0];
  assign middle_borrow = (lookup_time[AGE_LONG_LOG-1:AGE_SHORT_LOG] < last_time[AGE_LONG_LOG-1:AGE_SHORT_LOG])
                       | (middle_same & low_borrow);

  assign short_recent = low_borrow ? middle_prior & (lookup_middle_zero ? upper_prior : upper_same)
                                   : middle_same & upper_same;
  assign long_recent = middle_borrow ? upper_prior : upper_same;

  assign way_age[0] = ~short_recent;
  assign way_age[1] = ~long_recent;

endmodule
