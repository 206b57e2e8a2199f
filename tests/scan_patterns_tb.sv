// ==========================================================================
// scan_patterns_tb.sv    Scan patterns on the netlist, from vector files
// ==========================================================================

`timescale 1ns / 1ps

module scan_patterns_tb;

  localparam int  INPUTS      = 15;
  localparam int  OUTPUTS     = 20;
  localparam real PERIOD      = 40.0;
  localparam real STROBE      = 24.0;
  localparam real CLOCK_RISE  = 28.0;
  localparam real CLOCK_FALL  = 38.0;
  localparam real AFTER_EDGE  = 39.0;
  localparam int  REPORTED    = 20;

  localparam string INPUT_NAME [INPUTS] = '{
    "clk", "rst_n", "test_mode", "scan_en", "tck", "tms", "tdi", "trst_n",
    "afe_sdata[0]", "afe_sdata[1]", "afe_sdata[2]", "afe_sdata[3]", "spi_sclk", "spi_cs_n", "spi_mosi"};
  localparam string OUTPUT_NAME [OUTPUTS] = '{
    "tdo", "afe_sclk", "afe_conv", "rd_sclk", "rd_latch",
    "rd_sdata[0]", "rd_sdata[1]", "rd_sdata[2]", "rd_sdata[3]", "host_clk", "host_valid",
    "host_data[0]", "host_data[1]", "host_data[2]", "host_data[3]",
    "host_data[4]", "host_data[5]", "host_data[6]", "host_data[7]", "spi_miso"};

  // ========================================================================
  // Pins and design
  // ========================================================================

  logic [INPUTS-1:0] drive;
  logic              clk;

  wire        rst_n      = drive[1];
  wire        test_mode  = drive[2];
  wire        scan_en    = drive[3];
  wire        tck        = drive[4];
  wire        tms        = drive[5];
  wire        tdi        = drive[6];
  wire        trst_n     = drive[7];
  wire  [3:0] afe_sdata  = drive[11:8];
  wire        spi_sclk   = drive[12];
  wire        spi_cs_n   = drive[13];
  wire        spi_mosi   = drive[14];
  wire        tdo;
  wire        afe_sclk;
  wire        afe_conv;
  wire        rd_sclk;
  wire        rd_latch;
  wire  [3:0] rd_sdata;
  wire        host_clk;
  wire        host_valid;
  wire  [7:0] host_data;
  wire        spi_miso;

  wire [OUTPUTS-1:0] seen = {spi_miso, host_data, host_valid, host_clk, rd_sdata,
                             rd_latch, rd_sclk, afe_conv, afe_sclk, tdo};

  hualpen_tsc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .afe_sclk   (afe_sclk),
    .afe_conv   (afe_conv),
    .afe_sdata  (afe_sdata),
    .rd_sclk    (rd_sclk),
    .rd_latch   (rd_latch),
    .rd_sdata   (rd_sdata),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso)
  );

  // ========================================================================
  // Macro enables
  // ========================================================================

  // The include is written from the netlist's macro instances for each run
  // and gives MACROS, MACRO_NAME, macro_men and macro_bist_en.
  `include "scan_patterns_macros.svh"

  longint macro_checks;
  int     macro_faults;

  task automatic check_macros(input longint cycle, input string kind, input string when);
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_checks++;
      if (macro_bist_en[macro] !== 1'b0) begin
        macro_faults++;
        if (macro_faults <= REPORTED) begin
          $error("cycle %0d (%s, %s): A_BIST_EN of %s is %b", cycle, kind, when, MACRO_NAME[macro],
                 macro_bist_en[macro]);
        end
      end
      if (kind == "shift") begin
        macro_checks++;
        if (macro_men[macro] !== 1'b0) begin
          macro_faults++;
          if (macro_faults <= REPORTED) begin
            $error("cycle %0d (%s, %s): A_MEN of %s is %b", cycle, kind, when, MACRO_NAME[macro],
                   macro_men[macro]);
          end
        end
      end
    end
  endtask

  // ========================================================================
  // Vector file
  // ========================================================================

  int    vectors;
  int    input_column  [INPUTS];
  int    output_column [OUTPUTS];
  string slice_text;

  function automatic string word(input string what);
    string text;
    if ($fscanf(vectors, "%s", text) != 1) begin
      $fatal(1, "vector file ends where %s is expected", what);
    end
    return text;
  endfunction

  function automatic void keyword(input string expected);
    string text = word(expected);
    if (text != expected) begin
      $fatal(1, "vector file has '%s' where '%s' is expected", text, expected);
    end
  endfunction

  function automatic int number(input string what);
    int value;
    if ($fscanf(vectors, "%d", value) != 1) begin
      $fatal(1, "vector file has no number for %s", what);
    end
    return value;
  endfunction

  // Columns are matched by name, so that the file and the testbench cannot
  // disagree on the order of the pins
  task automatic read_columns(input string direction, input int count, input string names[],
                              ref int column[]);
    bit found [];
    found = new[count];
    keyword(direction);
    if (number(direction) != count) begin
      $fatal(1, "vector file has another number of %s than the %0d of the testbench", direction, count);
    end
    for (int index = 0; index < count; index++) begin
      string name = word(direction);
      int    match = -1;
      for (int pin = 0; pin < count; pin++) begin
        if (names[pin] == name) begin
          match = pin;
        end
      end
      if (match < 0 || found[match]) begin
        $fatal(1, "vector file names the %s %s, unknown or twice", direction, name);
      end
      found[match] = 1'b1;
      column[match] = index;
    end
  endtask

  task automatic read_header(output int cycles, output int patterns);
    string names [];
    int    copy [];

    keyword("stil_vectors");
    keyword("1");
    keyword("source");
    $display("source %s", word("source"));
    void'(word("source sha256"));
    keyword("netlist");
    void'(word("netlist"));
    void'(word("netlist sha256"));
    keyword("slice");
    begin
      int slice  = number("slice");
      int slices = number("slices");
      int first  = number("first pattern");
      int last   = number("end pattern");
      void'(number("pattern count"));
      patterns   = last - first;
      slice_text = $sformatf("slice %0d of %0d, ", slice, slices);
      slice_text = {slice_text, slice == 0 ? "chain test and " : "",
                    patterns == 0 ? "no pattern" : $sformatf("patterns %0d to %0d", first, last - 1)};
    end
    keyword("timing");
    if (word("period") != "40" || word("strobe") != "24" || word("rise") != "28" || word("fall") != "38") begin
      $fatal(1, "vector file timing differs from the testbench's 40 ns period, strobe at 24, clock 28 to 38");
    end

    names = new[INPUTS];
    copy  = new[INPUTS];
    foreach (names[index]) names[index] = INPUT_NAME[index];
    read_columns("inputs", INPUTS, names, copy);
    foreach (copy[index]) input_column[index] = copy[index];
    names = new[OUTPUTS];
    copy  = new[OUTPUTS];
    foreach (names[index]) names[index] = OUTPUT_NAME[index];
    read_columns("outputs", OUTPUTS, names, copy);
    foreach (copy[index]) output_column[index] = copy[index];

    keyword("cycles");
    cycles = number("cycles");
  endtask

  // ========================================================================
  // Cycles
  // ========================================================================

  typedef struct {
    longint cycle;
    string  kind;
    int     pattern;
    int     shift;
    string  applied;
    string  expected;
  } tester_cycle_t;

  int     mismatches;
  longint compared;
  real    cycle_start;
  bit     clock_high;

  function automatic string pattern_text(input int pattern);
    return pattern < 0 ? "chain test" : $sformatf("pattern %0d", pattern);
  endfunction

  task automatic read_cycle(input int index, input int cycles, output tester_cycle_t row);
    if ($fscanf(vectors, "%d %s %d %d %s %s", row.cycle, row.kind, row.pattern, row.shift, row.applied,
                row.expected) != 6) begin
      $fatal(1, "vector file ends or breaks at line %0d of %0d", index, cycles);
    end
    if (row.applied.len() != INPUTS || row.expected.len() != OUTPUTS) begin
      $fatal(1, "cycle %0d has %0d inputs and %0d outputs", row.cycle, row.applied.len(), row.expected.len());
    end
    if (row.kind != "setup" && row.kind != "shift" && row.kind != "capture") begin
      $fatal(1, "cycle %0d has the unknown kind %s", row.cycle, row.kind);
    end
  endtask

  // Drives the inputs of one cycle and tells whether it pulses clk. clk is
  // left alone while a pulse of the cycle before is still high.
  function automatic bit apply_inputs(input tester_cycle_t row);
    bit pulse = 1'b0;
    for (int pin = 0; pin < INPUTS; pin++) begin
      case (row.applied[input_column[pin]])
        "0": drive[pin] = 1'b0;
        "1": drive[pin] = 1'b1;
        "P": begin
          if (pin != 0) begin
            $fatal(1, "cycle %0d pulses %s", row.cycle, INPUT_NAME[pin]);
          end
          drive[pin] = 1'b0;
          pulse      = 1'b1;
        end
        default: $fatal(1, "cycle %0d puts %s on %s", row.cycle,
                        row.applied.substr(input_column[pin], input_column[pin]), INPUT_NAME[pin]);
      endcase
    end
    if (!clock_high) begin
      clk = drive[0];
    end
    return pulse;
  endfunction

  task automatic wait_until(input real offset);
    if (cycle_start + offset > $realtime) begin
      #(cycle_start + offset - $realtime);
    end
  endtask

  initial begin
    string         path;
    int            cycles;
    int            patterns;
    int            stop_after;
    int            progress;
    real           change;
    bit            early;
    tester_cycle_t current;
    tester_cycle_t next;
    bit            pulse;
    bit            next_pulse;
    bit            next_applied;
    byte           want;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("stop_after=%d", stop_after)) begin
      stop_after = 0;
    end
    if (!$value$plusargs("progress=%d", progress)) begin
      progress = 0;
    end

    // The inputs change at +change=NS in the cycle, 0 by default. A time
    // before 0 applies them in the cycle before, after its clk rise: -12
    // changes them at the rising edge, the start of the tester's window.
    if (!$value$plusargs("change=%f", change)) begin
      change = 0.0;
    end
    if (change < CLOCK_RISE - PERIOD || change >= STROBE) begin
      $fatal(1, "+change=%0.3f is outside %0.0f to %0.0f ns", change, CLOCK_RISE - PERIOD, STROBE);
    end
    early = change < 0.0;

    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "vector file %s cannot be opened", path);
    end
    read_header(cycles, patterns);
    $display("%s: %s, %0d cycles, %0d macros watched", path, slice_text, cycles, MACROS);
    if (change != 0.0) begin
      $display("inputs change at %0.3f ns of each cycle", change);
    end

    drive      = '0;
    clk        = 1'b0;
    clock_high = 1'b0;
    pulse      = 1'b0;

    for (int index = 0; index < cycles; index++) begin
      cycle_start  = index * PERIOD;
      next_applied = 1'b0;

      // Inputs, in this cycle or already in the one before
      if (!early || index == 0) begin
        read_cycle(index, cycles, current);
        wait_until(early ? 0.0 : change);
        pulse = apply_inputs(current);
      end

      if (progress > 0 && index % progress == 0) begin
        $display("at cycle %0d, %0d mismatches", current.cycle, mismatches);
      end

      // Strobe
      wait_until(STROBE);
      check_macros(current.cycle, current.kind, "strobe");
      for (int pin = 0; pin < OUTPUTS; pin++) begin
        want = current.expected[output_column[pin]];
        if (want == "X") begin
          continue;
        end
        if (want != "0" && want != "1") begin
          $fatal(1, "cycle %0d expects %c on %s", current.cycle, want, OUTPUT_NAME[pin]);
        end
        compared++;
        if (seen[pin] !== (want == "1")) begin
          mismatches++;
          if (mismatches <= REPORTED) begin
            $error("MISMATCH cycle %0d (%s %0d, %s) port %s expected %c seen %b", current.cycle, current.kind,
                   current.shift, pattern_text(current.pattern), OUTPUT_NAME[pin], want, seen[pin]);
          end
        end
      end
      if (stop_after > 0 && mismatches >= stop_after) begin
        $display("stopped after %0d mismatches", mismatches);
        break;
      end

      // Capture or shift edge
      wait_until(CLOCK_RISE);
      if (pulse) begin
        clk        = 1'b1;
        clock_high = 1'b1;
      end
      if (early && index + 1 < cycles) begin
        read_cycle(index + 1, cycles, next);
        if (PERIOD + change < CLOCK_FALL) begin
          wait_until(PERIOD + change);
          next_pulse   = apply_inputs(next);
          next_applied = 1'b1;
        end
      end
      wait_until(CLOCK_FALL);
      clk        = 1'b0;
      clock_high = 1'b0;

      // The check after the edge is left out where the next cycle's inputs
      // come first. The strobe of that cycle checks the macros again.
      if (early && index + 1 < cycles && !next_applied && PERIOD + change < AFTER_EDGE) begin
        wait_until(PERIOD + change);
        next_pulse   = apply_inputs(next);
        next_applied = 1'b1;
      end
      if (!next_applied) begin
        wait_until(AFTER_EDGE);
        check_macros(current.cycle, current.kind, "after the edge");
      end
      if (early && index + 1 < cycles && !next_applied) begin
        wait_until(PERIOD + change);
        next_pulse   = apply_inputs(next);
        next_applied = 1'b1;
      end
      wait_until(PERIOD);
      if (next_applied) begin
        current = next;
        pulse   = next_pulse;
      end
    end

    if (mismatches == 0 && stop_after == 0) begin
      keyword("end");
    end
    $fclose(vectors);
    $display("%0d output bits compared, %0d mismatches", compared, mismatches);
    $display("%0d macro checks, %0d failed", macro_checks, macro_faults);
    if (compared == 0) begin
      $error("no output bit was compared");
      $display("PATTERNS FAIL nothing compared");
    end else if (mismatches > 0 || macro_faults > 0) begin
      $error("%0d mismatches, %0d macro enable faults", mismatches, macro_faults);
      $display("PATTERNS FAIL %0d mismatches %0d macro faults", mismatches, macro_faults);
    end else begin
      $display("PATTERNS PASS %0d cycles %0d patterns", cycles, patterns);
    end
    $finish;
  end

endmodule
