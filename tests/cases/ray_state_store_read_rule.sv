// Ray-state store that reads only slots written since reset, seen as SLAB_A sees it.
module ray_state_store_read_rule
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,
  input  logic                              read_offer,
  input  logic [SLOT_BITS-1:0]              read_slot,
  input  logic                              body_write,
  input  logic [SLOT_BITS-1:0]              body_slot,
  input  logic [$bits(ray_body_t)-1:0]      body_data,
  input  logic                              enter_valid,
  input  logic [2:0]                        enter_signs,
  input  logic                              control_write,
  input  logic [SLOT_BITS-1:0]              control_slot,
  input  logic [$bits(ray_control_t)-1:0]   control_data,
  output logic                              read_valid,
  output logic                              slab_valid,
  output logic [$bits(ray_state_t)-1:0]     slab_seen
);

  // READ RULE
  // Issue only offers slots that a new ray has entered since reset. In the
  // first cycle of a reset the scheduler still issues from its old state,
  // so any read is let through while reset is low.
  logic [SLOTS-1:0] entered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (enter_valid && (body_slot == SLOT_BITS'(slot))) begin
          entered[slot] <= 1'b1;
        end
      end
    end
  end

  assign read_valid = read_offer && (!rst_n || entered[read_slot]);

  // SLAB_A VIEW
  // Node fetch carries the issue two cycles to SLAB_A, which takes the state
  // only with slab_valid.
  logic fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      slab_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      slab_valid  <= fetch_valid;
    end
  end

  ray_state_t slab_state;

  ray_state_store u_ray_state_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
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

  assign slab_seen = slab_valid ? slab_state : '0;

endmodule
