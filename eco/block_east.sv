// Interval port's part of ECO 1: the east condition register.
module eco1_block_east (
  input  logic clk,
  input  logic east_reset,  // core reset leaf of the east, inverted
  input  logic ivl_valid,
  input  logic ivl_ready,
  output logic stall_sent
);

  always_ff @(posedge clk) begin
    if (east_reset) begin
      stall_sent <= 1'b0;
    end else begin
      stall_sent <= ivl_valid & !ivl_ready;
    end
  end

endmodule
