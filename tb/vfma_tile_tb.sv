// Self-checking testbench of one vfma_tile, one lane record of the model's vectors per cycle
`timescale 1ns/1ps

module vfma_tile_tb;

  // sizes
  localparam int LATENCY = 6;
  localparam int FILE_LANES = 16;
  localparam int OPERATION_WORDS = 1 + 5 * FILE_LANES;
  localparam int MAXIMUM_OPERATIONS = 4096;
  localparam int VECTOR_WORDS = 1 + OPERATION_WORDS * MAXIMUM_OPERATIONS + 1;
  localparam int WATCHDOG_CYCLES = 200000;

  // floors of the reset test, about half of what the mixed vectors give
  localparam int MINIMUM_RESETS = 400;
  localparam int MINIMUM_SINGLE_RESETS = 300;
  localparam int MINIMUM_LONGER_RESETS = 50;
  localparam int MINIMUM_DROPPED = 1000;
  localparam int MINIMUM_IGNORED = 200;
  localparam int MINIMUM_RESTARTS = 200;
  localparam int MINIMUM_HELD = 2000;
  localparam logic [63:0] UNWRITTEN = 64'hA5C3_0F96_5A3C_F069;

  // The V3Life pass of Verilator 5.046 drops a write that only another process reads when the wait before
  // the next write sits in a nested loop, so every signal and setting that crosses processes is public.
  /* verilator public_on */

  // design ports
  logic core_clk;
  logic core_rst_n;
  logic in_valid;
  logic [1:0] in_format;
  logic in_negate_product;
  logic in_negate_addend;
  logic [1:0] in_round;
  logic [63:0] in_operand_a;
  logic [63:0] in_operand_b;
  logic [63:0] in_operand_c;
  logic [63:0] out_result;
  logic [19:0] out_flags;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  vfma_tile dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (in_valid),
    .in_format         (in_format),
    .in_negate_product (in_negate_product),
    .in_negate_addend  (in_negate_addend),
    .in_round          (in_round),
    .in_operand_a      (in_operand_a),
    .in_operand_b      (in_operand_b),
    .in_operand_c      (in_operand_c),
    .out_result        (out_result),
    .out_flags         (out_flags),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run settings
  string test_name;
  int period_ps;
  real drive_ns;
  real sample_ns;

  // vectors
  logic [63:0] vectors [VECTOR_WORDS];
  int operation_count;
  logic [63:0] random_state;

  // stream position and checking pipeline
  logic running;
  logic finished;
  logic idle_gaps;
  int record;
  logic drive_valid;
  int drive_record;
  logic drive_restart;
  logic pipe_valid [LATENCY];
  int pipe_record [LATENCY];
  logic pipe_restart [LATENCY];
  int errors;
  int checked;
  int skipped;
  int idle_cycles;
  longint cycles;

  // last result and its hold
  logic held_valid;
  logic [63:0] held_result;
  logic [19:0] held_flags;
  int held_checks;

  // resets in traffic
  logic reset_pulses;
  int reset_wait;
  int reset_cycles_left;
  int pulses;
  int single_pulses;
  int longer_pulses;
  int dropped;
  int ignored;
  int restarts;
  int restarts_checked;

  /* verilator public_off */

  // core clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", drive_ns)) begin
      drive_ns = 0.943;
    end
    period_ps = $rtoi(drive_ns * 1000.0 + 0.5);
    drive_ns = real'(period_ps) / 4000.0;
    sample_ns = real'(period_ps) / 2000.0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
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

  function automatic int word_index(int operation, int lane, int field);
    return 2 + operation * OPERATION_WORDS + 5 * lane + field;
  endfunction

  function automatic logic [63:0] header(int operation);
    return vectors[1 + operation * OPERATION_WORDS];
  endfunction

  task automatic stop_with_failure(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  task automatic load_vectors(string name);
    string path;
    int handle;
    int last;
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
  endtask

  // A record whose lane is masked, or whose format is reserved, goes in with in_valid low.
  function automatic logic record_valid(int index);
    logic [63:0] head;
    head = header(index / FILE_LANES);
    return head[16 + index % FILE_LANES] && head[1:0] != 2'd3;
  endfunction

  task automatic drive_record_inputs(int index);
    int operation;
    int lane;
    logic [63:0] head;
    operation = index / FILE_LANES;
    lane = index % FILE_LANES;
    head = header(operation);
    in_valid = record_valid(index);
    in_format = head[1:0];
    in_round = head[3:2];
    in_negate_product = head[4];
    in_negate_addend = head[5];
    in_operand_a = vectors[word_index(operation, lane, 0)];
    in_operand_b = vectors[word_index(operation, lane, 1)];
    in_operand_c = vectors[word_index(operation, lane, 2)];
    drive_valid = in_valid;
    drive_record = index;
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_format = 2'(random64());
    in_round = 2'(random64());
    in_negate_product = random64() & 1;
    in_negate_addend = random64() & 1;
    in_operand_a = random64();
    in_operand_b = random64();
    in_operand_c = random64();
    drive_valid = 1'b0;
    drive_record = -1;
  endtask

  task automatic count_mismatch(string text);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH %s %s", test_name, text);
    end
    if (errors >= 40) begin
      stop_with_failure($sformatf("test %s stopped after %0d mismatches", test_name, errors));
    end
  endtask

  // The outputs are the stage 6 registers, so in a cycle with no result due they must still show the last one.
  task automatic check_outputs();
    int operation;
    int lane;
    logic [63:0] head;
    logic [63:0] expected_result;
    logic [19:0] expected_flags;
    if (!pipe_valid[LATENCY - 1]) begin
      if (held_valid) begin
        held_checks++;
        if (out_result !== held_result || out_flags !== held_flags) begin
          count_mismatch($sformatf("held result in cycle %0d: result %016h flags %05h, expected %016h %05h",
                                   cycles, out_result, out_flags, held_result, held_flags));
        end
      end
      return;
    end

    operation = pipe_record[LATENCY - 1] / FILE_LANES;
    lane = pipe_record[LATENCY - 1] % FILE_LANES;
    head = header(operation);
    expected_result = vectors[word_index(operation, lane, 3)];
    expected_flags = vectors[word_index(operation, lane, 4)][19:0];
    checked++;
    restarts_checked += pipe_restart[LATENCY - 1];
    if (out_result !== expected_result || out_flags !== expected_flags) begin
      count_mismatch($sformatf("operation %0d lane %0d (format %0d round %0d negate %0d%0d) a %016h b %016h c %016h: result %016h flags %05h, expected %016h %05h",
                               operation, lane, head[1:0], head[3:2], head[4], head[5],
                               vectors[word_index(operation, lane, 0)], vectors[word_index(operation, lane, 1)],
                               vectors[word_index(operation, lane, 2)], out_result, out_flags, expected_result, expected_flags));
    end
    held_valid = 1'b1;
    held_result = expected_result;
    held_flags = expected_flags;
  endtask

  // reset spacing, from back to back to a few dozen cycles
  function automatic int reset_spacing();
    case (random64() % 4)
      0: return 1 + int'(random64() % 3);
      1: return 4 + int'(random64() % 5);
      2: return 9 + int'(random64() % 12);
      default: return 21 + int'(random64() % 40);
    endcase
  endfunction

  // reset pulses, mostly of one cycle, kept to the middle of the file
  task automatic drive_reset(output logic first_cycle);
    int length;
    first_cycle = 1'b0;
    if (!core_rst_n) begin
      if (reset_cycles_left > 0) begin
        reset_cycles_left--;
      end else begin
        core_rst_n = 1'b1;
        first_cycle = 1'b1;
        reset_wait = reset_spacing() - 1;
      end
      return;
    end
    if (reset_wait > 0) begin
      reset_wait--;
      return;
    end
    if (record < 4 * FILE_LANES || record > (operation_count - 4) * FILE_LANES) begin
      return;
    end

    case (random64() % 8)
      6: length = 2;
      7: length = 3;
      default: length = 1;
    endcase
    core_rst_n = 1'b0;
    reset_cycles_left = length - 1;
    pulses++;
    if (length == 1) begin
      single_pulses++;
    end else begin
      longer_pulses++;
    end
  endtask

  // monitor: one record per cycle, with an idle cycle about one in eight unless back to back
  initial begin : monitor
    logic first_cycle;
    @(posedge core_clk);
    forever begin
      cycles++;
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        pipe_valid[stage] = pipe_valid[stage - 1];
        pipe_record[stage] = pipe_record[stage - 1];
        pipe_restart[stage] = pipe_restart[stage - 1];
      end
      pipe_valid[0] = drive_valid && core_rst_n;
      pipe_record[0] = drive_record;
      pipe_restart[0] = drive_restart;

      // Reset sampled low drops everything in stages 1 to 5. The last entry was loaded into stage 6 at this
      // same edge and completes.
      if (!core_rst_n) begin
        ignored += drive_valid;
        for (int stage = 1; stage < LATENCY - 1; stage++) begin
          dropped += pipe_valid[stage];
          pipe_valid[stage] = 1'b0;
        end
      end

      #(drive_ns);
      first_cycle = 1'b0;
      if (reset_pulses && running && !finished) begin
        drive_reset(first_cycle);
      end
      drive_restart = 1'b0;

      // first cycle after a reset takes the next valid record, with no idle gap
      if (first_cycle) begin
        while (record < operation_count * FILE_LANES && !record_valid(record)) begin
          skipped++;
          record++;
        end
      end

      if (running && record < operation_count * FILE_LANES && (first_cycle || !(idle_gaps && random64() % 8 == 0))) begin
        drive_record_inputs(record);
        skipped += !in_valid;
        drive_restart = first_cycle;
        restarts += first_cycle;
        record++;
      end else begin
        drive_idle();
        idle_cycles++;
        if (running && record >= operation_count * FILE_LANES) begin
          finished = 1'b1;
        end
      end
      #(sample_ns);
      check_outputs();
      @(posedge core_clk);
    end
  end

  initial begin : test_sequence
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    random_state = 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    running = 1'b0;
    finished = 1'b0;
    idle_gaps = 1'b1;
    record = 0;
    errors = 0;
    checked = 0;
    skipped = 0;
    idle_cycles = 0;
    cycles = 0;
    drive_restart = 1'b0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_record[stage] = -1;
      pipe_restart[stage] = 1'b0;
    end
    held_valid = 1'b0;
    held_result = '0;
    held_flags = '0;
    held_checks = 0;
    reset_pulses = 1'b0;
    reset_wait = 8;
    reset_cycles_left = 0;
    pulses = 0;
    single_pulses = 0;
    longer_pulses = 0;
    dropped = 0;
    ignored = 0;
    restarts = 0;
    restarts_checked = 0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    drive_idle();
    case (test_name)
      "directed", "random_binary64", "random_binary32", "random_bf16", "mixed", "stale": load_vectors(test_name);
      "workload": begin
        load_vectors("mixed");
        idle_gaps = 1'b0;
      end
      "core_reset": begin
        load_vectors("mixed");
        reset_pulses = 1'b1;
      end
      default: stop_with_failure($sformatf("unknown test %s", test_name));
    endcase

    // reset, then the whole file
    repeat (4) begin
      @(posedge core_clk);
    end
    #(drive_ns / 2.0);
    core_rst_n = 1'b1;
    running = 1'b1;
    while (!finished) begin
      @(posedge core_clk);
    end
    repeat (LATENCY + 2) begin
      @(posedge core_clk);
    end
    #(drive_ns + sample_ns);
    if (checked + skipped + dropped + ignored != operation_count * FILE_LANES) begin
      stop_with_failure($sformatf("test %s checked %0d, skipped %0d, dropped %0d and ignored %0d lane records of %0d",
                                  test_name, checked, skipped, dropped, ignored, operation_count * FILE_LANES));
    end
    $display("SUMMARY test=%s cycles=%0d records=%0d checked=%0d invalid=%0d idle=%0d held=%0d mismatches=%0d%s",
             test_name, cycles, operation_count * FILE_LANES, checked, skipped, idle_cycles, held_checks, errors,
             reset_pulses ? $sformatf(" resets=%0d (one cycle %0d, longer %0d) dropped=%0d ignored=%0d restarts=%0d (checked %0d)",
                                      pulses, single_pulses, longer_pulses, dropped, ignored, restarts, restarts_checked) : "");
    if (errors != 0) begin
      stop_with_failure($sformatf("test %s: %0d mismatches", test_name, errors));
    end

    // reset test floors
    if (reset_pulses && (pulses < MINIMUM_RESETS || single_pulses < MINIMUM_SINGLE_RESETS
                         || longer_pulses < MINIMUM_LONGER_RESETS || dropped < MINIMUM_DROPPED || ignored < MINIMUM_IGNORED
                         || restarts_checked < MINIMUM_RESTARTS || held_checks < MINIMUM_HELD)) begin
      stop_with_failure($sformatf("test %s exercised too little: %0d resets (%0d of one cycle, %0d longer), %0d dropped, %0d ignored, %0d restarts checked, %0d held cycles",
                                  test_name, pulses, single_pulses, longer_pulses, dropped, ignored, restarts_checked,
                                  held_checks));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
