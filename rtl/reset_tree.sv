// Synchronous reset fan-out with the same register depth to every leaf.
module reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              root_rst_n,
  output logic [LEAVES-1:0] leaf_rst_n
);

  logic trunk_rst_n;

  // TRUNK
  always_ff @(posedge clk) begin
    trunk_rst_n <= root_rst_n;
  end

  // LEAVES
  // Each leaf register is placed beside the logic that it resets. The
  // leaves hold equal values, so synthesis must be told to keep them all.
  always_ff @(posedge clk) begin
    leaf_rst_n <= {LEAVES{trunk_rst_n}};
  end

endmodule
