// Top-side registers at the upward pins of one partition and its interval credit.
module partition_port
  import svot_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // FROM THE MERGE
  input  logic                  merge_credit,

  // TO THE PARTITION
  output logic                  ivl_credit,

  // FROM THE PARTITION
  input  logic                  part_reset_done,
  input  logic                  part_ray_credit,
  input  logic                  part_ivl_valid,
  input  logic [IVL_BITS-1:0]   part_ivl_data,
  input  logic [EVENT_BITS-1:0] part_count_steps,
  input  logic [EVENT_BITS-1:0] part_count_restarts,
  input  logic [EVENT_BITS-1:0] part_count_rays_done,

  // TO THE SPINE
  output logic                  reset_done,
  output logic                  ray_credit,
  output logic                  ivl_valid,
  output logic [IVL_BITS-1:0]   ivl_data,
  output logic [EVENT_BITS-1:0] count_steps,
  output logic [EVENT_BITS-1:0] count_restarts,
  output logic [EVENT_BITS-1:0] count_rays_done
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ivl_credit <= 1'b0;
      reset_done <= 1'b0;
      ray_credit <= 1'b0;
      ivl_valid  <= 1'b0;
    end else begin
      ivl_credit <= merge_credit;
      reset_done <= part_reset_done;
      ray_credit <= part_ray_credit;
      ivl_valid  <= part_ivl_valid;
    end
  end

  // DATA
  gated_register #(
    .WIDTH (IVL_BITS)
  ) u_ivl_data (
    .clk       (clk),
    .enable    (part_ivl_valid),
    .scan_mode (scan_mode),
    .d         (part_ivl_data),
    .q         (ivl_data)
  );

  // EVENT SUMS
  // Running sums need no reset here: the partition holds them at zero for
  // the whole stretched reset, which flushes this stage.
  always_ff @(posedge clk) begin
    count_steps     <= part_count_steps;
    count_restarts  <= part_count_restarts;
    count_rays_done <= part_count_rays_done;
  end

endmodule
