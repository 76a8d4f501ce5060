// Stream table field layout

package pfe_stream_pkg;

  // field widths
  localparam int OFFSET_W = 4;
  localparam int STRIDE_W = 12;
  localparam int CONF_W = 3;
  localparam int TIME_W = 20;
  localparam int AVG_W = 23;
  localparam int DIST_W = 6;
  localparam int CUT_W = 3;
  localparam int COUNT_W = 5;
  localparam int SUM_W = 8;
  localparam int WAY_W = $clog2(pfe_pkg::STREAM_WAYS);

  // limits of the update rules
  localparam int CONF_MAX = 7;
  localparam int CUT_MAX = 5;
  localparam int COUNT_MAX = 31;
  localparam int DECIDE_COUNT = 4;

  // victim age classes, log2 of the cycles since the last page change
  localparam int AGE_SHORT_LOG = 6;
  localparam int AGE_LONG_LOG = 10;

  // Distances are 1, 2, 3, 4, 6, 8, 12, 16, 24 and 32, a power of two or three times one.
  // The code holds the power in bits 2:0 and the factor of three in bit 3.
  localparam int DIST_CODE_W = 4;

  function automatic logic [DIST_CODE_W-1:0] distance_encode(input logic [DIST_W-1:0] distance);
    logic [2:0] power;
    logic       three;
    three = (distance == DIST_W'(3)) | (distance == DIST_W'(6)) | (distance == DIST_W'(12))
          | (distance == DIST_W'(24));
    power = '0;
    for (int i = DIST_W - 1; i >= 0; i--) begin
      if (distance[i]) begin
        power = 3'(i);
      end
    end
    distance_encode = {three, power};
  endfunction

  function automatic logic [DIST_W-1:0] distance_decode(input logic [DIST_CODE_W-1:0] code);
    logic [DIST_W-1:0] base;
    base = code[3] ? DIST_W'(3) : DIST_W'(1);
    distance_decode = base << code[2:0];
  endfunction

  // next page of a stream, formed from one stride source ahead of the class decision
  typedef struct packed {
    logic [STRIDE_W-1:0] low;
    logic                up;
    logic                down;
    logic                same_region;
  } next_t;

  function automatic next_t next_of(input logic [STRIDE_W-1:0] page_low, input logic [STRIDE_W-1:0] stride);
    logic [STRIDE_W:0] sum;
    sum = {1'b0, page_low} + {1'b0, stride};
    next_of.low = sum[STRIDE_W-1:0];
    next_of.up = sum[STRIDE_W] & ~stride[STRIDE_W-1];
    next_of.down = ~sum[STRIDE_W] & stride[STRIDE_W-1];
    next_of.same_region = (stride != '0) & (sum[STRIDE_W] == stride[STRIDE_W-1])
                   & (sum[STRIDE_W-1:OFFSET_W] == page_low[STRIDE_W-1:OFFSET_W]);
  endfunction

  // inter-arrival average after one sample, in eighths of a cycle
  function automatic logic [AVG_W-1:0] moved_average(input logic [TIME_W-1:0] read_time, input logic [TIME_W-1:0] last_time,
                                                     input logic [AVG_W-1:0] avg, input logic timed);
    logic [TIME_W-1:0] sample;
    sample = read_time - last_time;
    moved_average = timed ? avg - (avg >> 3) + AVG_W'(sample) : {sample, 3'b000};
  endfunction

  // tag macro word, bit 63 first
  typedef struct packed {
    logic                              valid;
    logic [pfe_pkg::REGION_TAG_W-1:0]  tag;
    logic [OFFSET_W-1:0]               last_off;
    logic [OFFSET_W-1:0]               next_off;
    logic                              next_in;
    logic [STRIDE_W-1:0]               stride;
    logic [CONF_W-1:0]                 conf;
    logic [9:0]                        spare;
  } tag_word_t;

  // statistics macro word, bit 63 first
  typedef struct packed {
    logic [TIME_W-1:0]  last_time;
    logic [AVG_W-1:0]   avg;
    logic               timed;
    logic [DIST_W-1:0]  distance;
    logic [CUT_W-1:0]   cut;
    logic [COUNT_W-1:0] used;
    logic [COUNT_W-1:0] unused;
    logic               spare;
  } stat_word_t;

  typedef struct packed {
    tag_word_t  tag;
    stat_word_t stat;
  } entry_t;

  // state a stream carries into its next region
  typedef struct packed {
    logic [STRIDE_W-1:0]        stride;
    logic [CONF_W-1:0]          conf;
    logic [TIME_W-1:0]          last_time;
    logic [AVG_W-1:0]           avg;
    logic                       timed;
    logic [DIST_W-1:0]          distance;
    logic [CUT_W-1:0]           cut;
  } carry_state_t;

endpackage
