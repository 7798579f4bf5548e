// Restart stack of four entries per ray in three two-port macros.
module restart_stack
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_valid,    // SLAB_B
  input  logic [ROW_BITS-1:0]  read_row,
  output stack_entry_t         top_entry,     // DECIDE, straight from the macros
  input  logic                 write_valid,   // WRITE: a push or a new ray's row 0
  input  logic [ROW_BITS-1:0]  write_row,
  input  stack_entry_t         write_entry
);

  localparam int SLICES      = 3;
  localparam int SLICE_BITS  = 64;
  localparam int STORED_BITS = SLICES * SLICE_BITS;
  localparam int ENTRY_BITS  = $bits(stack_entry_t);

  // MACROS
  logic [STORED_BITS-1:0] write_word;
  logic [STORED_BITS-1:0] read_word;

  assign write_word = STORED_BITS'(write_entry);

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    stack_ram u_slice (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_row),
      .read_data     (read_word[slice*SLICE_BITS +: SLICE_BITS]),
      .write_enable  (write_valid),
      .write_address (write_row),
      .write_data    (write_word[slice*SLICE_BITS +: SLICE_BITS])
    );
  end

  assign top_entry = stack_entry_t'(read_word[ENTRY_BITS-1:0]);

  // A push lands at least three cycles before the same ray reads its top
  // again, and row 0 is written before its ray is seated, so a read never
  // meets a write of its own row. The check opens after a reset.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_valid && write_valid && (read_row == write_row)));
    end
  end

endmodule
