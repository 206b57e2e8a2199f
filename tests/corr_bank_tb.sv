// ==========================================================================
// corr_bank_tb.sv    Unit testbench of the correlator bank
// ==========================================================================

`timescale 1ns/1ps

module corr_bank_tb;
  import tsc_pkg::*;

  parameter int ACC_PER_PASS = 128;

  localparam int  PASSES       = CHIPS / ACC_PER_PASS;
  localparam real PERIOD_NS    = 9.708;
  localparam int  SAMPLE_MAX   = (1 << (SAMPLE_W - 1)) - 1;
  localparam int  SAMPLE_MIN   = -(1 << (SAMPLE_W - 1));
  localparam int  WATCHDOG     = 400000;
  localparam int  REPORT_LIMIT = 20;

  // ------------------------------------------------------------------------
  // Clock, reset and the bank
  // ------------------------------------------------------------------------

  logic                clk;
  logic                rst_n;
  logic                in_valid;
  logic [SAMPLE_W-1:0] in_sample;
  logic [6:0]          in_chip;
  logic                in_pass;
  logic                res_valid;
  logic [6:0]          res_code;
  logic [ACC_W-1:0]    res_sum;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  corr_bank #(
    .ACC_PER_PASS (ACC_PER_PASS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .in_chip   (in_chip),
    .in_pass   (in_pass),
    .res_valid (res_valid),
    .res_code  (res_code),
    .res_sum   (res_sum)
  );

  // ------------------------------------------------------------------------
  // Reference correlation
  // ------------------------------------------------------------------------

  function automatic bit code_bit(int code, int chip);
    return ^(7'(code) & 7'(chip));
  endfunction

  function automatic int correlate(const ref int samples[CHIPS], input int code);
    int total;
    total = 0;
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (code_bit(code, chip))
        total -= samples[chip];
      else
        total += samples[chip];
    end
    return total;
  endfunction

  function automatic int stimulus(int frame, int column, int chip);
    logic [31:0] mixed;
    mixed = 32'(frame) * 32'h9E3779B1 + 32'(column) * 32'h85EBCA77 + 32'(chip) * 32'hC2B2AE3D;
    mixed = mixed ^ (mixed >> 15);
    return int'($signed(mixed[13:0]));
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  typedef struct {
    int code;
    int sum;
    int index;
    int last_cycle;
  } result_t;

  result_t     expected[$];
  int          cycle;
  int          errors;
  int          results;
  int          columns;
  int          latency;
  int          first_cycle;
  int          peak;
  int          trough;
  bit          silent;
  bit          summing;
  int          summed;
  logic [31:0] sums_digest;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %t: %s", $realtime, text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid is unknown");
      end else if (res_valid) begin
        if ($isunknown({res_code, res_sum})) begin
          fail($sformatf("unknown result code %b sum %b", res_code, res_sum));
          void'(expected.pop_front());
        end else if (expected.size() == 0) begin
          fail($sformatf("result code %0d with no column pending", res_code));
        end else begin
          check_result(expected.pop_front());
        end
      end
    end
  end

  task automatic check_result(result_t want);
    int seen;
    seen = int'($signed(res_sum));
    results++;
    if (want.index == 0) begin
      first_cycle = cycle;
      if (latency < 0)
        latency = cycle - want.last_cycle;
      else if (cycle - want.last_cycle != latency)
        fail($sformatf("latency %0d cycles, earlier columns %0d", cycle - want.last_cycle, latency));
    end else if (cycle != first_cycle + want.index) begin
      fail($sformatf("result %0d of a pass in cycle %0d, expected %0d", want.index, cycle,
                     first_cycle + want.index));
    end
    if (res_code != 7'(want.code))
      fail($sformatf("result code %0d, expected %0d", res_code, want.code));
    if (seen != want.sum)
      fail($sformatf("code %0d sum %0d, expected %0d", want.code, seen, want.sum));
    if (summing) begin
      summed++;
      sums_digest += 32'(summed) * 32'(res_sum);
    end
    if (seen > peak)
      peak = seen;
    if (seen < trough)
      trough = seen;
  endtask

  // ------------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid  = 1'b0;
      in_sample = SAMPLE_W'($urandom);
      in_chip   = 7'($urandom);
      in_pass   = ACC_PER_PASS < CHIPS ? 1'($urandom) : 1'b0;
    end
  endtask

  // One column in every pass. A bubble rate above zero drops in_valid at
  // random inside the column, and the cycle count stops the column there to
  // leave it unfinished for a reset.
  task automatic drive_column(const ref int samples[CHIPS], input int bubble_pct = 0,
                              input int stop_after = -1);
    int driven;
    driven = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int chip = 0; chip < CHIPS; chip++) begin
        if (driven == stop_after)
          return;
        while (bubble_pct > 0 && $urandom_range(99) < bubble_pct)
          idle(1);
        @(negedge clk);
        in_valid  = 1'b1;
        in_sample = SAMPLE_W'(samples[chip]);
        in_chip   = 7'(chip);
        in_pass   = 1'(pass);
        driven++;
      end
      for (int index = 0; index < ACC_PER_PASS; index++) begin
        result_t want;
        want.code       = ACC_PER_PASS * pass + index;
        want.sum        = correlate(samples, want.code);
        want.index      = index;
        want.last_cycle = cycle;
        expected.push_back(want);
      end
    end
    columns++;
  endtask

  task automatic reset_bank(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 4 * CHIPS) begin
      idle(1);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d results never drained", expected.size()));
    expected.delete();
  endtask

  // ------------------------------------------------------------------------
  // Column patterns
  // ------------------------------------------------------------------------

  function automatic void random_column(ref int samples[CHIPS]);
    for (int chip = 0; chip < CHIPS; chip++)
      samples[chip] = $urandom_range(SAMPLE_MAX - SAMPLE_MIN) + SAMPLE_MIN;
  endfunction

  // Full scale matched to one code, which drives that code's sum to
  // 2^20 - 64 (or its negative), the largest any code other than 0 reaches.
  function automatic void matched_column(ref int samples[CHIPS], input int code, input bit invert);
    for (int chip = 0; chip < CHIPS; chip++)
      samples[chip] = (code_bit(code, chip) ^ invert) ? SAMPLE_MIN : SAMPLE_MAX;
  endfunction

  function automatic void constant_column(ref int samples[CHIPS], input int value);
    for (int chip = 0; chip < CHIPS; chip++)
      samples[chip] = value;
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  int samples[CHIPS];
  int matched_codes[] = '{1, 2, 63, 64, 65, 85, 126, 127};

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    errors   = 0;
    summing  = 1'b0;
    results  = 0;
    columns  = 0;
    latency  = -1;
    peak     = 0;
    trough   = 0;
    cycle    = 0;
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_sample = '0;
    in_chip   = '0;
    in_pass   = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // Random columns back to back
    for (int column = 0; column < 16; column++) begin
      random_column(samples);
      drive_column(samples);
    end
    drain();

    // Full-scale columns
    constant_column(samples, SAMPLE_MAX);
    drive_column(samples);
    constant_column(samples, SAMPLE_MIN);
    drive_column(samples);
    foreach (matched_codes[index]) begin
      matched_column(samples, matched_codes[index], 1'b0);
      drive_column(samples);
      matched_column(samples, matched_codes[index], 1'b1);
      drive_column(samples);
    end
    drain();
    if (peak != (1 << 20) - 64 || trough != -(1 << 20))
      fail($sformatf("full-scale sums reached %0d and %0d", trough, peak));

    // One frame of the top-level stimulus in decode order, whose digest the
    // reference model recomputes
    summing     = 1'b1;
    summed      = 0;
    sums_digest = '0;
    for (int slot = 0; slot < COLS; slot++) begin
      int column;
      column = 16 * (slot % 4) + slot / 4;
      for (int chip = 0; chip < CHIPS; chip++)
        samples[chip] = stimulus(0, column, chip);
      drive_column(samples);
    end
    drain();
    summing = 1'b0;
    $display("SUMS frame 0 %08x", sums_digest);

    // Gaps between columns, with the bank gated off
    for (int column = 0; column < 12; column++) begin
      random_column(samples);
      drive_column(samples);
      idle($urandom_range(1, 3 * CHIPS));
    end
    drain();

    // Bubbles inside columns
    for (int column = 0; column < 8; column++) begin
      random_column(samples);
      drive_column(samples, 25);
    end
    drain();

    // Reset inside a column and inside a drain
    random_column(samples);
    drive_column(samples, 0, $urandom_range(1, CHIPS * PASSES - 1));
    reset_bank(8);
    random_column(samples);
    drive_column(samples);
    random_column(samples);
    drive_column(samples);
    idle(ACC_PER_PASS / 2);
    reset_bank(8);
    idle(2);
    for (int column = 0; column < 4; column++) begin
      random_column(samples);
      drive_column(samples);
    end
    drain();

    // Silence after the last drain
    silent = 1'b1;
    repeat (2 * CHIPS) begin
      idle(1);
      if (res_valid !== 1'b0)
        silent = 1'b0;
    end
    if (!silent)
      fail("results after the last column");

    $display("latency %0d cycles from the last sample to the first result", latency);
    $display("accumulators %0d, columns %0d, results %0d, errors %0d", ACC_PER_PASS, columns,
             results, errors);
    if (errors == 0 && results > 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles", WATCHDOG);
  end

endmodule
