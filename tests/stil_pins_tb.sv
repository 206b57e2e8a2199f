// ==========================================================================
// stil_pins_tb.sv    Pin vectors of a STIL file on the netlist
// ==========================================================================

`timescale 1ns / 1ps

module stil_pins_tb;

  localparam int INPUTS   = 15;
  localparam int OUTPUTS  = 20;
  localparam int EVENTS   = 4 * INPUTS + 1;
  localparam int REPORTED = 20;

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

  // Unknown until the first cycle drives them, as on a tester
  logic [INPUTS-1:0] drive = 'x;

  wire        clk        = drive[0];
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
  // Vector file
  // ========================================================================

  int  vectors;
  int  input_column  [INPUTS];
  int  output_column [OUTPUTS];
  real period;
  real strobe;
  real file_change;
  real common_change;
  real change_at [INPUTS];
  bit  pulsed    [INPUTS];
  real rise_at   [INPUTS];
  real fall_at   [INPUTS];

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
    string text = word(what);
    int    value;
    string rest;
    if ($sscanf(text, "%d%s", value, rest) != 1 || value < 0) begin
      $fatal(1, "vector file has '%s' where a count (%s) is expected", text, what);
    end
    return value;
  endfunction

  function automatic real time_of(input string text, input string what);
    real   value;
    string rest;
    if ($sscanf(text, "%f%s", value, rest) != 1 || value < 0.0) begin
      $fatal(1, "'%s' is no time for %s", text, what);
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

  function automatic int input_pin(input string name);
    for (int pin = 0; pin < INPUTS; pin++) begin
      if (INPUT_NAME[pin] == name) begin
        return pin;
      end
    end
    $fatal(1, "vector file pulses %s, which is no input", name);
  endfunction

  task automatic read_header(output int cycles);
    string names [];
    int    copy [];
    int    pulses;

    keyword("stil_vectors");
    keyword("2");
    keyword("source");
    $display("source %s", word("source"));
    void'(word("source sha256"));
    keyword("period");
    period = time_of(word("period"), "the period");
    if (period <= 0.0) begin
      $fatal(1, "period %f", period);
    end
    keyword("change");
    file_change = time_of(word("change"), "the input change");
    foreach (change_at[pin]) change_at[pin] = file_change;
    keyword("pulses");
    pulses = number("pulses");
    for (int index = 0; index < pulses; index++) begin
      int pin;
      keyword("pulse");
      pin = input_pin(word("pulse"));
      if (pulsed[pin]) begin
        $fatal(1, "vector file pulses %s twice", INPUT_NAME[pin]);
      end
      pulsed[pin]  = 1'b1;
      rise_at[pin] = time_of(word("rise"), "a rise");
      fall_at[pin] = time_of(word("fall"), "a fall");
      if (!(0.0 < rise_at[pin] && rise_at[pin] < fall_at[pin] && fall_at[pin] < period)) begin
        $fatal(1, "pulse of %s at %f to %f ns does not lie within the %f ns period", INPUT_NAME[pin],
               rise_at[pin], fall_at[pin], period);
      end
    end
    keyword("strobe");
    strobe = time_of(word("strobe"), "the strobe");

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
  // Input change times
  // ========================================================================

  // +change=NS moves every NRZ input, +change_<pin>=NS one pin after it
  task automatic read_changes();
    string text;
    bit    named;
    common_change = file_change;
    if ($value$plusargs("change=%s", text)) begin
      common_change = time_of(text, "+change");
      foreach (change_at[pin]) change_at[pin] = common_change;
    end
    for (int pin = 0; pin < INPUTS; pin++) begin
      if ($value$plusargs({"change_", INPUT_NAME[pin], "=%s"}, text)) begin
        change_at[pin] = time_of(text, {"+change_", INPUT_NAME[pin]});
        named = 1'b1;
      end
    end
    if ($test$plusargs("change_") && !named) begin
      $fatal(1, "a +change_ plusarg names no input of the testbench");
    end
    foreach (change_at[pin]) begin
      if (change_at[pin] >= period) begin
        $fatal(1, "%s changes at %f ns, outside the %f ns period", INPUT_NAME[pin], change_at[pin], period);
      end
    end
    if (strobe >= period) begin
      $fatal(1, "strobe at %f ns, outside the %f ns period", strobe, period);
    end
  endtask

  // ========================================================================
  // Events of a cycle
  // ========================================================================

  typedef enum int {STROBE, CHANGE, PULSE_LOW, RISE, FALL} action_t;

  int      event_count;
  real     event_time   [EVENTS];
  action_t event_action [EVENTS];
  int      event_pin    [EVENTS];

  function automatic void add_event(input real at, input action_t action, input int pin);
    int place = event_count;
    // Sorted by time, the strobe ahead of any drive at the same time, so it
    // sees the pins as they were before that time
    while (place > 0 && (event_time[place-1] > at
                         || (event_time[place-1] == at && action == STROBE && event_action[place-1] != STROBE))) begin
      event_time[place]   = event_time[place-1];
      event_action[place] = event_action[place-1];
      event_pin[place]    = event_pin[place-1];
      place--;
    end
    event_time[place]   = at;
    event_action[place] = action;
    event_pin[place]    = pin;
    event_count++;
  endfunction

  task automatic schedule();
    add_event(strobe, STROBE, -1);
    for (int pin = 0; pin < INPUTS; pin++) begin
      add_event(change_at[pin], CHANGE, pin);
      if (pulsed[pin]) begin
        add_event(0.0, PULSE_LOW, pin);
        add_event(rise_at[pin], RISE, pin);
        add_event(fall_at[pin], FALL, pin);
      end
    end
    $display("period %0.3f ns, inputs change at %0.3f ns (%0.3f ns in the file), strobe at %0.3f ns", period,
             common_change, file_change, strobe);
    for (int pin = 0; pin < INPUTS; pin++) begin
      if (pulsed[pin]) begin
        $display("%s pulsed from %0.3f to %0.3f ns", INPUT_NAME[pin], rise_at[pin], fall_at[pin]);
      end
      if (change_at[pin] != common_change) begin
        $display("%s changes at %0.3f ns", INPUT_NAME[pin], change_at[pin]);
      end
    end
  endtask

  // ========================================================================
  // Cycles
  // ========================================================================

  int     mismatches;
  longint compared;

  task automatic compare(input int cycle, input string label, input string expected);
    for (int pin = 0; pin < OUTPUTS; pin++) begin
      byte  want = expected[output_column[pin]];
      logic good;
      case (want)
        "X": continue;
        "0": good = (seen[pin] === 1'b0);
        "1": good = (seen[pin] === 1'b1);
        "Z": good = (seen[pin] === 1'bz);
        default: $fatal(1, "cycle %0d expects %c on %s", cycle, want, OUTPUT_NAME[pin]);
      endcase
      compared++;
      if (!good) begin
        mismatches++;
        if (mismatches <= REPORTED) begin
          $error("MISMATCH cycle %0d (%s) port %s expected %c seen %b", cycle, label, OUTPUT_NAME[pin],
                 want, seen[pin]);
        end
      end
    end
  endtask

  initial begin
    string path;
    int    cycles;
    int    stop_after;
    int    cycle;
    string label;
    string applied;
    string expected;
    int    done;
    bit    stopped;
    real   start;
    int    pin;
    byte   value;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("stop_after=%d", stop_after)) begin
      stop_after = 0;
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "vector file %s cannot be opened", path);
    end
    read_header(cycles);
    read_changes();
    schedule();
    $display("%s: %0d cycles", path, cycles);

    for (int index = 0; index < cycles && !stopped; index++) begin
      start = index * period;
      if ($fscanf(vectors, "%d %s %s %s", cycle, label, applied, expected) != 4) begin
        $fatal(1, "vector file ends or breaks at cycle %0d of %0d", index, cycles);
      end
      if (cycle != index) begin
        $fatal(1, "vector file has cycle %0d where cycle %0d is expected", cycle, index);
      end
      if (applied.len() != INPUTS || expected.len() != OUTPUTS) begin
        $fatal(1, "cycle %0d has %0d inputs and %0d outputs", cycle, applied.len(), expected.len());
      end
      for (int pin = 0; pin < INPUTS; pin++) begin
        value = applied[input_column[pin]];
        if (!(value inside {"0", "1"}) && !(value == "P" && pulsed[pin])) begin
          $fatal(1, "cycle %0d puts %c on %s", cycle, value, INPUT_NAME[pin]);
        end
      end

      for (int step = 0; step < event_count; step++) begin
        pin   = event_pin[step];
        value = pin < 0 ? "X" : applied[input_column[pin]];
        if (start + event_time[step] > $realtime) begin
          #(start + event_time[step] - $realtime);
        end
        case (event_action[step])
          STROBE: begin
            compare(cycle, label, expected);
            if (stop_after > 0 && mismatches >= stop_after) begin
              stopped = 1'b1;
              break;
            end
          end
          CHANGE:    if (value != "P") drive[pin] = (value == "1");
          PULSE_LOW: if (value == "P") drive[pin] = 1'b0;
          RISE:      if (value == "P") drive[pin] = 1'b1;
          FALL:      if (value == "P") drive[pin] = 1'b0;
        endcase
      end
      done++;
      if (!stopped) begin
        #(start + period - $realtime);
      end
    end

    if (stopped) begin
      $display("stopped after %0d mismatches", mismatches);
    end else begin
      keyword("end");
    end
    $fclose(vectors);
    $display("%0d cycles, %0d compares, %0d mismatches", done, compared, mismatches);
    if (compared == 0) begin
      $error("no output was compared");
      $display("PINS FAIL nothing compared");
    end else if (mismatches > 0) begin
      $error("%0d mismatches", mismatches);
      $display("PINS FAIL %0d mismatches", mismatches);
    end else begin
      $display("PINS PASS %0d cycles %0d compares", done, compared);
    end
    $finish;
  end

endmodule
