// DECIDE and WRITE: kind of step, next-node address, state, push and interval.
module step_control
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  decide_valid,
  input  step_work_t            decide_work,
  input  logic [2:0]            decide_order,
  input  logic                  decide_found,
  input  logic                  decide_more,
  input  logic                  decide_leaf,
  input  stack_entry_t          top_entry,
  input  logic                  setup_load,      // WRITE takes a new ray's body
  input  logic [SLOT_BITS-1:0]  setup_slot,
  input  ray_body_t             setup_body,
  input  logic [2:0]            setup_signs,
  output logic                  rearm_valid,     // to the address table
  output logic [SLOT_BITS-1:0]  rearm_slot,
  output logic [9:0]            rearm_address,
  output logic                  leave_valid,     // seat and slot are free
  output logic [SLOT_BITS-1:0]  leave_slot,
  output logic                  decide_body,     // the step in DECIDE writes its body
  output logic                  write_valid,     // WRITE holds a step
  output logic                  body_write,
  output logic [SLOT_BITS-1:0]  body_slot,
  output ray_body_t             body_data,
  output logic                  enter_valid,     // the body is a new ray's
  output logic [2:0]            enter_signs,
  output logic                  control_write,
  output logic [SLOT_BITS-1:0]  control_slot,
  output ray_control_t          control_data,
  output logic                  push_write,
  output logic [ROW_BITS-1:0]   push_row,
  output stack_entry_t          push_entry,
  output logic                  record_valid,
  output logic [IVL_BITS-1:0]   record,
  output logic [EVENT_BITS-1:0] count_steps,
  output logic [EVENT_BITS-1:0] count_restarts,
  output logic [EVENT_BITS-1:0] count_rays_done
);

  step_work_t work;
  logic [2:0] order;

  assign work  = decide_work;
  assign order = decide_order;

  // KIND OF STEP
  logic is_leaf;
  logic is_descend;
  logic is_pop;
  logic is_restart;
  logic is_finish;
  logic is_push;

  assign is_leaf    = decide_found && decide_leaf;
  assign is_descend = decide_found && !decide_leaf;
  assign is_pop     = !decide_found && (work.depth != 2'd0);
  assign is_restart = !decide_found && (work.depth == 2'd0) && work.dropped;
  assign is_finish  = !decide_found && (work.depth == 2'd0) && !work.dropped;
  assign is_push    = is_descend && decide_more;

  // CHILD DISTANCES
  // With no hit the order is 7, whose exit is the node's own exit.
  logic [2:0]           child;
  logic [DIST_BITS-1:0] entry_dist;
  logic [DIST_BITS-1:0] exit_raw;
  logic                 exit_beyond_end;
  logic                 exit_beyond_resume;
  logic [23:0]          exit_time;
  logic [DIST_BITS-1:0] resume_dist;
  logic [23:0]          entry_time;
  logic [23:0]          resume_done;
  box_t                 child_box;

  assign child       = order ^ work.signs;
  assign entry_dist  = child_entry(order, work.box, work.mid_dist, work.lower_order);
  assign exit_raw    = child_exit(order, work.box, work.mid_dist, work.upper_order);
  assign resume_dist = {4'b0, work.resume};
  assign entry_time  = ($signed(entry_dist) > $signed(resume_dist)) ? entry_dist[23:0] : work.resume;

  // Both tests on the unclamped exit run side by side, because T_END is
  // never below t_res.
  assign exit_beyond_end    = $signed(exit_raw) > T_END;
  assign exit_beyond_resume = $signed(exit_raw) > $signed(resume_dist);
  assign exit_time          = exit_beyond_end ? T_END[23:0] : exit_raw[23:0];
  assign resume_done        = (exit_beyond_end || exit_beyond_resume) ? exit_time : work.resume;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      child_box.entry_dist[axis] = order[axis] ? work.mid_dist[axis] : work.box.entry_dist[axis];
      child_box.exit_dist[axis]  = order[axis] ? work.box.exit_dist[axis] : work.mid_dist[axis];
    end
  end

  // NEXT-NODE ADDRESS
  // child_base plus the occupied children below this one, modulo 1,024
  logic [7:0] below_mask;
  logic [2:0] below_count;
  logic [9:0] child_address;

  assign below_mask = work.child_mask & ((8'd1 << child) - 8'd1);

  always_comb begin
    below_count = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      below_count = below_count + 3'(below_mask[bit_index]);
    end
  end

  assign child_address = work.child_base + 10'(below_count);

  always_comb begin
    if (is_descend) begin
      rearm_address = child_address;
    end else if (is_leaf) begin
      rearm_address = work.address;
    end else begin
      rearm_address = top_entry.node;
    end
  end

  assign rearm_valid = decide_valid && !is_finish;
  assign rearm_slot  = work.slot;
  assign leave_valid = decide_valid && is_finish;
  assign leave_slot  = work.slot;

  // STACK POINTERS
  // Rows 1 to 3 form a ring. With three entries a push overwrites the
  // oldest, which is the row after the top.
  logic [1:0] next_top;
  logic [1:0] previous_top;

  assign next_top     = (work.top == 2'd3) ? 2'd1 : (work.top + 2'd1);
  assign previous_top = (work.top == 2'd1) ? 2'd3 : (work.top - 2'd1);

  // NEW STATE
  ray_body_t    body_next;
  ray_control_t control_next;

  always_comb begin
    body_next.id         = work.id;
    control_next.signs   = work.signs;
    control_next.dropped = work.dropped;
    control_next.top     = work.top;
    control_next.depth   = work.depth;
    if (is_leaf) begin
      body_next.box       = work.box;
      control_next.cursor = {1'b0, order} + 4'd1;
      control_next.resume = exit_time;
    end else if (is_descend) begin
      body_next.box       = child_box;
      control_next.cursor = '0;
      control_next.resume = work.resume;
      if (is_push) begin
        control_next.top     = next_top;
        control_next.depth   = (work.depth == 2'd3) ? 2'd3 : (work.depth + 2'd1);
        control_next.dropped = work.dropped || (work.depth == 2'd3);
      end
    end else begin
      body_next.box       = top_entry.box;
      control_next.cursor = top_entry.cursor;
      control_next.resume = resume_done;
      if (is_pop) begin
        control_next.top   = previous_top;
        control_next.depth = work.depth - 2'd1;
      end else begin
        control_next.dropped = 1'b0;
      end
    end
  end

  // PUSHED ENTRY OR ROW 0, AND RECORD
  // Row 0 holds node 0, cursor 0 and the root distances, so a restart reads
  // it like any other entry.
  stack_entry_t          push_next;
  stack_entry_t          root_entry;
  logic [IVL_BITS-1:0]   record_next;
  logic [21:0]           leaf_payload;

  always_comb begin
    push_next        = '0;
    push_next.cursor = {1'b0, order} + 4'd1;
    push_next.node   = work.address;
    push_next.box    = work.box;
    root_entry       = '0;
    root_entry.box   = setup_body.box;
  end

  assign leaf_payload = work.payload + 22'(child);

  always_comb begin
    record_next        = '0;
    record_next[15:0]  = work.id;
    record_next[16]    = is_finish;
    if (is_leaf) begin
      record_next[17]    = 1'b1;
      record_next[39:18] = leaf_payload;
      record_next[63:40] = entry_time;
      record_next[87:64] = exit_time;
    end
  end

  // WRITE REGISTERS
  // A leaf writes only the control fields. A new ray from setup takes the
  // body port and the stack port in a cycle in which the step in DECIDE
  // writes neither.
  logic control_enable;
  logic body_enable;
  logic push_enable;
  logic record_enable;
  logic body_load;
  logic push_load;
  logic control_clk;
  logic body_clk;
  logic push_clk;
  logic record_clk;

  assign control_enable = decide_valid && !is_finish;
  assign body_enable    = decide_valid && !is_finish && !is_leaf;
  assign push_enable    = decide_valid && is_push;
  assign record_enable  = decide_valid && (is_leaf || is_finish);
  assign body_load      = body_enable || setup_load;
  assign push_load      = push_enable || setup_load;
  assign decide_body    = body_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      control_write <= 1'b0;
      body_write    <= 1'b0;
      enter_valid   <= 1'b0;
      push_write    <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      write_valid   <= decide_valid;
      control_write <= control_enable;
      body_write    <= body_load;
      enter_valid   <= setup_load;
      push_write    <= push_load;
      record_valid  <= record_enable;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control_slot <= work.slot;
    control_data <= control_next;
  end

  clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_load),
    .test_enable (scan_mode),
    .gated_clk   (body_clk)
  );

  always_ff @(posedge body_clk) begin
    body_slot   <= body_enable ? work.slot : setup_slot;
    body_data   <= body_enable ? body_next : setup_body;
    enter_signs <= setup_signs;
  end

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_load),
    .test_enable (scan_mode),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_row   <= push_enable ? {work.slot, next_top} : {setup_slot, 2'd0};
    push_entry <= push_enable ? push_next : root_entry;
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= record_next;
  end

  // EVENT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_steps     <= '0;
      count_restarts  <= '0;
      count_rays_done <= '0;
    end else begin
      count_steps     <= count_steps + EVENT_BITS'(decide_valid);
      count_restarts  <= count_restarts + EVENT_BITS'(decide_valid && is_restart);
      count_rays_done <= count_rays_done + EVENT_BITS'(decide_valid && is_finish);
    end
  end

endmodule
