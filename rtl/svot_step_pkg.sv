// Record layouts passed between the units of the step pipeline.
package svot_step_pkg;

  import svot_pkg::DIST_BITS;

  localparam int SLOT_BITS = 5;
  localparam int ROW_BITS  = 7;

  // Interval end T_END, 24'hffffff, in the signed distance format
  localparam logic signed [DIST_BITS-1:0] T_END = 28'sh0ffffff;

  // Per-axis distances of a node, axis 0 = x
  typedef struct packed {
    logic [2:0][DIST_BITS-1:0] exit_dist;
    logic [2:0][DIST_BITS-1:0] entry_dist;
  } box_t;

  // Ray-state slot: the body fills four macros and changes only when the
  // ray moves to another node, the control fields sit in the fifth.
  typedef struct packed {
    logic [15:0] id;
    box_t        box;
  } ray_body_t;

  typedef struct packed {
    logic [2:0]  signs;     // sign bits of rz, ry, rx
    logic        dropped;
    logic [1:0]  top;       // stack row of the last push, 1 to 3
    logic [1:0]  depth;
    logic [23:0] resume;    // t_res
    logic [3:0]  cursor;
  } ray_control_t;

  typedef struct packed {
    ray_control_t control;
    ray_body_t    body;
  } ray_state_t;

  // Restart-stack entry, 182 of the 192 stored bits
  typedef struct packed {
    logic [3:0]  cursor;
    logic [9:0]  node;
    box_t        box;
  } stack_entry_t;

  // Node word fields that a step uses
  typedef struct packed {
    logic [21:0] payload;
    logic [9:0]  child_base;
    logic [7:0]  leaf_mask;
    logic [7:0]  child_mask;
  } node_t;

  // Step fields carried from SLAB_A to DECIDE
  typedef struct packed {
    logic [SLOT_BITS-1:0]      slot;
    logic [9:0]                address;
    logic [15:0]               id;
    logic [2:0]                signs;
    logic                      dropped;
    logic [1:0]                top;
    logic [1:0]                depth;
    logic [23:0]               resume;
    logic [7:0]                child_mask;
    logic [9:0]                child_base;
    logic [21:0]               payload;
    box_t                      box;
    logic [2:0][DIST_BITS-1:0] mid_dist;
    logic [11:0]               lower_order;  // pairwise tests of the entry candidates
    logic [11:0]               upper_order;  // pairwise tests of the exit candidates
  } step_work_t;

  // CHILD BOUNDS
  // The order bits hold, for each axis pair (x y, x z, y z) and each choice
  // of halves, whether the first axis bound wins, so that a child's entry and
  // exit are a select and never a chain of comparisons.
  function automatic logic [DIST_BITS-1:0] child_entry(
    input logic [2:0]                order,
    input box_t                      box,
    input logic [2:0][DIST_BITS-1:0] mid_dist,
    input logic [11:0]               lower_order
  );
    logic [2:0][DIST_BITS-1:0] lower;
    logic x_over_y;
    logic x_over_z;
    logic y_over_z;
    for (int axis = 0; axis < 3; axis++) begin
      lower[axis] = order[axis] ? mid_dist[axis] : box.entry_dist[axis];
    end
    x_over_y = lower_order[{2'd0, order[0], order[1]}];
    x_over_z = lower_order[{2'd1, order[0], order[2]}];
    y_over_z = lower_order[{2'd2, order[1], order[2]}];
    if (x_over_y && x_over_z) begin
      return lower[0];
    end
    if (!x_over_y && y_over_z) begin
      return lower[1];
    end
    return lower[2];
  endfunction

  // Exit of child j before the limit T_END
  function automatic logic [DIST_BITS-1:0] child_exit(
    input logic [2:0]                order,
    input box_t                      box,
    input logic [2:0][DIST_BITS-1:0] mid_dist,
    input logic [11:0]               upper_order
  );
    logic [2:0][DIST_BITS-1:0] upper;
    logic x_under_y;
    logic x_under_z;
    logic y_under_z;
    for (int axis = 0; axis < 3; axis++) begin
      upper[axis] = order[axis] ? box.exit_dist[axis] : mid_dist[axis];
    end
    x_under_y = upper_order[{2'd0, order[0], order[1]}];
    x_under_z = upper_order[{2'd1, order[0], order[2]}];
    y_under_z = upper_order[{2'd2, order[1], order[2]}];
    if (x_under_y && x_under_z) begin
      return upper[0];
    end
    if (!x_under_y && y_under_z) begin
      return upper[1];
    end
    return upper[2];
  endfunction

endpackage
