// Gate edges over the whole workload run and over the window in which every lane runs
`timescale 1ns/1ps

package bureya_dpd_window_pkg;

  string gate_path [$];
  longint gate_edges [$];

  function automatic int add_gate(input string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

endpackage

// Counts every edge from time 0, where the gating check counts only inside its own window
module bureya_dpd_window_counter (
  input wire GCLK
);

  int index = -1;

  initial
    index = bureya_dpd_window_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (index >= 0)
      bureya_dpd_window_pkg::gate_edges[index]++;

endmodule

module bureya_dpd_gating_window #(
  parameter int C = 3
) (
  input logic clk_core,
  input logic [C-1:0] lane_en
);
  import bureya_dpd_window_pkg::*;

  longint core_edges = 0;
  logic [C-1:0] lanes_before = '0;

  // Window bounds and gate counts at each bound
  bit found = 1'b0;
  longint first_edge = 0;
  longint last_edge = 0;
  longint all_edges = 0;
  realtime first_ns = 0.0;
  realtime last_ns = 0.0;
  longint edges_at_first [$];
  longint edges_at_last [$];

  always @(posedge clk_core)
    core_edges = core_edges + 1;

  // Sampled between edges, so that a bound never falls halfway through an edge. An edge belongs
  // to the window when every lane was enabled before it, since a gate's latch takes its enable
  // in the low phase ahead of the edge.
  always @(negedge clk_core) begin
    if (lanes_before == {C{1'b1}}) begin
      all_edges++;
      last_edge = core_edges;
      last_ns = $realtime;
      edges_at_last = gate_edges;
    end
    if (!found && lane_en == {C{1'b1}}) begin
      found = 1'b1;
      first_edge = core_edges;
      first_ns = $realtime;
      edges_at_first = gate_edges;
    end
    lanes_before = lane_en;
  end

  final begin
    $display("gating window: counted %0d core edges to %0.3f ns", core_edges, $realtime);
    if (!found || last_edge <= first_edge) begin
      $display("gating window: no core edge with every lane enabled");
    end else begin
      $display("gating window: from %0.3f ns to %0.3f ns, %0d core cycles after edge %0d, every lane enabled before %0d of them",
               first_ns, last_ns, last_edge - first_edge, first_edge, all_edges);
      foreach (gate_path[g])
        $display("gating window gate %s %0d %0d", gate_path[g], gate_edges[g], edges_at_last[g] - edges_at_first[g]);
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 bureya_dpd_window_counter u_window_counter (
  .GCLK (GCLK)
);

bind bureya_dpd bureya_dpd_gating_window #(.C(NUM_CARRIERS)) u_gating_window (
  .clk_core (clk_core),
  .lane_en  (lane_en)
);
