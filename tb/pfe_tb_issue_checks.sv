// Issue queue checks on pf_*

// Instantiated in the testbench top, where it reads only the nets on the block's ports.
// The issue queue drives pf_* whenever it holds a request, so pf_valid low means that it is
// empty. Each host read gives at most one candidate, which reaches pf_valid no earlier than
// 9 cycles after the edge that takes the read. The k-th request that a busy period of pf_valid
// shows therefore needs k host reads taken from 10 edges before the period's first edge to
// 10 edges before the request is shown. A request that the queue skips, and shows later, breaks
// that count. Periods that begin within 10 edges of a reset are not judged.
module pfe_tb_issue_checks (
  input logic probe,
  input logic rst_n,
  input logic bist_mode,
  input logic host_rd_valid,
  input logic host_rd_ready,
  input logic pf_valid,
  input logic pf_ready,
  input logic [39:0] pf_page
);
  localparam int LATENCY = 10;
  localparam int HISTORY = 16;

  int     failures = 0;
  longint edge_index = 0;
  longint reset_edge = 0;
  longint reads_total = 0;
  longint reads_upto[HISTORY];
  longint period_start = 0;
  longint period_base = 0;
  bit     period_judged = 1'b0;
  longint shown = 0;
  bit     valid_before = 1'b0;
  bit     taken_before = 1'b0;

  initial begin
    foreach (reads_upto[i])
      reads_upto[i] = 0;
  end

  always @(posedge probe) begin
    edge_index++;

    // count the reads taken up to this edge
    if (host_rd_valid && host_rd_ready)
      reads_total++;
    reads_upto[edge_index % HISTORY] = reads_total;

    if (!rst_n) begin
      reset_edge = edge_index;
      period_judged = 1'b0;
    end

    // judge each request when it is first shown
    if (pf_valid && (!valid_before || taken_before)) begin
      if (!valid_before) begin
        period_judged = rst_n && !bist_mode && edge_index > LATENCY + 1 && edge_index - reset_edge > LATENCY;
        period_start = edge_index;
        if (period_judged)
          period_base = reads_upto[(edge_index - LATENCY - 1) % HISTORY];
        shown = 0;
      end
      shown++;
      if (period_judged) begin
        longint reads_in_window;
        reads_in_window = reads_upto[(edge_index - LATENCY) % HISTORY] - period_base;
        if (reads_in_window < shown) begin
          $display("BENCH FAIL issue order: request %0d of the busy period from edge %0d, page %h, shown at edge %0d after only %0d host reads",
                   shown, period_start, pf_page, edge_index, reads_in_window);
          failures++;
          $error("issue order");
        end
      end
    end

    taken_before = pf_valid && pf_ready;
    valid_before = pf_valid;
  end
endmodule
