// Interval output stage at the east edge: a short shifting buffer whose head drives the port.
module interval_output
  import svot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                port_enable,

  // FROM THE LAST HOP
  input  logic                in_valid,
  input  logic [IVL_BITS-1:0] in_data,
  output logic                in_credit,      // registered

  // INTERVAL PORT
  output logic                ivl_valid,
  input  logic                ivl_ready,
  output logic [IVL_BITS-1:0] ivl_data,

  // EVENTS, registered for the run west
  output logic                record_sent,
  output logic                final_sent
);

  localparam int DEPTH = IVL_HOP_DEPTH;

  logic [IVL_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]    filled;
  logic [DEPTH-1:0]    shifted_fill;
  logic [DEPTH-1:0]    load_still;
  logic [DEPTH-1:0]    load_moved;
  logic                send;
  logic                sent;

  // PORT
  // Entry 0 is the output register.
  assign ivl_valid = filled[0] & port_enable;
  assign ivl_data  = entry[0];
  assign send      = ivl_valid & ivl_ready;

  // SHIFT AND FILL
  // filled is a thermometer code. After a send every entry moves down by
  // one, and the new record lands in the lowest empty entry. Both outcomes
  // are prepared from registers, so that ivl_ready only picks one of them
  // in front of each register.
  assign shifted_fill = filled >> 1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_still[i] = in_valid && !filled[i] && (i == 0 || filled[(i == 0) ? 0 : i - 1]);
      load_moved[i] = in_valid && !shifted_fill[i] && (i == 0 || shifted_fill[(i == 0) ? 0 : i - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (send) begin
      filled <= shifted_fill | load_moved;
    end else begin
      filled <= filled | load_still;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [IVL_BITS-1:0] moved;

    if (i < DEPTH - 1) begin : gen_shift
      assign moved = load_moved[i] ? in_data : entry[i + 1];
    end else begin : gen_last
      assign moved = in_data;
    end

    gated_register #(
      .WIDTH (IVL_BITS)
    ) u_entry (
      .clk       (clk),
      .enable    (send ? (load_moved[i] | shifted_fill[i]) : load_still[i]),
      .scan_mode (scan_mode),
      .d         (send ? moved : in_data),
      .q         (entry[i])
    );
  end

  // CREDIT AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent       <= 1'b0;
      final_sent <= 1'b0;
    end else begin
      sent       <= send;
      final_sent <= send & entry[0][16];
    end
  end

  assign in_credit   = sent;
  assign record_sent = sent;

  // CHECKS
  // The checks open only after a reset has been seen, because the state
  // powers up at random.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) rst_n !== 1'b1 || !reset_seen || (in_valid && filled[DEPTH-1] && !send) !== 1'b1);

endmodule
