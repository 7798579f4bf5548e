// Miter of ray setup and its result_valid_stuck_1 mutant behind the ray queue's credit limit.
module ray_setup_mutant_miter
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ray_offer,
  input  logic [RAY_BITS-1:0]  ray_data,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic                 decide_body,
  input  logic                 pipeline_full,
  input  logic                 backpressure
);

  localparam int BODY = $bits(ray_body_t);

  logic                 o_ray_valid, o_ray_taken, o_issue_hold, o_setup_load;
  logic [SLOT_BITS-1:0] o_setup_slot;
  logic [BODY-1:0]      o_setup_body;
  logic [2:0]           o_setup_signs;
  logic                 m_ray_valid, m_ray_taken, m_issue_hold, m_setup_load;
  logic [SLOT_BITS-1:0] m_setup_slot;
  logic [BODY-1:0]      m_setup_body;
  logic [2:0]           m_setup_signs;

  ray_setup_bounded_queue u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .ray_offer     (ray_offer),
    .ray_data      (ray_data),
    .ray_valid     (o_ray_valid),
    .ray_taken     (o_ray_taken),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .decide_body   (decide_body),
    .pipeline_full (pipeline_full),
    .backpressure  (backpressure),
    .issue_hold    (o_issue_hold),
    .setup_load    (o_setup_load),
    .setup_slot    (o_setup_slot),
    .setup_body    (o_setup_body),
    .setup_signs   (o_setup_signs)
  );

  ray_setup_bounded_queue_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .ray_offer     (ray_offer),
    .ray_data      (ray_data),
    .ray_valid     (m_ray_valid),
    .ray_taken     (m_ray_taken),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .decide_body   (decide_body),
    .pipeline_full (pipeline_full),
    .backpressure  (backpressure),
    .issue_hold    (m_issue_hold),
    .setup_load    (m_setup_load),
    .setup_slot    (m_setup_slot),
    .setup_body    (m_setup_body),
    .setup_signs   (m_setup_signs)
  );

`define O u_original.u_ray_setup
`define M u_mutant.u_ray_setup

  function automatic logic [DIST_BITS-1:0] field_of(box_t box, logic [2:0] field);
    return field[0] ? box.exit_dist[field[2:1]] : box.entry_dist[field[2:1]];
  endfunction

  // The fields of phases 0 to phase - 1 of a ray with these recip signs.
  function automatic logic [5:0] fields_before(logic [2:0] phase, logic [2:0] signs);
    logic [5:0] set;
    set = '0;
    for (int q = 0; q < 6; q++) begin
      if (q < phase) set |= 6'd1 << {2'(q >> 1), 1'(q) ^ signs[q >> 1]};
    end
    return set;
  endfunction

  // GHOST STATE (read from the original; registers start at zero like the copies)
  // was_reset: a reset has been seen; vo: a result has been loaded with its valid since
  // the last reset; w: each field written by a valid result since the last reset;
  // popped: a ray has left the queue since the last reset.
  logic       was_reset;
  logic       vo;
  logic [5:0] w;
  logic       popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_reset <= 1'b1;
      vo        <= 1'b0;
      w         <= '0;
      popped    <= 1'b0;
    end else begin
      if (`O.pair_valid) vo <= 1'b1;
      if (`O.result_valid) w[`O.result_field] <= 1'b1;
      if (`O.queue_pop) popped <= 1'b1;
    end
  end

  // iss: the fields issued so far by the ray in the sequencer; g_signs: its recip signs
  // taken at phase 0; s_*: with each pipeline stage, the fields issued by its ray up to
  // and including that stage's product.
  logic [5:0] iss, iss_next, s_sel, s_op, s_part, s_pair, s_res;
  logic [2:0] g_signs, tag_now, head_signs;

  assign head_signs = {`O.head[159], `O.head[135], `O.head[111]};
  assign tag_now    = {`O.product_axis, `O.product_upper ^ `O.recip[23]};
  assign iss_next   = ((`O.phase == 3'd0) ? 6'd0 : iss) | (6'd1 << tag_now);

  always_ff @(posedge clk) begin
    if (`O.product_issue) begin
      iss   <= iss_next;
      s_sel <= iss_next;
      if (`O.phase == 3'd0) g_signs <= head_signs;
    end
    if (`O.select_valid)  s_op   <= s_sel;
    if (`O.operand_valid) s_part <= s_op;
    if (`O.partial_valid) s_pair <= s_part;
    if (`O.pair_valid)    s_res  <= s_pair;
  end

  // Fields named by the valid stages from each stage to the result.
  logic [5:0] t_res, t_pair, t_part, t_op, t_sel;
  assign t_res  = `O.result_valid ? (6'd1 << `O.result_field) : 6'd0;
  assign t_pair = t_res  | (`O.pair_valid    ? (6'd1 << `O.pair_field)    : 6'd0);
  assign t_part = t_pair | (`O.partial_valid ? (6'd1 << `O.partial_field) : 6'd0);
  assign t_op   = t_part | (`O.operand_valid ? (6'd1 << `O.operand_field) : 6'd0);
  assign t_sel  = t_op   | (`O.select_valid  ? (6'd1 << `O.select_field)  : 6'd0);

  logic claim, from_start, after_reset, fields;

  // THE CLAIM
  // Both copies start from one all-zero state with scan_mode low, and rst_n and the other
  // inputs are free in every cycle. The mutant also writes the result register into its
  // field in cycles without result_valid. After a valid result that repeats the field's
  // value. After a reset it may write a stale result into one field, but the credit limit
  // holds the queue head, and so its signs, until the ray has written all six fields, so
  // the stale value never reaches pending_box. setup_body and setup_signs are compared
  // only with setup_load, the only cycles in which the step control takes them.
  always_comb begin
    claim = 1'b1;
    if (was_reset) begin
      claim &= o_ray_valid == m_ray_valid;
      claim &= o_ray_taken == m_ray_taken;
      claim &= o_issue_hold == m_issue_hold;
      claim &= o_setup_load == m_setup_load;
      claim &= o_setup_slot == m_setup_slot;
      claim &= !o_setup_load || (o_setup_body == m_setup_body && o_setup_signs == m_setup_signs);
`ifdef REACH_CHECK
      // false on purpose: the proof's cycles after a reset must be reachable
      claim &= !o_setup_load;
`endif
    end
  end

  // INVARIANTS FROM THE COMMON START STATE ON
  always_comb begin
    from_start = 1'b1;
    // control state equal
    from_start &= u_original.queued == u_mutant.queued;
    from_start &= `O.queue_write_index == `M.queue_write_index;
    from_start &= `O.queue_read_index == `M.queue_read_index;
    from_start &= `O.queue_count == `M.queue_count;
    from_start &= `O.sequence_active == `M.sequence_active;
    from_start &= `O.phase == `M.phase;
    from_start &= `O.rays_in_setup == `M.rays_in_setup;
    from_start &= `O.select_valid == `M.select_valid && `O.select_last == `M.select_last;
    from_start &= `O.operand_valid == `M.operand_valid && `O.operand_last == `M.operand_last;
    from_start &= `O.partial_valid == `M.partial_valid && `O.partial_last == `M.partial_last;
    from_start &= `O.pair_valid == `M.pair_valid && `O.pair_last == `M.pair_last;
    from_start &= `O.result_last == `M.result_last;
    from_start &= `O.assembly_full == `M.assembly_full;
    from_start &= `O.pending_valid == `M.pending_valid;
    from_start &= `O.free_mask == `M.free_mask;
    from_start &= `O.issue_hold == `M.issue_hold && `O.hold_spacing == `M.hold_spacing;
    // the credit count follows the queue, and a sequence has its ray in the queue
    from_start &= u_original.queued == `O.queue_count;
    from_start &= `O.queue_count <= 3'd4;
    from_start &= `O.queue_write_index == 2'(`O.queue_read_index + `O.queue_count[1:0]);
    from_start &= !`O.sequence_active || `O.queue_count != '0;
    // the last flags travel with their valids
    from_start &= !`O.select_last || `O.select_valid;
    from_start &= !`O.operand_last || `O.operand_valid;
    from_start &= !`O.partial_last || `O.partial_valid;
    from_start &= !`O.pair_last || `O.pair_valid;
    from_start &= !`O.result_last || `O.result_valid;
    // field tags name one of the six fields
    from_start &= !`O.sequence_active || `O.phase <= 3'd5;
    from_start &= !`O.select_valid || `O.select_field[2:1] <= 2'd2;
    from_start &= !`O.operand_valid || `O.operand_field[2:1] <= 2'd2;
    from_start &= !`O.partial_valid || `O.partial_field[2:1] <= 2'd2;
    from_start &= !`O.pair_valid || `O.pair_field[2:1] <= 2'd2;
    from_start &= !vo || `O.result_field[2:1] <= 2'd2;
    // data registers equal
    for (int e = 0; e < 4; e++) from_start &= `O.queue_entry[e] == `M.queue_entry[e];
    from_start &= `O.select_field == `M.select_field && `O.select_upper == `M.select_upper &&
                  `O.select_origin == `M.select_origin && `O.select_recip == `M.select_recip;
    from_start &= `O.operand_field == `M.operand_field && `O.operand_offset == `M.operand_offset &&
                  `O.operand_recip == `M.operand_recip;
    from_start &= `O.partial_field == `M.partial_field && `O.partial == `M.partial;
    from_start &= `O.pair_field == `M.pair_field && `O.pair == `M.pair;
    from_start &= `O.result_field == `M.result_field && `O.result == `M.result;
    from_start &= `O.assembly_id == `M.assembly_id && `O.assembly_signs == `M.assembly_signs;
  end

  // INVARIANTS AFTER A RESET: the assembly fields
  always_comb begin
    after_reset = 1'b1;
    if (was_reset) begin
      after_reset &= !`O.result_valid || vo;
      // an idle result register holds what its field holds
      after_reset &= !(vo && !`O.result_valid) || field_of(`O.assembly_box, `O.result_field) == `O.result;
      for (int f = 0; f < 6; f++) begin
        after_reset &= !w[f] || field_of(`O.assembly_box, 3'(f)) == field_of(`M.assembly_box, 3'(f));
      end
      after_reset &= !`O.assembly_full || (&w && vo && popped);
      after_reset &= !(`O.select_last || `O.operand_last || `O.partial_last || `O.pair_last ||
                       `O.result_last) || popped;
      after_reset &= !`O.pending_valid || (`O.pending_box == `M.pending_box &&
                                           `O.pending_id == `M.pending_id &&
                                           `O.pending_signs == `M.pending_signs);
    end
  end

  // INVARIANTS AFTER A RESET: every ray issues all six fields, and they are written in
  // order, so a field issued before a stage's product is written or still ahead of it.
  always_comb begin
    fields = 1'b1;
    if (was_reset) begin
      if (`O.sequence_active && `O.phase != 3'd0) begin
        fields &= head_signs == g_signs;
        fields &= iss == fields_before(`O.phase, g_signs);
        fields &= (iss & ~(w | t_sel)) == 6'd0;
      end
      fields &= !`O.select_valid  || (s_sel  & ~(w | t_sel))  == 6'd0;
      fields &= !`O.operand_valid || (s_op   & ~(w | t_op))   == 6'd0;
      fields &= !`O.partial_valid || (s_part & ~(w | t_part)) == 6'd0;
      fields &= !`O.pair_valid    || (s_pair & ~(w | t_pair)) == 6'd0;
      fields &= !`O.result_valid  || (s_res  & ~(w | t_res))  == 6'd0;
      fields &= !`O.select_last  || s_sel  == 6'h3f;
      fields &= !`O.operand_last || s_op   == 6'h3f;
      fields &= !`O.partial_last || s_part == 6'h3f;
      fields &= !`O.pair_last    || s_pair == 6'h3f;
      fields &= !`O.result_last  || s_res  == 6'h3f;
    end
  end

  always_comb assert (claim && from_start && after_reset && fields);

`undef O
`undef M

endmodule
