// Eight-seat step rotation with the per-slot next-node address table.
module step_scheduler
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enter_valid,     // setup wrote a new ray
  input  logic [SLOT_BITS-1:0] enter_slot,
  input  logic                 rearm_valid,     // DECIDE: the ray steps again
  input  logic [SLOT_BITS-1:0] rearm_slot,
  input  logic [9:0]           rearm_address,
  input  logic                 leave_valid,     // DECIDE: the ray finished
  input  logic [SLOT_BITS-1:0] leave_slot,
  input  logic                 space_available, // interval queue can reserve
  input  logic                 setup_hold,
  output logic                 issue_valid,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic [9:0]           issue_address
);

  localparam int SEAT_BITS = $clog2(SEATS);
  localparam int GAP_LIMIT = 9;

  // RESIDENT RAYS WAITING FOR A SEAT
  logic [SLOT_BITS-1:0] wait_entry [SLOTS];
  logic [SLOT_BITS-1:0] wait_write_index;
  logic [SLOT_BITS-1:0] wait_read_index;
  logic [SLOT_BITS:0]   wait_count;
  logic [SEAT_BITS:0]   seated_count;
  logic                 install;
  logic [SLOT_BITS-1:0] install_slot;

  assign install      = (wait_count != '0) && (seated_count != (SEAT_BITS+1)'(SEATS));
  assign install_slot = wait_entry[wait_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_write_index <= '0;
      wait_read_index  <= '0;
      wait_count       <= '0;
      seated_count     <= '0;
    end else begin
      if (enter_valid) begin
        wait_write_index <= wait_write_index + 1'b1;
      end
      if (install) begin
        wait_read_index <= wait_read_index + 1'b1;
      end
      wait_count   <= wait_count + (SLOT_BITS+1)'(enter_valid) - (SLOT_BITS+1)'(install);
      seated_count <= seated_count + (SEAT_BITS+1)'(install) - (SEAT_BITS+1)'(leave_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (enter_valid) begin
      wait_entry[wait_write_index] <= enter_slot;
    end
  end

  // READY QUEUE
  // Seated rays queue in the order in which they became ready, so the one
  // that waited longest issues first. DECIDE and a new seat can both join in
  // one cycle.
  logic [SLOT_BITS-1:0] ready_entry [SEATS];
  logic [SEAT_BITS-1:0] ready_write_index;
  logic [SEAT_BITS-1:0] ready_read_index;
  logic [SEAT_BITS:0]   ready_count;
  logic [SEAT_BITS-1:0] install_index;

  assign install_index = rearm_valid ? (ready_write_index + 1'b1) : ready_write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_write_index <= '0;
      ready_read_index  <= '0;
      ready_count       <= '0;
    end else begin
      ready_write_index <= ready_write_index + SEAT_BITS'(rearm_valid) + SEAT_BITS'(install);
      if (issue_valid) begin
        ready_read_index <= ready_read_index + 1'b1;
      end
      ready_count <= ready_count + (SEAT_BITS+1)'(rearm_valid) + (SEAT_BITS+1)'(install) - (SEAT_BITS+1)'(issue_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int seat = 0; seat < SEATS; seat++) begin
      if (rearm_valid && (ready_write_index == SEAT_BITS'(seat))) begin
        ready_entry[seat] <= rearm_slot;
      end else if (install && (install_index == SEAT_BITS'(seat))) begin
        ready_entry[seat] <= install_slot;
      end
    end
  end

  // NEXT-NODE ADDRESS TABLE
  // DECIDE and a new seat never write the same slot, because a new seat is
  // never in the pipeline.
  logic [9:0] next_node [SLOTS];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rearm_valid && (rearm_slot == SLOT_BITS'(slot))) begin
        next_node[slot] <= rearm_address;
      end else if (install && (install_slot == SLOT_BITS'(slot))) begin
        next_node[slot] <= '0;
      end
    end
  end

  // ISSUE
  assign issue_valid   = (ready_count != '0) && space_available && !setup_hold;
  assign issue_slot    = ready_entry[ready_read_index];
  assign issue_address = next_node[issue_slot];

  // NINE-CYCLE RULE
  // Cycles in which issue is held by interval backpressure are not counted.
  // The check opens only after a reset has been seen, because the seat flags
  // power up at random. Synthesis drops this logic with the assertion.
  logic [SLOTS-1:0] seated;
  logic [3:0]       gap [SLOTS];
  logic             backpressure;
  logic             reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign backpressure = (ready_count != '0) && !space_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seated <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (install && (install_slot == SLOT_BITS'(slot))) begin
          seated[slot] <= 1'b1;
        end else if (leave_valid && (leave_slot == SLOT_BITS'(slot))) begin
          seated[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((install && (install_slot == SLOT_BITS'(slot))) || (issue_valid && (issue_slot == SLOT_BITS'(slot)))) begin
        gap[slot] <= 4'd1;
      end else if (seated[slot] && !backpressure && (gap[slot] != 4'hf)) begin
        gap[slot] <= gap[slot] + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (!seated[slot] || (gap[slot] <= 4'(GAP_LIMIT)));
      end
    end
  end

endmodule
