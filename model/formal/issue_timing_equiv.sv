// Issue queue and intake against release 1.0

// check from the first reset on
module pfe_equiv_reset (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  initial seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b1;
    end
  end

endmodule

module pfe_issue_queue_equiv
  import pfe_pkg::*;
(
  input logic              clk,
  input logic              rst,
  input logic              hold,
  input logic              push,
  input logic [PAGE_W-1:0] push_page,
  input logic [3:0]        push_priority,
  input logic              remove_valid,
  input logic [PAGE_W-1:0] remove_page,
  input logic [PAGE_W-1:0] probe_page,
  input logic              pf_ready
);

  logic              reset_seen;
  logic [3:0]        count [2];
  logic              probe_hit [2];
  logic              pf_valid [2];
  logic [PAGE_W-1:0] pf_page [2];
  logic [3:0]        pf_channel [2];
  logic [3:0]        pf_priority [2];
  logic              stall [2];
  logic              prefetch_event [2];
  logic              removed_event [2];

  pfe_equiv_reset u_reset (.clk(clk), .rst(rst), .seen(reset_seen));

  pfe_issue_queue_release u_release (
    .clk(clk), .rst(rst), .hold(hold), .push(push), .push_page(push_page),
    .push_priority(push_priority), .remove_valid(remove_valid), .remove_page(remove_page),
    .count(count[0]), .probe_page(probe_page), .probe_hit(probe_hit[0]), .pf_valid(pf_valid[0]),
    .pf_ready(pf_ready), .pf_page(pf_page[0]), .pf_channel(pf_channel[0]),
    .pf_priority(pf_priority[0]), .stall(stall[0]), .prefetch_event(prefetch_event[0]),
    .removed_event(removed_event[0])
  );

  pfe_issue_queue u_design (
    .clk(clk), .rst(rst), .hold(hold), .push(push), .push_page(push_page),
    .push_priority(push_priority), .remove_valid(remove_valid), .remove_page(remove_page),
    .count(count[1]), .probe_page(probe_page), .probe_hit(probe_hit[1]), .pf_valid(pf_valid[1]),
    .pf_ready(pf_ready), .pf_page(pf_page[1]), .pf_channel(pf_channel[1]),
    .pf_priority(pf_priority[1]), .stall(stall[1]), .prefetch_event(prefetch_event[1]),
    .removed_event(removed_event[1])
  );

  // prove equal outputs
  always_comb begin
    if (reset_seen) begin
      assert (count[0] == count[1]);
      assert (probe_hit[0] == probe_hit[1]);
      assert (pf_valid[0] == pf_valid[1]);
      assert (pf_page[0] == pf_page[1]);
      assert (pf_channel[0] == pf_channel[1]);
      assert (pf_priority[0] == pf_priority[1]);
      assert (stall[0] == stall[1]);
      assert (prefetch_event[0] == prefetch_event[1]);
      assert (removed_event[0] == removed_event[1]);
    end
  end

  // relate the state for the induction step
  // The design keeps the demand page's compare where the release kept the page itself.
  always_comb begin
    if (reset_seen) begin
      assert (u_release.entry_valid == u_design.entry_valid);
      assert (u_release.remove_held == u_design.remove_held);
      assert (u_release.probe_entry == u_design.probe_entry);
      assert (u_release.probe_port == u_design.probe_port);
      assert (u_release.probe_left == u_design.probe_left);
      assert (u_release.left_valid == u_design.left_valid);
      for (int i = 0; i < 3; i++) begin
        assert (u_release.left_page[i] == u_design.left_page[i]);
      end
      // The age order of the valid entries is total and transitive.
      for (int i = 0; i < 8; i++) begin
        assert (!u_design.entry_older[i][i]);
        for (int j = 0; j < 8; j++) begin
          if (i != j && u_design.entry_valid[i] && u_design.entry_valid[j]) begin
            assert (u_design.entry_older[i][j] != u_design.entry_older[j][i]);
            for (int k = 0; k < 8; k++) begin
              if (u_design.entry_valid[k] && u_design.entry_older[i][j] && u_design.entry_older[j][k]) begin
                assert (u_design.entry_older[i][k]);
              end
            end
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        assert (u_release.entry_older[i] == u_design.entry_older[i]);
        assert (u_release.entry_page[i] == u_design.entry_page[i]);
        assert (u_release.entry_priority[i] == u_design.entry_priority[i]);
        assert (!u_release.remove_held
                || u_design.remove_match[i] == (u_release.entry_page[i] == u_release.remove_page_held));
      end
    end
  end

endmodule

module pfe_intake_equiv
  import pfe_pkg::*;
(
  input logic              clk,
  input logic              rst,
  input logic              init_done,
  input logic              bist_mode,
  input logic              host_rd_valid,
  input logic [LINE_W-1:6] host_rd_addr,
  input logic              host_rd_hit,
  input logic              cpl_valid,
  input logic [PAGE_W-1:0] cpl_page
);

  logic              reset_seen;
  logic              host_rd_ready [2];
  logic              rd_valid [2];
  logic [PAGE_W-1:0] rd_page [2];
  logic              rd_hit [2];
  logic              dem_valid [2];
  logic [PAGE_W-1:0] dem_page [2];
  logic              host_read_event [2];
  logic              demand_event [2];

  pfe_equiv_reset u_reset (.clk(clk), .rst(rst), .seen(reset_seen));

  pfe_intake_release u_release (
    .clk(clk), .rst(rst), .init_done(init_done), .bist_mode(bist_mode),
    .host_rd_valid(host_rd_valid), .host_rd_ready(host_rd_ready[0]), .host_rd_addr(host_rd_addr),
    .host_rd_hit(host_rd_hit), .cpl_valid(cpl_valid), .cpl_page(cpl_page),
    .rd_valid(rd_valid[0]), .rd_page(rd_page[0]), .rd_hit(rd_hit[0]),
    .dem_valid(dem_valid[0]), .dem_page(dem_page[0]),
    .host_read_event(host_read_event[0]), .demand_event(demand_event[0])
  );

  pfe_intake u_design (
    .clk(clk), .rst(rst), .init_done(init_done), .bist_mode(bist_mode),
    .host_rd_valid(host_rd_valid), .host_rd_ready(host_rd_ready[1]), .host_rd_addr(host_rd_addr),
    .host_rd_hit(host_rd_hit), .cpl_valid(cpl_valid), .cpl_page(cpl_page),
    .rd_valid(rd_valid[1]), .rd_page(rd_page[1]), .rd_hit(rd_hit[1]),
    .dem_valid(dem_valid[1]), .dem_page(dem_page[1]),
    .host_read_event(host_read_event[1]), .demand_event(demand_event[1])
  );

  // prove equal outputs
  always_comb begin
    if (reset_seen) begin
      assert (host_rd_ready[0] == host_rd_ready[1]);
      assert (rd_valid[0] == rd_valid[1]);
      assert (rd_page[0] == rd_page[1]);
      assert (rd_hit[0] == rd_hit[1]);
      assert (dem_valid[0] == dem_valid[1]);
      assert (dem_page[0] == dem_page[1]);
      assert (host_read_event[0] == host_read_event[1]);
      assert (demand_event[0] == demand_event[1]);
    end
  end

  // relate the state for the induction step
  always_comb begin
    if (reset_seen) begin
      assert (u_release.cpl_q_valid == u_design.cpl_q_valid);
      assert (u_release.cpl_q_page == u_design.cpl_q_page);
      assert (u_release.filter_valid == u_design.filter_valid);
      assert (u_release.filter_slot == u_design.filter_slot);
      for (int i = 0; i < 64; i++) begin
        assert (u_release.filter_page[i] == u_design.filter_page[i]);
      end
    end
  end

endmodule
