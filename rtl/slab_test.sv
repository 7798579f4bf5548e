// Slab test of all eight children by halving, and the first hit from the cursor.
module slab_test
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 slab_valid,    // SLAB_A
  input  logic [SLOT_BITS-1:0] slab_slot,
  input  logic [9:0]           slab_address,
  input  node_t                slab_node,
  input  ray_state_t           slab_state,
  output logic                 test_valid,    // SLAB_B
  output logic [ROW_BITS-1:0]  stack_row,
  output logic                 decide_valid,  // DECIDE
  output step_work_t           decide_work,
  output logic [2:0]           decide_order,
  output logic                 decide_found,
  output logic                 decide_more,
  output logic                 decide_leaf
);

  // SLAB_A: MIDPOINTS AND PAIRWISE ORDER
  logic [2:0][DIST_BITS:0]           axis_sum;
  logic [2:0][DIST_BITS-1:0]         mid_dist;
  logic [2:0][1:0][DIST_BITS-1:0]    lower;
  logic [2:0][1:0][DIST_BITS-1:0]    upper;
  logic [11:0]                       lower_order;
  logic [11:0]                       upper_order;
  step_work_t                        work_next;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      axis_sum[axis] = {slab_state.body.box.entry_dist[axis][DIST_BITS-1], slab_state.body.box.entry_dist[axis]} + {slab_state.body.box.exit_dist[axis][DIST_BITS-1], slab_state.body.box.exit_dist[axis]};
      mid_dist[axis] = axis_sum[axis][DIST_BITS:1];
      lower[axis][0] = slab_state.body.box.entry_dist[axis];
      lower[axis][1] = mid_dist[axis];
      upper[axis][0] = mid_dist[axis];
      upper[axis][1] = slab_state.body.box.exit_dist[axis];
    end
  end

  always_comb begin
    for (int half_a = 0; half_a < 2; half_a++) begin
      for (int half_b = 0; half_b < 2; half_b++) begin
        lower_order[0 + 2*half_a + half_b] = $signed(lower[0][half_a]) >= $signed(lower[1][half_b]);
        lower_order[4 + 2*half_a + half_b] = $signed(lower[0][half_a]) >= $signed(lower[2][half_b]);
        lower_order[8 + 2*half_a + half_b] = $signed(lower[1][half_a]) >= $signed(lower[2][half_b]);
        upper_order[0 + 2*half_a + half_b] = $signed(upper[0][half_a]) <= $signed(upper[1][half_b]);
        upper_order[4 + 2*half_a + half_b] = $signed(upper[0][half_a]) <= $signed(upper[2][half_b]);
        upper_order[8 + 2*half_a + half_b] = $signed(upper[1][half_a]) <= $signed(upper[2][half_b]);
      end
    end
  end

  always_comb begin
    work_next             = '0;
    work_next.slot        = slab_slot;
    work_next.address     = slab_address;
    work_next.id          = slab_state.body.id;
    work_next.signs       = slab_state.control.signs;
    work_next.dropped     = slab_state.control.dropped;
    work_next.top         = slab_state.control.top;
    work_next.depth       = slab_state.control.depth;
    work_next.resume      = slab_state.control.resume;
    work_next.child_mask  = slab_node.child_mask;
    work_next.child_base  = slab_node.child_base;
    work_next.payload     = slab_node.payload;
    work_next.box         = slab_state.body.box;
    work_next.mid_dist    = mid_dist;
    work_next.lower_order = lower_order;
    work_next.upper_order = upper_order;
  end

  // SLAB_B REGISTER
  // The stack top is read here: row 0 when the stack is empty, for a restart.
  step_work_t work;
  logic [3:0] cursor;
  logic [7:0] leaf_mask;
  logic       test_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= slab_valid;
    end
  end

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (slab_valid),
    .test_enable (scan_mode),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk) begin
    work      <= work_next;
    cursor    <= slab_state.control.cursor;
    leaf_mask <= slab_node.leaf_mask;
    stack_row <= {slab_slot, (slab_state.control.depth == 2'd0) ? 2'd0 : slab_state.control.top};
  end

  // SLAB_B: HITS IN VISITING ORDER
  logic [7:0]                hit;
  logic [7:0]                candidate;
  logic [7:0]                first_bit;
  logic [2:0]                first;
  logic                      found;
  logic                      more;
  logic                      leaf;
  logic [7:0][DIST_BITS-1:0] child_entry_dist;
  logic [7:0][DIST_BITS-1:0] child_exit_dist;
  logic                      resume_open;

  // t_res at T_END leaves no exit beyond it
  assign resume_open = (work.resume != 24'hffffff);

  always_comb begin
    for (int order = 0; order < 8; order++) begin
      child_entry_dist[order] = child_entry(3'(order), work.box, work.mid_dist, work.lower_order);
      child_exit_dist[order]  = child_exit(3'(order), work.box, work.mid_dist, work.upper_order);
      hit[order]              = work.child_mask[3'(order) ^ work.signs] && ($signed(child_entry_dist[order]) < $signed(child_exit_dist[order])) && ($signed(child_entry_dist[order]) < T_END) && ($signed(child_exit_dist[order]) > $signed({4'b0, work.resume})) && resume_open;
      candidate[order]        = hit[order] && (4'(order) >= cursor);
    end
  end

  always_comb begin
    first = 3'd7;
    for (int order = 7; order >= 0; order--) begin
      if (candidate[order]) begin
        first = 3'(order);
      end
    end
  end

  assign first_bit = candidate & (~candidate + 8'd1);
  assign found     = |candidate;
  assign more      = |(candidate & ~first_bit);
  assign leaf      = leaf_mask[first ^ work.signs];

  // DECIDE REGISTER
  logic decide_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= test_valid;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (test_valid),
    .test_enable (scan_mode),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_work  <= work;
    decide_order <= first;
    decide_found <= found;
    decide_more  <= more;
    decide_leaf  <= leaf;
  end

endmodule
