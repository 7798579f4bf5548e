// APB3 register file, event counters and the control handshake from pclk to clk.
module cluster_registers
  import svot_pkg::*;
(
  // CORE SIDE
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,
  input  logic                                  ray_accepted,
  input  logic                                  node_accepted,
  input  logic                                  record_sent,     // from the east edge
  input  logic [EVENT_BITS-1:0]                 count_steps,     // running sums of the cluster
  input  logic [EVENT_BITS-1:0]                 count_restarts,
  input  logic [EVENT_BITS-1:0]                 count_rays_done,
  input  logic                                  core_ready,
  input  logic                                  octree_valid,
  input  logic                                  load_active,
  input  logic                                  rays_resident,
  output logic                                  intake_enable,
  output logic [PARTITIONS-1:0]                 partition_mask,

  // APB SIDE
  input  logic                                  pclk,
  input  logic                                  apb_rst_n,
  input  logic                                  apb_port_enable,
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [11:0]                           apb_paddr,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr
);

  // REGISTER MAP
  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_CTRL          = 10'h001;
  localparam logic [9:0]  WORD_STATUS        = 10'h002;
  localparam logic [9:0]  WORD_SNAPSHOT      = 10'h003;
  localparam logic [9:0]  WORD_FIRST_COUNT   = 10'h004;
  localparam int          COUNTERS           = 7;
  localparam logic [31:0] ID_VALUE           = 32'h5356_4F54;
  localparam int          CTRL_BITS          = 1 + PARTITIONS;
  localparam logic [CTRL_BITS-1:0] CTRL_RESET = {8'hFF, 1'b1};

  // Counter order follows the map from 0x010: rays in, intervals out,
  // steps, restarts, node writes, rays done, cycles.
  localparam int RAYS_IN       = 0;
  localparam int INTERVALS_OUT = 1;
  localparam int STEPS         = 2;
  localparam int RESTARTS      = 3;
  localparam int NODE_WRITES   = 4;
  localparam int RAYS_DONE     = 5;
  localparam int CYCLES        = 6;

  localparam int SUM_BITS = EVENT_BITS;

  // ==== CORE SIDE ====

  logic [EVENT_BITS-1:0]                 steps_now;
  logic [EVENT_BITS-1:0]                 steps_last;
  logic [EVENT_BITS-1:0]                 restarts_now;
  logic [EVENT_BITS-1:0]                 restarts_last;
  logic [EVENT_BITS-1:0]                 done_now;
  logic [EVENT_BITS-1:0]                 done_last;
  logic [SUM_BITS-1:0]                   steps_sum;
  logic [SUM_BITS-1:0]                   restarts_sum;
  logic [SUM_BITS-1:0]                   done_sum;
  logic [SUM_BITS-1:0]                   steps_total;
  logic [SUM_BITS-1:0]                   restarts_total;
  logic [SUM_BITS-1:0]                   done_total;
  logic                                  record_returned;
  logic [SUM_BITS-1:0]                   increment [COUNTERS];
  logic [31:0]                           counter [COUNTERS];

  logic                                  request_sync;
  logic                                  acknowledge;
  logic                                  answer_error;
  logic                                  in_reset;
  logic                                  take;
  logic [CTRL_BITS-1:0]                  core_ctrl;
  logic [32*COUNTERS-1:0]                counter_word;
  logic [32*COUNTERS-1:0]                snapshot_word;
  logic [CTRL_BITS-1:0]                  snapshot_ctrl;

  // EVENT SUMS
  // The spine brings one running sum modulo 16 of each event. It is
  // registered once after the run along the spine, and the difference to
  // the last value is the number of events of that cycle, at most eight.
  always_ff @(posedge clk) begin
    steps_now     <= count_steps;
    steps_last    <= steps_now;
    restarts_now  <= count_restarts;
    restarts_last <= restarts_now;
    done_now      <= count_rays_done;
    done_last     <= done_now;
  end

  assign steps_sum    = steps_now - steps_last;
  assign restarts_sum = restarts_now - restarts_last;
  assign done_sum     = done_now - done_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_total     <= '0;
      restarts_total  <= '0;
      done_total      <= '0;
      record_returned <= 1'b0;
    end else begin
      steps_total     <= steps_sum;
      restarts_total  <= restarts_sum;
      done_total      <= done_sum;
      record_returned <= record_sent;
    end
  end

  // COUNTERS
  assign increment[RAYS_IN]       = SUM_BITS'(ray_accepted);
  assign increment[INTERVALS_OUT] = SUM_BITS'(record_returned);
  assign increment[STEPS]         = steps_total;
  assign increment[RESTARTS]      = restarts_total;
  assign increment[NODE_WRITES]   = SUM_BITS'(node_accepted);
  assign increment[RAYS_DONE]     = done_total;
  assign increment[CYCLES]        = SUM_BITS'(1);

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // HANDSHAKE, CORE SIDE
  // The responder and its request synchronizer have no reset, so that they
  // also answer during a core reset, with an error and no effect. They
  // clear themselves while no request is pending.
  logic                 request;
  logic                 hold_snapshot;
  logic [CTRL_BITS-1:0] hold_ctrl;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign take     = request_sync & !acknowledge;
  assign in_reset = !rst_n;

  always_ff @(posedge clk) begin
    if (take) begin
      acknowledge  <= 1'b1;
      answer_error <= in_reset;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ctrl <= CTRL_RESET;
    end else if (take && !hold_snapshot) begin
      core_ctrl <= hold_ctrl;
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_word[32*i +: 32] = counter[i];
    end
  end

  gated_register #(
    .WIDTH (32 * COUNTERS + CTRL_BITS)
  ) u_snapshot (
    .clk       (clk),
    .enable    (take & !in_reset & hold_snapshot),
    .scan_mode (scan_mode),
    .d         ({core_ctrl, counter_word}),
    .q         ({snapshot_ctrl, snapshot_word})
  );

  assign intake_enable  = core_ctrl[0];
  assign partition_mask = core_ctrl[CTRL_BITS-1:1];

  // ==== APB SIDE ====

  logic                 acknowledge_sync;
  logic                 core_ready_sync;
  logic                 octree_valid_sync;
  logic                 load_active_sync;
  logic                 rays_resident_sync;
  logic                 waiting;
  logic [CTRL_BITS-1:0] ctrl_read;
  logic [31:0]          count_read [COUNTERS];
  logic [9:0]           word;
  logic                 handshake_write;
  logic                 listed;
  logic [31:0]          read_value;
  logic                 start;
  logic                 unused_apb;

  // SYNCHRONIZERS
  // The acknowledge synchronizer resets to busy, so that a handshake from
  // before an APB reset settles before the next one starts.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_cell u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_cell u_octree_valid_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (octree_valid),
    .q     (octree_valid_sync)
  );

  sync_cell u_load_active_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (load_active),
    .q     (load_active_sync)
  );

  sync_cell u_rays_resident_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (rays_resident),
    .q     (rays_resident_sync)
  );

  // DECODE
  // The slave answers from the setup phase on and needs no penable.
  assign unused_apb      = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:16], apb_pwdata[7:1]};
  assign word            = apb_paddr[11:2];
  assign handshake_write = apb_pwrite && (word == WORD_CTRL || word == WORD_SNAPSHOT);
  assign listed          = (word <= WORD_FIRST_COUNT + 10'(COUNTERS - 1));

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value = {16'h0, ctrl_read[CTRL_BITS-1:1], 7'h0, ctrl_read[0]};
      end
      WORD_STATUS: begin
        read_value = {27'h0, request | acknowledge_sync, rays_resident_sync, load_active_sync,
                      octree_valid_sync, core_ready_sync};
      end
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == WORD_FIRST_COUNT + 10'(i)) begin
            read_value = count_read[i];
          end
        end
      end
    endcase
  end

  // A new transfer is taken in its setup phase, or in its access phase
  // when the setup phase fell in a reset.
  assign start = apb_psel && apb_port_enable && !apb_pready && !waiting;

  // TRANSFERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      request     <= 1'b0;
      waiting     <= 1'b0;
      ctrl_read   <= CTRL_RESET;
      for (int i = 0; i < COUNTERS; i++) begin
        count_read[i] <= '0;
      end
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (waiting) begin
      // Once the port has closed for an APB reset, a late acknowledge must
      // not complete whatever transfer the master has started since.
      if (acknowledge_sync && apb_port_enable) begin
        request     <= 1'b0;
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= answer_error;
        if (!answer_error && hold_snapshot) begin
          ctrl_read <= snapshot_ctrl;
          for (int i = 0; i < COUNTERS; i++) begin
            count_read[i] <= snapshot_word[32*i +: 32];
          end
        end else if (!answer_error) begin
          ctrl_read <= hold_ctrl;
        end
      end
    end else if (start) begin
      if (!apb_pwrite) begin
        apb_prdata  <= read_value;
        apb_pready  <= 1'b1;
        apb_pslverr <= !listed;
      end else if (!handshake_write) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= !listed;
      end else if (!acknowledge_sync) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end
    end
  end

  // HANDSHAKE DATA
  // Held while request is high and read on clk only behind the request
  // synchronizer. It is not reset, so that an APB reset can't replace a
  // write in flight with the reset value.
  always_ff @(posedge pclk) begin
    if (start && handshake_write && !acknowledge_sync) begin
      hold_snapshot <= (word == WORD_SNAPSHOT);
      hold_ctrl     <= {apb_pwdata[15:8], apb_pwdata[0]};
    end
  end

endmodule
