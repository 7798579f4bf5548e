// Top of the traversal cluster: eight partitions around the spine and the top logic.
module svot_cluster
  import svot_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  // RAYS
  input  logic                      ray_valid,
  output logic                      ray_ready,
  input  logic [RAY_BITS-1:0]       ray_data,

  // NODE LOAD
  input  logic                      nld_valid,
  output logic                      nld_ready,
  input  logic [NODE_ADDR_BITS-1:0] nld_addr,
  input  logic [NODE_BITS-1:0]      nld_data,

  // INTERVALS
  output logic                      ivl_valid,
  input  logic                      ivl_ready,
  output logic [IVL_BITS-1:0]       ivl_data,

  // APB
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // SCAN
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [9:0]                scan_in,
  output logic [9:0]                scan_out
);

  localparam int COLUMNS     = PARTITIONS / 2;
  localparam int LEAF_WEST   = PARTITIONS;
  localparam int LEAF_COLUMN = PARTITIONS + 1;
  localparam int LEAF_EAST   = PARTITIONS + 1 + COLUMNS;
  localparam int CORE_LEAVES = PARTITIONS + 2 + COLUMNS;

  // ==== RESETS ====

  logic                   core_port_enable;
  logic                   core_root_rst_n;
  logic [CORE_LEAVES-1:0] core_leaf_rst_n;
  logic                   west_rst_n;
  logic [COLUMNS-1:0]     column_rst_n;
  logic                   east_rst_n;
  logic                   east_port_enable;
  logic                   east_unused_rst_n;
  logic                   apb_port_enable;
  logic                   apb_root_rst_n;
  logic                   apb_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_pin   (rst_n),
    .scan_mode   (scan_mode),
    .port_enable (core_port_enable),
    .logic_rst_n (core_root_rst_n)
  );

  reset_tree #(
    .LEAVES (CORE_LEAVES)
  ) u_core_reset_tree (
    .clk        (clk),
    .root_rst_n (core_root_rst_n),
    .leaf_rst_n (core_leaf_rst_n)
  );

  assign west_rst_n   = core_leaf_rst_n[LEAF_WEST];
  assign column_rst_n = core_leaf_rst_n[LEAF_EAST-1:LEAF_COLUMN];
  assign east_rst_n   = core_leaf_rst_n[LEAF_EAST];

  // A second synchronizer of rst_n at the east edge closes the interval
  // port there, so that ivl_valid does not depend on a register 550 um away.
  // Its logic reset is left unused: the merge is reset by the tree.
  reset_sync u_east_port_reset (
    .clk         (clk),
    .rst_n_pin   (rst_n),
    .scan_mode   (scan_mode),
    .port_enable (east_port_enable),
    .logic_rst_n (east_unused_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_pin   (presetn),
    .scan_mode   (scan_mode),
    .port_enable (apb_port_enable),
    .logic_rst_n (apb_root_rst_n)
  );

  reset_tree #(
    .LEAVES (1)
  ) u_apb_reset_tree (
    .clk        (pclk),
    .root_rst_n (apb_root_rst_n),
    .leaf_rst_n (apb_rst_n)
  );

  // ==== PARTITION SIGNALS ====

  logic [PARTITIONS-1:0]                  part_reset_done;
  logic [PARTITIONS-1:0]                  part_down_valid;
  logic [PARTITIONS-1:0]                  part_ray_credit;
  logic [PARTITIONS-1:0]                  part_ivl_valid;
  logic [PARTITIONS-1:0][IVL_BITS-1:0]    part_ivl_data;
  logic [PARTITIONS-1:0]                  part_ivl_credit;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0]  part_count_steps;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0]  part_count_restarts;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0]  part_count_rays_done;
  logic [PARTITIONS:0][PART_SCAN_CHAINS-1:0] scan_link;

  logic [PARTITIONS-1:0]                  port_reset_done;
  logic [PARTITIONS-1:0]                  port_ray_credit;
  logic [PARTITIONS-1:0]                  port_ivl_valid;
  logic [PARTITIONS-1:0][IVL_BITS-1:0]    port_ivl_data;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0]  port_count_steps;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0]  port_count_restarts;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0]  port_count_rays_done;
  logic [COLUMNS:0][EVENT_BITS-1:0]       column_count_steps;
  logic [COLUMNS:0][EVENT_BITS-1:0]       column_count_restarts;
  logic [COLUMNS:0][EVENT_BITS-1:0]       column_count_rays_done;

  logic [COLUMNS-1:0]                     column_node;
  logic [COLUMNS-1:0][RAY_BITS-1:0]       column_data;
  logic [PARTITIONS-1:0]                  merge_credit;

  // ==== WEST EDGE ====

  logic                      intake_open;
  logic                      intake_closed;
  logic                      intake_enable;
  logic [PARTITIONS-1:0]     partition_mask;
  logic                      ray_accepted;
  logic                      ray_send_valid;
  logic [2:0]                ray_send_target;
  logic [RAY_BITS-1:0]       ray_send_data;
  logic                      node_valid;
  logic [NODE_ADDR_BITS-1:0] node_addr;
  logic [NODE_BITS-1:0]      node_word;
  logic                      core_ready;
  logic                      octree_valid;
  logic                      load_active;
  logic                      rays_resident;
  logic                      record_sent;
  logic                      final_sent;

  ray_distributor u_ray_distributor (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .port_enable    (core_port_enable),
    .scan_mode      (scan_mode),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .intake_open    (intake_open),
    .partition_mask (partition_mask),
    .intake_closed  (intake_closed),
    .ray_accepted   (ray_accepted),
    .send_valid     (ray_send_valid),
    .send_target    (ray_send_target),
    .send_data      (ray_send_data),
    .credit_return  (port_ray_credit)
  );

  node_load_broadcast u_node_load (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .port_enable   (core_port_enable),
    .scan_mode     (scan_mode),
    .nld_valid     (nld_valid),
    .nld_ready     (nld_ready),
    .nld_addr      (nld_addr),
    .nld_data      (nld_data),
    .reset_done    (port_reset_done),
    .intake_enable (intake_enable),
    .intake_closed (intake_closed),
    .ray_accepted  (ray_accepted),
    .final_sent    (final_sent),
    .node_valid    (node_valid),
    .node_addr     (node_addr),
    .node_word     (node_word),
    .intake_open   (intake_open),
    .core_ready    (core_ready),
    .octree_valid  (octree_valid),
    .load_active   (load_active),
    .rays_resident (rays_resident)
  );

  cluster_registers u_registers (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .scan_mode       (scan_mode),
    .ray_accepted    (ray_accepted),
    .node_accepted   (node_valid),
    .record_sent     (record_sent),
    .count_steps     (column_count_steps[0]),
    .count_restarts  (column_count_restarts[0]),
    .count_rays_done (column_count_rays_done[0]),
    .core_ready      (core_ready),
    .octree_valid    (octree_valid),
    .load_active     (load_active),
    .rays_resident   (rays_resident),
    .intake_enable   (intake_enable),
    .partition_mask  (partition_mask),
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_port_enable (apb_port_enable),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ==== SPINE ====

  spine_down_bus u_down_bus (
    .clk           (clk),
    .column_rst_n  (column_rst_n),
    .scan_mode     (scan_mode),
    .ray_valid     (ray_send_valid),
    .ray_target    (ray_send_target),
    .ray_data      (ray_send_data),
    .node_valid    (node_valid),
    .node_addr     (node_addr),
    .node_word     (node_word),
    .down_valid    (part_down_valid),
    .down_node     (column_node),
    .down_data     (column_data)
  );

  interval_merge u_merge (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .east_rst_n   (east_rst_n),
    .port_enable  (east_port_enable),
    .scan_mode    (scan_mode),
    .part_valid   (port_ivl_valid),
    .part_data    (port_ivl_data),
    .part_credit  (merge_credit),
    .ivl_valid    (ivl_valid),
    .ivl_ready    (ivl_ready),
    .ivl_data     (ivl_data),
    .record_sent  (record_sent),
    .final_sent   (final_sent)
  );

  // ==== PARTITION PORTS ====

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_port
    partition_port u_port (
      .clk                  (clk),
      .rst_n                (column_rst_n[p % COLUMNS]),
      .scan_mode            (scan_mode),
      .merge_credit         (merge_credit[p]),
      .ivl_credit           (part_ivl_credit[p]),
      .part_reset_done      (part_reset_done[p]),
      .part_ray_credit      (part_ray_credit[p]),
      .part_ivl_valid       (part_ivl_valid[p]),
      .part_ivl_data        (part_ivl_data[p]),
      .part_count_steps     (part_count_steps[p]),
      .part_count_restarts  (part_count_restarts[p]),
      .part_count_rays_done (part_count_rays_done[p]),
      .reset_done           (port_reset_done[p]),
      .ray_credit           (port_ray_credit[p]),
      .ivl_valid            (port_ivl_valid[p]),
      .ivl_data             (port_ivl_data[p]),
      .count_steps          (port_count_steps[p]),
      .count_restarts       (port_count_restarts[p]),
      .count_rays_done      (port_count_rays_done[p])
    );
  end

  // ==== EVENT SUMS ====
  // Each column stage adds its two partitions' running sums to the sum from
  // the column east of it, so one sum of each event runs west along the
  // spine. Like the port registers, the stages need no reset: the
  // partitions hold their sums at zero through the stretched reset.

  assign column_count_steps[COLUMNS]     = '0;
  assign column_count_restarts[COLUMNS]  = '0;
  assign column_count_rays_done[COLUMNS] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_event_sum
    always_ff @(posedge clk) begin
      column_count_steps[c]     <= column_count_steps[c + 1] + port_count_steps[c]
                                   + port_count_steps[c + COLUMNS];
      column_count_restarts[c]  <= column_count_restarts[c + 1] + port_count_restarts[c]
                                   + port_count_restarts[c + COLUMNS];
      column_count_rays_done[c] <= column_count_rays_done[c + 1] + port_count_rays_done[c]
                                   + port_count_rays_done[c + COLUMNS];
    end
  end

  // ==== PARTITIONS ====
  // Chains 0 to 7 run through the partitions in the order 0, 4, 1, 5, 2, 6,
  // 3, 7, so that a cut of the spine crosses at most eight chain wires.

  svot_partition u_partition_0 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[0]),
    .reset_done      (part_reset_done[0]),
    .down_valid      (part_down_valid[0]),
    .down_node       (column_node[0]),
    .down_data       (column_data[0]),
    .ray_credit      (part_ray_credit[0]),
    .ivl_valid       (part_ivl_valid[0]),
    .ivl_data        (part_ivl_data[0]),
    .ivl_credit      (part_ivl_credit[0]),
    .count_steps     (part_count_steps[0]),
    .count_restarts  (part_count_restarts[0]),
    .count_rays_done (part_count_rays_done[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1])
  );

  svot_partition u_partition_1 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[1]),
    .reset_done      (part_reset_done[1]),
    .down_valid      (part_down_valid[1]),
    .down_node       (column_node[1]),
    .down_data       (column_data[1]),
    .ray_credit      (part_ray_credit[1]),
    .ivl_valid       (part_ivl_valid[1]),
    .ivl_data        (part_ivl_data[1]),
    .ivl_credit      (part_ivl_credit[1]),
    .count_steps     (part_count_steps[1]),
    .count_restarts  (part_count_restarts[1]),
    .count_rays_done (part_count_rays_done[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3])
  );

  svot_partition u_partition_2 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[2]),
    .reset_done      (part_reset_done[2]),
    .down_valid      (part_down_valid[2]),
    .down_node       (column_node[2]),
    .down_data       (column_data[2]),
    .ray_credit      (part_ray_credit[2]),
    .ivl_valid       (part_ivl_valid[2]),
    .ivl_data        (part_ivl_data[2]),
    .ivl_credit      (part_ivl_credit[2]),
    .count_steps     (part_count_steps[2]),
    .count_restarts  (part_count_restarts[2]),
    .count_rays_done (part_count_rays_done[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[4]),
    .scan_out        (scan_link[5])
  );

  svot_partition u_partition_3 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[3]),
    .reset_done      (part_reset_done[3]),
    .down_valid      (part_down_valid[3]),
    .down_node       (column_node[3]),
    .down_data       (column_data[3]),
    .ray_credit      (part_ray_credit[3]),
    .ivl_valid       (part_ivl_valid[3]),
    .ivl_data        (part_ivl_data[3]),
    .ivl_credit      (part_ivl_credit[3]),
    .count_steps     (part_count_steps[3]),
    .count_restarts  (part_count_restarts[3]),
    .count_rays_done (part_count_rays_done[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[6]),
    .scan_out        (scan_link[7])
  );

  svot_partition u_partition_4 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[4]),
    .reset_done      (part_reset_done[4]),
    .down_valid      (part_down_valid[4]),
    .down_node       (column_node[0]),
    .down_data       (column_data[0]),
    .ray_credit      (part_ray_credit[4]),
    .ivl_valid       (part_ivl_valid[4]),
    .ivl_data        (part_ivl_data[4]),
    .ivl_credit      (part_ivl_credit[4]),
    .count_steps     (part_count_steps[4]),
    .count_restarts  (part_count_restarts[4]),
    .count_rays_done (part_count_rays_done[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2])
  );

  svot_partition u_partition_5 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[5]),
    .reset_done      (part_reset_done[5]),
    .down_valid      (part_down_valid[5]),
    .down_node       (column_node[1]),
    .down_data       (column_data[1]),
    .ray_credit      (part_ray_credit[5]),
    .ivl_valid       (part_ivl_valid[5]),
    .ivl_data        (part_ivl_data[5]),
    .ivl_credit      (part_ivl_credit[5]),
    .count_steps     (part_count_steps[5]),
    .count_restarts  (part_count_restarts[5]),
    .count_rays_done (part_count_rays_done[5]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4])
  );

  svot_partition u_partition_6 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[6]),
    .reset_done      (part_reset_done[6]),
    .down_valid      (part_down_valid[6]),
    .down_node       (column_node[2]),
    .down_data       (column_data[2]),
    .ray_credit      (part_ray_credit[6]),
    .ivl_valid       (part_ivl_valid[6]),
    .ivl_data        (part_ivl_data[6]),
    .ivl_credit      (part_ivl_credit[6]),
    .count_steps     (part_count_steps[6]),
    .count_restarts  (part_count_restarts[6]),
    .count_rays_done (part_count_rays_done[6]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[5]),
    .scan_out        (scan_link[6])
  );

  svot_partition u_partition_7 (
    .clk             (clk),
    .rst_n           (core_leaf_rst_n[7]),
    .reset_done      (part_reset_done[7]),
    .down_valid      (part_down_valid[7]),
    .down_node       (column_node[3]),
    .down_data       (column_data[3]),
    .ray_credit      (part_ray_credit[7]),
    .ivl_valid       (part_ivl_valid[7]),
    .ivl_data        (part_ivl_data[7]),
    .ivl_credit      (part_ivl_credit[7]),
    .count_steps     (part_count_steps[7]),
    .count_restarts  (part_count_restarts[7]),
    .count_rays_done (part_count_rays_done[7]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_link[7]),
    .scan_out        (scan_link[8])
  );

  // ==== SCAN ====
  // Chains 8 (clk) and 9 (pclk) of the top logic are stitched after
  // synthesis, so their outputs are tied low here.
  logic unused_scan_in;

  assign scan_link[0]    = scan_in[PART_SCAN_CHAINS-1:0];
  assign scan_out[7:0]   = scan_link[PARTITIONS];
  assign scan_out[9:8]   = 2'b00;
  assign unused_scan_in  = ^{scan_in[9:8], east_unused_rst_n};

endmodule
