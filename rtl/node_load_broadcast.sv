// Node-load protocol: ray mode, draining and load mode of the down-bus.
module node_load_broadcast
  import svot_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_enable,
  input  logic                      scan_mode,

  // NODE-LOAD PORT
  input  logic                      nld_valid,
  output logic                      nld_ready,
  input  logic [NODE_ADDR_BITS-1:0] nld_addr,
  input  logic [NODE_BITS-1:0]      nld_data,

  // CLUSTER STATE
  input  logic [PARTITIONS-1:0]     reset_done,
  input  logic                      intake_enable,
  input  logic                      intake_closed,
  input  logic                      ray_accepted,
  input  logic                      final_sent,     // from the east edge

  // DOWN-BUS
  output logic                      node_valid,
  output logic [NODE_ADDR_BITS-1:0] node_addr,
  output logic [NODE_BITS-1:0]      node_word,

  // STATUS
  output logic                      intake_open,
  output logic                      core_ready,
  output logic                      octree_valid,
  output logic                      load_active,
  output logic                      rays_resident
);

  // Rays stay shut out after the end mark is taken until it has passed the
  // last column register and the partitions' input registers.
  localparam int SETTLE_CYCLES = 5;
  localparam int RESIDENT_BITS = 10;

  typedef enum logic [2:0] {
    WAIT_RESET,
    LOAD,
    SETTLE,
    RAYS,
    DRAIN
  } mode_t;

  mode_t                    mode;
  mode_t                    mode_next;
  logic                     ready_q;
  logic                     accept;
  logic                     load_end;
  logic                     seen;
  logic                     final_returned;
  logic [2:0]               settle_count;
  logic [RESIDENT_BITS-1:0] resident;
  logic                     drained;

  // PORT
  assign nld_ready = ready_q & port_enable;
  assign accept    = nld_valid & nld_ready;
  assign load_end  = accept & nld_data[NODE_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen       <= 1'b0;
      node_valid <= 1'b0;
    end else begin
      seen       <= nld_valid;
      node_valid <= accept;
    end
  end

  gated_register #(
    .WIDTH (NODE_ADDR_BITS + NODE_BITS)
  ) u_node_data (
    .clk       (clk),
    .enable    (accept),
    .scan_mode (scan_mode),
    .d         ({nld_addr, nld_data}),
    .q         ({node_addr, node_word})
  );

  // RESIDENT RAYS
  // A ray counts from its acceptance until its final record has left at the
  // interval port, so a load also waits for records still in the merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_returned <= 1'b0;
      resident       <= '0;
    end else begin
      final_returned <= final_sent;
      resident       <= resident + RESIDENT_BITS'(ray_accepted) - RESIDENT_BITS'(final_returned);
    end
  end

  assign drained = intake_closed && !ray_accepted && (resident == '0);

  // MODE
  always_comb begin
    mode_next = mode;
    case (mode)
      WAIT_RESET: begin
        if (core_ready) begin
          mode_next = LOAD;
        end
      end
      LOAD: begin
        if (load_end) begin
          mode_next = SETTLE;
        end
      end
      SETTLE: begin
        if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
          mode_next = RAYS;
        end
      end
      RAYS: begin
        if (seen) begin
          mode_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          mode_next = LOAD;
        end
      end
      default: begin
        mode_next = WAIT_RESET;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= WAIT_RESET;
      settle_count <= '0;
      ready_q      <= 1'b0;
      intake_open  <= 1'b0;
      load_active  <= 1'b0;
    end else begin
      mode         <= mode_next;
      settle_count <= (mode == SETTLE) ? settle_count + 1'b1 : '0;
      ready_q      <= (mode_next == LOAD);
      intake_open  <= (mode_next == RAYS) && intake_enable && !seen;
      load_active  <= (mode_next == LOAD) || (mode_next == SETTLE) || (mode_next == DRAIN);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready    <= 1'b0;
      octree_valid  <= 1'b0;
      rays_resident <= 1'b0;
    end else begin
      core_ready    <= &reset_done;
      rays_resident <= (resident != '0);
      if (accept) begin
        octree_valid <= 1'b0;
      end else if (mode == SETTLE && mode_next == RAYS) begin
        octree_valid <= 1'b1;
      end
    end
  end

endmodule
