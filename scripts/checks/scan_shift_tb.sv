// Shift, capture and unload through every scan chain of a gate netlist, with the chain table traced from it.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int EXTRA_CYCLES = 64;   // pattern bits checked past the longest chain
  localparam int REPORTED = 10;
  localparam real PERIOD = 10.0;      // shift clock, ns

  logic clk;
  logic scan_en;

  // CHAIN TABLE AND DUT
  // The table gives CHAINS, LENGTH, INVERTED and MAX_LENGTH, declares the
  // other ports with scan_in and scan_out, ties the other inputs low and
  // instantiates the netlist.
  `include "scan_chains.svh"

  // PROTOCOL VARIANT
  // SCAN_EN_ON_CAPTURE set moves the fall of scan_en onto the capture edge,
  // a broken protocol that the protocol check below must reject.
  `include "scan_protocol.svh"

  localparam int CYCLES = MAX_LENGTH + EXTRA_CYCLES;

  logic [CHAINS-1:0] pattern [1:2*CYCLES];

  // PATTERN
  // One xorshift generator for every chain, so that a chain read against
  // the wrong length or a neighbour's data fails within a few bits. The
  // first half is shifted in before the capture and the second after it.
  initial begin
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
    end
    for (int cycle = 1; cycle <= 2 * CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[cycle][chain] = state[chain][0];
      end
    end
  end

  // TESTER CYCLE
  // The bench samples and drives 1 ns into each cycle, and clk rises at the
  // middle of the cycle, or stays low in a dead cycle.
  task automatic tester_cycle(input bit pulse, input bit scan_en_on_edge = 1'b0);
    #(PERIOD / 2 - 1.0);
    if (scan_en_on_edge) begin
      scan_en = 1'b0;
    end
    if (pulse) begin
      clk = 1'b1;
    end
    #(PERIOD / 2);
    clk = 1'b0;
    #1.0;
  endtask

  // SHIFT AND CHECK
  // Cycle k of a pass ends at the pass's k-th rising edge. The bit driven in
  // cycle k leaves a chain of length L in cycle k+L, inverted where the
  // chain inverts. In the first pass the chain still holds its start, which
  // is unknown, so the output in cycle L must still be unknown. In the second
  // pass the first L cycles unload the capture. Its values are not checked,
  // but a capture that leaves every chain as loaded did not take place.
  int errors [CHAINS];
  int checked [CHAINS];
  int total_errors;
  int unloaded;
  int captured;

  task automatic shift_pass(input int pass);
    int base;
    base = pass * CYCLES;
    scan_en = 1'b1;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;
        seen = scan_out[chain];
        if (pass == 0 && cycle == LENGTH[chain]) begin
          if (!$isunknown(seen)) begin
            errors[chain]++;
            if (total_errors++ < REPORTED) begin
              $display("SCAN chain %0d cycle %0d: known value %b before the first bit can arrive",
                       chain, cycle, seen);
            end
          end
        end else if (pass == 1 && cycle <= LENGTH[chain]) begin
          unloaded++;
          if (seen !== (pattern[cycle + CYCLES - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            captured++;
          end
        end else if (cycle > LENGTH[chain]) begin
          expected = pattern[base + cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
          checked[chain]++;
          if (seen !== expected) begin
            errors[chain]++;
            if (total_errors++ < REPORTED) begin
              $display("SCAN chain %0d pass %0d cycle %0d: scan_out %b, expected %b",
                       chain, pass, cycle, seen, expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[base + cycle][chain];
      end
      tester_cycle(1'b1);
    end
  endtask

  // CAPTURE
  // scan_en falls in a dead cycle, the capture edge comes in the next cycle,
  // and a second dead cycle passes before the unload raises scan_en again.
  task automatic capture;
    if (!SCAN_EN_ON_CAPTURE) begin
      scan_en = 1'b0;
    end
    tester_cycle(1'b0);
    tester_cycle(1'b1, SCAN_EN_ON_CAPTURE);
    tester_cycle(1'b0);
  endtask

  // SCAN PROTOCOL
  // The layout flow gives the paths from scan_en ten functional cycles for
  // setup, which holds only if scan_en is steady for a whole shift period on
  // both sides of every capture edge (a rising edge with scan_en low). A
  // change of scan_en on any clock edge is a race, so it fails as well.
  realtime scan_en_changed;
  realtime last_edge = -1.0;
  realtime last_capture;
  realtime steady_before = 1.0e9;
  realtime steady_after = 1.0e9;
  bit capture_open;
  int captures;
  int protocol_errors;

  always @(scan_en) begin
    if ($realtime == last_edge) begin
      protocol_errors++;
      $display("SCAN PROTOCOL: scan_en changes to %b on the clock edge at %.1f ns", scan_en, $realtime);
    end else if (capture_open) begin
      steady_after = ($realtime - last_capture < steady_after) ? $realtime - last_capture : steady_after;
      if ($realtime - last_capture < PERIOD) begin
        protocol_errors++;
        $display("SCAN PROTOCOL: scan_en changes %.1f ns after the capture edge at %.1f ns",
                 $realtime - last_capture, last_capture);
      end
    end
    capture_open = 1'b0;
    scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    last_edge = $realtime;
    if (scan_en !== 1'b1) begin
      captures++;
      capture_open = 1'b1;
      last_capture = $realtime;
      steady_before = ($realtime - scan_en_changed < steady_before) ? $realtime - scan_en_changed : steady_before;
      if ($realtime - scan_en_changed < PERIOD) begin
        protocol_errors++;
        $display("SCAN PROTOCOL: capture edge at %.1f ns, %.1f ns after scan_en changed",
                 $realtime, $realtime - scan_en_changed);
      end
    end
  end

  // SEQUENCE
  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    total_errors = 0;
    unloaded = 0;
    captured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    #1.0;

    shift_pass(0);
    capture();
    shift_pass(1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0s, %0d bits checked, %0d errors", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", checked[chain], errors[chain]);
    end
    $display("SCAN CAPTURE: %0d capture edges, scan_en steady %.1f ns before and %.1f ns after, %0d protocol errors",
             captures, steady_before, steady_after, protocol_errors);
    $display("SCAN CAPTURE: %0d of %0d unloaded bits differ from the load", captured, unloaded);
    if (captures == 0 || captured == 0) begin
      $display("SCAN FAIL: no capture took place, so the protocol check saw nothing");
      $error("no capture");
    end else if (total_errors != 0 || protocol_errors != 0) begin
      $display("SCAN FAIL: %0d shift errors, %0d protocol errors", total_errors, protocol_errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains shifted twice %0d cycles around %0d capture", CHAINS, CYCLES, captures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((2 * CYCLES + 10) * PERIOD);
    $display("SCAN FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
