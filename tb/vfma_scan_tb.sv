// Scan shift, capture and unload through every chain of a stitched netlist (Icarus)
`timescale 1ns/1ps

module vfma_scan_tb;

  `include "scan_sizes.svh"

  localparam realtime HALF_PERIOD = 5.0;

  logic clock;
  logic scan_enable;
  logic [SCAN_WIDTH-1:0] scan_data_in;
  logic [SCAN_WIDTH-1:0] scan_data_out;
  int chain_length [CHAINS];
  bit in_parity [CHAINS];
  bit out_parity [CHAINS][MAX_LENGTH];
  logic state [CHAINS][MAX_LENGTH];
  logic data [CHAINS][MAX_LENGTH];
  logic clocked [CHAINS][MAX_LENGTH];
  logic state_before [CHAINS][MAX_LENGTH];
  logic state_after [CHAINS][MAX_LENGTH];
  logic pattern [CHAINS][2*MAX_LENGTH];

  `include "scan_access.svh"

  initial begin
    clock = 1'b0;
    forever begin
      #(HALF_PERIOD) clock = ~clock;
    end
  end

  int flush_errors [CHAINS];
  int capture_errors [CHAINS];
  int unload_errors [CHAINS];
  int captured = 0;
  int held = 0;
  int unknown = 0;
  int failures = 0;
  int checked = 0;

  initial begin
    scan_enable = 1'b1;
    scan_data_in = '0;
    held_inputs = {HELD_WIDTH{1'b0}};
    for (int bit_index = 0; bit_index < HELD_WIDTH; bit_index++) begin
      held_inputs[bit_index] = $urandom % 2;
    end
    for (int c = 0; c < CHAINS; c++) begin
      flush_errors[c] = 0;
      capture_errors[c] = 0;
      unload_errors[c] = 0;
      for (int t = 0; t < 2*MAX_LENGTH; t++) begin
        pattern[c][t] = $urandom % 2;
      end
    end

    // Flush: a pattern goes in, and after a chain's length it comes out
    // again, inverted as often as the chain inverts.
    for (int t = 0; t < 2*MAX_LENGTH; t++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_length[c] > 0 && t >= chain_length[c]) begin
          if (scan_data_out[c] !== (pattern[c][t - chain_length[c]] ^ in_parity[c] ^ out_parity[c][0])) begin
            flush_errors[c]++;
          end
        end
        scan_data_in[c] = pattern[c][t];
      end
    end
    @(negedge clock);

    // Capture: scan enable drops for one edge. A flop whose clock rose takes
    // its D pin, and a flop behind a closed clock gate keeps its state.
    sample_state();
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < MAX_LENGTH; k++) begin
        state_before[c][k] = state[c][k];
      end
    end
    scan_enable = 1'b0;
    #(HALF_PERIOD / 2);
    sample_data();
    @(posedge clock);
    #0.001;
    sample_clock();
    sample_state();
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < MAX_LENGTH; k++) begin
        state_after[c][k] = state[c][k];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < chain_length[c]; k++) begin
        if (clocked[c][k] === 1'b1) begin
          captured++;
          // Icarus misreads $isunknown on an element of an unpacked array,
          // so the test is written out.
          if (data[c][k] !== 1'b0 && data[c][k] !== 1'b1) begin
            unknown++;
          end else if (state_after[c][k] !== data[c][k]) begin
            capture_errors[c]++;
          end
        end else begin
          held++;
          if (state_after[c][k] !== state_before[c][k]) begin
            capture_errors[c]++;
          end
        end
      end
    end

    // Unload: the captured state leaves in chain order, last flop first
    @(negedge clock);
    scan_enable = 1'b1;
    for (int s = 0; s < MAX_LENGTH; s++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (s < chain_length[c]) begin
          if (scan_data_out[c] !== (state_after[c][chain_length[c] - 1 - s] ^ out_parity[c][chain_length[c] - 1 - s])) begin
            unload_errors[c]++;
          end
        end
      end
      @(negedge clock);
    end

    // Verdict
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0) begin
        $display("INFO scan_shift chain %0d has no flops of this level", c);
      end else if (flush_errors[c] + capture_errors[c] + unload_errors[c] == 0) begin
        checked++;
        $display("PASS scan_shift chain %0d length %0d: flush, capture and unload match", c, chain_length[c]);
      end else begin
        failures++;
        $display("FAIL scan_shift chain %0d length %0d: %0d flush, %0d capture, %0d unload mismatches",
                 c, chain_length[c], flush_errors[c], capture_errors[c], unload_errors[c]);
      end
    end
    $display("INFO scan_shift capture edge clocked %0d flops (%0d with an unknown D), %0d held by their clock gates",
             captured, unknown, held);
    if (checked == 0 || failures != 0) begin
      $display("FAIL scan_shift %0d of %0d chains failed, %0d checked", failures, CHAINS, checked);
    end else begin
      $display("PASS scan_shift %0d chains checked", checked);
    end
    $display("DONE scan_shift");
    $finish;
  end

endmodule
