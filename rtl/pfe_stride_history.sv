// Stride history of recent allocations

module pfe_stride_history
  import pfe_pkg::*;
  import pfe_stream_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // reads in S1, S2 and S3
  input  logic [PAGE_W-1:0]   s1_page,
  input  logic                s2_valid,
  input  logic [PAGE_W-1:0]   s2_page,
  input  logic                s3_valid,
  input  logic [PAGE_W-1:0]   s3_page,

  // the read in S3 goes into the history at the end of this cycle
  input  logic                insert,

  // stride for the read in S2, with and without the read in S3 in the history
  output logic                with_valid,
  output logic [STRIDE_W-1:0] with_stride,
  output logic                without_valid,
  output logic [STRIDE_W-1:0] without_stride
);

  localparam int DEPTH = 4;
  localparam int HELD = DEPTH - 1;

  // A difference is kept as a usable flag above the stride. It is usable when it is nonzero
  // and fits the signed stride field.
  typedef logic [STRIDE_W:0] delta_t;

  // A + ~B is zero modulo 2^n exactly when A = B + 1. Each bit's required carry comes from
  // the bit below alone, so the test needs no carry chain. A lower half of all ones would wrap
  // round to zero, which is not the next one within the page range.
  function automatic logic is_next(input logic [PAGE_W-1:STRIDE_W-1] upper, input logic [PAGE_W-1:STRIDE_W-1] lower);
    logic [PAGE_W-1:STRIDE_W-1] inverted;
    logic [PAGE_W-1:STRIDE_W-1] carry_in;
    inverted = ~lower;
    carry_in = {upper[PAGE_W-2:STRIDE_W-1] | inverted[PAGE_W-2:STRIDE_W-1], 1'b0};
    is_next = &(~(upper ^ inverted ^ carry_in)) & ~(&lower);
  endfunction

  // The difference fits the stride field when the pages above bit 10 are equal, or adjacent
  // with the low bits ordered so that the step stays within -2048 to 2047.
  function automatic delta_t make_delta(input logic [PAGE_W-1:0] newer, input logic [PAGE_W-1:0] older, input logic both_valid);
    logic [STRIDE_W-1:0] diff;
    logic                below;
    logic                same_upper;
    logic                usable;
    diff = newer[STRIDE_W-1:0] - older[STRIDE_W-1:0];
    below = newer[STRIDE_W-2:0] < older[STRIDE_W-2:0];
    same_upper = newer[PAGE_W-1:STRIDE_W-1] == older[PAGE_W-1:STRIDE_W-1];
    usable = both_valid
           & ((same_upper & (newer[STRIDE_W-2:0] != older[STRIDE_W-2:0]))
              | (below & is_next(newer[PAGE_W-1:STRIDE_W-1], older[PAGE_W-1:STRIDE_W-1]))
              | (~below & is_next(older[PAGE_W-1:STRIDE_W-1], newer[PAGE_W-1:STRIDE_W-1])));
    make_delta = {usable, diff};
  endfunction

  // three pages in a row with one stride
  function automatic logic agree(input delta_t first, input delta_t second);
    agree = first[STRIDE_W] & second[STRIDE_W] & (first[STRIDE_W-1:0] == second[STRIDE_W-1:0]);
  endfunction

  // The oldest of the four allocations is kept only through its differences to the newer ones.
  logic [HELD-1:0]   page_valid;
  logic [PAGE_W-1:0] page [HELD];
  delta_t            held_delta [HELD][DEPTH];
  logic              inserted;

  // Differences are taken one stage early, against the history and against the reads ahead
  // that may enter it, and lined up with the history of the next cycle by the insert flag.
  delta_t query_ahead_1;
  delta_t query_ahead_2;
  delta_t query_held [HELD];
  delta_t pending_ahead_1;
  delta_t pending_held [HELD];

  always_ff @(posedge clk) begin
    if (rst) begin
      query_ahead_1 <= '0;
      query_ahead_2 <= '0;
      pending_ahead_1 <= '0;
      for (int j = 0; j < HELD; j++) begin
        query_held[j] <= '0;
        pending_held[j] <= '0;
      end
      inserted <= 1'b0;
    end else begin
      query_ahead_1 <= make_delta(s1_page, s2_page, s2_valid);
      query_ahead_2 <= make_delta(s1_page, s3_page, s3_valid);
      pending_ahead_1 <= make_delta(s2_page, s3_page, s2_valid & s3_valid);
      for (int j = 0; j < HELD; j++) begin
        query_held[j] <= make_delta(s1_page, page[j], page_valid[j]);
        pending_held[j] <= make_delta(s2_page, page[j], s2_valid & page_valid[j]);
      end
      inserted <= insert;
    end
  end

  // differences from the read in S2 and from the read in S3 to the present history
  delta_t query_now [HELD];
  delta_t pending_now [HELD];

  always_comb begin
    for (int j = 0; j < HELD; j++) begin
      if (!inserted) begin
        query_now[j] = query_held[j];
        pending_now[j] = pending_held[j];
      end else if (j == 0) begin
        query_now[j] = query_ahead_2;
        pending_now[j] = pending_ahead_1;
      end else begin
        query_now[j] = query_held[j-1];
        pending_now[j] = pending_held[j-1];
      end
    end
  end

  // search the four newest allocations, newest pair first
  always_comb begin
    without_valid = 1'b0;
    without_stride = '0;
    for (int i = DEPTH - 2; i >= 0; i--) begin
      for (int j = DEPTH - 1; j >= 1; j--) begin
        if (j > i && agree(query_now[i], held_delta[i][j])) begin
          without_valid = 1'b1;
          without_stride = query_now[i][STRIDE_W-1:0];
        end
      end
    end
    with_valid = 1'b0;
    with_stride = '0;
    for (int i = DEPTH - 3; i >= 0; i--) begin
      for (int j = DEPTH - 2; j >= 1; j--) begin
        if (j > i && agree(query_now[i], held_delta[i][j])) begin
          with_valid = 1'b1;
          with_stride = query_now[i][STRIDE_W-1:0];
        end
      end
    end
    for (int j = HELD - 1; j >= 0; j--) begin
      if (agree(query_ahead_1, pending_now[j])) begin
        with_valid = 1'b1;
        with_stride = query_ahead_1[STRIDE_W-1:0];
      end
    end
  end

  // shift in an allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      page_valid <= '0;
      for (int i = 0; i < HELD; i++) begin
        page[i] <= '0;
        for (int j = 0; j < DEPTH; j++) begin
          held_delta[i][j] <= '0;
        end
      end
    end else if (insert) begin
      page_valid <= {page_valid[HELD-2:0], 1'b1};
      page[0] <= s3_page;
      for (int i = 1; i < HELD; i++) begin
        page[i] <= page[i-1];
      end
      for (int j = 1; j < DEPTH; j++) begin
        held_delta[0][j] <= pending_now[j-1];
      end
      for (int i = 1; i < HELD; i++) begin
        for (int j = 2; j < DEPTH; j++) begin
          if (j > i) begin
            held_delta[i][j] <= held_delta[i-1][j-1];
          end
        end
      end
    end
  end

endmodule
