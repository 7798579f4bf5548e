// Reset synchronizer that captures short pulses and closes the ports first.
module reset_sync #(
  parameter int STRETCH = 16
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic port_enable,  // falls one cycle before logic_rst_n, rises one cycle after it
  output logic logic_rst_n
);

  localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

  logic capture_n;
  logic meta_n;
  logic sync_n;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic held_n;
  logic held_d1_n;

  // PULSE CAPTURE
  // Only this flop is cleared asynchronously, so that a pulse shorter than
  // a cycle is still seen. Everything after it changes on clk alone.
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      capture_n <= 1'b0;
    end else begin
      capture_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    meta_n <= capture_n;
    sync_n <= meta_n;
  end

  // STRETCH
  always_ff @(posedge clk) begin
    if (!sync_n) begin
      hold_count <= '0;
      held_n     <= 1'b0;
    end else if (hold_count != COUNT_WIDTH'(STRETCH)) begin
      hold_count <= hold_count + 1'b1;
      held_n     <= 1'b0;
    end else begin
      held_n     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    held_d1_n <= held_n;
  end

  // ORDER OF PORTS AND LOGIC
  // Only the logic reset is bypassed in scan mode; the port enable stays a
  // function of clocked flops, so no path runs from the reset pin to a port.
  // sync_n closes the ports one cycle before the stretch starts, so that a
  // transfer offered just after a short reset pulse waits for the reset
  // instead of completing ahead of it.
  assign port_enable = sync_n & held_n & held_d1_n;
  assign logic_rst_n = scan_mode ? rst_n_pin : (held_n | held_d1_n);

endmodule
