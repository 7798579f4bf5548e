// Ray setup with its input limited to the free entries of the ray queue.
module ray_setup_bounded_queue
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          ray_offer,
  input  logic [RAY_BITS-1:0]           ray_data,
  output logic                          ray_valid,
  output logic                          ray_taken,
  input  logic                          release_valid,
  input  logic [SLOT_BITS-1:0]          release_slot,
  input  logic                          decide_body,
  input  logic                          pipeline_full,
  input  logic                          backpressure,
  output logic                          issue_hold,
  output logic                          setup_load,
  output logic [SLOT_BITS-1:0]          setup_slot,
  output logic [$bits(ray_body_t)-1:0]  setup_body,
  output logic [2:0]                    setup_signs
);

  // QUEUE LIMIT
  // The partition's sender holds one credit per queue entry, so a ray never
  // arrives while four are queued. The count follows the queue from reset.
  localparam int COUNT_BITS = $clog2(RAY_QUEUE_DEPTH + 1);

  logic [COUNT_BITS-1:0] queued;

  assign ray_valid = ray_offer && (queued != COUNT_BITS'(RAY_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + COUNT_BITS'(ray_valid) - COUNT_BITS'(ray_taken);
    end
  end

  ray_body_t body;

  ray_setup u_ray_setup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .ray_valid     (ray_valid),
    .ray_data      (ray_data),
    .ray_taken     (ray_taken),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .decide_body   (decide_body),
    .pipeline_full (pipeline_full),
    .backpressure  (backpressure),
    .issue_hold    (issue_hold),
    .setup_load    (setup_load),
    .setup_slot    (setup_slot),
    .setup_body    (body),
    .setup_signs   (setup_signs)
  );

  assign setup_body = body;

endmodule
