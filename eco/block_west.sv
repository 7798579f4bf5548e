// Register block's part of ECO 1: the stall counters and the read gates that change.
module eco1_block_west (
  input  logic        clk,
  input  logic        pclk,
  input  logic        west_reset,             // core reset leaf of the west, inverted
  input  logic        apb_reset,              // APB reset leaf, inverted
  input  logic        scan_mode,
  input  logic        ray_valid,
  input  logic        ray_ready,
  input  logic        stall_sent,             // from the east register
  input  logic        snapshot_enable,        // enable of the existing snapshot's gate

  // APB SIDE, REGISTERS SEEN AT THEIR INVERTED OUTPUTS
  input  logic        sync_n_inverted,
  input  logic        held_n_inverted,
  input  logic        held_d1_n_inverted,
  input  logic        pready_inverted,
  input  logic        waiting_inverted,
  input  logic        acknowledge_inverted,
  input  logic        answer_error_inverted,
  input  logic        hold_snapshot_inverted,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,

  // D INPUTS OF THE READ REGISTERS
  input  logic [31:0] prdata_old,
  input  logic        pslverr_old,
  output logic [31:0] prdata_new,
  output logic        pslverr_new
);

  localparam logic [9:0] WORD_RAY_STARVED     = 10'h00B;
  localparam logic [9:0] WORD_INTERVAL_STALLS = 10'h00C;

  logic        apb_rst_n;
  logic        apb_port_enable;
  logic        apb_pready;
  logic        waiting;
  logic        acknowledge_sync;
  logic        answer_error;
  logic        hold_snapshot;
  logic        count_load;
  logic        start;
  logic        read_starved;
  logic        read_stalls;
  logic [31:0] ray_starved;
  logic [31:0] interval_stalls;

  assign apb_rst_n        = !apb_reset;
  assign apb_port_enable  = !sync_n_inverted & !held_n_inverted & !held_d1_n_inverted;
  assign apb_pready       = !pready_inverted;
  assign waiting          = !waiting_inverted;
  assign acknowledge_sync = !acknowledge_inverted;
  assign answer_error     = !answer_error_inverted;
  assign hold_snapshot    = !hold_snapshot_inverted;

  // COUNTERS
  assign count_load = !apb_pready & waiting & acknowledge_sync & apb_port_enable & !answer_error
                      & hold_snapshot;

  stall_counters u_stalls (
    .clk             (clk),
    .rst_n           (!west_reset),
    .scan_mode       (scan_mode),
    .ray_valid       (ray_valid),
    .ray_ready       (ray_ready),
    .stall_sent      (stall_sent),
    .snapshot_enable (snapshot_enable),
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .count_load      (count_load),
    .ray_starved     (ray_starved),
    .interval_stalls (interval_stalls)
  );

  // READS
  // A transfer that starts outside the APB reset loads apb_prdata on a read, and sets
  // apb_pslverr to the address being unlisted on a read or a plain write. The existing
  // read mux gives zero at the two new words, so their counts are ORed in.
  assign start        = apb_rst_n & psel & apb_port_enable & !apb_pready & !waiting;
  assign read_starved = start & !pwrite & (paddr == WORD_RAY_STARVED);
  assign read_stalls  = start & !pwrite & (paddr == WORD_INTERVAL_STALLS);

  assign prdata_new  = prdata_old | ({32{read_starved}} & ray_starved) | ({32{read_stalls}} & interval_stalls);
  assign pslverr_new = pslverr_old
                       & !(start & (paddr == WORD_RAY_STARVED || paddr == WORD_INTERVAL_STALLS));

endmodule
