// Interval record buffer of one merge input, written only with a credit.
module interval_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 88
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk       (clk),
      .enable    (write && write_pointer == POINTER_BITS'(i)),
      .scan_mode (scan_mode),
      .d         (write_data),
      .q         (entry[i])
    );
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[read_pointer];

  // CHECKS
  // The checks open only after a reset has been seen, because the state
  // powers up at random.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  overflow : assert property (@(posedge clk) rst_n !== 1'b1 || !reset_seen || (write && !pop && count == COUNT_BITS'(DEPTH)) !== 1'b1);
  underflow : assert property (@(posedge clk) rst_n !== 1'b1 || !reset_seen || (pop && count == '0) !== 1'b1);

endmodule
