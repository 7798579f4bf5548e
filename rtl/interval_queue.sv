// Interval output queue with space reserved at issue and credits toward the merge.
module interval_queue
  import svot_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                reserve,          // a step issues
  output logic                space_available,
  input  logic                release_unused,   // a step in WRITE that emits nothing
  input  logic                record_valid,
  input  logic [IVL_BITS-1:0] record,
  input  logic                credit,           // one entry freed at the next hop
  output logic                ivl_valid,
  output logic [IVL_BITS-1:0] ivl_data
);

  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(IVL_HOP_DEPTH + 1);

  // RESERVATION
  // Every step in flight holds one entry from ISSUE until it writes nothing
  // in WRITE or its record leaves, so a record always finds room.
  logic [INDEX_BITS:0]  reserved;
  logic                 send;

  assign space_available = (reserved != (INDEX_BITS+1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (INDEX_BITS+1)'(reserve) - (INDEX_BITS+1)'(release_unused) - (INDEX_BITS+1)'(send);
    end
  end

  // ENTRIES
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [IVL_BITS-1:0]   entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (record_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (send) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(record_valid) - (INDEX_BITS+1)'(send);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : entries
    logic                entry_enable;
    logic                entry_clk;
    logic [IVL_BITS-1:0] entry_record;

    assign entry_enable = record_valid && (write_index == INDEX_BITS'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= record;
    end

    assign entry[index] = entry_record;
  end

  // OUTPUT
  logic [CREDIT_BITS-1:0] credits;
  logic                   output_clk;

  assign send = (count != '0) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_BITS'(IVL_HOP_DEPTH);
      ivl_valid <= 1'b0;
    end else begin
      credits   <= credits + CREDIT_BITS'(credit) - CREDIT_BITS'(send);
      ivl_valid <= send;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ivl_data <= entry[read_index];
  end

endmodule
