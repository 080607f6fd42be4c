// Self-checking testbench of vfma_top, driven by the reference model's vectors
`timescale 1ns/1ps

module vfma_top_tb;

  // sizes
  localparam int LANES = 14;
  localparam int LATENCY = 8;
  localparam int FILE_LANES = 16;
  localparam int OPERATION_WORDS = 1 + 5 * FILE_LANES;
  localparam int MAXIMUM_OPERATIONS = 4096;
  localparam int VECTOR_WORDS = 1 + OPERATION_WORDS * MAXIMUM_OPERATIONS + 1;
  localparam int MAXIMUM_COMMANDS = 2048;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam logic [63:0] UNWRITTEN = 64'hA5C3_0F96_5A3C_F069;
  localparam logic [31:0] LANE_BITS = 32'((64'd1 << LANES) - 1);

  // register bank
  localparam logic [11:0] LANE_DISABLE = 12'h000;
  localparam logic [11:0] UNIT_CONFIG = 12'h004;
  localparam logic [11:0] LANE_FLAGS = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // traffic modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_STREAM = 1;
  localparam int TRAFFIC_MANUAL = 2;

  // The V3Life pass of Verilator 5.046 drops a write that only another process reads when the wait before
  // the next write sits in a nested loop, so every signal and setting that crosses processes is public.
  /* verilator public_on */

  // design ports
  logic core_clk;
  logic core_rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic [LANES*64-1:0] operand_a;
  logic [LANES*64-1:0] operand_b;
  logic [LANES*64-1:0] operand_c;
  logic op_valid;
  logic [1:0] op_format;
  logic op_negate_product;
  logic op_negate_addend;
  logic [1:0] op_round;
  logic [LANES-1:0] op_lane_mask;
  logic res_valid;
  logic [LANES*64-1:0] res_data;
  logic [LANES*20-1:0] res_flags;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [LANES*10+19:0] scan_in;
  logic [LANES*10+19:0] scan_out;

  vfma_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .operand_c         (operand_c),
    .op_valid          (op_valid),
    .op_format         (op_format),
    .op_negate_product (op_negate_product),
    .op_negate_addend  (op_negate_addend),
    .op_round          (op_round),
    .op_lane_mask      (op_lane_mask),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_flags         (res_flags),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run settings
  string test_name;
  string vector_name;
  int period_ps;
  real eighth_ns;
  real drive_ns;
  real sample_ns;

  // vectors
  logic [63:0] vectors [VECTOR_WORDS];
  int operation_count;
  int lane_flag_operation [LANES];

  // random source
  logic [63:0] random_state;

  // traffic control, set by the test sequence
  int traffic_mode;
  int stream_next;
  int stream_density;
  int stream_reserved_percent;
  logic stream_random_masks;
  logic stream_wrap;
  logic stream_done;
  logic forced_submask_valid;
  logic [LANES-1:0] forced_submask;
  logic manual_valid;
  int manual_index;
  logic [LANES-1:0] manual_submask;
  logic manual_reserved;
  logic manual_filler_reserved;
  logic previous_normal;

  // what the operation ports carry this cycle
  int drive_index;

  // AXI command queues
  logic [11:0] write_address [MAXIMUM_COMMANDS];
  logic [31:0] write_data [MAXIMUM_COMMANDS];
  logic [3:0] write_strobe [MAXIMUM_COMMANDS];
  int write_aw_delay [MAXIMUM_COMMANDS];
  int write_w_delay [MAXIMUM_COMMANDS];
  int write_b_delay [MAXIMUM_COMMANDS];
  int write_count;
  int aw_index;
  int w_index;
  int b_index;
  int aw_age;
  int w_age;
  int b_wait;
  logic [11:0] read_address [MAXIMUM_COMMANDS];
  int read_ar_delay [MAXIMUM_COMMANDS];
  int read_r_delay [MAXIMUM_COMMANDS];
  int read_count;
  int ar_index;
  int r_index;
  int ar_age;
  int r_wait;
  int aborted_commands;

  // edge capture
  longint edge_count;
  logic edge_is_axi;
  logic edge_core_rst_n;
  logic edge_axi_rst_n;
  logic edge_op_valid;
  int edge_op_index;
  logic [LANES-1:0] edge_op_mask;
  logic [1:0] edge_op_format;
  logic edge_awvalid;
  logic edge_wvalid;
  logic edge_arvalid;
  logic edge_aw;
  logic edge_w;
  logic edge_b;
  logic edge_ar;
  logic edge_r;
  logic [11:0] edge_awaddr;
  logic [31:0] edge_wdata;
  logic [3:0] edge_wstrb;
  logic [11:0] edge_araddr;

  // output samples, taken late in each core cycle
  logic sample_res_valid;
  logic [LANES*64-1:0] sample_res_data;
  logic [LANES*20-1:0] sample_res_flags;
  logic sample_awready;
  logic sample_wready;
  logic sample_bvalid;
  logic [1:0] sample_bresp;
  logic sample_arready;
  logic sample_rvalid;
  logic [31:0] sample_rdata;
  logic [1:0] sample_rresp;

  // model of the operation pipeline
  logic pipe_valid [LATENCY];
  int pipe_index [LATENCY];
  logic [LANES-1:0] pipe_enable [LATENCY];
  logic core_reset_seen;
  logic hold_known;
  int hold_index;
  logic [LANES-1:0] hold_enable;
  logic [4:0] delivered_flags [3][LANES];
  logic first_after_reset;

  // model of the register bank
  logic [31:0] model_lane_disable;
  logic [4:0] model_flags [LANES];
  logic bank_reset_seen;
  logic bank_in_reset;
  logic aw_held;
  logic w_held;
  logic [11:0] held_awaddr;
  logic [31:0] held_wdata;
  logic [3:0] held_wstrb;
  logic b_pending;
  logic [1:0] b_expected;
  int write_wait;
  logic r_pending;
  logic [31:0] r_expected_data;
  logic [1:0] r_expected_resp;
  longint last_axi_reset_edge;
  longint last_aw_edge;
  longint last_w_edge;
  longint last_ar_edge;

  // statistics and coverage
  int errors;
  longint cycles_checked;
  int results_checked;
  longint lanes_computed;
  longint lanes_zero;
  int reads_checked;
  int writes_checked;
  int slverr_responses;
  int ops_accepted;
  int ops_ignored_in_reset;
  int ops_dropped;
  int first_ops_after_reset;
  int masked_first_after_reset;
  int normal_then_reserved;
  int disable_changes_under_traffic;
  int reenables_under_traffic;
  int clear_collisions;
  int same_edge_read_write;
  int aw_blocked;
  int w_blocked;
  int ar_blocked;
  int axi_reset_cycles_checked;
  int first_access_after_reset;
  longint first_presented_edge;
  longint first_result_edge;
  longint last_result_edge;
  int results_seen;

  /* verilator public_off */

  // clocks, edge-aligned at 2:1
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", eighth_ns)) begin
      eighth_ns = 0.943;
    end
    period_ps = $rtoi(eighth_ns * 1000.0 + 0.5);
    eighth_ns = real'(period_ps) / 8000.0;
    drive_ns = real'(period_ps) / 4000.0;
    sample_ns = real'(period_ps) / 2000.0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      axi_clk = !axi_clk;
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    #1;
    #(real'(period_ps) * WATCHDOG_CYCLES / 1000.0);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  // common functions

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int word_index(int operation, int lane, int field);
    return 2 + operation * OPERATION_WORDS + 5 * lane + field;
  endfunction

  function automatic logic [63:0] header(int operation);
    return vectors[1 + operation * OPERATION_WORDS];
  endfunction

  function automatic logic [4:0] flag_summary(logic [19:0] flags);
    return flags[4:0] | flags[9:5] | flags[14:10] | flags[19:15];
  endfunction

  task automatic stop_with_failure(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  task automatic report_error(string text);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH edge %0d: %s", edge_count, text);
    end
    if (errors >= 40) begin
      stop_with_failure($sformatf("test %s stopped after %0d mismatches", test_name, errors));
    end
  endtask

  task automatic require_count(longint count, longint minimum, string what);
    if (count < minimum) begin
      report_error($sformatf("coverage: %s happened %0d times, at least %0d needed", what, count, minimum));
    end
  endtask

  function automatic logic [33:0] register_read(logic [11:0] address);
    if (address == LANE_DISABLE) begin
      return {OKAY, model_lane_disable};
    end
    if (address == UNIT_CONFIG) begin
      return {OKAY, 16'h0000, 8'(LATENCY), 8'(LANES)};
    end
    if (address >= LANE_FLAGS && address < LANE_FLAGS + 12'(4 * LANES) && address[1:0] == 2'b00) begin
      return {OKAY, 27'd0, model_flags[(address - LANE_FLAGS) >> 2]};
    end
    return {SLVERR, 32'd0};
  endfunction

  function automatic logic writable(logic [11:0] address);
    return address == LANE_DISABLE || (address >= LANE_FLAGS && address < LANE_FLAGS + 12'(4 * LANES) && address[1:0] == 2'b00);
  endfunction

  // vector files

  task automatic load_vectors(string name);
    string path;
    int handle;
    int last;
    logic [63:0] head;
    logic [63:0] result;
    logic [63:0] flags;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_with_failure($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = UNWRITTEN;
    end
    $readmemh(path, vectors);
    if (vectors[0] == UNWRITTEN || vectors[0] == 0 || vectors[0] > MAXIMUM_OPERATIONS) begin
      stop_with_failure($sformatf("%s: operation count %0h is missing or out of range", path, vectors[0]));
    end
    operation_count = int'(vectors[0]);
    last = operation_count * OPERATION_WORDS;
    if (vectors[last] == UNWRITTEN || vectors[last + 1] != UNWRITTEN) begin
      stop_with_failure($sformatf("%s: length does not match its count of %0d operations", path, operation_count));
    end

    // file sanity and one flag-raising operation per lane
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flag_operation[lane] = -1;
    end
    for (int operation = 0; operation < operation_count; operation++) begin
      head = header(operation);
      if ((head & ~64'h0000_0000_FFFF_003F) != 0) begin
        stop_with_failure($sformatf("%s: operation %0d header %016h has reserved bits set", path, operation, head));
      end
      for (int lane = 0; lane < FILE_LANES; lane++) begin
        result = vectors[word_index(operation, lane, 3)];
        flags = vectors[word_index(operation, lane, 4)];
        if (flags[63:20] != 0) begin
          stop_with_failure($sformatf("%s: operation %0d lane %0d flags word %016h", path, operation, lane, flags));
        end
        if ((!head[16 + lane] || head[1:0] == 2'd3) && (result != 0 || flags != 0)) begin
          stop_with_failure($sformatf("%s: operation %0d lane %0d is masked but expects a value", path, operation, lane));
        end
        if (lane < LANES && lane_flag_operation[lane] < 0 && head[16 + lane] && head[1:0] != 2'd3 && flags != 0) begin
          lane_flag_operation[lane] = operation;
        end
      end
    end
    vector_name = name;
  endtask

  // drivers

  task automatic apply_idle();
    op_valid = 1'b0;
    op_format = 2'(random64());
    op_round = 2'(random64());
    op_negate_product = random64() & 1;
    op_negate_addend = random64() & 1;
    op_lane_mask = LANES'(random64());
    for (int lane = 0; lane < LANES; lane++) begin
      operand_a[64 * lane +: 64] = random64();
      operand_b[64 * lane +: 64] = random64();
      operand_c[64 * lane +: 64] = random64();
    end
    drive_index = -1;
    previous_normal = 1'b0;
  endtask

  task automatic apply_operation(int index, logic [LANES-1:0] submask, logic reserved);
    logic [63:0] head;
    head = header(index);
    op_valid = 1'b1;
    op_format = reserved ? 2'd3 : head[1:0];
    op_round = head[3:2];
    op_negate_product = head[4];
    op_negate_addend = head[5];
    op_lane_mask = head[16 +: LANES] & submask;
    for (int lane = 0; lane < LANES; lane++) begin
      operand_a[64 * lane +: 64] = vectors[word_index(index, lane, 0)];
      operand_b[64 * lane +: 64] = vectors[word_index(index, lane, 1)];
      operand_c[64 * lane +: 64] = vectors[word_index(index, lane, 2)];
    end
    drive_index = index;
    if (previous_normal && op_format == 2'd3) begin
      normal_then_reserved++;
    end
    previous_normal = op_format != 2'd3;
  endtask

  function automatic logic [LANES-1:0] random_submask();
    int choice;
    choice = random_below(8);
    if (choice < 2) begin
      return '1;
    end
    if (choice < 6) begin
      return LANES'(random64());
    end
    if (choice < 7) begin
      return LANES'(1) << random_below(LANES);
    end
    return '0;
  endfunction

  task automatic drive_operation();
    logic [LANES-1:0] submask;
    if (traffic_mode == TRAFFIC_STREAM && !stream_done && random_below(100) < stream_density) begin
      submask = stream_random_masks ? random_submask() : '1;
      if (forced_submask_valid) begin
        submask = forced_submask;
        forced_submask_valid = 1'b0;
      end
      apply_operation(stream_next, submask, random_below(100) < stream_reserved_percent);
      stream_next++;
      if (stream_next >= operation_count) begin
        stream_next = 0;
        stream_done = !stream_wrap;
      end
    end else if (traffic_mode == TRAFFIC_MANUAL && manual_valid) begin
      apply_operation(manual_index, manual_submask, manual_reserved);
      manual_valid = 1'b0;
    end else if (traffic_mode == TRAFFIC_MANUAL && manual_filler_reserved) begin
      apply_operation(0, '1, 1'b1);
    end else begin
      apply_idle();
    end
  endtask

  // A master in reset drives its valids low and forgets what it had queued.
  task automatic drive_axi();
    s_axi_awaddr = 12'(random64());
    s_axi_wdata = 32'(random64());
    s_axi_wstrb = 4'(random64());
    s_axi_araddr = 12'(random64());
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!axi_rst_n) begin
      return;
    end
    if (aw_index < write_count && aw_age >= write_aw_delay[aw_index]) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = write_address[aw_index];
    end
    if (w_index < write_count && w_age >= write_w_delay[w_index]) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = write_data[w_index];
      s_axi_wstrb = write_strobe[w_index];
    end
    s_axi_bready = b_index < write_count && b_wait >= write_b_delay[b_index];
    if (ar_index < read_count && ar_age >= read_ar_delay[ar_index]) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_address[ar_index];
    end
    s_axi_rready = r_index < read_count && r_wait >= read_r_delay[r_index];
  endtask

  task automatic update_master();
    if (!edge_axi_rst_n) begin
      aborted_commands += (write_count - b_index) + (read_count - r_index);
      aw_index = write_count;
      w_index = write_count;
      b_index = write_count;
      ar_index = read_count;
      r_index = read_count;
      aw_age = 0;
      w_age = 0;
      b_wait = 0;
      ar_age = 0;
      r_wait = 0;
      return;
    end
    if (edge_aw) begin
      aw_index++;
      aw_age = 0;
    end else if (aw_index < write_count) begin
      aw_age++;
    end
    if (edge_w) begin
      w_index++;
      w_age = 0;
    end else if (w_index < write_count) begin
      w_age++;
    end
    if (edge_b) begin
      b_index++;
      b_wait = 0;
    end else if (b_index < write_count && sample_bvalid) begin
      b_wait++;
    end
    if (edge_ar) begin
      ar_index++;
      ar_age = 0;
    end else if (ar_index < read_count) begin
      ar_age++;
    end
    if (edge_r) begin
      r_index++;
      r_wait = 0;
    end else if (r_index < read_count && sample_rvalid) begin
      r_wait++;
    end
  endtask

  // monitor: edge capture, drive, sample and check, once per core cycle

  task automatic capture_edge();
    edge_count++;
    edge_is_axi = axi_clk;
    edge_core_rst_n = core_rst_n;
    edge_op_valid = op_valid;
    edge_op_index = drive_index;
    edge_op_mask = op_lane_mask;
    edge_op_format = op_format;
    if (edge_is_axi) begin
      edge_axi_rst_n = axi_rst_n;
      edge_awvalid = s_axi_awvalid;
      edge_wvalid = s_axi_wvalid;
      edge_arvalid = s_axi_arvalid;
      edge_aw = s_axi_awvalid && sample_awready;
      edge_w = s_axi_wvalid && sample_wready;
      edge_b = sample_bvalid && s_axi_bready;
      edge_ar = s_axi_arvalid && sample_arready;
      edge_r = sample_rvalid && s_axi_rready;
      edge_awaddr = s_axi_awaddr;
      edge_wdata = s_axi_wdata;
      edge_wstrb = s_axi_wstrb;
      edge_araddr = s_axi_araddr;
      update_master();
    end
  endtask

  task automatic sample_outputs();
    sample_res_valid = res_valid;
    sample_res_data = res_data;
    sample_res_flags = res_flags;
    sample_awready = s_axi_awready;
    sample_wready = s_axi_wready;
    sample_bvalid = s_axi_bvalid;
    sample_bresp = s_axi_bresp;
    sample_arready = s_axi_arready;
    sample_rvalid = s_axi_rvalid;
    sample_rdata = s_axi_rdata;
    sample_rresp = s_axi_rresp;
  endtask

  task automatic compare_lanes(int index, logic [LANES-1:0] enable, string what);
    logic [63:0] expected_data;
    logic [19:0] expected_flags;
    logic [63:0] head;
    head = header(index);
    for (int lane = 0; lane < LANES; lane++) begin
      expected_data = enable[lane] ? vectors[word_index(index, lane, 3)] : 64'd0;
      expected_flags = enable[lane] ? vectors[word_index(index, lane, 4)][19:0] : 20'd0;
      if (sample_res_data[64 * lane +: 64] !== expected_data || sample_res_flags[20 * lane +: 20] !== expected_flags) begin
        report_error($sformatf("%s of %s operation %0d lane %0d (format %0d round %0d negate %0d%0d, %s): data %016h flags %05h, expected %016h %05h",
                               what, vector_name, index, lane, head[1:0], head[3:2], head[4], head[5], enable[lane] ? "enabled" : "zeroed",
                               sample_res_data[64 * lane +: 64], sample_res_flags[20 * lane +: 20], expected_data, expected_flags));
      end
      if (enable[lane]) begin
        lanes_computed++;
      end else begin
        lanes_zero++;
      end
    end
  endtask

  task automatic check_core();
    logic [LANES-1:0] enable;
    int in_flight;

    // operation pipeline
    if (!edge_core_rst_n) begin
      in_flight = 0;
      for (int stage = 0; stage < LATENCY - 1; stage++) begin
        in_flight += pipe_valid[stage];
      end
      ops_dropped += in_flight;
      ops_ignored_in_reset += edge_op_valid;
      for (int stage = 0; stage < LATENCY; stage++) begin
        pipe_valid[stage] = 1'b0;
      end
      core_reset_seen = 1'b1;
      hold_known = 1'b0;
      first_after_reset = 1'b1;
    end else begin
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        pipe_valid[stage] = pipe_valid[stage - 1];
        pipe_index[stage] = pipe_index[stage - 1];
        pipe_enable[stage] = pipe_enable[stage - 1];
      end
      enable = edge_op_mask & ~model_lane_disable[LANES-1:0] & {LANES{edge_op_format != 2'd3}};
      pipe_valid[0] = edge_op_valid;
      pipe_index[0] = edge_op_index;
      pipe_enable[0] = enable;
      if (edge_op_valid) begin
        ops_accepted++;
        if (first_presented_edge < 0) begin
          first_presented_edge = edge_count;
        end
      end
      if (first_after_reset && core_reset_seen) begin
        first_ops_after_reset += edge_op_valid;
        if (edge_op_valid && edge_op_mask != '1) begin
          masked_first_after_reset++;
        end
      end
      first_after_reset = 1'b0;
    end

    // flags on the ports in this cycle, for the window
    delivered_flags[2] = delivered_flags[1];
    delivered_flags[1] = delivered_flags[0];
    for (int lane = 0; lane < LANES; lane++) begin
      delivered_flags[0][lane] = 5'd0;
      if (pipe_valid[LATENCY - 1] && pipe_enable[LATENCY - 1][lane]) begin
        delivered_flags[0][lane] = flag_summary(vectors[word_index(pipe_index[LATENCY - 1], lane, 4)][19:0]);
      end
    end

    // result ports
    if (!core_reset_seen) begin
      return;
    end
    cycles_checked++;
    if (sample_res_valid) begin
      if (first_result_edge < 0) begin
        first_result_edge = edge_count;
      end
      last_result_edge = edge_count;
      results_seen++;
    end
    if (sample_res_valid !== pipe_valid[LATENCY - 1]) begin
      report_error($sformatf("res_valid is %b, expected %b", sample_res_valid, pipe_valid[LATENCY - 1]));
    end else if (pipe_valid[LATENCY - 1]) begin
      compare_lanes(pipe_index[LATENCY - 1], pipe_enable[LATENCY - 1], "result");
      results_checked++;
      hold_known = 1'b1;
      hold_index = pipe_index[LATENCY - 1];
      hold_enable = pipe_enable[LATENCY - 1];
    end else if (hold_known) begin
      // stage 7 is gated by valid, so an idle port must still show the last result
      compare_lanes(hold_index, hold_enable, "held result");
    end
  endtask

  // A write is done, and raises BVALID, at the axi_clk edge after the one that accepts the second of AW
  // and W. A read is taken at the edge that accepts AR, which must also raise RVALID, and it returns the
  // value from before that edge.
  task automatic check_bank();
    logic [4:0] window [LANES];
    logic r_was_pending;
    logic b_was_pending;
    logic write_now;
    logic [33:0] expected;
    logic [4:0] clear;
    logic [31:0] next_disable;

    // the last two core cycles, taken once by this edge
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane] = delivered_flags[1][lane] | delivered_flags[2][lane];
    end

    if (!edge_axi_rst_n) begin
      model_lane_disable = 32'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        model_flags[lane] = 5'd0;
      end
      aw_held = 1'b0;
      w_held = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      write_wait = 0;
      bank_reset_seen = 1'b1;
      bank_in_reset = 1'b1;
      last_axi_reset_edge = edge_count;
      return;
    end
    bank_in_reset = 1'b0;
    if (!bank_reset_seen) begin
      return;
    end

    // read channel
    r_was_pending = r_pending;
    if (r_pending && edge_r) begin
      r_pending = 1'b0;
    end
    if (edge_arvalid && !edge_ar && r_was_pending) begin
      ar_blocked++;
    end
    if (edge_ar) begin
      last_ar_edge = edge_count;
      if (r_was_pending) begin
        report_error($sformatf("AR 0x%03h accepted before the previous read response was taken", edge_araddr));
      end
      expected = register_read(edge_araddr);
      r_expected_resp = expected[33:32];
      r_expected_data = expected[31:0];
      if (!sample_rvalid) begin
        report_error($sformatf("no RVALID on the edge that took AR 0x%03h", edge_araddr));
      end else begin
        r_pending = 1'b1;
        reads_checked++;
        slverr_responses += r_expected_resp == SLVERR;
        if (sample_rdata !== r_expected_data || sample_rresp !== r_expected_resp) begin
          report_error($sformatf("read 0x%03h gave %08h resp %0d, expected %08h resp %0d",
                                 edge_araddr, sample_rdata, sample_rresp, r_expected_data, r_expected_resp));
        end
      end
    end else if (r_pending) begin
      if (sample_rvalid !== 1'b1 || sample_rdata !== r_expected_data || sample_rresp !== r_expected_resp) begin
        report_error($sformatf("read response dropped or changed before RREADY: rvalid %b data %08h resp %0d, expected %08h resp %0d",
                               sample_rvalid, sample_rdata, sample_rresp, r_expected_data, r_expected_resp));
      end
    end else if (sample_rvalid !== 1'b0) begin
      report_error("RVALID with no read outstanding");
    end

    // write channel
    b_was_pending = b_pending;
    if (b_pending && edge_b) begin
      b_pending = 1'b0;
    end
    if (edge_awvalid && !edge_aw && b_was_pending) begin
      aw_blocked++;
    end
    if (edge_wvalid && !edge_w && b_was_pending) begin
      w_blocked++;
    end
    if (edge_aw) begin
      last_aw_edge = edge_count;
      if (aw_held || b_was_pending) begin
        report_error($sformatf("AW 0x%03h accepted while a write was outstanding", edge_awaddr));
      end
      aw_held = 1'b1;
      held_awaddr = edge_awaddr;
    end
    if (edge_w) begin
      last_w_edge = edge_count;
      if (w_held || b_was_pending) begin
        report_error("W accepted while a write was outstanding");
      end
      w_held = 1'b1;
      held_wdata = edge_wdata;
      held_wstrb = edge_wstrb;
    end
    write_now = 1'b0;
    if (b_pending) begin
      if (sample_bvalid !== 1'b1 || sample_bresp !== b_expected) begin
        report_error("write response dropped or changed before BREADY");
      end
    end else if (sample_bvalid !== 1'b0) begin
      if (!(aw_held && w_held)) begin
        report_error("BVALID with no write held");
      end else begin
        if (write_wait == 0) begin
          report_error($sformatf("BVALID at the edge that accepted the second of AW 0x%03h and W, one edge early", held_awaddr));
        end
        write_now = 1'b1;
        b_expected = writable(held_awaddr) ? OKAY : SLVERR;
        b_pending = 1'b1;
        writes_checked++;
        slverr_responses += b_expected == SLVERR;
        if (sample_bresp !== b_expected) begin
          report_error($sformatf("write 0x%03h answered resp %0d, expected %0d", held_awaddr, sample_bresp, b_expected));
        end
        aw_held = 1'b0;
        w_held = 1'b0;
        write_wait = 0;
      end
    end else if (aw_held && w_held) begin
      write_wait++;
      if (write_wait > 1) begin
        report_error($sformatf("no BVALID at the edge after the one that accepted the second of AW 0x%03h and W", held_awaddr));
        aw_held = 1'b0;
        w_held = 1'b0;
        write_wait = 0;
      end
    end

    // a read at the edge of a write returns the value before it
    if (edge_ar && write_now && edge_araddr == held_awaddr && writable(held_awaddr)) begin
      same_edge_read_write++;
    end

    // sticky flags, with the window ORed in after any clear
    for (int lane = 0; lane < LANES; lane++) begin
      clear = 5'd0;
      if (write_now && held_awaddr == LANE_FLAGS + 12'(4 * lane) && held_wstrb[0]) begin
        clear = held_wdata[4:0];
      end
      if ((clear & window[lane]) != 0) begin
        clear_collisions++;
      end
      model_flags[lane] = (model_flags[lane] & ~clear) | window[lane];
    end

    // lane disable
    if (write_now && held_awaddr == LANE_DISABLE) begin
      next_disable = model_lane_disable;
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (held_wstrb[byte_lane]) begin
          next_disable[8 * byte_lane +: 8] = held_wdata[8 * byte_lane +: 8];
        end
      end
      next_disable &= LANE_BITS;
      if (edge_op_valid && edge_core_rst_n && next_disable != model_lane_disable) begin
        disable_changes_under_traffic++;
      end
      if (edge_op_valid && edge_core_rst_n && (model_lane_disable & ~next_disable) != 0) begin
        reenables_under_traffic++;
      end
      model_lane_disable = next_disable;
    end
  endtask

  task automatic check_axi_reset_outputs();
    if (bank_in_reset && !axi_rst_n) begin
      axi_reset_cycles_checked++;
      if ({sample_awready, sample_wready, sample_arready, sample_bvalid, sample_rvalid} !== 5'b00000) begin
        report_error($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be low",
                               sample_awready, sample_wready, sample_arready, sample_bvalid, sample_rvalid));
      end
    end
  endtask

  initial begin : monitor
    @(posedge core_clk);
    forever begin
      capture_edge();
      #(drive_ns);
      drive_operation();
      if (edge_is_axi) begin
        drive_axi();
      end
      #(sample_ns);
      sample_outputs();
      check_core();
      if (edge_is_axi) begin
        check_bank();
      end
      check_axi_reset_outputs();
      @(posedge core_clk);
    end
  end

  // test sequence tasks, acting an eighth of a cycle after each edge

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      #(eighth_ns);
    end
  endtask

  task automatic axi_align();
    do begin
      wait_cycles(1);
    end while (!edge_is_axi);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    if (write_count >= MAXIMUM_COMMANDS) begin
      stop_with_failure("too many AXI writes for the queue");
    end
    write_address[write_count] = address;
    write_data[write_count] = data;
    write_strobe[write_count] = strobe;
    write_aw_delay[write_count] = aw_delay;
    write_w_delay[write_count] = w_delay;
    write_b_delay[write_count] = b_delay;
    write_count++;
  endtask

  task automatic axi_read(logic [11:0] address, int ar_delay = 0, int r_delay = 0);
    if (read_count >= MAXIMUM_COMMANDS) begin
      stop_with_failure("too many AXI reads for the queue");
    end
    read_address[read_count] = address;
    read_ar_delay[read_count] = ar_delay;
    read_r_delay[read_count] = r_delay;
    read_count++;
  endtask

  task automatic wait_axi_done();
    int waited;
    waited = 0;
    while (b_index < write_count || r_index < read_count) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000) begin
        stop_with_failure($sformatf("AXI transactions stuck: %0d of %0d writes, %0d of %0d reads done",
                                    b_index, write_count, r_index, read_count));
      end
    end
  endtask

  task automatic read_all_flags();
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(LANE_FLAGS + 12'(4 * lane));
    end
    wait_axi_done();
  endtask

  task automatic clear_all_flags();
    for (int lane = 0; lane < LANES; lane++) begin
      axi_write(LANE_FLAGS + 12'(4 * lane), 32'h0000_001F);
    end
    wait_axi_done();
  endtask

  task automatic configure_stream(int density, int reserved_percent, logic random_masks, logic wrap);
    stream_next = 0;
    stream_done = 1'b0;
    stream_density = density;
    stream_reserved_percent = reserved_percent;
    stream_random_masks = random_masks;
    stream_wrap = wrap;
  endtask

  task automatic start_stream(int density, int reserved_percent, logic random_masks, logic wrap);
    configure_stream(density, reserved_percent, random_masks, wrap);
    traffic_mode = TRAFFIC_STREAM;
  endtask

  task automatic wait_stream_done();
    int waited;
    waited = 0;
    while (!stream_done) begin
      wait_cycles(1);
      waited++;
      if (waited > 4 * operation_count + 100) begin
        stop_with_failure($sformatf("stream of %s stuck at operation %0d", vector_name, stream_next));
      end
    end
  endtask

  // The design may gate its AXI valids with axi_rst_n directly, so the reset is asserted only in the
  // second core cycle of an axi cycle, after the outputs of the last edge have been judged.
  task automatic assert_axi_reset();
    if (edge_is_axi) begin
      wait_cycles(1);
    end
    axi_rst_n = 1'b0;
  endtask

  // The release and the first access share a cycle, so the access must be taken at the very next axi edge.
  task automatic check_first_access(longint handshake_edge, string what);
    if (handshake_edge != last_axi_reset_edge + 2) begin
      report_error($sformatf("%s in the first axi cycle after reset taken at edge %0d, reset ended at edge %0d",
                             what, handshake_edge, last_axi_reset_edge));
    end else begin
      first_access_after_reset++;
    end
  endtask

  task automatic initialize_bench();
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    if (random_state == 0) begin
      random_state = 64'd1;
    end
    traffic_mode = TRAFFIC_IDLE;
    stream_next = 0;
    stream_density = 100;
    stream_reserved_percent = 0;
    stream_random_masks = 1'b0;
    stream_wrap = 1'b0;
    stream_done = 1'b1;
    forced_submask_valid = 1'b0;
    forced_submask = '1;
    manual_valid = 1'b0;
    manual_index = 0;
    manual_submask = '1;
    manual_reserved = 1'b0;
    manual_filler_reserved = 1'b1;
    previous_normal = 1'b0;
    drive_index = -1;
    write_count = 0;
    aw_index = 0;
    w_index = 0;
    b_index = 0;
    aw_age = 0;
    w_age = 0;
    b_wait = 0;
    read_count = 0;
    ar_index = 0;
    r_index = 0;
    ar_age = 0;
    r_wait = 0;
    aborted_commands = 0;
    edge_count = 0;
    edge_is_axi = 1'b0;
    edge_core_rst_n = 1'b0;
    edge_axi_rst_n = 1'b0;
    edge_op_valid = 1'b0;
    edge_op_index = -1;
    edge_op_mask = '0;
    edge_op_format = 2'd0;
    edge_awvalid = 1'b0;
    edge_wvalid = 1'b0;
    edge_arvalid = 1'b0;
    edge_aw = 1'b0;
    edge_w = 1'b0;
    edge_b = 1'b0;
    edge_ar = 1'b0;
    edge_r = 1'b0;
    edge_awaddr = '0;
    edge_wdata = '0;
    edge_wstrb = '0;
    edge_araddr = '0;
    sample_res_valid = 1'b0;
    sample_res_data = '0;
    sample_res_flags = '0;
    sample_awready = 1'b0;
    sample_wready = 1'b0;
    sample_bvalid = 1'b0;
    sample_bresp = 2'd0;
    sample_arready = 1'b0;
    sample_rvalid = 1'b0;
    sample_rdata = '0;
    sample_rresp = 2'd0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_index[stage] = -1;
      pipe_enable[stage] = '0;
    end
    for (int age = 0; age < 3; age++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delivered_flags[age][lane] = 5'd0;
      end
    end
    core_reset_seen = 1'b0;
    hold_known = 1'b0;
    hold_index = -1;
    hold_enable = '0;
    first_after_reset = 1'b0;
    model_lane_disable = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      model_flags[lane] = 5'd0;
    end
    bank_reset_seen = 1'b0;
    bank_in_reset = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    held_awaddr = '0;
    held_wdata = '0;
    held_wstrb = '0;
    b_pending = 1'b0;
    b_expected = OKAY;
    write_wait = 0;
    r_pending = 1'b0;
    r_expected_data = '0;
    r_expected_resp = OKAY;
    last_axi_reset_edge = -10;
    last_aw_edge = -1;
    last_w_edge = -1;
    last_ar_edge = -1;
    errors = 0;
    cycles_checked = 0;
    results_checked = 0;
    lanes_computed = 0;
    lanes_zero = 0;
    reads_checked = 0;
    writes_checked = 0;
    slverr_responses = 0;
    ops_accepted = 0;
    ops_ignored_in_reset = 0;
    ops_dropped = 0;
    first_ops_after_reset = 0;
    masked_first_after_reset = 0;
    normal_then_reserved = 0;
    disable_changes_under_traffic = 0;
    reenables_under_traffic = 0;
    clear_collisions = 0;
    same_edge_read_write = 0;
    aw_blocked = 0;
    w_blocked = 0;
    ar_blocked = 0;
    axi_reset_cycles_checked = 0;
    first_access_after_reset = 0;
    first_presented_edge = -1;
    first_result_edge = -1;
    last_result_edge = -1;
    results_seen = 0;

    // pins
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    apply_idle();
  endtask

  // Both resets for three axi cycles, then the first operation and a UNIT_CONFIG read in the first cycle after.
  task automatic start_up(int mode);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) begin
      axi_align();
    end
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    traffic_mode = mode;
    axi_read(UNIT_CONFIG);
    wait_axi_done();
    check_first_access(last_ar_edge, "UNIT_CONFIG read");
  endtask

  task automatic core_reset_pulse(int length);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
  endtask

  // tests

  task automatic test_stream();
    int cycle;
    int lane;
    load_vectors(test_name);
    configure_stream(100, 0, 1'b0, 1'b0);
    start_up(TRAFFIC_STREAM);
    cycle = 0;
    lane = 0;
    while (!stream_done) begin
      wait_cycles(1);
      cycle++;
      if (cycle > 4 * operation_count + 100) begin
        stop_with_failure($sformatf("stream of %s stuck at operation %0d", vector_name, stream_next));
      end
      if (cycle % 40 == 0) begin
        axi_read(LANE_FLAGS + 12'(4 * lane));
        lane = (lane + 1) % LANES;
      end
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(results_checked, operation_count, "results checked");
  endtask

  task automatic test_workload();
    load_vectors("mixed");
    configure_stream(100, 0, 1'b0, 1'b0);
    start_up(TRAFFIC_STREAM);
    wait_stream_done();
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(results_checked, operation_count, "results checked");
  endtask

  task automatic test_stale();
    load_vectors("stale");
    configure_stream(100, 0, 1'b0, 1'b0);
    start_up(TRAFFIC_STREAM);
    wait_stream_done();

    // again with gaps, then with masks changing every cycle
    start_stream(50, 0, 1'b0, 1'b0);
    wait_stream_done();
    start_stream(100, 10, 1'b1, 1'b0);
    wait_stream_done();
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();

    // cleared flags must stay clear over idle cycles
    clear_all_flags();
    wait_cycles(24);
    read_all_flags();
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_flags[lane] != 0) begin
        report_error($sformatf("stale test: lane %0d flags not clear in the model", lane));
      end
    end
    require_count(results_checked, 3 * operation_count, "results checked");
  endtask

  task automatic test_masks();
    load_vectors("mixed");
    configure_stream(90, 12, 1'b1, 1'b1);
    forced_submask_valid = 1'b1;
    forced_submask = LANES'(random64()) & ~LANES'(3);
    start_up(TRAFFIC_STREAM);
    wait_cycles(500);

    // core reset, then a masked lane in the first operation after it
    for (int pulse = 0; pulse < 2; pulse++) begin
      core_rst_n = 1'b0;
      wait_cycles(2 + pulse);
      stream_density = 100;
      forced_submask_valid = 1'b1;
      forced_submask = LANES'(random64()) & ~(LANES'(1) << (5 + pulse));
      core_rst_n = 1'b1;
      wait_cycles(2);
      stream_density = 90;
      wait_cycles(250);
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(normal_then_reserved, 10, "reserved format right after a normal operation");
    require_count(masked_first_after_reset, 3, "masked lane in the first operation after reset");
    require_count(lanes_zero, 2000, "zeroed lanes");
  endtask

  task automatic test_lane_disable();
    logic [31:0] pattern;
    logic [3:0] strobe;
    int order;
    load_vectors("mixed");
    configure_stream(100, 0, 1'b0, 1'b1);
    start_up(TRAFFIC_STREAM);
    pattern = 32'd0;
    for (int step = 0; step < 36; step++) begin
      wait_cycles(6 + random_below(30));
      case (random_below(5))
        0: pattern = 32'(random64());
        1: pattern = model_lane_disable | (32'd1 << random_below(LANES));
        2: pattern = model_lane_disable & ~(32'd1 << random_below(LANES));
        3: pattern = model_lane_disable & ~32'(random64());
        default: pattern = 32'd0;
      endcase
      if (random_below(4) == 0) begin
        pattern = pattern | ~LANE_BITS;
      end
      strobe = 4'hF;
      if (step % 7 == 3) begin
        strobe = 4'b0001;
      end else if (step % 7 == 5) begin
        strobe = 4'b0010;
      end
      // every write must move at least one lane
      if ((((pattern & {{8{strobe[1]}}, {8{strobe[0]}}}) | (model_lane_disable & ~{{8{strobe[1]}}, {8{strobe[0]}}})) & LANE_BITS) == model_lane_disable) begin
        pattern = pattern ^ (32'd1 << (strobe == 4'b0010 ? 8 + random_below(8) : random_below(strobe == 4'b0001 ? 8 : LANES)));
      end
      order = step % 3;
      axi_write(LANE_DISABLE, pattern, strobe, order == 2 ? 2 : 0, order == 1 ? 2 : 0, random_below(3));
      if (step % 4 == 0) begin
        axi_read(LANE_DISABLE);
      end
      wait_axi_done();
    end
    axi_write(LANE_DISABLE, 32'd0);
    wait_axi_done();
    wait_cycles(20);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(disable_changes_under_traffic, 20, "LANE_DISABLE change at an edge that samples an operation");
    require_count(reenables_under_traffic, 8, "lane re-enabled under traffic");
  endtask

  task automatic test_core_reset();
    int lengths [8] = '{1, 2, 3, 5, 1, 2, 4, 1};
    load_vectors("mixed");
    configure_stream(100, 0, 1'b0, 1'b1);
    start_up(TRAFFIC_STREAM);
    axi_write(LANE_DISABLE, 32'h0000_2C41);
    wait_axi_done();
    wait_cycles(30);
    for (int pulse = 0; pulse < 8; pulse++) begin
      axi_align();
      wait_cycles(pulse % 2 + random_below(3) * 2);

      // a write in flight across the reset must still complete
      if (pulse == 3) begin
        axi_write(LANE_DISABLE, 32'h0000_8102, 4'hF, 0, 1, 4);
      end
      core_reset_pulse(lengths[pulse]);
      wait_axi_done();
      axi_read(LANE_DISABLE);
      axi_read(LANE_FLAGS + 12'(4 * pulse));
      wait_axi_done();
      wait_cycles(12 + random_below(16));
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(ops_ignored_in_reset, 19, "operations presented during core reset");
    require_count(ops_dropped, 50, "operations dropped in flight");
    require_count(first_ops_after_reset, 9, "operations in the first cycle after a core reset");
  endtask

  task automatic test_axi_reset();
    int length;
    load_vectors("mixed");
    configure_stream(100, 0, 1'b0, 1'b1);
    start_up(TRAFFIC_STREAM);
    for (int round = 0; round < 6; round++) begin
      axi_write(LANE_DISABLE, 32'(random64()) | 32'h0000_0101);
      wait_axi_done();
      wait_cycles(10);

      // leave a transaction half done when the reset arrives
      case (round % 4)
        0: begin
          axi_write(LANE_FLAGS + 12'(4 * round), 32'h1F, 4'hF, 0, 0, 20);
          axi_read(LANE_DISABLE, 0, 20);
        end
        1: axi_write(LANE_DISABLE, 32'h0, 4'hF, 0, 30, 0);
        2: axi_write(LANE_DISABLE, 32'h0, 4'hF, 30, 0, 0);
        default: axi_read(LANE_FLAGS, 0, 30);
      endcase
      axi_align();
      axi_align();
      length = 1 + round % 3;
      assert_axi_reset();
      repeat (length) begin
        axi_align();
      end
      axi_rst_n = 1'b1;
      if (round % 2 == 0) begin
        axi_read(LANE_FLAGS + 12'(4 * round));
        wait_axi_done();
        check_first_access(last_ar_edge, "LANE_FLAGS read");
      end else begin
        axi_write(LANE_DISABLE, 32'h0000_0400);
        wait_axi_done();
        check_first_access(last_aw_edge, "LANE_DISABLE write address");
        check_first_access(last_w_edge, "LANE_DISABLE write data");
      end
      wait_cycles(16);
      axi_read(LANE_DISABLE);
      for (int lane = 0; lane < 4; lane++) begin
        axi_read(LANE_FLAGS + 12'(4 * ((round * 4 + lane) % LANES)));
      end
      wait_axi_done();
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(axi_reset_cycles_checked, 10, "core cycles checked in AXI reset");
    require_count(aborted_commands, 6, "transactions cut by AXI reset");
    require_count(first_access_after_reset, 10, "accesses in the first cycle after reset");
  endtask

  task automatic test_axi();
    logic [11:0] unmapped [10] = '{12'h008, 12'h00C, 12'h010, 12'h0FC, 12'(LANE_FLAGS + 4 * LANES), 12'h200, 12'h400, 12'h800, 12'hF00, 12'hFFC};
    logic [11:0] address;
    load_vectors("mixed");
    configure_stream(40, 0, 1'b0, 1'b1);
    start_up(TRAFFIC_STREAM);

    // UNIT_CONFIG is read only
    axi_read(UNIT_CONFIG);
    axi_write(UNIT_CONFIG, 32'hFFFF_FFFF);
    wait_axi_done();
    axi_read(UNIT_CONFIG);
    wait_axi_done();

    // LANE_DISABLE with every strobe pattern
    axi_write(LANE_DISABLE, 32'hFFFF_FFFF);
    axi_read(LANE_DISABLE);
    wait_axi_done();
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(LANE_DISABLE, 32'(random64()), 4'(strobe));
      wait_axi_done();
      axi_read(LANE_DISABLE);
      wait_axi_done();
    end
    axi_write(LANE_DISABLE, 32'd0);
    wait_axi_done();

    // every LANE_FLAGS register, cleared with partial strobes
    wait_cycles(40);
    read_all_flags();
    for (int lane = 0; lane < LANES; lane++) begin
      axi_write(LANE_FLAGS + 12'(4 * lane), 32'(random64()), lane % 3 == 0 ? 4'b1110 : 4'(random64()) | 4'b0001);
      axi_read(LANE_FLAGS + 12'(4 * lane));
      wait_axi_done();
    end

    // unmapped addresses
    for (int i = 0; i < 10; i++) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_read(unmapped[i]);
      wait_axi_done();
    end
    axi_read(LANE_DISABLE);
    wait_axi_done();

    // AW before W, W before AW, both together
    for (int order = 0; order < 3; order++) begin
      address = order == 1 ? LANE_FLAGS + 12'h3C : LANE_DISABLE;
      axi_write(address, 32'(random64()), 4'hF, order == 2 ? 3 : 0, order == 0 ? 3 : 0, 0);
      wait_axi_done();
      axi_read(address);
      wait_axi_done();
    end

    // a read and a write meeting on one register
    for (int attempt = 0; attempt < 6; attempt++) begin
      axi_align();
      address = attempt < 3 ? LANE_FLAGS + 12'h08 : LANE_DISABLE;
      axi_write(address, 32'(random64()));
      axi_read(address, attempt % 3);
      wait_axi_done();
      axi_read(address);
      wait_axi_done();
    end

    // back-pressure on B and R, with the next request waiting behind it
    axi_write(LANE_DISABLE, 32'h0000_00F0, 4'hF, 0, 0, 4);
    axi_write(LANE_DISABLE, 32'h0000_0F00, 4'hF, 0, 0, 2);
    axi_read(LANE_DISABLE, 0, 4);
    axi_read(UNIT_CONFIG, 0, 2);
    wait_axi_done();
    axi_write(LANE_DISABLE, 32'd0, 4'hF, 0, 0, 3);
    axi_read(LANE_DISABLE, 0, 3);
    wait_axi_done();
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    read_all_flags();
    require_count(same_edge_read_write, 2, "read and write of one register at one edge");
    require_count(aw_blocked, 1, "AW held off while B waits");
    require_count(w_blocked, 1, "W held off while B waits");
    require_count(ar_blocked, 1, "AR held off while R waits");
    require_count(slverr_responses, 21, "SLVERR responses");
  endtask

  // One flag-raising operation per lane, lane j presented j cycles after the start, around one reset.
  task automatic flag_handover(logic axi_side, int length, int phase);
    int reset_edges;
    int zero_lanes;
    traffic_mode = TRAFFIC_MANUAL;
    manual_filler_reserved = phase == 0;
    wait_cycles(LATENCY + 2);
    clear_all_flags();
    wait_cycles(4);
    axi_align();
    wait_cycles(phase);
    reset_edges = 0;
    for (int cycle = 0; cycle < 32; cycle++) begin
      if (cycle < LANES) begin
        manual_valid = 1'b1;
        manual_index = lane_flag_operation[cycle];
        manual_submask = LANES'(1) << cycle;
        manual_reserved = 1'b0;
      end
      if (!axi_side) begin
        if (cycle == 10) begin
          core_rst_n = 1'b0;
        end else if (!core_rst_n && cycle == 10 + length) begin
          core_rst_n = 1'b1;
        end
      end else begin
        if (cycle >= 12 && reset_edges == 0 && axi_rst_n && !edge_is_axi) begin
          axi_rst_n = 1'b0;
        end else if (!axi_rst_n && edge_is_axi) begin
          reset_edges++;
          if (reset_edges == length) begin
            axi_rst_n = 1'b1;
            axi_read(LANE_FLAGS);
          end
        end
      end
      wait_cycles(1);
    end
    wait_axi_done();
    if (axi_side) begin
      check_first_access(last_ar_edge, "LANE_FLAGS read");
    end
    read_all_flags();

    // the model must agree with the hand count of recorded lanes
    zero_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      zero_lanes += model_flags[lane] == 0;
    end
    if (!axi_side && (model_flags[0] == 0 || model_flags[2] == 0 || model_flags[LANES - 1] == 0 || zero_lanes != 7 + length)) begin
      report_error($sformatf("core reset hand-over: %0d lanes unrecorded, expected %0d", zero_lanes, 7 + length));
    end
    if (axi_side && zero_lanes != 4 + 2 * length - phase) begin
      report_error($sformatf("AXI reset hand-over: %0d lanes unrecorded, expected %0d", zero_lanes, 4 + 2 * length - phase));
    end
  endtask

  task automatic test_flags();
    int lane;
    load_vectors("mixed");
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (lane_flag_operation[lane_index] < 0) begin
        stop_with_failure($sformatf("mixed has no flag-raising operation in lane %0d", lane_index));
      end
    end
    configure_stream(100, 5, 1'b1, 1'b1);
    start_up(TRAFFIC_STREAM);

    // sticky flags under traffic, cleared while new ones arrive
    for (int step = 0; step < 14; step++) begin
      wait_cycles(10 + random_below(20));
      lane = random_below(LANES);
      axi_read(LANE_FLAGS + 12'(4 * lane));
      axi_write(LANE_FLAGS + 12'(4 * lane), 32'(random64()) | 32'h1F, step % 4 == 1 ? 4'b0110 : 4'hF);
      axi_read(LANE_FLAGS + 12'(4 * lane), 2);
      axi_read(LANE_FLAGS + 12'(4 * ((lane + 1) % LANES)));
      wait_axi_done();
    end

    // flag hand-over at each reset, on both core phases
    for (int length = 1; length <= 2; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        flag_handover(1'b0, length * 2 - 1, phase);
        flag_handover(1'b1, length, phase);
      end
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    require_count(clear_collisions, 3, "flag clear meeting a new flag at one edge");
  endtask

  // run

  initial begin : test_sequence
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    initialize_bench();
    case (test_name)
      "directed", "random_binary64", "random_binary32", "random_bf16": test_stream();
      "workload": test_workload();
      "stale": test_stale();
      "masks": test_masks();
      "lane_disable": test_lane_disable();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi": test_axi();
      "flags": test_flags();
      default: stop_with_failure($sformatf("unknown test %s", test_name));
    endcase

    // drain and verdict
    traffic_mode = TRAFFIC_IDLE;
    wait_axi_done();
    wait_cycles(LATENCY + 2);
    require_count(results_checked, 1, "results checked");
    require_count(reads_checked, LANES, "register reads checked");
    $display("SUMMARY test=%s vectors=%s cycles=%0d results=%0d lanes=%0d (computed %0d, zero %0d) reads=%0d writes=%0d mismatches=%0d",
             test_name, vector_name, cycles_checked, results_checked, lanes_computed + lanes_zero, lanes_computed, lanes_zero,
             reads_checked, writes_checked, errors);
    if (test_name == "workload") begin
      $display("FIGURE ops_per_cycle %0.3f", real'(results_seen) / real'(last_result_edge - first_result_edge + 1));
      $display("FIGURE latency_cycles %0d", first_result_edge + 1 - first_presented_edge);
      if (first_result_edge + 1 - first_presented_edge != LATENCY) begin
        report_error($sformatf("first result after %0d cycles", first_result_edge + 1 - first_presented_edge));
      end
    end
    if (errors != 0) begin
      stop_with_failure($sformatf("test %s: %0d mismatches", test_name, errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
