`timescale 1ns/1ps

module svot_cluster_tb;

  // CASE LIMITS
  localparam int MAX_TREES   = 4;
  localparam int MAX_RAYS    = 1024;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_WRITES  = 8192;
  localparam int NODES       = 1024;
  localparam int PARTITIONS  = 8;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT      = 12'h00C;
  localparam logic [11:0] ADDR_RAYS_IN       = 12'h010;
  localparam logic [11:0] ADDR_INTERVALS_OUT = 12'h014;
  localparam logic [11:0] ADDR_STEPS         = 12'h018;
  localparam logic [11:0] ADDR_RESTARTS      = 12'h01C;
  localparam logic [11:0] ADDR_NODE_WRITES   = 12'h020;
  localparam logic [11:0] ADDR_RAYS_DONE     = 12'h024;
  localparam logic [11:0] ADDR_CYCLES        = 12'h028;
  localparam logic [31:0] ID_VALUE   = 32'h53564F54;
  localparam logic [31:0] CTRL_RESET = 32'h0000FF01;
  localparam logic [31:0] CTRL_BITS  = 32'h0000FF01;

  localparam int STATUS_CORE_READY    = 0;
  localparam int STATUS_OCTREE_VALID  = 1;
  localparam int STATUS_LOAD_ACTIVE   = 2;
  localparam int STATUS_RAYS_RESIDENT = 3;
  localparam int STATUS_SNAPSHOT_BUSY = 4;

  // Ports close within three clk edges of rst_n falling; the fourth edge is
  // the first at which no transfer may complete.
  localparam int RESET_CLOSE_EDGE = 4;
  localparam int RESET_STRETCH    = 16;

  // Both resets are first released after twelve pclk cycles, which covers
  // the ten cycles of its own clock that each one needs at power-up.
  localparam int POWER_UP_PCLK_CYCLES = 12;

  // A partition holds 32 rays in its slots; its input queue and the
  // distributor's input register add a few more.
  localparam int PARTITION_HOLD = 44;

  // THROUGHPUT BOUNDS
  localparam real STEP_RATE_MIN = 0.98;
  localparam real RAY_RATE_MIN  = 0.95;

  // TEN RAYS A PARTITION
  localparam int FLIGHT_RAYS     = 10 * PARTITIONS;
  localparam int FLIGHT_SETTLE   = 200;
  localparam int FLIGHT_WINDOW   = 2000;

  // PARTITION ROUTING
  // After the last ray of a group is accepted, the mask is held this long so
  // that the rays still in the input register reach their partition.
  localparam int ROUTE_SETTLE = 48;

  // MERGE SHARE
  // While every partition has records waiting, partition p sends one record
  // in SHARE_PART[p] at the port; the check allows half of that.
  localparam int SHARE_RECORDS  = 256;
  localparam int SHARE_PART [PARTITIONS] = '{16, 16, 8, 4, 16, 16, 8, 4};

  // RAYS TAKEN WITH THE INTERVAL PORT HELD
  localparam int HOLD_RAYS_MIN  = 38;
  localparam int HOLD_QUIET     = 400;

  typedef enum int {IVL_ALWAYS, IVL_RANDOM, IVL_BURSTS, IVL_HOLD} ivl_mode_t;

  // CLOCKS AND RESETS
  real  period_ns = 1.111;
  real  clk_high_ns;
  real  clk_low_ns;
  real  pclk_half_ns = 5.015;  // 10.03 ns, so the two clocks drift through every phase
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // DUT PORTS
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [159:0] ray_data = '0;
  logic         nld_valid = 1'b0;
  logic         nld_ready;
  logic [9:0]   nld_addr = '0;
  logic [63:0]  nld_data = '0;
  logic         ivl_valid;
  logic         ivl_ready = 1'b0;
  logic [87:0]  ivl_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  svot_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_data    (ray_data),
    .nld_valid   (nld_valid),
    .nld_ready   (nld_ready),
    .nld_addr    (nld_addr),
    .nld_data    (nld_data),
    .ivl_valid   (ivl_valid),
    .ivl_ready   (ivl_ready),
    .ivl_data    (ivl_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASES
  string        test_name;
  string        suite;
  logic [31:0]  case_info [0:4+2*MAX_TREES-1];
  logic [63:0]  octree [0:MAX_TREES*NODES-1];
  logic [79:0]  load_list [0:MAX_WRITES-1];
  logic [159:0] rays [0:MAX_RAYS-1];
  logic [87:0]  expected [0:MAX_RECORDS-1];
  logic [79:0]  expected_index [0:MAX_TREES*MAX_RAYS-1];
  int           tree_count;
  int           ray_count;
  int           ray_of_id [0:65535];

  // RAY STATE
  bit      ray_active [MAX_RAYS];
  int      ray_tree [MAX_RAYS];
  int      ray_next [MAX_RAYS];
  int      ray_left [MAX_RAYS];
  longint  ray_accept_cycle [MAX_RAYS];
  int      ray_completions [MAX_RAYS];

  // OWN COUNTS SINCE THE LAST CORE RESET
  longint  cycle = 0;
  longint  edges_since_rise = 0;
  int      count_rays_in;
  int      count_records;
  int      count_node_writes;
  int      count_rays_done;
  longint  count_steps;
  longint  count_restarts;
  int      resident;
  int      total_rays_done = 0;
  int      total_records = 0;
  int      rays_lost = 0;
  int      core_resets = 0;
  int      loads_done = 0;
  longint  fill_cycles [$];

  // OCTREE STATE
  bit      octree_loaded;
  bit      load_in_progress;
  int      current_tree = -1;
  int      loading_tree = -1;
  int      load_epoch = 0;
  int      nld_pending_edges;
  int      nld_ready_latency_max = 0;
  int      ray_stop_latency_max = 0;
  int      reset_fire_edge_max = 0;

  // RESET STATE
  int      reset_falls = 0;
  bit      reset_window = 1'b0;
  int      reset_edges = 0;
  bit      ports_closed = 1'b0;
  bit      checks_on = 1'b0;

  // PORT RULES
  bit          ivl_hold_pending = 1'b0;
  logic [87:0] ivl_hold_data;
  bit          expect_intake_closed = 1'b0;
  bit          window_open = 1'b0;
  int          window_min_resident;

  // DRIVER CONTROLS
  int          ray_queue [$];
  int          ray_valid_pct = 100;
  bit          ray_pause = 1'b0;
  logic [79:0] nld_queue [$];
  int          nld_valid_pct = 100;
  bit          nld_restart = 1'b0;
  bit          nld_abort = 1'b0;
  ivl_mode_t   ivl_mode = IVL_ALWAYS;
  int          ivl_ready_pct = 100;
  int          burst_left = 0;
  bit          burst_state = 1'b1;
  real         watchdog_ns = 1.0e6;
  int          flight_target = 0;
  int          flight_next = 0;
  longint      flight_samples;
  longint      flight_sum;
  int          flight_min;
  int          flight_max;
  int          apb_waits_max = 0;
  bit          status_load_active_unloaded = 1'b0;

  // MERGE SHARE STATE
  int          route_partition = -1;
  int          ray_partition [MAX_RAYS];
  bit          share_open = 1'b0;
  int          share_records;
  int          share_seen [PARTITIONS];

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns);
      pclk = 1'b0;
      #(pclk_half_ns);
    end
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
  end

  task automatic set_watchdog(int cycles);
    watchdog_ns = $realtime + cycles * period_ns + 20000.0;
  endtask

  // REPORTING
  task automatic fail(string message);
    $display("BENCH FAIL test=%s t=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    $error("%s", message);
    $finish;
  endtask

  function automatic string record_text(logic [87:0] word);
    return $sformatf("id=%04h last=%0d hit=%0d payload=%06h t_entry=%06h t_exit=%06h",
                     word[15:0], word[16], word[17], word[39:18], word[63:40], word[87:64]);
  endfunction

  // CASE FILES
  task automatic read_suite(string name);
    suite = name;
    $readmemh({"tests/cases/", name, "_info.hex"}, case_info);
    $readmemh({"tests/cases/", name, "_octree.hex"}, octree);
    $readmemh({"tests/cases/", name, "_load.hex"}, load_list);
    $readmemh({"tests/cases/", name, "_rays.hex"}, rays);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expected);
    $readmemh({"tests/cases/", name, "_index.hex"}, expected_index);
    tree_count = int'(case_info[0]);
    ray_count  = int'(case_info[1]);
    if (tree_count < 1 || tree_count > MAX_TREES || ray_count < 1 || ray_count > MAX_RAYS
        || case_info[2] > MAX_RECORDS || case_info[3] > MAX_WRITES) begin
      fail($sformatf("case files of %s missing or too large", name));
    end
    foreach (ray_of_id[i]) ray_of_id[i] = -1;
    for (int i = 0; i < ray_count; i++) begin
      ray_of_id[rays[i][15:0]] = i;
      ray_active[i] = 1'b0;
      ray_completions[i] = 0;
    end
    $display("suite %s: %0d octrees, %0d rays, %0d expected records", name, tree_count, ray_count,
             case_info[2]);
  endtask

  function automatic longint index_field(int tree, int ray, int low, int width);
    logic [79:0] entry;
    entry = expected_index[tree * ray_count + ray];
    return longint'((entry >> low) & ((80'd1 << width) - 1));
  endfunction

  // RAY SOURCE
  always @(posedge clk) begin
    if (ray_valid && ray_ready && ray_queue.size() > 0) begin
      void'(ray_queue.pop_front());
    end
    if (ray_pause) begin
      ray_valid <= 1'b0;
    end else if (!ray_valid || ray_ready) begin
      if (ray_queue.size() > 0 && $urandom_range(99) < ray_valid_pct) begin
        ray_valid <= 1'b1;
        ray_data  <= rays[ray_queue[0]];
      end else begin
        ray_valid <= 1'b0;
        ray_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // RAYS IN FLIGHT
  // Each finished ray is replaced at once, by the next ray of the suite that
  // is neither resident nor queued.
  always @(negedge clk) begin
    if (flight_target > 0) begin
      while (resident + ray_queue.size() < flight_target) begin
        while (ray_active[flight_next] || flight_next inside {ray_queue}) begin
          flight_next = (flight_next + 1) % ray_count;
        end
        ray_queue.push_back(flight_next);
        flight_next = (flight_next + 1) % ray_count;
      end
    end
    if (window_open) begin
      flight_samples++;
      flight_sum += resident;
      if (resident < flight_min) flight_min = resident;
      if (resident > flight_max) flight_max = resident;
    end
  end

  // NODE-LOAD SOURCE
  always @(posedge clk) begin
    if (nld_valid && nld_ready && nld_queue.size() > 0) begin
      void'(nld_queue.pop_front());
    end
    if (nld_abort) begin
      nld_queue.delete();
      nld_valid <= 1'b0;
      nld_abort = 1'b0;
    end else if (nld_restart || !nld_valid || nld_ready) begin
      nld_restart = 1'b0;
      if (nld_queue.size() > 0 && $urandom_range(99) < nld_valid_pct) begin
        nld_valid <= 1'b1;
        nld_addr  <= nld_queue[0][73:64];
        nld_data  <= nld_queue[0][63:0];
      end else begin
        nld_valid <= 1'b0;
        nld_addr  <= 10'($urandom);
        nld_data  <= {$urandom, $urandom};
      end
    end
  end

  // INTERVAL SINK
  always @(posedge clk) begin
    case (ivl_mode)
      IVL_ALWAYS: ivl_ready <= 1'b1;
      IVL_RANDOM: ivl_ready <= $urandom_range(99) < ivl_ready_pct;
      IVL_BURSTS: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left  = burst_state ? $urandom_range(1, 60) : $urandom_range(1, 150);
        end
        burst_left--;
        ivl_ready <= burst_state;
      end
      default: ivl_ready <= 1'b0;
    endcase
  end

  // PORT MONITOR
  always @(negedge rst_n) begin
    reset_falls++;
    reset_window = 1'b1;
    reset_edges = 0;
    ivl_hold_pending = 1'b0;
  end

  task automatic void_core();
    int lost;
    lost = 0;
    for (int i = 0; i < ray_count; i++) begin
      if (ray_active[i]) begin
        ray_active[i] = 1'b0;
        lost++;
      end
    end
    rays_lost += lost;
    core_resets++;
    count_rays_in = 0;
    count_records = 0;
    count_node_writes = 0;
    count_rays_done = 0;
    count_steps = 0;
    count_restarts = 0;
    resident = 0;
    octree_loaded = 1'b0;
    load_in_progress = 1'b0;
    nld_pending_edges = 0;
    fill_cycles.delete();
    if (load_epoch < reset_falls) nld_abort = 1'b1;
  endtask

  task automatic accept_ray(logic [159:0] word);
    int index;
    index = ray_of_id[word[15:0]];
    if (index < 0 || rays[index] !== word) fail($sformatf("bench sent an unknown ray %h", word));
    if (ray_active[index]) fail($sformatf("bench sent ray id %04h twice", word[15:0]));
    if (!octree_loaded || load_in_progress) begin
      fail($sformatf("ray id %04h accepted without a complete octree", word[15:0]));
    end
    ray_active[index] = 1'b1;
    ray_tree[index] = current_tree;
    ray_next[index] = int'(index_field(current_tree, index, 0, 32));
    ray_left[index] = int'(index_field(current_tree, index, 32, 16));
    ray_accept_cycle[index] = cycle;
    ray_partition[index] = route_partition;
    count_rays_in++;
    count_steps += index_field(current_tree, index, 48, 16);
    count_restarts += index_field(current_tree, index, 64, 16);
    resident++;
    if (fill_cycles.size() < 256) fill_cycles.push_back(cycle);
  endtask

  task automatic share_count(int index);
    if (share_records < SHARE_RECORDS && ray_partition[index] >= 0) share_seen[ray_partition[index]]++;
    share_records++;
  endtask

  task automatic open_share();
    foreach (share_seen[p]) share_seen[p] = 0;
    share_records = 0;
    share_open = 1'b1;
  endtask

  task automatic accept_record(logic [87:0] word);
    int index;
    logic [87:0] want;
    index = ray_of_id[word[15:0]];
    if (index < 0 || !ray_active[index]) begin
      fail($sformatf("record for a ray that is unknown, lost or finished: %s", record_text(word)));
    end
    want = expected[ray_next[index]];
    if (word !== want) begin
      fail($sformatf("ray %04h (octree %0d, accepted at cycle %0d) record %0d: expected %s, got %s",
                     word[15:0], ray_tree[index], ray_accept_cycle[index],
                     ray_next[index] - int'(index_field(ray_tree[index], index, 0, 32)),
                     record_text(want), record_text(word)));
    end
    if (share_open) share_count(index);
    ray_next[index]++;
    ray_left[index]--;
    count_records++;
    total_records++;
    if (word[16]) begin
      ray_active[index] = 1'b0;
      ray_completions[index]++;
      count_rays_done++;
      total_rays_done++;
      resident--;
    end
  endtask

  task automatic accept_node_write(logic [9:0] address, logic [63:0] word);
    count_node_writes++;
    if (!load_in_progress) begin
      load_in_progress = 1'b1;
      if (nld_pending_edges > nld_ready_latency_max) nld_ready_latency_max = nld_pending_edges;
    end
    if (word[63]) begin
      load_in_progress = 1'b0;
      octree_loaded = 1'b1;
      current_tree = loading_tree;
      nld_pending_edges = 0;
      loads_done++;
    end
  endtask

  always @(posedge clk) begin
    bit ray_fire;
    bit nld_fire;
    bit ivl_fire;

    cycle++;
    edges_since_rise = rst_n ? edges_since_rise + 1 : 0;
    if (reset_window) begin
      reset_edges++;
      if (reset_edges == RESET_CLOSE_EDGE) begin
        reset_window = 1'b0;
        ports_closed = 1'b1;
        checks_on = 1'b1;
        void_core();
      end
    end

    ray_fire = ray_valid && ray_ready;
    nld_fire = nld_valid && nld_ready;
    ivl_fire = ivl_valid && ivl_ready;

    if (checks_on && !reset_window) begin
      if ($isunknown({ray_ready, nld_ready, ivl_valid})) fail("ray_ready, nld_ready or ivl_valid unknown");
      if (ivl_valid && $isunknown(ivl_data)) fail("ivl_data unknown while ivl_valid");
    end

    if (ports_closed) begin
      if (ray_ready || ivl_valid) fail("ray_ready or ivl_valid high while the core is in reset");
      if (nld_ready) begin
        if (!rst_n || edges_since_rise < RESET_STRETCH) begin
          fail($sformatf("nld_ready high %0d edges after rst_n rose", edges_since_rise));
        end
        ports_closed = 1'b0;
      end
    end

    if (checks_on && !ports_closed) begin
      if (ray_ready && nld_ready) fail("ray_ready and nld_ready high together");
      if (ray_ready && !octree_loaded) fail("ray_ready high before a complete node load");
      if (ray_ready && load_in_progress) fail("ray_ready high during a node load");
      if (ray_ready && nld_pending_edges >= 3) begin
        fail($sformatf("ray_ready still high %0d edges after nld_valid", nld_pending_edges));
      end
      if (ray_ready && expect_intake_closed) fail("ray_ready high with intake_enable clear");
      if (ivl_hold_pending && !reset_window && !(ivl_valid && ivl_data === ivl_hold_data)) begin
        fail($sformatf("interval withdrawn or changed before its transfer: was %s",
                       record_text(ivl_hold_data)));
      end
    end
    ivl_hold_pending = ivl_valid && !ivl_ready && rst_n && !reset_window && !ports_closed;
    ivl_hold_data = ivl_data;

    if (ray_fire && nld_pending_edges > ray_stop_latency_max) ray_stop_latency_max = nld_pending_edges;
    if (reset_window && (ray_fire || nld_fire || ivl_fire) && reset_edges > reset_fire_edge_max) begin
      reset_fire_edge_max = reset_edges;
    end
    if (nld_valid && !load_in_progress && !nld_fire) nld_pending_edges++;

    if (ray_fire) accept_ray(ray_data);
    if (nld_fire) accept_node_write(nld_addr, nld_data);
    if (ivl_fire) accept_record(ivl_data);

    if (window_open && resident < window_min_resident) window_min_resident = resident;
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    int waits;
    waits = 0;
    aborted = 1'b0;
    if (!immediate) @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 2000) fail($sformatf("APB access to %03h never completed", address));
    end
    if (waits > apb_waits_max) apb_waits_max = waits;
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= 12'($urandom);
    apb_pwdata  <= $urandom;
    if (!aborted && ($isunknown(error) || (!write && $isunknown(read_data)))) begin
      fail($sformatf("APB access to %03h returned unknown data or pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 1'b0, value, error, aborted);
    if (error) fail($sformatf("pslverr on read of %03h", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== want) fail($sformatf("%s: read %03h = %08h, expected %08h", what, address, value, want));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit want_error);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, value, 1'b0, unused, error, aborted);
    if (error !== want_error) begin
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", value, address, error, want_error));
    end
  endtask

  task automatic snapshot();
    apb_write(ADDR_SNAPSHOT, $urandom, 1'b0);
  endtask

  task automatic write_ctrl(logic [31:0] value);
    apb_write(ADDR_CTRL, value, 1'b0);
  endtask

  function automatic logic [31:0] ctrl_value(logic [7:0] mask, bit intake);
    return {16'h0, mask, 7'h0, intake};
  endfunction

  // load_active before the first load is left open by the register map, so it
  // is masked here and only checked during and after a load.
  task automatic expect_status(logic [31:0] want, string what);
    logic [31:0] value;
    apb_read(ADDR_STATUS, value);
    if ((value & ~32'h4) !== want) fail($sformatf("%s: STATUS = %08h, expected %08h", what, value, want));
    if (!octree_loaded) status_load_active_unloaded = value[STATUS_LOAD_ACTIVE];
  endtask

  task automatic wait_status(int bit_index, bit want, int pclk_limit, string what);
    logic [31:0] value;
    for (int i = 0; i < pclk_limit; i++) begin
      apb_read(ADDR_STATUS, value);
      if (value[31:5] !== '0) fail($sformatf("STATUS reserved bits set: %08h", value));
      if (value[bit_index] === want) return;
    end
    fail($sformatf("STATUS bit %0d never read %0d (%s)", bit_index, want, what));
  endtask

  // TRAFFIC HELPERS
  task automatic start_load(int tree, bit from_list, int valid_pct);
    int first;
    int count;
    if (tree >= tree_count) fail("bench asked for a missing octree");
    nld_queue.delete();
    if (from_list) begin
      first = int'(case_info[4 + 2 * tree]);
      count = int'(case_info[5 + 2 * tree]);
      for (int k = 0; k < count; k++) nld_queue.push_back(load_list[first + k]);
    end else begin
      for (int a = 0; a < NODES; a++) begin
        logic [63:0] word;
        word = octree[tree * NODES + a];
        word[63] = (a == NODES - 1);
        nld_queue.push_back({6'h0, 10'(a), word});
      end
    end
    loading_tree = tree;
    load_epoch = reset_falls;
    nld_valid_pct = valid_pct;
    nld_abort = 1'b0;
    nld_restart = 1'b1;
  endtask

  task automatic load_octree(int tree, bit from_list, int valid_pct);
    int loads_before;
    @(negedge clk);
    loads_before = loads_done;
    start_load(tree, from_list, valid_pct);
    wait_cycles_until_load(loads_before, 400000);
  endtask

  task automatic wait_cycles_until_load(int loads_before, int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (loads_done > loads_before && nld_queue.size() == 0) return;
    end
    fail($sformatf("node load of octree %0d did not complete: %0d writes left, nld_ready %0b",
                   loading_tree, nld_queue.size(), nld_ready));
  endtask

  // Ray i of the range goes to partition (i + shift) % PARTITIONS, one
  // partition at a time through partition_mask.
  task automatic send_routed(int first, int count, int shift);
    for (int p = 0; p < PARTITIONS; p++) begin
      int target;
      write_ctrl(ctrl_value(8'(1 << p), 1'b1));
      @(negedge clk);
      route_partition = p;
      target = count_rays_in;
      for (int i = first; i < first + count; i++) begin
        if ((i + shift) % PARTITIONS == p) begin
          ray_queue.push_back(i % ray_count);
          target++;
        end
      end
      wait_rays_in(target, 8000);
      wait_cycles(ROUTE_SETTLE);
      route_partition = -1;
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic wait_intake_quiet(int quiet, int limit);
    int last_count;
    int still;
    last_count = count_rays_in;
    still = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (count_rays_in != last_count) begin
        last_count = count_rays_in;
        still = 0;
      end else if (++still >= quiet) begin
        return;
      end
    end
    fail($sformatf("rays still accepted after %0d cycles with ivl_ready held low", limit));
  endtask

  task automatic send_rays(int first, int count);
    @(negedge clk);
    for (int i = first; i < first + count; i++) ray_queue.push_back(i % ray_count);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_rays_in(int target, int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (count_rays_in >= target) return;
    end
    fail($sformatf("only %0d of %0d rays accepted", count_rays_in, target));
  endtask

  task automatic wait_idle(int limit);
    int shown;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (resident == 0 && ray_queue.size() == 0 && !ray_valid && !ivl_valid) return;
    end
    shown = 0;
    for (int i = 0; i < ray_count && shown < 8; i++) begin
      if (ray_active[i]) begin
        $display("  ray %04h on octree %0d: %0d records missing, accepted at cycle %0d",
                 rays[i][15:0], ray_tree[i], ray_left[i], ray_accept_cycle[i]);
        shown++;
      end
    end
    fail($sformatf("%0d rays never finished, %0d waiting to be sent", resident, ray_queue.size()));
  endtask

  // COUNTER CHECK
  task automatic check_counters(string where);
    longint cycles_before;
    logic [31:0] value;
    wait_cycles(8);
    cycles_before = edges_since_rise;
    snapshot();
    apb_expect(ADDR_RAYS_IN, 32'(count_rays_in), {where, ": RAYS_IN"});
    apb_expect(ADDR_INTERVALS_OUT, 32'(count_records), {where, ": INTERVALS_OUT"});
    apb_expect(ADDR_STEPS, 32'(count_steps), {where, ": STEPS"});
    apb_expect(ADDR_RESTARTS, 32'(count_restarts), {where, ": RESTARTS"});
    apb_expect(ADDR_NODE_WRITES, 32'(count_node_writes), {where, ": NODE_WRITES"});
    apb_expect(ADDR_RAYS_DONE, 32'(count_rays_done), {where, ": RAYS_DONE"});
    apb_read(ADDR_CYCLES, value);
    if (longint'(value) + 64 < cycles_before || longint'(value) + RESET_STRETCH > edges_since_rise) begin
      fail($sformatf("%s: CYCLES %0d outside [%0d, %0d]", where, value, cycles_before - 64,
                     edges_since_rise - RESET_STRETCH));
    end
    $display("counters at %s: rays_in %0d, intervals_out %0d, steps %0d, restarts %0d, node_writes %0d",
             where, count_rays_in, count_records, count_steps, count_restarts, count_node_writes);
  endtask

  // RESETS
  task automatic start_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic end_core_reset();
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_open(int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (!ports_closed && !reset_window) return;
    end
    fail("ports did not reopen after the core reset");
  endtask

  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (POWER_UP_PCLK_CYCLES) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    end_core_reset();
    wait_status(STATUS_CORE_READY, 1'b1, 200, "after power-on reset");
  endtask

  task automatic finish_pass();
    $display("SUMMARY test=%s suite=%s rays_done=%0d records=%0d loads=%0d core_resets=%0d rays_lost=%0d cycles=%0d",
             test_name, suite, total_rays_done, total_records, loads_done, core_resets, rays_lost, cycle);
    $display("SUMMARY nld_valid to ray stop max %0d edges, last transfer after rst_n fell at edge %0d, APB wait states max %0d",
             ray_stop_latency_max, reset_fire_edge_max, apb_waits_max);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] steps_start;
    logic [31:0] steps_end;
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    real window_start;
    real window_end;
    real step_rate;
    real ray_rate;
    longint fill_span;
    longint longest_gap;
    int window_records;

    read_suite("workload");
    set_watchdog(60000);
    power_on();
    load_octree(0, 1'b0, 100);
    ivl_mode = IVL_ALWAYS;
    ray_valid_pct = 100;
    send_rays(0, ray_count);

    wait_rays_in(256, 4000);
    fill_span = fill_cycles[255] - fill_cycles[0] + 1;
    ray_rate = 256.0 / real'(fill_span);
    longest_gap = 0;
    for (int k = 1; k < 256; k++) begin
      if (fill_cycles[k] - fill_cycles[k - 1] > longest_gap) longest_gap = fill_cycles[k] - fill_cycles[k - 1];
    end
    $display("fill: 256 rays accepted in %0d cycles, longest gap %0d cycles", fill_span, longest_gap);
    if (ray_rate < RAY_RATE_MIN) begin
      fail($sformatf("ray_rate %0.4f while 256 rays fill the cluster, below %0.2f", ray_rate, RAY_RATE_MIN));
    end

    wait_cycles(600);
    snapshot();
    apb_read(ADDR_STEPS, steps_start);
    apb_read(ADDR_CYCLES, cycles_start);
    window_start = $realtime;
    window_records = count_records;
    window_min_resident = resident;
    window_open = 1'b1;

    wait_cycles(2500);
    window_open = 1'b0;
    window_end = $realtime;
    window_records = count_records - window_records;
    snapshot();
    apb_read(ADDR_STEPS, steps_end);
    apb_read(ADDR_CYCLES, cycles_end);
    if (ray_queue.size() == 0) fail("workload ran out of rays inside the window");
    @(negedge clk);
    while (ray_queue.size() > (ray_valid ? 1 : 0)) void'(ray_queue.pop_back());

    step_rate = real'(steps_end - steps_start) / real'(cycles_end - cycles_start) / PARTITIONS;
    if (step_rate < STEP_RATE_MIN) begin
      fail($sformatf("step_rate %0.4f in the window, below %0.2f", step_rate, STEP_RATE_MIN));
    end
    if (window_min_resident < PARTITIONS * 32) begin
      fail($sformatf("only %0d rays resident in the window, so some slots were empty", window_min_resident));
    end

    wait_idle(60000);
    check_counters("end of workload");
    $display("FIGURE step_rate %0.4f", step_rate);
    $display("FIGURE ray_rate %0.4f", ray_rate);
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
    $display("FIGURE window_min_resident %0d", window_min_resident);
    $display("FIGURE interval_rate %0.4f", real'(window_records) / real'(cycles_end - cycles_start));
  endtask

  task automatic test_random();
    read_suite("random");
    set_watchdog(60000);
    power_on();
    ivl_mode = IVL_RANDOM;
    ivl_ready_pct = 85;
    ray_valid_pct = 80;
    load_octree(0, 1'b1, 70);
    for (int tree = 1; tree <= tree_count; tree++) begin
      int first;
      first = (tree - 1) * (ray_count / tree_count);
      send_rays(first, ray_count / tree_count);
      wait_rays_in(count_rays_in + ray_count / tree_count / 2, 20000);
      if (tree < tree_count) begin
        ivl_mode = tree % 2 ? IVL_BURSTS : IVL_RANDOM;
        load_octree(tree, 1'b1, 60 + 10 * tree);
      end
    end
    wait_idle(60000);
    check_counters("end of random");
  endtask

  task automatic test_overflow();
    read_suite("overflow");
    set_watchdog(40000);
    power_on();
    ivl_mode = IVL_RANDOM;
    ivl_ready_pct = 90;
    for (int tree = 0; tree < tree_count; tree++) begin
      load_octree(tree, 1'b1, 100);
      send_rays(0, ray_count);
      wait_idle(60000);
      for (int shift = 0; shift < PARTITIONS; shift++) begin
        send_routed(0, ray_count, shift);
        wait_idle(60000);
      end
      check_counters($sformatf("overflow octree %0d", tree));
    end
    if (count_restarts == 0) fail("overflow cases made no restart");
  endtask

  task automatic test_node_load();
    int active_before [$];
    int loads_before;
    read_suite("nodeload");
    set_watchdog(60000);
    power_on();
    ivl_mode = IVL_ALWAYS;
    ray_valid_pct = 100;
    load_octree(0, 1'b0, 100);

    // Load in mid-traffic
    send_rays(0, ray_count);
    wait_rays_in(100, 20000);
    @(negedge clk);
    loads_before = loads_done;
    start_load(1, 1'b1, 100);
    while (!load_in_progress) @(negedge clk);
    for (int i = 0; i < ray_count; i++) if (ray_active[i]) active_before.push_back(i);
    if (active_before.size() > 0) begin
      $display("%0d rays still had records queued at the first node write", active_before.size());
    end
    wait_cycles(400);
    foreach (active_before[k]) begin
      if (ray_active[active_before[k]]) begin
        fail($sformatf("ray %04h still resident 400 cycles after the first node write",
                       rays[active_before[k]][15:0]));
      end
    end
    wait_cycles_until_load(loads_before, 40000);
    wait_rays_in(160, 20000);

    // Load with gaps while a ray waits
    @(negedge clk);
    loads_before = loads_done;
    start_load(0, 1'b1, 25);
    wait_cycles_until_load(loads_before, 80000);
    if (ray_queue.size() == 0) fail("no ray waited through the load");
    wait_idle(60000);
    check_counters("end of node_load");
  endtask

  task automatic test_backpressure();
    logic [31:0] steps_a;
    logic [31:0] steps_b;
    read_suite("overflow");
    set_watchdog(60000);
    power_on();
    ivl_mode = IVL_ALWAYS;
    load_octree(0, 1'b1, 100);
    send_rays(0, ray_count);
    wait_rays_in(16, 4000);
    ivl_mode = IVL_HOLD;
    wait_cycles(2000);
    snapshot();
    apb_read(ADDR_STEPS, steps_a);
    wait_cycles(1000);
    snapshot();
    apb_read(ADDR_STEPS, steps_b);
    if (steps_b !== steps_a) fail($sformatf("steps went on under a full interval queue: %0d to %0d", steps_a, steps_b));
    if (!ivl_valid) fail("no interval waiting while ivl_ready was held low");
    ivl_mode = IVL_ALWAYS;
    wait_idle(60000);

    ivl_mode = IVL_BURSTS;
    load_octree(1, 1'b1, 100);
    send_rays(0, ray_count);
    wait_idle(200000);

    // Merge share once every partition has records waiting
    ivl_mode = IVL_HOLD;
    send_routed(0, ray_count, 0);
    wait_cycles(1000);
    open_share();
    ivl_mode = IVL_ALWAYS;
    for (int i = 0; share_records < SHARE_RECORDS; i++) begin
      if (i == 20000) fail($sformatf("only %0d records after ivl_ready rose", share_records));
      @(negedge clk);
    end
    share_open = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      int least;
      least = SHARE_RECORDS / SHARE_PART[p] / 2;
      $display("merge share: partition %0d sent %0d of the first %0d records", p, share_seen[p], SHARE_RECORDS);
      if (share_seen[p] < least) begin
        fail($sformatf("partition %0d sent %0d of the first %0d records with records waiting, below %0d", p,
                       share_seen[p], SHARE_RECORDS, least));
      end
    end
    wait_idle(60000);
    check_counters("end of backpressure");
  endtask

  task automatic test_core_reset();
    int writes_before;
    read_suite("nodeload");
    set_watchdog(60000);
    power_on();
    ivl_mode = IVL_ALWAYS;
    load_octree(0, 1'b0, 100);

    // Mid-traffic reset with transfers offered throughout
    send_rays(0, 200);
    wait_rays_in(120, 20000);
    @(negedge clk);
    start_core_reset();
    wait_cycles(RESET_CLOSE_EDGE + 1);
    start_load(1, 1'b1, 100);
    wait_cycles(30);
    end_core_reset();
    wait_ports_open(200);
    wait_cycles_until_load(loads_done, 40000);
    wait_idle(60000);
    check_counters("after mid-traffic reset");

    // One-cycle pulse
    send_rays(200, 60);
    wait_rays_in(count_rays_in + 40, 20000);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #(period_ns);
    rst_n = 1'b1;
    ray_pause = 1'b1;
    @(negedge clk);
    ray_queue.delete();
    start_load(1, 1'b1, 100);
    wait_ports_open(200);
    wait_cycles_until_load(loads_done, 40000);
    if (count_rays_in != 0 || resident != 0) fail("rays survived the one-cycle reset pulse");
    check_counters("after one-cycle pulse");

    // Ray and node write offered in the first cycle after rst_n rises
    start_core_reset();
    wait_cycles(24);
    @(posedge clk);
    #(period_ns * 0.9);
    rst_n = 1'b1;
    ray_queue.push_back(0);
    ray_queue.push_back(1);
    ray_pause = 1'b0;
    start_load(0, 1'b1, 100);
    wait_ports_open(200);
    wait_cycles_until_load(loads_done, 40000);
    wait_idle(20000);
    if (ray_completions[0] == 0 || ray_completions[1] == 0) fail("rays offered at reset release never finished");

    // Reset in the middle of a node load, then a full reload
    @(negedge clk);
    writes_before = count_node_writes;
    start_load(1, 1'b1, 100);
    while (count_node_writes < writes_before + 300) @(negedge clk);
    start_core_reset();
    wait_cycles(20);
    end_core_reset();
    load_octree(0, 1'b1, 100);
    for (int p = 0; p < PARTITIONS; p++) begin
      write_ctrl(ctrl_value(8'(1 << p), 1'b1));
      send_rays(0, 24);
      wait_idle(40000);
    end
    write_ctrl(CTRL_RESET);
    check_counters("end of core_reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    read_suite("random");
    set_watchdog(60000);
    power_on();
    ivl_mode = IVL_RANDOM;
    ivl_ready_pct = 90;
    load_octree(1, 1'b1, 100);
    write_ctrl(ctrl_value(8'hF0, 1'b1));
    send_rays(0, ray_count);
    wait_rays_in(60, 20000);

    // A snapshot is made the last handshake before presetn. A late
    // acknowledge would then bring its counts back into the cleared registers.
    snapshot();
    apb_read(ADDR_RAYS_IN, value);
    if (value == 0) fail("snapshot before presetn shows no rays");

    // presetn alone in mid-traffic, no transfer in flight
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, 1'b1, value, error, aborted);
    if (error || value !== CTRL_RESET) fail($sformatf("first read of CTRL after presetn: %08h err %0d", value, error));
    apb_expect(ADDR_ID, ID_VALUE, "ID after presetn");
    for (logic [11:0] a = ADDR_RAYS_IN; a <= ADDR_CYCLES; a += 4) apb_expect(a, 32'h0, "count register after presetn");
    snapshot();
    apb_expect(ADDR_CTRL, ctrl_value(8'hF0, 1'b1), "core CTRL kept through presetn");
    apb_read(ADDR_RAYS_IN, value);
    if (value == 0) fail("RAYS_IN lost by presetn");

    // presetn during a CTRL write, then a write in the first cycle after
    for (int k = 0; k < 8; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = ctrl_value(8'h0F << (k % 5), 1'b1);
      new_value = ctrl_value(8'hF0 >> (k % 3) | 8'h01, 1'b1);
      fork
        apb_transfer(1'b1, ADDR_CTRL, old_value, 1'b0, unused, error, aborted);
        begin
          repeat (1 + k % 3) @(posedge pclk);
          #(1.3 + 1.1 * k);
          presetn = 1'b0;
        end
      join
      repeat (2 + k % 2) @(posedge pclk);
      #0.3;
      presetn = 1'b1;
      apb_transfer(1'b1, ADDR_CTRL, new_value, 1'b1, unused, error, aborted);
      if (error || aborted) begin
        fail($sformatf("CTRL write in the first cycle after presetn: pslverr %0d, aborted %0d", error, aborted));
      end
      apb_expect(ADDR_CTRL, new_value, "CTRL after the first write");
      snapshot();
      apb_expect(ADDR_CTRL, new_value, "core CTRL after the first write");
    end
    write_ctrl(CTRL_RESET);

    wait_idle(80000);
    check_counters("end of apb_reset");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] steps_a;
    logic [31:0] steps_b;
    logic [31:0] cycles_a;
    logic [31:0] cycles_b;
    logic [31:0] held [7];
    logic [11:0] unmapped [5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    bit seen;
    real rate;
    read_suite("workload");
    set_watchdog(60000);
    power_on();
    ivl_mode = IVL_ALWAYS;

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    for (logic [11:0] a = ADDR_RAYS_IN; a <= ADDR_CYCLES; a += 4) apb_expect(a, 32'h0, "count register reset value");
    expect_status(32'h1, "STATUS after reset");
    apb_expect(12'h001, ID_VALUE, "ID at byte address 001");
    apb_expect(12'h007, CTRL_RESET, "CTRL at byte address 007");

    // Unmapped addresses
    foreach (unmapped[k]) begin
      logic [11:0] address;
      bit error;
      bit aborted;
      address = unmapped[k];
      apb_transfer(1'b0, address, 32'h0, 1'b0, value, error, aborted);
      if (!error || value !== 32'h0) fail($sformatf("read of unmapped %03h: %08h pslverr %0d", address, value, error));
      apb_write(address, 32'hFFFFFFFF, 1'b1);
    end
    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after unmapped writes");
    apb_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");

    // CTRL read and write
    write_ctrl(32'hFFFFFFFF);
    apb_expect(ADDR_CTRL, CTRL_BITS, "CTRL undefined bits");
    write_ctrl(32'h00005A00);
    apb_expect(ADDR_CTRL, 32'h00005A00, "CTRL readback");
    snapshot();
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 8, "after a snapshot");
    apb_expect(ADDR_CTRL, 32'h00005A00, "core CTRL readback");
    for (int k = 1; k <= 4; k++) write_ctrl(ctrl_value(8'(k * 37), k[0]));
    snapshot();
    apb_expect(ADDR_CTRL, ctrl_value(8'(4 * 37), 1'b0), "core CTRL after back-to-back writes");

    // Load with gaps, watching STATUS
    @(negedge clk);
    start_load(0, 1'b0, 30);
    seen = 1'b0;
    while (loads_done == 0) begin
      apb_read(ADDR_STATUS, value);
      if (value[STATUS_LOAD_ACTIVE] && count_node_writes > 50 && count_node_writes < 900) seen = 1'b1;
    end
    if (!seen) fail("STATUS.load_active never read 1 during a node load");
    wait_status(STATUS_OCTREE_VALID, 1'b1, 8, "after the load");
    wait_status(STATUS_LOAD_ACTIVE, 1'b0, 8, "after the load");

    // intake_enable clear holds ray_ready low
    write_ctrl(ctrl_value(8'hFF, 1'b0));
    wait_cycles(4);
    expect_intake_closed = 1'b1;
    send_rays(0, 64);
    wait_cycles(300);
    if (count_rays_in != 0) fail("rays accepted with intake_enable clear");
    expect_intake_closed = 1'b0;

    // partition_mask: one partition, then two
    write_ctrl(ctrl_value(8'h01, 1'b1));
    wait_cycles(700);
    wait_status(STATUS_RAYS_RESIDENT, 1'b1, 8, "with rays in flight");
    if (count_rays_in - count_rays_done > PARTITION_HOLD) begin
      fail($sformatf("%0d rays resident with one partition enabled", count_rays_in - count_rays_done));
    end
    if (count_rays_in < 32) fail($sformatf("only %0d rays accepted by one partition", count_rays_in));
    snapshot();
    apb_read(ADDR_STEPS, steps_a);
    apb_read(ADDR_CYCLES, cycles_a);
    wait_cycles(400);
    snapshot();
    apb_read(ADDR_STEPS, steps_b);
    apb_read(ADDR_CYCLES, cycles_b);
    rate = real'(steps_b - steps_a) / real'(cycles_b - cycles_a);
    $display("partition_mask 01: %0d rays accepted, %0d finished, %0.3f steps a cycle", count_rays_in, count_rays_done, rate);
    if (rate > 1.0 || rate < 0.9) fail($sformatf("one partition stepped %0.3f a cycle", rate));
    write_ctrl(ctrl_value(8'h81, 1'b1));
    wait_cycles(150);
    snapshot();
    apb_read(ADDR_STEPS, steps_a);
    apb_read(ADDR_CYCLES, cycles_a);
    wait_cycles(300);
    snapshot();
    apb_read(ADDR_STEPS, steps_b);
    apb_read(ADDR_CYCLES, cycles_b);
    rate = real'(steps_b - steps_a) / real'(cycles_b - cycles_a);
    $display("partition_mask 81: %0d rays accepted, %0d finished, %0.3f steps a cycle", count_rays_in, count_rays_done, rate);
    if (rate > 2.0 || rate < 1.5) fail($sformatf("two partitions stepped %0.3f a cycle", rate));
    write_ctrl(CTRL_RESET);
    wait_idle(20000);
    wait_status(STATUS_RAYS_RESIDENT, 1'b0, 8, "when idle");

    // Rays taken with ivl_ready held low, one partition at a time. Nothing
    // drains, so each partition keeps what it took and the next mask moves
    // only the rays that wait in the input register.
    ivl_mode = IVL_HOLD;
    write_ctrl(ctrl_value(8'h01, 1'b1));
    send_rays(0, ray_count);
    for (int p = 0; p < PARTITIONS; p++) begin
      int taken;
      taken = count_rays_in;
      if (p > 0) write_ctrl(ctrl_value(8'(1 << p), 1'b1));
      wait_intake_quiet(HOLD_QUIET, 4000);
      taken = count_rays_in - taken;
      $display("ivl_ready held: partition %0d took %0d rays", p, taken);
      if (taken < HOLD_RAYS_MIN) fail($sformatf("partition %0d took only %0d rays with ivl_ready held low", p, taken));
    end
    @(negedge clk);
    while (ray_queue.size() > (ray_valid ? 1 : 0)) void'(ray_queue.pop_back());
    write_ctrl(CTRL_RESET);
    ivl_mode = IVL_ALWAYS;
    wait_idle(40000);

    // Snapshot and every counter
    check_counters("registers idle");
    apb_expect(ADDR_STATUS, 32'h3, "STATUS when idle");
    $display("STATUS.load_active reads %0d before the first load", status_load_active_unloaded);

    // CTRL and SNAPSHOT writes during a core reset
    write_ctrl(ctrl_value(8'hF0, 1'b1));
    for (int k = 0; k < 7; k++) apb_read(ADDR_RAYS_IN + 12'(4 * k), held[k]);
    start_core_reset();
    repeat (5) @(posedge pclk);
    wait_status(STATUS_CORE_READY, 1'b0, 8, "during the core reset");
    apb_write(ADDR_CTRL, 32'h00001201, 1'b1);
    apb_write(ADDR_SNAPSHOT, 32'h0, 1'b1);
    apb_expect(ADDR_CTRL, ctrl_value(8'hF0, 1'b1), "CTRL after a write during core reset");
    for (int k = 0; k < 7; k++) apb_expect(ADDR_RAYS_IN + 12'(4 * k), held[k], "count register after a refused snapshot");
    end_core_reset();
    wait_status(STATUS_CORE_READY, 1'b1, 20, "after the core reset");
    expect_status(32'h1, "STATUS after the core reset");
    load_octree(0, 1'b1, 100);
    snapshot();
    apb_expect(ADDR_CTRL, CTRL_RESET, "core CTRL after the core reset");
    apb_expect(ADDR_RAYS_IN, 32'h0, "RAYS_IN after the core reset");
    apb_expect(ADDR_STEPS, 32'h0, "STEPS after the core reset");
    apb_expect(ADDR_NODE_WRITES, 32'(count_node_writes), "NODE_WRITES after the core reset");
  endtask

  task automatic test_extreme();
    read_suite("extreme");
    set_watchdog(30000);
    power_on();
    ivl_mode = IVL_RANDOM;
    ivl_ready_pct = 70;
    for (int tree = 0; tree < tree_count; tree++) begin
      load_octree(tree, 1'b1, 100);
      send_rays(0, ray_count);
      wait_idle(40000);
      for (int shift = 0; shift < PARTITIONS; shift++) begin
        send_routed(0, ray_count, shift);
        wait_idle(40000);
      end
    end
    check_counters("end of extreme");
  endtask

  task automatic test_ten_rays();
    logic [31:0] steps_start;
    logic [31:0] steps_end;
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    real window_start;
    real window_end;
    real step_rate;
    int window_cycles;

    read_suite("workload");
    set_watchdog(30000);
    power_on();
    load_octree(0, 1'b0, 100);
    ivl_mode = IVL_ALWAYS;
    ray_valid_pct = 100;

    // Fill to ten rays a partition
    @(negedge clk);
    flight_next = 0;
    flight_target = FLIGHT_RAYS;
    for (int i = 0; resident < FLIGHT_RAYS; i++) begin
      if (i == 2000) fail($sformatf("only %0d of %0d rays in flight after %0d cycles", resident, FLIGHT_RAYS, i));
      @(negedge clk);
    end
    $display("ten_rays: %0d rays in flight at %0.0f ns, cycle %0d", resident, $realtime, cycle);
    wait_cycles(FLIGHT_SETTLE);

    // Window
    snapshot();
    apb_read(ADDR_STEPS, steps_start);
    apb_read(ADDR_CYCLES, cycles_start);
    window_start = $realtime;
    flight_samples = 0;
    flight_sum = 0;
    flight_min = resident;
    flight_max = resident;
    window_open = 1'b1;
    wait_cycles(FLIGHT_WINDOW + 100);
    window_open = 1'b0;
    window_end = $realtime;
    snapshot();
    apb_read(ADDR_STEPS, steps_end);
    apb_read(ADDR_CYCLES, cycles_end);

    // Drain
    @(negedge clk);
    flight_target = 0;
    while (ray_queue.size() > (ray_valid ? 1 : 0)) void'(ray_queue.pop_back());

    window_cycles = int'(cycles_end - cycles_start);
    step_rate = real'(steps_end - steps_start) / real'(window_cycles) / PARTITIONS;
    $display("ten_rays: window %0d cycles by CYCLES, %0.0f to %0.0f ns, %0d steps", window_cycles,
             window_start, window_end, steps_end - steps_start);
    $display("ten_rays: rays in flight in the window min %0d, mean %0.2f, max %0d", flight_min,
             real'(flight_sum) / real'(flight_samples), flight_max);
    // A partition steps at most once a cycle, so the mean bounds the slowest from below.
    $display("FIGURE step_rate_ten_rays_lowest_bound %0.4f", PARTITIONS * step_rate - (PARTITIONS - 1));
    $display("FIGURE step_rate_ten_rays %0.4f", step_rate);
    if (window_cycles < FLIGHT_WINDOW) fail($sformatf("window of %0d cycles, under %0d", window_cycles, FLIGHT_WINDOW));

    wait_idle(60000);
    check_counters("end of ten_rays");
    if (step_rate < STEP_RATE_MIN) begin
      fail($sformatf("step_rate_ten_rays %0.4f with %0d rays in flight, below %0.2f", step_rate, FLIGHT_RAYS,
                     STEP_RATE_MIN));
    end
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    $display("svot_cluster_tb: test %s, clk %0.3f ns, pclk %0.3f ns", test_name, period_ns, 2 * pclk_half_ns);
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "overflow":     test_overflow();
      "node_load":    test_node_load();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      "extreme":      test_extreme();
      "ten_rays":     test_ten_rays();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
