// One traversal partition: ray setup, the six-stage step pipeline and interval output.
module svot_partition
  import svot_pkg::*;
  import svot_step_pkg::*;
#(
  parameter int CHILDREN_PER_STEP = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         reset_done,
  input  logic         down_valid,
  input  logic         down_node,
  input  logic [159:0] down_data,
  output logic         ray_credit,
  output logic         ivl_valid,
  output logic [87:0]  ivl_data,
  input  logic         ivl_credit,
  output logic [3:0]   count_steps,
  output logic [3:0]   count_restarts,
  output logic [3:0]   count_rays_done,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET TREE
  // A pin register, then one register per unit. reset_done follows them.
  logic reset_pin_n;
  logic reset_port_n;
  logic reset_setup_n;
  logic reset_schedule_n;
  logic reset_fetch_n;
  logic reset_store_n;
  logic reset_slab_n;
  logic reset_control_n;
  logic reset_stack_n;
  logic reset_output_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    reset_port_n     <= reset_pin_n;
    reset_setup_n    <= reset_pin_n;
    reset_schedule_n <= reset_pin_n;
    reset_fetch_n    <= reset_pin_n;
    reset_store_n    <= reset_pin_n;
    reset_slab_n     <= reset_pin_n;
    reset_control_n  <= reset_pin_n;
    reset_stack_n    <= reset_pin_n;
    reset_output_n   <= reset_pin_n;
  end

  always_ff @(posedge clk) begin
    reset_done <= reset_port_n && reset_setup_n && reset_schedule_n && reset_fetch_n && reset_store_n && reset_slab_n && reset_control_n && reset_stack_n && reset_output_n;
  end

  // PIN REGISTERS
  logic         down_valid_q;
  logic         down_node_q;
  logic [159:0] down_data_q;
  logic         ivl_credit_q;
  logic         ray_taken;

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      down_valid_q <= 1'b0;
      down_node_q  <= 1'b0;
      ivl_credit_q <= 1'b0;
      ray_credit   <= 1'b0;
    end else begin
      down_valid_q <= down_valid;
      down_node_q  <= down_node;
      ivl_credit_q <= ivl_credit;
      ray_credit   <= ray_taken;
    end
  end

  always_ff @(posedge clk) begin
    down_data_q <= down_data;
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RAY SETUP
  logic                 ray_arrive;
  logic                 node_arrive;
  logic                 setup_load;
  logic [SLOT_BITS-1:0] setup_slot;
  ray_body_t            setup_body;
  logic [2:0]           setup_signs;
  logic                 setup_hold;
  logic                 pipeline_full;
  logic                 leave_valid;
  logic [SLOT_BITS-1:0] leave_slot;
  logic                 decide_body;
  logic                 body_write;
  logic [SLOT_BITS-1:0] body_slot;
  ray_body_t            body_data;
  logic                 enter_valid;
  logic [2:0]           enter_signs;
  logic                 control_write;
  logic [SLOT_BITS-1:0] control_slot;
  ray_control_t         control_data;

  assign ray_arrive  = down_valid_q && !down_node_q;
  assign node_arrive = down_valid_q && down_node_q;

  ray_setup u_ray_setup (
    .clk           (clk),
    .rst_n         (reset_setup_n),
    .scan_mode     (scan_mode),
    .ray_valid     (ray_arrive),
    .ray_data      (down_data_q),
    .ray_taken     (ray_taken),
    .release_valid (leave_valid),
    .release_slot  (leave_slot),
    .decide_body   (decide_body),
    .pipeline_full (pipeline_full),
    .issue_hold    (setup_hold),
    .setup_load    (setup_load),
    .setup_slot    (setup_slot),
    .setup_body    (setup_body),
    .setup_signs   (setup_signs)
  );

  // ISSUE
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [9:0]           issue_address;
  logic                 rearm_valid;
  logic [SLOT_BITS-1:0] rearm_slot;
  logic [9:0]           rearm_address;
  logic                 space_available;

  step_scheduler u_step_scheduler (
    .clk             (clk),
    .rst_n           (reset_schedule_n),
    .enter_valid     (enter_valid),
    .enter_slot      (body_slot),
    .rearm_valid     (rearm_valid),
    .rearm_slot      (rearm_slot),
    .rearm_address   (rearm_address),
    .leave_valid     (leave_valid),
    .leave_slot      (leave_slot),
    .space_available (space_available),
    .setup_hold      (setup_hold),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_address   (issue_address)
  );

  // FETCH
  logic                 fetch_valid;
  logic                 slab_valid;
  logic [SLOT_BITS-1:0] slab_slot;
  logic [9:0]           slab_address;
  node_t                slab_node;
  ray_state_t           slab_state;

  node_fetch u_node_fetch (
    .clk           (clk),
    .rst_n         (reset_fetch_n),
    .scan_mode     (scan_mode),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_address (issue_address),
    .write_valid   (node_arrive),
    .write_address (down_data_q[73:64]),
    .write_data    (down_data_q[63:0]),
    .fetch_valid   (fetch_valid),
    .slab_valid    (slab_valid),
    .slab_slot     (slab_slot),
    .slab_address  (slab_address),
    .slab_node     (slab_node)
  );

  ray_state_store u_ray_state_store (
    .clk           (clk),
    .rst_n         (reset_store_n),
    .scan_mode     (scan_mode),
    .read_valid    (issue_valid),
    .read_slot     (issue_slot),
    .body_write    (body_write),
    .body_slot     (body_slot),
    .body_data     (body_data),
    .enter_valid   (enter_valid),
    .enter_signs   (enter_signs),
    .control_write (control_write),
    .control_slot  (control_slot),
    .control_data  (control_data),
    .slab_state    (slab_state)
  );

  // SLAB_A AND SLAB_B
  logic                test_valid;
  logic [ROW_BITS-1:0] stack_row;
  logic                decide_valid;
  step_work_t          decide_work;
  logic [2:0]          decide_order;
  logic                decide_found;
  logic                decide_more;
  logic                decide_leaf;

  slab_test u_slab_test (
    .clk          (clk),
    .rst_n        (reset_slab_n),
    .scan_mode    (scan_mode),
    .slab_valid   (slab_valid),
    .slab_slot    (slab_slot),
    .slab_address (slab_address),
    .slab_node    (slab_node),
    .slab_state   (slab_state),
    .test_valid   (test_valid),
    .stack_row    (stack_row),
    .decide_valid (decide_valid),
    .decide_work  (decide_work),
    .decide_order (decide_order),
    .decide_found (decide_found),
    .decide_more  (decide_more),
    .decide_leaf  (decide_leaf)
  );

  assign pipeline_full = issue_valid && fetch_valid && slab_valid && test_valid;

  // DECIDE AND WRITE
  stack_entry_t        top_entry;
  logic                write_valid;
  logic                push_write;
  logic [ROW_BITS-1:0] push_row;
  stack_entry_t        push_entry;
  logic                record_valid;
  logic [IVL_BITS-1:0] record;

  restart_stack u_restart_stack (
    .clk         (clk),
    .rst_n       (reset_stack_n),
    .read_valid  (test_valid),
    .read_row    (stack_row),
    .top_entry   (top_entry),
    .write_valid (push_write),
    .write_row   (push_row),
    .write_entry (push_entry)
  );

  step_control u_step_control (
    .clk             (clk),
    .rst_n           (reset_control_n),
    .scan_mode       (scan_mode),
    .decide_valid    (decide_valid),
    .decide_work     (decide_work),
    .decide_order    (decide_order),
    .decide_found    (decide_found),
    .decide_more     (decide_more),
    .decide_leaf     (decide_leaf),
    .top_entry       (top_entry),
    .setup_load      (setup_load),
    .setup_slot      (setup_slot),
    .setup_body      (setup_body),
    .setup_signs     (setup_signs),
    .rearm_valid     (rearm_valid),
    .rearm_slot      (rearm_slot),
    .rearm_address   (rearm_address),
    .leave_valid     (leave_valid),
    .leave_slot      (leave_slot),
    .decide_body     (decide_body),
    .write_valid     (write_valid),
    .body_write      (body_write),
    .body_slot       (body_slot),
    .body_data       (body_data),
    .enter_valid     (enter_valid),
    .enter_signs     (enter_signs),
    .control_write   (control_write),
    .control_slot    (control_slot),
    .control_data    (control_data),
    .push_write      (push_write),
    .push_row        (push_row),
    .push_entry      (push_entry),
    .record_valid    (record_valid),
    .record          (record),
    .count_steps     (count_steps),
    .count_restarts  (count_restarts),
    .count_rays_done (count_rays_done)
  );

  // INTERVAL OUTPUT
  interval_queue u_interval_queue (
    .clk             (clk),
    .rst_n           (reset_output_n),
    .scan_mode       (scan_mode),
    .reserve         (issue_valid),
    .space_available (space_available),
    .release_unused  (write_valid && !record_valid),
    .record_valid    (record_valid),
    .record          (record),
    .credit          (ivl_credit_q),
    .ivl_valid       (ivl_valid),
    .ivl_data        (ivl_data)
  );

  // Only the eight-children step is built.
  always @(posedge clk) begin
    assert (CHILDREN_PER_STEP == 8);
  end

endmodule
