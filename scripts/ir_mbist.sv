// MBIST activity testbench for the IR-drop analysis

`timescale 1ns/1ps

module ir_mbist_tb;

  localparam int RESET_CYCLES = 8;
  // The init walk takes 128 cycles after reset, so the start waits past it.
  localparam int START_CYCLE = 200;
  // Record from well inside the March C- run of group A.
  localparam int WINDOW_START = START_CYCLE + 100;
  localparam int WINDOW_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        axi_clk_phase;
  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [45:0] host_rd_addr;
  logic [16:0] host_rd_tag;
  logic        host_rd_hit;
  logic        fb_valid;
  logic [39:0] fb_page;
  logic [1:0]  fb_status;
  logic        pf_valid;
  logic        pf_ready;
  logic [39:0] pf_page;
  logic [3:0]  pf_channel;
  logic [3:0]  pf_priority;
  logic        cpl_valid;
  logic [39:0] cpl_page;
  logic [3:0]  cpl_channel;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  integer cycle;
  string dump_file;

  buea_pfe dut (.*);

  // run at the core period that the constraints give, passed by the IR script
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle = cycle + 1;
  end

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file)) begin
      $display("IR MBIST FAIL no +vcd");
      $finish;
    end

    // hold the functional ports idle, in MBIST mode from the start
    rst_n = 1'b0;
    {host_rd_valid, host_rd_addr, host_rd_tag, host_rd_hit} = '0;
    {fb_valid, fb_page, fb_status} = '0;
    {pf_ready, cpl_valid, cpl_page, cpl_channel} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = '0;
    {axi_arvalid, axi_araddr, axi_rready} = '0;
    {test_mode, scan_en, scan_in, bist_start} = '0;
    bist_mode = 1'b1;

    // reset, then start March C- after the init walk
    #(period_ns * 0.3);
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait (cycle == START_CYCLE);
    #(period_ns * 0.3);
    bist_start = 1'b1;
    $display("IR MBIST started March C- in cycle %0d", cycle);

    // record every cell pin over the window
    // The power analysis annotates pins, not nets, so the dump goes one level into the cells.
    wait (cycle == WINDOW_START);
    #(period_ns * 0.3);
    $dumpfile(dump_file);
    $dumpvars(2, dut);
    wait (cycle == WINDOW_START + WINDOW_CYCLES);
    #(period_ns * 0.3);
    $dumpoff;
    if (bist_done !== 1'b0) begin
      $display("IR MBIST FAIL bist_done is %b inside the window", bist_done);
    end else begin
      $display("IR MBIST window of %0d cycles from cycle %0d at %.3f ns, group A under test", WINDOW_CYCLES, WINDOW_START, period_ns);
    end
    $finish;
  end

endmodule
