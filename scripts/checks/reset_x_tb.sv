// Four-state check that no control output of lockhart_nlc is unknown once the minimum reset has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 3;     // minimum reset
  localparam int KNOWN_AFTER = 5;      // valid outputs low from cycle c+5 for rst_n low in cycle c
  localparam int RUN_CYCLES = 400;     // bank initialization, load and commit fit in this
  localparam int REPORTED = 20;

  // The reset starts at power-up, so no cycle of idle inputs flushes a
  // register that lacks a reset before the check begins.
  localparam int RESET_FIRST = 1;
  localparam int RESET_LAST = RESET_FIRST + RESET_CYCLES - 1;
  localparam int CHECK_FIRST = RESET_FIRST + KNOWN_AFTER;
  localparam int LAST_CYCLE = RESET_LAST + RUN_CYCLES;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic [3:0]   band_in_valid;
  logic [127:0] band_in_data;
  logic [3:0]   corr_out_valid;
  logic [127:0] corr_out_data;
  logic         resid_in_valid;
  logic         resid_in_config;
  logic [127:0] resid_in_data;
  logic         status_out_valid;
  logic [31:0]  status_out_data;

  lockhart_nlc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .band_in_valid(band_in_valid),
    .band_in_data(band_in_data),
    .corr_out_valid(corr_out_valid),
    .corr_out_data(corr_out_data),
    .resid_in_valid(resid_in_valid),
    .resid_in_config(resid_in_config),
    .resid_in_data(resid_in_data),
    .status_out_valid(status_out_valid),
    .status_out_data(status_out_data)
  );

  // PARTITION OUTPUTS
  // Read at the partitions' own ports, which keep their names in the RTL and
  // in a netlist that keeps the hierarchy.
  logic [3:0] estimate_valid;
  logic [3:0] basis_valid;
  logic       answer_valid;
  logic       coef_valid;
  logic       coef_commit;

  assign estimate_valid = {dut.u_slice3.est_out_valid, dut.u_slice2.est_out_valid,
                           dut.u_slice1.est_out_valid, dut.u_slice0.est_out_valid};
  assign basis_valid = {dut.u_slice3.basis_out_valid, dut.u_slice2.basis_out_valid,
                        dut.u_slice1.basis_out_valid, dut.u_slice0.basis_out_valid};
  assign answer_valid = dut.u_adapt.cfg_out_valid;
  assign coef_valid = dut.u_adapt.coef_out_valid;
  assign coef_commit = dut.u_adapt.coef_out_commit;

  // CLOCK AND CYCLE COUNT
  // Cycle k ends at the k-th rising edge. Inputs change and outputs are read
  // on the falling edge inside the cycle.
  int cycle;
  int unknown_cycles;
  int first_unknown;
  int data_unknown_cycles;
  int early_unknown_cycles;
  int last_early_unknown;
  int commits;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cycle = 1;
    forever @(posedge clk) cycle++;
  end

  // STIMULUS
  function automatic logic reset_level(input int at_cycle);
    return !(at_cycle >= RESET_FIRST && at_cycle <= RESET_LAST);
  endfunction

  initial begin
    rst_n = reset_level(1);
    scan_en = 1'b0;
    scan_in = '0;
    band_in_valid = '0;
    band_in_data = '0;
    resid_in_valid = 1'b0;
    resid_in_config = 1'b0;
    resid_in_data = '0;
    forever begin
      @(negedge clk);
      rst_n = reset_level(cycle);
    end
  end

  // CHECK
  function automatic bit known(input logic [255:0] value);
    return !$isunknown(value);
  endfunction

  `define REPORT_UNKNOWN(name, value) \
    if ($isunknown(value) && unknown_cycles < REPORTED) \
      $display("XCHECK cycle %0d: %s = %b", cycle, name, value);

  bit clean;

  initial begin
    unknown_cycles = 0;
    first_unknown = 0;
    data_unknown_cycles = 0;
    early_unknown_cycles = 0;
    last_early_unknown = 0;
    commits = 0;
    $display("XCHECK reset low in cycles %0d to %0d, outputs checked from cycle %0d to %0d",
             RESET_FIRST, RESET_LAST, CHECK_FIRST, LAST_CYCLE);
    forever begin
      @(negedge clk);
      #0.1;
      clean = known(corr_out_valid) && known(status_out_valid) && known(scan_out)
        && known(estimate_valid) && known(basis_valid) && known(answer_valid)
        && known(coef_valid) && known(coef_commit);
      if (cycle < CHECK_FIRST && !clean) begin
        early_unknown_cycles++;
        last_early_unknown = cycle;
      end
      if (coef_commit === 1'b1) begin
        commits++;
      end
      if (cycle >= CHECK_FIRST) begin
        if (!clean) begin
          `REPORT_UNKNOWN("corr_out_valid", corr_out_valid)
          `REPORT_UNKNOWN("status_out_valid", status_out_valid)
          `REPORT_UNKNOWN("scan_out", scan_out)
          `REPORT_UNKNOWN("u_slice3..0.est_out_valid", estimate_valid)
          `REPORT_UNKNOWN("u_slice3..0.basis_out_valid", basis_valid)
          `REPORT_UNKNOWN("u_adapt.cfg_out_valid", answer_valid)
          `REPORT_UNKNOWN("u_adapt.coef_out_valid", coef_valid)
          `REPORT_UNKNOWN("u_adapt.coef_out_commit", coef_commit)
          if (unknown_cycles == 0) begin
            first_unknown = cycle;
          end
          unknown_cycles++;
        end
        if (!known(corr_out_data) || !known(status_out_data)) begin
          data_unknown_cycles++;
        end
      end
      if (cycle == LAST_CYCLE) begin
        // Data outputs are not control outputs, so an unknown value there
        // is reported but does not fail the check.
        $display("XCHECK note: corr_out_data or status_out_data unknown in %0d cycles", data_unknown_cycles);
        $display("XCHECK note: %0d coefficient commits after reset", commits);
        $display("XCHECK note: control outputs unknown in %0d cycles before cycle %0d, last in cycle %0d",
                 early_unknown_cycles, CHECK_FIRST, last_early_unknown);
        // Outputs that are known from power-up on mean that the simulation
        // is not in four states, and the check would prove nothing.
        if (early_unknown_cycles == 0) begin
          $display("XCHECK FAIL: no output was unknown before reset, so the simulation is not four-state");
          $error("no unknown state before reset");
        end else if (unknown_cycles != 0) begin
          $display("XCHECK FAIL: control outputs unknown in %0d cycles, first in cycle %0d",
                   unknown_cycles, first_unknown);
          $error("control outputs unknown after reset");
        end else begin
          $display("XCHECK PASS: control outputs known in all %0d cycles from cycle %0d",
                   LAST_CYCLE - CHECK_FIRST + 1, CHECK_FIRST);
        end
        $finish;
      end
    end
  end

  // WATCHDOG
  initial begin
    #((LAST_CYCLE + 50) * 1.0);
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
