// Dedupe table timers

module pfe_dedupe_timers
  import pfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIMEOUT_W-1:0] fill_timeout,
  input  logic                 stall,
  output logic [TIMEOUT_W-1:0] now,
  output logic [3:0]           epoch,
  output logic                 mark_swap,
  output logic                 holdoff
);

  logic [TIMEOUT_W:0]   epoch_next;
  logic                 epoch_end;
  logic [TIMEOUT_W:0]   mark_next;
  logic                 mark_end;
  logic [TIMEOUT_W-1:0] holdoff_count;

  // count cycles for issue stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // step the age epoch every eighth of the timeout, rounded up
  // Stalled cycles (taken one cycle late from a register) do not count, so an entry's age
  // never runs while its request is held back by pf_ready. Each counter here holds its count
  // plus one, so that the compare with the live timeout needs no adder: the epoch ends at a
  // count c with c + 1 >= ceil(timeout / 8), that is with 8 x (c + 1) >= timeout.
  assign epoch_end = {epoch_next, 3'b0} >= {4'b0, fill_timeout};

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_next <= 25'd1;
      epoch <= '0;
    end else if (!stall) begin
      if (epoch_end) begin
        epoch_next <= 25'd1;
        epoch <= epoch + 1'b1;
      end else begin
        epoch_next <= epoch_next + 1'b1;
      end
    end
  end

  // swap the mark arrays once every timeout
  assign mark_end = mark_next >= {1'b0, fill_timeout};
  assign mark_swap = mark_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_next <= 25'd1;
    end else if (mark_end) begin
      mark_next <= 25'd1;
    end else begin
      mark_next <= mark_next + 1'b1;
    end
  end

  // hold prefetches back for one timeout after reset
  // The flag stays low once it has fallen, so a later, larger timeout does not stop the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= '0;
      holdoff <= 1'b1;
    end else if (holdoff) begin
      holdoff_count <= holdoff_count + 1'b1;
      if (holdoff_count >= fill_timeout) begin
        holdoff <= 1'b0;
      end
    end
  end

endmodule
