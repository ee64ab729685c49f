// Shift of a random pattern through every scan chain of a gate netlist, with the chain table traced from it.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int EXTRA_CYCLES = 64;   // pattern bits checked past the longest chain
  localparam int REPORTED = 10;

  logic clk;
  logic scan_en;

  // CHAIN TABLE AND DUT
  // The table gives CHAINS, LENGTH, INVERTED and MAX_LENGTH, declares the
  // other ports with scan_in and scan_out, ties the other inputs low and
  // instantiates the netlist.
  `include "scan_chains.svh"

  localparam int CYCLES = MAX_LENGTH + EXTRA_CYCLES;

  logic [CHAINS-1:0] pattern [1:CYCLES];

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // PATTERN
  // One xorshift generator for every chain, so that a chain read against
  // the wrong length or a neighbour's data fails within a few bits.
  initial begin
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[cycle][chain] = state[chain][0];
      end
    end
  end

  // SHIFT AND CHECK
  // Cycle k ends at the k-th rising edge. The bit driven in cycle k leaves
  // a chain of length L in cycle k+L, inverted where the chain inverts.
  // Before that the chain still holds its start, which is unknown, so the
  // output in cycle L must still be unknown.
  int errors [CHAINS];
  int checked [CHAINS];
  int total_errors;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    #0.01;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      if (cycle > 1) begin
        @(negedge clk);
      end
      #0.1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;
        seen = scan_out[chain];
        if (cycle == LENGTH[chain]) begin
          if (!$isunknown(seen)) begin
            errors[chain]++;
            if (total_errors++ < REPORTED) begin
              $display("SCAN chain %0d cycle %0d: known value %b before the first bit can arrive",
                       chain, cycle, seen);
            end
          end
        end else if (cycle > LENGTH[chain]) begin
          expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
          checked[chain]++;
          if (seen !== expected) begin
            errors[chain]++;
            if (total_errors++ < REPORTED) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[cycle][chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0s, %0d bits checked, %0d errors", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", checked[chain], errors[chain]);
    end
    if (total_errors != 0) begin
      $display("SCAN FAIL: %0d errors", total_errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CYCLES + 50);
    $display("SCAN FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
