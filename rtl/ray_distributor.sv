// Ray intake with a skid buffer and round-robin dispatch to partitions with credit.
module ray_distributor
  import svot_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  scan_mode,

  // RAY PORT
  input  logic                  ray_valid,
  output logic                  ray_ready,
  input  logic [RAY_BITS-1:0]   ray_data,

  // CONTROL
  input  logic                  intake_open,
  input  logic [PARTITIONS-1:0] partition_mask,
  output logic                  intake_closed,
  output logic                  ray_accepted,   // registered, one per ray taken

  // DOWN-BUS
  output logic                  send_valid,
  output logic [2:0]            send_target,
  output logic [RAY_BITS-1:0]   send_data,

  // CREDITS
  input  logic [PARTITIONS-1:0] credit_return
);

  localparam int CREDIT_BITS = $clog2(RAY_QUEUE_DEPTH + 1);

  logic                  ready_q;
  logic                  accept;
  logic                  main_valid;
  logic [RAY_BITS-1:0]   main_data;
  logic                  skid_valid;
  logic [RAY_BITS-1:0]   skid_data;
  logic                  main_load;
  logic                  skid_valid_next;
  logic                  dispatch;

  logic [PARTITIONS-1:0]  returned;
  logic [CREDIT_BITS-1:0] credit [PARTITIONS];
  logic [PARTITIONS-1:0]  eligible;
  logic [PARTITIONS-1:0]  above_last;
  logic [PARTITIONS-1:0]  upper_eligible;
  logic [PARTITIONS-1:0]  pool;
  logic [PARTITIONS-1:0]  grant;
  logic [2:0]             target;
  logic [2:0]             last_target;

  // PORT
  assign ray_ready = ready_q & port_enable;
  assign accept    = ray_valid & ray_ready;

  // SKID BUFFER
  assign main_load       = dispatch | !main_valid;
  assign skid_valid_next = !main_load & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      ready_q      <= 1'b0;
      ray_accepted <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid   <= skid_valid_next;
      ready_q      <= intake_open & !skid_valid_next;
      ray_accepted <= accept;
    end
  end

  gated_register #(
    .WIDTH (RAY_BITS)
  ) u_main_data (
    .clk       (clk),
    .enable    (main_load & (skid_valid | accept)),
    .scan_mode (scan_mode),
    .d         (skid_valid ? skid_data : ray_data),
    .q         (main_data)
  );

  gated_register #(
    .WIDTH (RAY_BITS)
  ) u_skid_data (
    .clk       (clk),
    .enable    (!main_load & accept),
    .scan_mode (scan_mode),
    .d         (ray_data),
    .q         (skid_data)
  );

  assign intake_closed = !ready_q;

  // ROUND ROBIN
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      eligible[p]   = partition_mask[p] && (credit[p] != '0);
      above_last[p] = 3'(p) > last_target;
    end
  end

  assign upper_eligible = eligible & above_last;
  assign pool           = (upper_eligible != '0) ? upper_eligible : eligible;
  assign grant          = pool & (~pool + 1'b1);
  assign dispatch       = main_valid && (eligible != '0);

  always_comb begin
    target = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (grant[p]) begin
        target = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_target <= 3'(PARTITIONS - 1);
    end else if (dispatch) begin
      last_target <= target;
    end
  end

  // CREDIT COUNTERS
  // A credit is one free entry of a partition's input queue. Returns are
  // registered once here after the long run back from the column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_BITS'(RAY_QUEUE_DEPTH);
      end else begin
        credit[p] <= credit[p] - CREDIT_BITS'(dispatch && grant[p]) + CREDIT_BITS'(returned[p]);
      end
    end
  end

  // TO THE DOWN-BUS
  assign send_valid  = dispatch;
  assign send_target = target;
  assign send_data   = main_data;

endmodule
