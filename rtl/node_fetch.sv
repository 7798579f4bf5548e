// Four interleaved node banks with the FETCH stage node register.
module node_fetch
  import svot_pkg::*;
  import svot_step_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [9:0]           issue_address,
  input  logic                 write_valid,    // node load, only with no ray resident
  input  logic [9:0]           write_address,
  input  logic [63:0]          write_data,
  output logic                 fetch_valid,
  output logic                 slab_valid,
  output logic [SLOT_BITS-1:0] slab_slot,
  output logic [9:0]           slab_address,
  output node_t                slab_node
);

  // BANKS
  // bank = address[1:0], row = address[9:2]
  logic [3:0]       bank_enable;
  logic [7:0]       bank_row;
  logic [3:0][63:0] bank_data;

  assign bank_row = write_valid ? write_address[9:2] : issue_address[9:2];

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    assign bank_enable[bank] = write_valid ? (write_address[1:0] == 2'(bank)) : (issue_valid && (issue_address[1:0] == 2'(bank)));

    node_bank_ram u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (write_valid),
      .address    (bank_row),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // FETCH
  logic [1:0]           fetch_bank;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [9:0]           fetch_address;
  logic                 fetch_clk;
  logic [63:0]          fetch_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      slab_valid  <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      slab_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank    <= issue_address[1:0];
    fetch_slot    <= issue_slot;
    fetch_address <= issue_address;
  end

  assign fetch_word = bank_data[fetch_bank];

  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    slab_slot    <= fetch_slot;
    slab_address <= fetch_address;
    slab_node    <= fetch_word[47:0];
  end

endmodule
