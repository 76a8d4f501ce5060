// Dedupe read-slot properties

module pfe_dedupe_slot_check (
  input logic clk,
  input logic rst
);

  logic reset_seen = 1'b0;

  // check from the first reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // prove that D2 never holds a completion and a demand-record check together
  // D0 gives its read slot to one request a cycle, so a check that marks a set never sees a
  // completion remove its record in the same cycle.
  always_comb begin
    if (reset_seen) begin
      assert (!(pfe_dedupe_table.d2_cpl && pfe_dedupe_table.d2_dchk));
      assert (!(pfe_dedupe_table.dchk_absent && pfe_dedupe_table.head_killed));
    end
  end

endmodule

bind pfe_dedupe_table pfe_dedupe_slot_check u_slot_check (.clk(clk), .rst(rst));

// model the macros by free read data and leave their clocks unused

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = 1'b0;
endmodule
