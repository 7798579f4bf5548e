// Pipelined down-bus from the west edge along the spine, one register per column.
module spine_down_bus
  import svot_pkg::*;
(
  input  logic                                 clk,
  input  logic [PARTITIONS/2-1:0]              column_rst_n,
  input  logic                                 scan_mode,

  // SOURCES
  input  logic                                 ray_valid,
  input  logic [2:0]                           ray_target,
  input  logic [RAY_BITS-1:0]                  ray_data,
  input  logic                                 node_valid,
  input  logic [NODE_ADDR_BITS-1:0]            node_addr,
  input  logic [NODE_BITS-1:0]                 node_word,

  // DELIVERY, registered at the partition pins
  output logic [PARTITIONS-1:0]                down_valid,
  output logic [PARTITIONS/2-1:0]              down_node,
  output logic [PARTITIONS/2-1:0][RAY_BITS-1:0] down_data
);

  localparam int COLUMNS   = PARTITIONS / 2;
  localparam int WORD_BITS = RAY_BITS + 5;

  logic                    entry_valid;
  logic                    entry_node;
  logic [2:0]              entry_target;
  logic [RAY_BITS-1:0]     entry_data;

  logic [COLUMNS-1:0]      stage_valid;
  logic [COLUMNS-1:0]      word_valid;
  logic [PARTITIONS-1:0]   deliver_valid;
  logic [WORD_BITS-1:0]    stage_word [COLUMNS+1];
  logic [COLUMNS-1:0]      stage_node;
  logic [COLUMNS-1:0]      stage_broadcast;
  logic [2:0]              stage_target [COLUMNS];
  logic [RAY_BITS-1:0]     stage_data [COLUMNS];

  // SOURCE SELECT
  // Rays and node writes never meet here: the load protocol keeps the
  // distributor empty while node writes flow.
  assign entry_valid  = ray_valid | node_valid;
  assign entry_node   = node_valid;
  assign entry_target = ray_target;
  assign entry_data   = node_valid ? RAY_BITS'({node_addr, node_word}) : ray_data;

  // COLUMN REGISTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < COLUMNS; k++) begin
      if (!column_rst_n[k]) begin
        stage_valid[k] <= 1'b0;
      end else if (k == 0) begin
        stage_valid[k] <= entry_valid;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  // Word: kind, broadcast, target, payload.
  assign stage_word[0] = {entry_node, entry_node, entry_target, entry_data};
  assign word_valid    = {stage_valid[COLUMNS-2:0], entry_valid};

  for (genvar k = 0; k < COLUMNS; k++) begin : gen_column
    gated_register #(
      .WIDTH (WORD_BITS)
    ) u_word (
      .clk       (clk),
      .enable    (word_valid[k]),
      .scan_mode (scan_mode),
      .d         (stage_word[k]),
      .q         (stage_word[k + 1])
    );

    assign stage_node[k]      = stage_word[k + 1][WORD_BITS-1];
    assign stage_broadcast[k] = stage_word[k + 1][WORD_BITS-2];
    assign stage_target[k]    = stage_word[k + 1][RAY_BITS+2:RAY_BITS];
    assign stage_data[k]      = stage_word[k + 1][RAY_BITS-1:0];
  end

  // DELIVERY
  // Column k serves partition k on the north side and k + 4 on the south.
  // The two face each other across the spine and share one data register.
  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      deliver_valid[k]           = stage_valid[k] && (stage_broadcast[k] || stage_target[k] == 3'(k));
      deliver_valid[k + COLUMNS] = stage_valid[k] && (stage_broadcast[k] || stage_target[k] == 3'(k + COLUMNS));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!column_rst_n[p % COLUMNS]) begin
        down_valid[p] <= 1'b0;
      end else begin
        down_valid[p] <= deliver_valid[p];
      end
    end
  end

  for (genvar k = 0; k < COLUMNS; k++) begin : gen_delivery
    gated_register #(
      .WIDTH (1 + RAY_BITS)
    ) u_data (
      .clk       (clk),
      .enable    (deliver_valid[k] | deliver_valid[k + COLUMNS]),
      .scan_mode (scan_mode),
      .d         ({stage_node[k], stage_data[k]}),
      .q         ({down_node[k], down_data[k]})
    );
  end

endmodule
