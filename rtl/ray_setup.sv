// Ray intake with root distances from one shared pipelined multiplier.
module ray_setup
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 ray_valid,
  input  logic [RAY_BITS-1:0]  ray_data,
  output logic                 ray_taken,      // one input-queue entry freed
  input  logic                 release_valid,  // DECIDE: a ray finished
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic                 decide_body,    // DECIDE: the step writes its body
  input  logic                 pipeline_full,  // ISSUE to SLAB_B all hold steps
  output logic                 issue_hold,
  output logic                 setup_load,     // DECIDE: WRITE takes the new ray
  output logic [SLOT_BITS-1:0] setup_slot,
  output ray_body_t            setup_body,
  output logic [2:0]           setup_signs
);

  localparam int QUEUE_DEPTH  = RAY_QUEUE_DEPTH;
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
  localparam int HOLD_SPACING = 9;

  // INPUT QUEUE
  logic [QUEUE_BITS-1:0] queue_write_index;
  logic [QUEUE_BITS-1:0] queue_read_index;
  logic [QUEUE_BITS:0]   queue_count;
  logic [RAY_BITS-1:0]   queue_entry [QUEUE_DEPTH];
  logic [RAY_BITS-1:0]   head;
  logic                  queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
    end else begin
      if (ray_valid) begin
        queue_write_index <= queue_write_index + 1'b1;
      end
      if (queue_pop) begin
        queue_read_index <= queue_read_index + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(ray_valid) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_store
    logic                entry_enable;
    logic                entry_clk;
    logic [RAY_BITS-1:0] entry_ray;

    assign entry_enable = ray_valid && (queue_write_index == QUEUE_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_ray <= ray_data;
    end

    assign queue_entry[entry] = entry_ray;
  end

  assign head = queue_entry[queue_read_index];

  // PRODUCT SEQUENCE
  // Phases 0 to 5 issue (1.0 - o) * r and (2.0 - o) * r for x, y and z, and
  // the head ray leaves the queue with the last product. The next ray may
  // start right after it, so that setup catches up after waiting for the
  // write port and keeps one ray per eight cycles on average while slots
  // fill.
  logic                 sequence_active;
  logic [2:0]           phase;
  logic [1:0]           rays_in_setup;  // in the multiplier, the assembly or pending
  logic                 sequence_start;
  logic                 product_issue;
  logic [1:0]           product_axis;
  logic                 product_upper;
  logic [2:0][23:0]     head_origin;
  logic [2:0][23:0]     head_recip;
  logic [23:0]          origin;
  logic [23:0]          recip;

  // A start in phase 5 needs a second ray, because the head leaves then.
  assign sequence_start = (rays_in_setup < 2'd2) && (sequence_active ? ((phase == 3'd5) && (queue_count > (QUEUE_BITS+1)'(1))) : (queue_count != '0));
  assign product_issue  = sequence_active;
  assign product_axis   = phase[2:1];
  assign product_upper  = phase[0];
  assign queue_pop      = sequence_active && (phase == 3'd5);
  assign ray_taken      = queue_pop;

  assign head_origin = head[87:16];
  assign head_recip  = head[159:88];

  always_comb begin
    case (product_axis)
      2'd0: begin
        origin = head_origin[0];
        recip  = head_recip[0];
      end
      2'd1: begin
        origin = head_origin[1];
        recip  = head_recip[1];
      end
      default: begin
        origin = head_origin[2];
        recip  = head_recip[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      phase           <= '0;
      rays_in_setup   <= '0;
    end else begin
      if (sequence_start) begin
        sequence_active <= 1'b1;
        phase           <= '0;
      end else if (sequence_active) begin
        sequence_active <= (phase != 3'd5);
        phase           <= phase + 1'b1;
      end
      rays_in_setup <= rays_in_setup + 2'(sequence_start) - 2'(setup_load);
    end
  end

  // OPERAND SELECT
  logic        select_valid;
  logic        select_last;
  logic [2:0]  select_field;   // {axis, exit}
  logic        select_upper;
  logic [23:0] select_origin;
  logic [23:0] select_recip;
  logic        select_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= product_issue;
      select_last  <= queue_pop;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (product_issue),
    .test_enable (scan_mode),
    .gated_clk   (select_clk)
  );

  // The upper product goes to the exit for a positive r and to the entry
  // for a negative one.
  always_ff @(posedge select_clk) begin
    select_field  <= {product_axis, product_upper ^ recip[23]};
    select_upper  <= product_upper;
    select_origin <= origin;
    select_recip  <= recip;
  end

  // OPERANDS
  logic                operand_valid;
  logic                operand_last;
  logic [2:0]          operand_field;
  logic signed [24:0]  operand_offset;  // (1.0 or 2.0) - o, 22 fraction bits
  logic signed [23:0]  operand_recip;
  logic                operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      operand_last  <= select_last;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_field  <= select_field;
    operand_offset <= (select_upper ? 25'sh0800000 : 25'sh0400000) - $signed({1'b0, select_origin});
    operand_recip  <= select_recip;
  end

  // MULTIPLIER STAGE 1: six 25 x 4 partial products
  logic                     partial_valid;
  logic                     partial_last;
  logic [2:0]               partial_field;
  logic signed [29:0]       partial_next [6];
  logic signed [29:0]       partial [6];
  logic                     partial_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_last  <= operand_last;
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_mode),
    .gated_clk   (partial_clk)
  );

  // The lower five digits of r are unsigned and the top one is signed.
  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      partial_next[digit] = operand_offset * $signed({1'b0, operand_recip[4*digit +: 4]});
    end
    partial_next[5] = operand_offset * $signed(operand_recip[23:20]);
  end

  always_ff @(posedge partial_clk) begin
    partial_field <= operand_field;
    partial       <= partial_next;
  end

  // MULTIPLIER STAGE 2: pairs of digits
  logic                 pair_valid;
  logic                 pair_last;
  logic [2:0]           pair_field;
  logic signed [33:0]   pair_next [3];
  logic signed [33:0]   pair [3];
  logic                 pair_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= partial_valid;
      pair_last  <= partial_last;
    end
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      pair_next[index] = 34'(partial[2*index]) + (34'(partial[2*index+1]) <<< 4);
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_field <= partial_field;
    pair       <= pair_next;
  end

  // MULTIPLIER STAGE 3: sum, shifted right by 20 into the distance format
  logic                  result_valid;
  logic                  result_last;
  logic [2:0]            result_field;
  logic [DIST_BITS-1:0]  result;
  logic signed [49:0]    product;
  logic                  result_clk;

  always_comb begin
    product = 50'(pair[0]) + (50'(pair[1]) <<< 8) + (50'(pair[2]) <<< 16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end else begin
      result_valid <= pair_valid;
      result_last  <= pair_last;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_field <= pair_field;
    result       <= product[47:20];
  end

  // ASSEMBLY
  logic       assembly_full;
  logic       assembly_move;
  box_t       assembly_box;
  logic [15:0] assembly_id;
  logic [2:0]  assembly_signs;
  logic        meta_clk;

  for (genvar field = 0; field < 6; field++) begin : assembly_store
    logic                 field_enable;
    logic                 field_clk;
    logic [DIST_BITS-1:0] field_value;

    assign field_enable = result_valid && (result_field == 3'(field));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (field_enable),
      .test_enable (scan_mode),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      field_value <= result;
    end

    if (field % 2 == 0) begin : entry_field
      assign assembly_box.entry_dist[field/2] = field_value;
    end else begin : exit_field
      assign assembly_box.exit_dist[field/2] = field_value;
    end
  end

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_mode),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    assembly_id    <= head[15:0];
    assembly_signs <= {head[159], head[135], head[111]};
  end

  // PENDING WRITE
  // A new ray waits here for a free slot and a cycle in which no step
  // writes a body (a leaf, a finish or no step). A finishing step gives
  // both at once, because its slot is offered in the same cycle.
  logic                 pending_valid;
  box_t                 pending_box;
  logic [15:0]          pending_id;
  logic [2:0]           pending_signs;
  logic                 pending_clk;
  logic [SLOTS-1:0]     free_mask;
  logic                 free_held;
  logic                 free_any;
  logic [SLOT_BITS-1:0] lowest_free;

  assign assembly_move = assembly_full && (!pending_valid || setup_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (result_valid && result_last) begin
        assembly_full <= 1'b1;
      end else if (assembly_move) begin
        assembly_full <= 1'b0;
      end
      if (assembly_move) begin
        pending_valid <= 1'b1;
      end else if (setup_load) begin
        pending_valid <= 1'b0;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (assembly_move),
    .test_enable (scan_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_box   <= assembly_box;
    pending_id    <= assembly_id;
    pending_signs <= assembly_signs;
  end

  // SLOT ALLOCATION
  assign free_held = |free_mask;
  assign free_any  = free_held || release_valid;

  always_comb begin
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_mask[slot]) begin
        lowest_free = SLOT_BITS'(slot);
      end
    end
  end

  assign setup_slot = free_held ? lowest_free : release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (setup_load && (setup_slot == SLOT_BITS'(slot))) begin
          free_mask[slot] <= 1'b0;
        end else if (release_valid && (release_slot == SLOT_BITS'(slot))) begin
          free_mask[slot] <= 1'b1;
        end
      end
    end
  end

  // WRITE PORT
  // A new ray that finds no free cycle holds issue for one cycle, and the
  // bubble reaches DECIDE four cycles later. Holds are kept at least nine
  // cycles apart, which the nine-cycle rule needs, so a new ray is written
  // within eight cycles of waiting. The hold is registered to keep it off
  // the issue path.
  logic       hold_next;
  logic [3:0] hold_spacing;

  assign setup_load = pending_valid && free_any && !decide_body;
  assign hold_next  = pending_valid && free_any && !setup_load && pipeline_full && (hold_spacing == 4'(HOLD_SPACING - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hold   <= 1'b0;
      hold_spacing <= 4'(HOLD_SPACING - 1);
    end else begin
      issue_hold <= hold_next;
      if (hold_next) begin
        hold_spacing <= '0;
      end else if (hold_spacing != 4'(HOLD_SPACING - 1)) begin
        hold_spacing <= hold_spacing + 1'b1;
      end
    end
  end

  assign setup_body.id  = pending_id;
  assign setup_body.box = pending_box;
  assign setup_signs    = pending_signs;

endmodule
