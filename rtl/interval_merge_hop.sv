// One column of the interval merge: two partitions and the stream from the west.
module interval_merge_hop
  import svot_pkg::*;
#(
  parameter bit WEST_INPUT = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // FROM THE WEST
  input  logic                west_valid,
  input  logic [IVL_BITS-1:0] west_data,
  output logic                west_credit,    // registered

  // FROM THE PARTITIONS
  input  logic                north_valid,
  input  logic [IVL_BITS-1:0] north_data,
  output logic                north_credit,   // pop, registered at the partition port
  input  logic                south_valid,
  input  logic [IVL_BITS-1:0] south_data,
  output logic                south_credit,

  // TO THE EAST
  output logic                out_valid,
  output logic [IVL_BITS-1:0] out_data,
  input  logic                out_credit      // registered by the next stage
);

  localparam int CREDIT_BITS = $clog2(IVL_HOP_DEPTH + 1);

  logic                   west_head_valid;
  logic [IVL_BITS-1:0]    west_head_data;
  logic                   north_head_valid;
  logic [IVL_BITS-1:0]    north_head_data;
  logic                   south_head_valid;
  logic [IVL_BITS-1:0]    south_head_data;

  logic                   local_valid;
  logic                   local_south;
  logic [IVL_BITS-1:0]    local_data;
  logic                   pick_west;
  logic                   issue;
  logic                   last_south;
  logic                   last_west;
  logic [CREDIT_BITS-1:0] credit;

  // INPUT BUFFERS
  interval_fifo #(
    .DEPTH (IVL_HOP_DEPTH),
    .WIDTH (IVL_BITS)
  ) u_north_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .write      (north_valid),
    .write_data (north_data),
    .pop        (north_credit),
    .head_valid (north_head_valid),
    .head_data  (north_head_data)
  );

  interval_fifo #(
    .DEPTH (IVL_HOP_DEPTH),
    .WIDTH (IVL_BITS)
  ) u_south_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .write      (south_valid),
    .write_data (south_data),
    .pop        (south_credit),
    .head_valid (south_head_valid),
    .head_data  (south_head_data)
  );

  if (WEST_INPUT) begin : gen_west
    logic west_pop;

    interval_fifo #(
      .DEPTH (IVL_HOP_DEPTH),
      .WIDTH (IVL_BITS)
    ) u_west_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .write      (west_valid),
      .write_data (west_data),
      .pop        (west_pop),
      .head_valid (west_head_valid),
      .head_data  (west_head_data)
    );

    assign west_pop = issue & pick_west;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_credit <= 1'b0;
      end else begin
        west_credit <= west_pop;
      end
    end
  end else begin : gen_no_west
    logic unused_west;

    assign unused_west     = west_valid ^ (^west_data);
    assign west_head_valid = 1'b0;
    assign west_head_data  = '0;
    assign west_credit     = 1'b0;
  end

  // ARBITRATION
  // Two round-robin 2:1 stages: north against south, then the pair against
  // the west stream. A tie goes to the side that was not granted last.
  assign local_valid = north_head_valid | south_head_valid;
  assign local_south = south_head_valid & (!north_head_valid | !last_south);
  assign local_data  = local_south ? south_head_data : north_head_data;
  assign pick_west   = west_head_valid & (!local_valid | !last_west);
  assign issue       = (credit != '0) & (west_head_valid | local_valid);

  assign north_credit = issue & !pick_west & !local_south;
  assign south_credit = issue & !pick_west & local_south;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_south <= 1'b0;
      last_west  <= 1'b0;
    end else if (issue) begin
      last_west <= pick_west;
      if (!pick_west) begin
        last_south <= local_south;
      end
    end
  end

  // CREDITS FOR THE NEXT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(IVL_HOP_DEPTH);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(out_credit);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue;
    end
  end

  gated_register #(
    .WIDTH (IVL_BITS)
  ) u_out_data (
    .clk       (clk),
    .enable    (issue),
    .scan_mode (scan_mode),
    .d         (pick_west ? west_head_data : local_data),
    .q         (out_data)
  );

endmodule
