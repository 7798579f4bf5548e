// Ray-state slots in five two-port macros, with same-slot write bypasses.
module ray_state_store
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 read_valid,     // ISSUE
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic                 body_write,     // WRITE: a step or a new ray
  input  logic [SLOT_BITS-1:0] body_slot,
  input  ray_body_t            body_data,
  input  logic                 enter_valid,    // the body is a new ray's
  input  logic [2:0]           enter_signs,
  input  logic                 control_write,  // WRITE: every step but a finish
  input  logic [SLOT_BITS-1:0] control_slot,
  input  ray_control_t         control_data,
  output ray_state_t           slab_state      // registered at the end of FETCH
);

  localparam int SLICE_BITS   = 46;
  localparam int BODY_SLICES  = 4;
  localparam int BODY_BITS    = $bits(ray_body_t);
  localparam int CONTROL_BITS = $bits(ray_control_t);

  // MACROS
  // Slices 0 to 3 hold the body, slice 4 the control fields, so a leaf step
  // writes slice 4 alone while setup writes a new body in the same cycle.
  logic [BODY_SLICES*SLICE_BITS-1:0] body_word;
  logic [BODY_SLICES*SLICE_BITS-1:0] body_read;
  logic [SLICE_BITS-1:0]             control_word;
  logic [SLICE_BITS-1:0]             control_read;

  assign body_word    = (BODY_SLICES*SLICE_BITS)'(body_data);
  assign control_word = SLICE_BITS'(control_data);

  for (genvar slice = 0; slice < BODY_SLICES; slice++) begin : body_slices
    ray_state_ram u_slice (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_slot),
      .read_data     (body_read[slice*SLICE_BITS +: SLICE_BITS]),
      .write_enable  (body_write),
      .write_address (body_slot),
      .write_data    (body_word[slice*SLICE_BITS +: SLICE_BITS])
    );
  end

  ray_state_ram u_control_slice (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (control_read),
    .write_enable  (control_write),
    .write_address (control_slot),
    .write_data    (control_word)
  );

  // NEW RAYS
  // Setup writes only the body. Until the ray's first step writes slice 4,
  // its control fields are the start values with the signs kept here.
  logic [SLOTS-1:0] fresh;
  logic [2:0]       fresh_signs [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (enter_valid && (body_slot == SLOT_BITS'(slot))) begin
          fresh[slot] <= 1'b1;
        end else if (control_write && (control_slot == SLOT_BITS'(slot))) begin
          fresh[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (enter_valid && (body_slot == SLOT_BITS'(slot))) begin
        fresh_signs[slot] <= enter_signs;
      end
    end
  end

  // BYPASS
  // A ray that issues again five cycles after its last issue reads its slot
  // in the cycle that the previous step writes it. The written data is kept
  // here and replaces the read, because the macro returns unknown data then.
  logic         fetch_valid;
  logic         fetch_fresh;
  logic [2:0]   fetch_signs;
  logic         body_bypass;
  logic         control_bypass;
  logic         body_collision;
  logic         control_collision;
  logic         body_clk;
  logic         control_clk;
  logic         state_clk;
  ray_body_t    bypass_body;
  ray_control_t bypass_control;
  ray_control_t start_control;

  assign body_collision    = read_valid && body_write && (body_slot == read_slot);
  assign control_collision = read_valid && control_write && (control_slot == read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid    <= 1'b0;
      body_bypass    <= 1'b0;
      control_bypass <= 1'b0;
    end else begin
      fetch_valid    <= read_valid;
      body_bypass    <= body_collision;
      control_bypass <= control_collision;
    end
  end

  always_ff @(posedge clk) begin
    fetch_fresh <= fresh[read_slot];
    fetch_signs <= fresh_signs[read_slot];
  end

  clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_collision),
    .test_enable (scan_mode),
    .gated_clk   (body_clk)
  );

  always_ff @(posedge body_clk) begin
    bypass_body <= body_data;
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_collision),
    .test_enable (scan_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    bypass_control <= control_data;
  end

  // FETCH
  always_comb begin
    start_control       = '0;
    start_control.signs = fetch_signs;
    start_control.top   = 2'd3;
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_mode),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    slab_state.body <= body_bypass ? bypass_body : ray_body_t'(body_read[BODY_BITS-1:0]);
    if (control_bypass) begin
      slab_state.control <= bypass_control;
    end else if (fetch_fresh) begin
      slab_state.control <= start_control;
    end else begin
      slab_state.control <= ray_control_t'(control_read[CONTROL_BITS-1:0]);
    end
  end

endmodule
