// Eight-to-one interval merge as a chain of column hops from west to east.
module interval_merge
  import svot_pkg::*;
(
  input  logic                                 clk,
  input  logic [PARTITIONS/2-1:0]              column_rst_n,
  input  logic                                 east_rst_n,
  input  logic                                 port_enable,
  input  logic                                 scan_mode,

  // FROM THE PARTITION PORTS
  input  logic [PARTITIONS-1:0]                part_valid,
  input  logic [PARTITIONS-1:0][IVL_BITS-1:0]  part_data,
  output logic [PARTITIONS-1:0]                part_credit,

  // INTERVAL PORT
  output logic                                 ivl_valid,
  input  logic                                 ivl_ready,
  output logic [IVL_BITS-1:0]                  ivl_data,

  // EVENTS
  output logic                                 record_sent,
  output logic                                 final_sent
);

  localparam int COLUMNS = PARTITIONS / 2;

  // Index COLUMNS is the east output stage.
  logic [COLUMNS:0]               stream_valid;
  logic [COLUMNS:0][IVL_BITS-1:0] stream_data;
  logic [COLUMNS:0]               stream_credit;
  logic                           unused_west_credit;

  assign stream_valid[0]    = 1'b0;
  assign stream_data[0]     = '0;
  assign unused_west_credit = stream_credit[0];

  // COLUMN HOPS
  for (genvar k = 0; k < COLUMNS; k++) begin : gen_hop
    interval_merge_hop #(
      .WEST_INPUT (k != 0)
    ) u_hop (
      .clk          (clk),
      .rst_n        (column_rst_n[k]),
      .scan_mode    (scan_mode),
      .west_valid   (stream_valid[k]),
      .west_data    (stream_data[k]),
      .west_credit  (stream_credit[k]),
      .north_valid  (part_valid[k]),
      .north_data   (part_data[k]),
      .north_credit (part_credit[k]),
      .south_valid  (part_valid[k + COLUMNS]),
      .south_data   (part_data[k + COLUMNS]),
      .south_credit (part_credit[k + COLUMNS]),
      .out_valid    (stream_valid[k + 1]),
      .out_data     (stream_data[k + 1]),
      .out_credit   (stream_credit[k + 1])
    );
  end

  // EAST EDGE
  interval_output u_output (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .port_enable (port_enable),
    .scan_mode   (scan_mode),
    .in_valid    (stream_valid[COLUMNS]),
    .in_data     (stream_data[COLUMNS]),
    .in_credit   (stream_credit[COLUMNS]),
    .ivl_valid   (ivl_valid),
    .ivl_ready   (ivl_ready),
    .ivl_data    (ivl_data),
    .record_sent (record_sent),
    .final_sent  (final_sent)
  );

endmodule
