// Host read intake

module pfe_intake
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              init_done,
  input  logic              bist_mode,

  // host read port
  input  logic              host_rd_valid,
  output logic              host_rd_ready,
  input  logic [LINE_W-1:6] host_rd_addr,
  input  logic              host_rd_hit,

  // completion port
  input  logic              cpl_valid,
  input  logic [PAGE_W-1:0] cpl_page,

  // S0 record to the stream table
  output logic              rd_valid,
  output logic [PAGE_W-1:0] rd_page,
  output logic              rd_hit,

  // demand records to the dedupe table
  output logic              dem_valid,
  output logic [PAGE_W-1:0] dem_page,

  // counter events
  output logic              host_read_event,
  output logic              demand_event
);

  localparam int FILTER_ENTRIES = 64;

  logic                      accept;
  logic                      cpl_q_valid;
  logic [PAGE_W-1:0]         cpl_q_page;
  logic [FILTER_ENTRIES-1:0] filter_valid;
  logic [PAGE_W-1:0]         filter_page [FILTER_ENTRIES];
  logic [FILTER_ENTRIES-1:0] filter_slot;
  logic [FILTER_ENTRIES-1:0] filter_found;
  logic [FILTER_ENTRIES-1:0] filter_clear;
  logic                      completion_same;
  logic                      record;

  // ready only after the init walk and outside MBIST
  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_ready <= 1'b0;
    end else begin
      host_rd_ready <= init_done & ~bist_mode;
    end
  end

  assign accept = host_rd_valid & host_rd_ready;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_page <= '0;
      rd_hit <= 1'b0;
    end else begin
      rd_valid <= accept;
      rd_page <= host_rd_addr;
      rd_hit <= host_rd_hit;
    end
  end

  assign host_read_event = rd_valid;

  // completion port register
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_q_valid <= 1'b0;
      cpl_q_page <= '0;
    end else begin
      cpl_q_valid <= cpl_valid;
      cpl_q_page <= cpl_page;
    end
  end

  // compare the miss and the registered completion against the filter
  // An entry cleared by a completion in this cycle no longer filters, so a miss that meets
  // the completion of its own page is recorded again. Compare the completion with the miss
  // itself for that case, which keeps the 64 completion compares off every entry's enable.
  always_comb begin
    for (int i = 0; i < FILTER_ENTRIES; i++) begin
      filter_clear[i] = cpl_q_valid & filter_valid[i] & (filter_page[i] == cpl_q_page);
      filter_found[i] = filter_valid[i] & (filter_page[i] == rd_page);
    end
  end

  assign completion_same = cpl_q_valid & (cpl_q_page == rd_page);
  assign record = rd_valid & ~rd_hit & (completion_same | ~|filter_found);

  // update the filter in ring order
  // The slot is held one-hot so that the record decision drives each entry's enable
  // through one gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid <= '0;
      filter_slot <= FILTER_ENTRIES'(1);
      for (int i = 0; i < FILTER_ENTRIES; i++) begin
        filter_page[i] <= '0;
      end
    end else begin
      for (int i = 0; i < FILTER_ENTRIES; i++) begin
        if (record && filter_slot[i]) begin
          filter_valid[i] <= 1'b1;
          filter_page[i] <= rd_page;
        end else if (filter_clear[i]) begin
          filter_valid[i] <= 1'b0;
        end
      end
      if (record) begin
        filter_slot <= {filter_slot[FILTER_ENTRIES-2:0], filter_slot[FILTER_ENTRIES-1]};
      end
    end
  end

  // demand record register
  always_ff @(posedge clk) begin
    if (rst) begin
      dem_valid <= 1'b0;
      dem_page <= '0;
    end else begin
      dem_valid <= record;
      dem_page <= rd_page;
    end
  end

  assign demand_event = dem_valid;

endmodule
