// Stream table timing equivalence

module pfe_stream_timing_equiv (
  input clk,
  input rst
);

  // The miter of the release table and the design table is built by the proof script. Every
  // other input of the miter, macro read data included, is left free and shared by both copies.
  wire trigger;

  stream_miter u_miter (
    .in_clk(clk),
    .in_rst(rst),
    .trigger(trigger)
  );

  // start both copies from one reset
  reg first_cycle = 1'b1;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // compare after the reset
  always @* begin
    if (first_cycle) begin
      assume (rst);
    end
    if (reset_seen) begin
      assert (!trigger);
    end
  end

endmodule
