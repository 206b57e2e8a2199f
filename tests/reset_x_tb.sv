// ==========================================================================
// reset_x_tb.sv    Four-state check of the outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real         CLK_PERIOD    = 9.708;
  localparam real         TCK_PERIOD    = 100.0;
  localparam int          RST_CYCLES    = 8;
  localparam real         TRST_NS       = 100.0;
  localparam int          SPI_HALF      = 8;
  localparam int          MISO_DELAY    = 3;
  localparam int          FORWARD_LIMIT = 40;
  localparam int          TAIL_CYCLES   = 64;
  localparam int          REPORT_LIMIT  = 20;
  localparam logic [31:0] IDCODE_VALUE  = 32'h275C0001;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0101;
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [15:0] ID_VALUE      = 16'h75C1;

  // The specification's IDCODE, or +idcode=HEX for a trial on the netlist
  // of an earlier release
  logic [31:0] idcode = IDCODE_VALUE;

  initial void'($value$plusargs("idcode=%h", idcode));

  // ========================================================================
  // Pins and design
  // ========================================================================

  logic       clk = 1'b0;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       tck = 1'b0;
  logic       tms;
  logic       tdi;
  wire        tdo;
  logic       trst_n;
  wire        afe_sclk;
  wire        afe_conv;
  logic [3:0] afe_sdata;
  wire        rd_sclk;
  wire        rd_latch;
  wire  [3:0] rd_sdata;
  wire        host_clk;
  wire        host_valid;
  wire  [7:0] host_data;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;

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

  // Pad enables of the three-state outputs
  wire tdo_en  = dut.u_pad_tdo.c2p_en;
  wire miso_en = dut.u_pad_spi_miso.c2p_en;

  wire [19:0] outputs = {afe_sclk, afe_conv, rd_sclk, rd_latch, rd_sdata, host_clk, host_valid, host_data,
                         tdo_en, miso_en};

  `include "jtag_tasks.svh"

  // ========================================================================
  // Faults
  // ========================================================================

  int faults;

  function automatic void fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("[%.3f ns] %s", $realtime, message);
    end
  endfunction

  // ========================================================================
  // Output checks
  // ========================================================================

  bit core_armed;
  bit tap_armed;

  function automatic void check_three_state(input string name, input logic pin, input logic enable);
    if ($isunknown(enable)) begin
      fault($sformatf("%s enable is %b", name, enable));
    end else if (enable == 1'b0 && pin !== 1'bz) begin
      fault($sformatf("%s is %b with its enable low", name, pin));
    end else if (enable == 1'b1 && $isunknown(pin)) begin
      fault($sformatf("%s is %b while driven", name, pin));
    end
  endfunction

  // No acquisition runs here, so every data and strobe output stays at 0
  function automatic void check_core_outputs();
    logic [2:0] forwarded;
    logic [13:0] idle;

    forwarded = {afe_sclk, rd_sclk, host_clk};
    idle      = {afe_conv, rd_latch, rd_sdata, host_valid, host_data};
    if ($isunknown(forwarded)) begin
      fault($sformatf("forwarded clocks afe_sclk, rd_sclk, host_clk are %b", forwarded));
    end else if (forwarded != 3'b000 && forwarded != 3'b111) begin
      fault($sformatf("forwarded clocks differ: %b", forwarded));
    end
    if ($isunknown(idle)) begin
      fault($sformatf("unknown output: afe_conv %b rd_latch %b rd_sdata %b host_valid %b host_data %b",
                      afe_conv, rd_latch, rd_sdata, host_valid, host_data));
    end else if (idle != '0) begin
      fault($sformatf("output not idle: afe_conv %b rd_latch %b rd_sdata %b host_valid %b host_data %b",
                      afe_conv, rd_latch, rd_sdata, host_valid, host_data));
    end
    check_three_state("spi_miso", spi_miso, miso_en);
  endfunction

  always @(clk) begin
    #0.1;
    if (core_armed) begin
      check_core_outputs();
    end
  end

  always @(tck or clk) begin
    #0.1;
    if (tap_armed) begin
      check_three_state("tdo", tdo, tdo_en);
    end
  end

  // ========================================================================
  // Reset pulses of the minimum lengths
  // ========================================================================

  event core_released;
  event tap_released;

  task automatic pulse_core();
    rst_n = 1'b0;
    #(RST_CYCLES * CLK_PERIOD);

    // Values while rst_n is low, just ahead of its release
    check_core_outputs();
    if ({afe_sclk, rd_sclk, host_clk} !== 3'b000) begin
      fault("forwarded clocks not low in reset");
    end
    if (miso_en !== 1'b0) begin
      fault("spi_miso driven in reset");
    end

    rst_n = 1'b1;
    core_armed = 1'b1;
    -> core_released;
  endtask

  task automatic pulse_tap();
    trst_n = 1'b0;
    #(TRST_NS);
    if (tdo_en !== 1'b0 || tdo !== 1'bz) begin
      fault($sformatf("tdo %b, enable %b in TAP reset", tdo, tdo_en));
    end
    trst_n = 1'b1;
    tap_armed = 1'b1;
    -> tap_released;
  endtask

  // ========================================================================
  // First accesses after each reset
  // ========================================================================

  bit spi_done;
  bit tap_done;

  // ID read through the SPI, starting in the first cycle out of reset
  initial begin
    logic [31:0] command;
    logic [31:0] received;

    @(core_released);
    repeat (2) @(posedge clk);
    #1;
    spi_cs_n = 1'b0;
    command  = {1'b1, 15'h0000, 16'h0000};
    for (int index = 31; index >= 0; index--) begin
      spi_mosi = command[index];
      repeat (SPI_HALF) @(posedge clk);
      #1;
      spi_sclk = 1'b1;
      received[index] = spi_miso;
      if (index == 31 && miso_en !== 1'b1) begin
        fault("spi_miso not driven while selected");
      end
      repeat (SPI_HALF) @(posedge clk);
      #1;
      spi_sclk = 1'b0;
    end
    repeat (SPI_HALF) @(posedge clk);
    #1;
    spi_cs_n = 1'b1;
    repeat (MISO_DELAY + 1) @(posedge clk);
    #1;
    if (miso_en !== 1'b0) begin
      fault("spi_miso still driven after deselect");
    end

    if (received !== {16'h0000, ID_VALUE}) begin
      fault($sformatf("SPI read of ID gave %h, expected %h", received, {16'h0000, ID_VALUE}));
    end
    $display("[%.3f ns] SPI read of ID: %h", $realtime, received[15:0]);
    spi_done = 1'b1;
  end

  // IR capture and IDCODE from the first tck cycle out of TAP reset
  initial begin
    logic [127:0] shifted;
    logic [3:0]   captured;
    logic         unused;

    @(tap_released);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_dr(32, '0, shifted);
    if (shifted[31:0] !== idcode) begin
      fault($sformatf("IDCODE read %h, expected %h", shifted[31:0], idcode));
    end
    tap_shift_ir(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE) begin
      fault($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    end
    $display("[%.3f ns] TAP read of IDCODE: %h", $realtime, shifted[31:0]);
    tap_done = 1'b1;
  end

  // Forwarded clocks start once the interface domain leaves reset
  initial begin
    int cycles;

    @(core_released);
    cycles = 0;
    while (afe_sclk !== 1'b1 && cycles < FORWARD_LIMIT) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    if (afe_sclk !== 1'b1) begin
      fault($sformatf("no forwarded clock edge within %0d clk cycles of reset", FORWARD_LIMIT));
    end else begin
      $display("[%.3f ns] first forwarded clock edge %0d clk cycles after rst_n rises", $realtime, cycles);
    end
  end

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    int    seed;
    string order;
    real   clk_phase;
    real   tck_phase;
    real   gap;
    int    unknown;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    void'($urandom(seed));
    clk_phase = ($urandom % 1000) * CLK_PERIOD / 1000.0;
    tck_phase = ($urandom % 1000) * TCK_PERIOD / 1000.0;
    gap       = ($urandom % 300) * 1.0;
    $display("reset order %s, seed %0d, clk phase %.3f ns, tck phase %.3f ns", order, seed, clk_phase, tck_phase);

    test_mode = 1'b0;
    scan_en   = 1'b0;
    tms       = 1'b0;
    tdi       = 1'b0;
    afe_sdata = '0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    rst_n     = 1'b1;
    trst_n    = 1'b1;

    fork
      begin
        #(clk_phase);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
      end
      begin
        #(tck_phase);
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
      end
    join_none

    // Both domains run from X for a while with their clocks. A run in
    // which every output is already known has not started from X.
    #(20 * CLK_PERIOD + gap);
    unknown = 0;
    foreach (outputs[index]) begin
      unknown += $isunknown(outputs[index]);
    end
    $display("[%.3f ns] %0d of %0d control outputs unknown before reset", $realtime, unknown, $bits(outputs));
    if (unknown == 0) begin
      fault("every control output is known before reset, so the run did not start from X");
    end

    case (order)
      "together": begin
        fork
          pulse_core();
          pulse_tap();
        join
      end
      "core_first": begin
        pulse_core();
        #(gap);
        pulse_tap();
      end
      "tap_first": begin
        pulse_tap();
        #(gap);
        pulse_core();
      end
      default: $fatal(1, "unknown reset order %s", order);
    endcase

    wait (spi_done && tap_done);
    repeat (TAIL_CYCLES) @(posedge clk);

    if (faults == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d faults)", faults);
    end
    $finish;
  end

endmodule
