// Reset synchronizer for the AXI edges
module edge_sync (
  input  logic clk,
  input  logic d,
  input  logic crossing_enable,
  output logic q
);

  // Load the second stage half a cycle after the first
  // It loads only at the falling edges of cycles with crossing_enable, so it changes a core cycle and a half or
  // more ahead of the next AXI edge and holds, through that edge, the value that the two-flop copy of the same pin
  // has in the cycle that the edge ends.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(negedge clk) begin
    if (crossing_enable) begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

  // Check the premise of the forcing exception
  // The copy must not change in a cycle that ends with an AXI edge. The last value is kept for this check alone,
  // and synthesis drops it.
  logic last_stage2;

  always_ff @(posedge clk) begin
    last_stage2 <= stage2;
  end

  always_ff @(posedge clk) begin
    if (!crossing_enable) begin
      edge_copy_steady_before_axi_edge: assert (stage2 === last_stage2);
    end
  end

endmodule
