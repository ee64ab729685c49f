// Self-checking testbench of lockhart_nlc, replaying the reference model's cases.
`timescale 1ns / 1ps

module tb;

  // CASE FILE LAYOUT
  localparam int MAX_LINES = 8192;
  localparam int LINE_BITS = 432;
  localparam logic [31:0] MAGIC = 32'h4E4C4331;
  localparam logic [31:0] REPEAT = 32'h52455054;   // the line before, N more cycles
  localparam int BANDS = 4;
  localparam int REPORTED = 20;     // mismatches printed in full
  localparam int GIVE_UP = 500;     // mismatches before the run stops

  logic [LINE_BITS-1:0] cases [0:MAX_LINES];
  logic [LINE_BITS-1:0] line;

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

  // RUN SETTINGS
  string test_name;
  string case_file;
  real period_ns;
  int lines;
  int cycles;
  int current_cycle;
  bit loaded;

  // RESULTS
  int errors;
  int checked;
  int measure_cycles;
  int valid_pairs;
  int mark_cycle;
  int first_out [BANDS];
  int deskew [BANDS];
  int mark_deskew [BANDS];
  int latency;
  real samples_per_band_cycle;

  // CLOCK
  initial begin
    clk = 1'b0;
    wait (loaded);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((cycles + 100) * period_ns);
    $error("BENCH FAIL: watchdog after %0d cycles", cycles + 100);
    $finish;
  end

  // STIMULUS AND CHECKS
  task automatic drive(input logic [LINE_BITS-1:0] entry);
    rst_n = entry[430];
    resid_in_config = entry[429];
    resid_in_valid = entry[428];
    band_in_valid = entry[427:424];
    band_in_data = entry[423:296];
    resid_in_data = entry[295:168];
  endtask

  task automatic compare(input int cycle, input string name, input logic [127:0] actual,
                         input logic [127:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= REPORTED) begin
        $display("BENCH MISMATCH cycle %0d %s: expected %h, got %h", cycle, name, expected,
                 actual);
      end
    end
  endtask

  task automatic check(input int cycle, input logic [LINE_BITS-1:0] entry);
    logic [7:0] control;
    control = entry[167:160];
    if (control[7]) begin
      checked++;
      compare(cycle, "corr_out_valid", 128'(corr_out_valid), 128'(control[3:0]));
      for (int band = 0; band < BANDS; band++) begin
        compare(cycle, $sformatf("corr_out_data[band %0d]", band),
                128'(corr_out_data[32*band+:32]), 128'(entry[32+32*band+:32]));
      end
      compare(cycle, "status_out_valid", 128'(status_out_valid), 128'(control[4]));
      compare(cycle, "status_out_data", 128'(status_out_data), 128'(entry[31:0]));
    end
    if (control[6]) begin
      measure_cycles++;
      for (int band = 0; band < BANDS; band++) begin
        valid_pairs += int'(corr_out_valid[band] === 1'b1);
      end
    end
    if (mark_cycle >= 0) begin
      for (int band = 0; band < BANDS; band++) begin
        if (first_out[band] < 0 && cycle > mark_cycle && corr_out_valid[band] === 1'b1) begin
          first_out[band] = cycle;
        end
      end
    end
  endtask

  // Tracks the DESKEW that the run programs, for the latency figure.
  task automatic note_packet(input logic [LINE_BITS-1:0] entry);
    logic [31:0] word;
    word = entry[199:168];
    if (entry[429] && word[31:28] == 4'd1 && word[27:16] >= 12'h010 && word[27:16] <= 12'h013
        && word[4:0] != 5'd0) begin
      deskew[word[17:16]] = int'(word[4:0]);
    end
    if (!entry[430]) begin
      for (int band = 0; band < BANDS; band++) deskew[band] = 1;
    end
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    band_in_valid = '0;
    band_in_data = '0;
    resid_in_valid = 1'b0;
    resid_in_config = 1'b0;
    resid_in_data = '0;
    errors = 0;
    checked = 0;
    measure_cycles = 0;
    valid_pairs = 0;
    mark_cycle = -1;
    for (int band = 0; band < BANDS; band++) begin
      first_out[band] = -1;
      deskew[band] = 1;
    end

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("BENCH FAIL: no clock period, give +period_ns=NS");
      $finish;
    end else if (!$value$plusargs("test=%s", test_name)) begin
      $error("BENCH FAIL: no run named, give +test=NAME");
      $finish;
    end else begin
      case_file = {"tests/cases/", test_name, ".hex"};
      for (int index = 0; index <= MAX_LINES; index++) cases[index] = '0;
      $readmemh(case_file, cases);
      if (cases[0][63:32] !== MAGIC || cases[0][31:0] == 0 || cases[0][31:0] > MAX_LINES) begin
        $error("BENCH FAIL: %s is missing or not a case file", case_file);
        $finish;
      end else begin
        run();
      end
    end
  end

  // A repeat line carries no "line present" bit.
  function automatic bit is_repeat(input logic [LINE_BITS-1:0] entry);
    return entry[165] !== 1'b1 && entry[63:32] === REPEAT;
  endfunction

  task automatic play(input logic [LINE_BITS-1:0] entry);
    if (current_cycle > 0) @(negedge clk);
    check(current_cycle, entry);
    note_packet(entry);
    if (entry[431] && mark_cycle < 0) begin
      mark_cycle = current_cycle;
      mark_deskew = deskew;
    end
    drive(entry);
    current_cycle++;
  endtask

  task automatic run();
    lines = int'(cases[0][31:0]);
    cycles = 0;
    for (int index = 1; index <= lines; index++) begin
      cycles += is_repeat(cases[index]) ? int'(cases[index][31:0]) : 1;
    end
    loaded = 1'b1;
    $display("BENCH run %s, %0d cycles at %0.3f ns", test_name, cycles, period_ns);

    current_cycle = 0;
    for (int index = 1; index <= lines && errors < GIVE_UP; index++) begin
      if (is_repeat(cases[index])) begin
        if (index == 1) begin
          $error("BENCH FAIL: %s repeats a line before its first", case_file);
          $finish;
          return;
        end
        for (int count = 0; count < int'(cases[index][31:0]) && errors < GIVE_UP; count++) begin
          play(line);
        end
      end else begin
        line = cases[index];
        if (line[165] !== 1'b1) begin
          $error("BENCH FAIL: %s ends at line %0d of %0d", case_file, index - 1, lines);
          $finish;
          return;
        end
        play(line);
      end
    end
    @(negedge clk);

    if (measure_cycles > 0) begin
      samples_per_band_cycle = 2.0 * real'(valid_pairs) / real'(BANDS * measure_cycles);
      $display("FIGURE samples_per_band_cycle %0.3f", samples_per_band_cycle);
    end
    if (mark_cycle >= 0) begin
      latency = 0;
      for (int band = 0; band < BANDS; band++) begin
        if (first_out[band] < 0) begin
          $display("BENCH MISMATCH band %0d never left corr_out after the latency probe", band);
          errors++;
        end else begin
          $display("BENCH band %0d latency %0d cycles beyond DESKEW %0d", band,
                   first_out[band] - mark_cycle - mark_deskew[band], mark_deskew[band]);
          if (first_out[band] - mark_cycle - mark_deskew[band] > latency) begin
            latency = first_out[band] - mark_cycle - mark_deskew[band];
          end
        end
      end
      $display("FIGURE latency_beyond_deskew_cycles %0d", latency);
    end

    if (checked == 0) begin
      $error("BENCH FAIL: no cycle was checked");
    end else if (errors > 0) begin
      $error("BENCH FAIL: %0d mismatches in %0d checked cycles", errors, checked);
    end else begin
      $display("BENCH %0d cycles checked", checked);
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
