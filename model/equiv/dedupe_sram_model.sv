// Register file model for the dedupe miter

// Both tables of the miter get their own copy of every macro, so the model must be exactly
// repeatable. A read of the row written on the same edge returns the old word with a fixed
// pattern of its address folded in, where the bench's model returns random data, so that the
// two copies still see the same word.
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

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic [6:0]  read_row;
  logic        read_met_write;

  initial begin
    for (int i = 0; i < 128; i++) begin
      memory[i] = '0;
    end
    read_word = '0;
    read_row = '0;
    read_met_write = 1'b0;
  end

  // read on rclk, marking a read that meets a write of its row
  // Both clocks come from one clk edge through their gates, and a write clock fires exactly
  // when its enable was high at that edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      read_row <= raddr_in;
      read_met_write <= wen_in && waddr_in == raddr_in;
    end
  end

  // write on wclk under the bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign rdata_out = read_met_write ? read_word ^ {32'hdeadbeef, 25'h0, read_row} : read_word;

endmodule
