// Integrated clock gate with a test enable, behind one wrapper.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_mode: holds the gate open
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
