// ==========================================================================
// bist_netlist_tb.sv    Memory BIST run through the TAP
// ==========================================================================

`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam real         CLK_PERIOD   = 9.708;
  localparam real         TCK_PERIOD   = 100.0;
  localparam int          RST_CYCLES   = 8;
  localparam real         TRST_NS      = 100.0;
  localparam int          MACROS       = 9;
  localparam int          STAT_BITS    = 103;
  localparam real         POLL_NS      = 2000.0;
  localparam real         LIMIT_NS     = 400000.0;
  localparam real         WINDOW_NS    = 150000.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h275C0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_CTRL      = 4'b1000;
  localparam logic [3:0]  IR_STAT      = 4'b1001;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [15:0] BYPASS_DATA  = 16'hC35A;

  // MBIST_STAT fields
  localparam int DONE      = 0;
  localparam int BUSY      = 1;
  localparam int REFUSED   = 2;
  localparam int ABORTED   = 3;
  localparam int FAIL      = 4;
  localparam int FAIL_ADDR = 13;

  localparam string MACRO_NAME [MACROS] = '{"u_samp0", "u_samp1", "u_samp2", "u_samp3", "u_base0",
                                            "u_base1", "u_img0", "u_img1", "u_perm"};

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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  `include "jtag_tasks.svh"

  int faults;

  function automatic void fault(input string message);
    faults++;
    $error("[%.3f ns] %s", $realtime, message);
  endfunction

  // ========================================================================
  // Macro BIST enables
  // ========================================================================

  // Bit i belongs to MACRO_NAME[i]
  wire [MACROS-1:0] macro_bist_en;

  assign macro_bist_en = {dut.\u_core/u_perm/u_macro .A_BIST_EN,
                          dut.\u_core/u_img1/u_macro .A_BIST_EN,  dut.\u_core/u_img0/u_macro .A_BIST_EN,
                          dut.\u_core/u_base1/u_macro .A_BIST_EN, dut.\u_core/u_base0/u_macro .A_BIST_EN,
                          dut.\u_core/u_samp3/u_macro .A_BIST_EN, dut.\u_core/u_samp2/u_macro .A_BIST_EN,
                          dut.\u_core/u_samp1/u_macro .A_BIST_EN, dut.\u_core/u_samp0/u_macro .A_BIST_EN};

  bit                watch_bist_en = 1'b0;
  logic [MACROS-1:0] bist_en_seen  = '0;

  function automatic void check_bist_en();
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_bist_en[macro] !== 1'b0 && !bist_en_seen[macro]) begin
        bist_en_seen[macro] = 1'b1;
        fault($sformatf("A_BIST_EN rose at %s (%b) in test mode", MACRO_NAME[macro], macro_bist_en[macro]));
      end
    end
  endfunction

  always @(macro_bist_en) begin
    if (watch_bist_en) begin
      check_bist_en();
    end
  end

  // ========================================================================
  // Status register
  // ========================================================================

  logic [STAT_BITS-1:0] status;

  task automatic read_status();
    logic [3:0]   captured;
    logic [127:0] shifted;
    tap_shift_ir(IR_STAT, captured);
    tap_shift_dr(STAT_BITS, '0, shifted);
    status = shifted[STAT_BITS-1:0];
  endtask

  function automatic logic [9:0] fail_address(input int macro);
    return status[FAIL_ADDR + 10 * macro +: 10];
  endfunction

  // ========================================================================
  // Start in test mode
  // ========================================================================

  // The start must be refused: REFUSED set, BUSY never read, every other
  // field as before the start and no A_BIST_EN high. The window is longer
  // than a whole March C- run, so a start that was taken shows DONE in it.
  task automatic check_refusal(input real start_time, input logic [STAT_BITS-1:0] stat_before);
    logic [STAT_BITS-1:0] others;
    bit                   seen_busy;
    real                  busy_time;

    seen_busy = 1'b0;
    busy_time = 0.0;
    while ($realtime - start_time < WINDOW_NS) begin
      #(POLL_NS);
      read_status();
      if ($isunknown(status)) begin
        fault($sformatf("MBIST_STAT has unknown bits: %b", status));
        break;
      end
      if (status[BUSY] === 1'b1 && !seen_busy) begin
        seen_busy = 1'b1;
        busy_time = $realtime - start_time;
      end
      if (status[DONE] === 1'b1) begin
        break;
      end
    end
    watch_bist_en = 1'b0;

    $display("[%.3f ns] MBIST_STAT %h", $realtime, status);
    $display("done %b busy %b refused %b aborted %b fail %b", status[DONE], status[BUSY], status[REFUSED],
             status[ABORTED], status[FAIL +: MACROS]);
    $display("watched %0d clk cycles after the start: BUSY seen %b, A_BIST_EN high at %b (u_perm first)",
             int'(($realtime - start_time) / CLK_PERIOD), seen_busy, bist_en_seen);

    if (status[REFUSED] !== 1'b1) begin
      fault("REFUSED not set after a start in test mode");
    end
    if (seen_busy) begin
      fault($sformatf("BUSY seen %0d clk cycles after a start in test mode", int'(busy_time / CLK_PERIOD)));
    end
    if (status[DONE] !== stat_before[DONE]) begin
      fault($sformatf("DONE reported after a start in test mode (was %b)", stat_before[DONE]));
    end
    others = status ^ stat_before;
    others[DONE]    = 1'b0;
    others[BUSY]    = 1'b0;
    others[REFUSED] = 1'b0;
    if (others !== '0) begin
      fault($sformatf("MBIST_STAT fields changed by a start in test mode: before %h after %h", stat_before, status));
    end
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    logic [3:0]           captured;
    logic [127:0]         shifted;
    logic                 unused;
    real                  start_time;
    real                  busy_time;
    bit                   seen_busy;
    bit                   test_mode_run;
    logic [STAT_BITS-1:0] stat_before;

    // test_mode may change only while rst_n is low
    test_mode_run = $test$plusargs("test_mode_start");
    rst_n         = 1'b0;
    test_mode     = test_mode_run;
    scan_en       = 1'b0;
    tms           = 1'b0;
    tdi           = 1'b0;
    afe_sdata     = '0;
    spi_sclk      = 1'b0;
    spi_cs_n      = 1'b1;
    spi_mosi      = 1'b0;

    // Both resets at their minimum lengths
    fork
      begin
        rst_n = 1'b0;
        #(RST_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        trst_n = 1'b0;
        #(TRST_NS);
        trst_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk);

    // IDCODE selected by Test-Logic-Reset, then loaded as an instruction
    tap_step(1'b0, 1'b0, unused);
    tap_shift_dr(32, '0, shifted);
    if (shifted[31:0] !== idcode) begin
      fault($sformatf("IDCODE after reset read %h, expected %h", shifted[31:0], idcode));
    end
    tap_shift_ir(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE) begin
      fault($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    end
    tap_shift_dr(32, '0, shifted);
    $display("IDCODE %h", shifted[31:0]);
    if (shifted[31:0] !== idcode) begin
      fault($sformatf("IDCODE read %h, expected %h", shifted[31:0], idcode));
    end

    // BYPASS captures 0 and delays tdi by one bit
    tap_shift_ir(IR_BYPASS, captured);
    tap_shift_dr(17, {111'd0, BYPASS_DATA, 1'b1}, shifted);
    $display("BYPASS shifted %h", shifted[16:0]);
    if (shifted[0] !== 1'b0 || shifted[16:1] !== {BYPASS_DATA[14:0], 1'b1}) begin
      fault($sformatf("BYPASS shifted %h, expected %h", shifted[16:0], {BYPASS_DATA[14:0], 1'b1, 1'b0}));
    end

    // Status holds its reset value until a run starts
    read_status();
    if (status !== '0) begin
      fault($sformatf("MBIST_STAT after reset is %h, expected 0", status));
    end
    stat_before = status;
    if (test_mode_run) begin
      $display("[%.3f ns] test mode, MBIST_STAT before the start %h", $realtime, stat_before);
      watch_bist_en = 1'b1;
      check_bist_en();
    end

    // Start through MBIST_CTRL with a 1 at Update-DR
    tap_shift_ir(IR_CTRL, captured);
    if (captured !== IR_CAPTURE) begin
      fault($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    end
    tap_shift_dr(1, 128'd1, shifted);
    start_time = $realtime;
    $display("[%.3f ns] BIST start requested", $realtime);

    if (test_mode_run) begin
      check_refusal(start_time, stat_before);
      if (faults == 0) begin
        $display("BIST TEST MODE PASS");
      end else begin
        $display("BIST TEST MODE FAIL (%0d faults)", faults);
      end
      $finish;
    end

    // Poll MBIST_STAT until DONE
    seen_busy = 1'b0;
    busy_time = 0.0;
    status    = '0;
    while (status[DONE] !== 1'b1 && $realtime - start_time < LIMIT_NS) begin
      #(POLL_NS);
      read_status();
      if ($isunknown(status)) begin
        fault($sformatf("MBIST_STAT has unknown bits: %b", status));
        break;
      end
      if (status[BUSY] === 1'b1) begin
        seen_busy = 1'b1;
        busy_time = $realtime - start_time;
      end
      if (status[REFUSED] || status[ABORTED]) begin
        break;
      end
    end
    $display("[%.3f ns] MBIST_STAT %h", $realtime, status);
    $display("done %b busy %b refused %b aborted %b fail %b", status[DONE], status[BUSY], status[REFUSED],
             status[ABORTED], status[FAIL +: MACROS]);
    $display("run ended between %0d and %0d clk cycles after the start", int'(busy_time / CLK_PERIOD),
             int'(($realtime - start_time) / CLK_PERIOD));

    // Run flags
    if (status[DONE] !== 1'b1) begin
      fault("BIST not done");
    end
    if (!seen_busy) begin
      fault("BUSY never seen, so the start was not taken");
    end
    if (status[BUSY] !== 1'b0 || status[REFUSED] !== 1'b0 || status[ABORTED] !== 1'b0) begin
      fault($sformatf("busy %b refused %b aborted %b after the run", status[BUSY], status[REFUSED],
                      status[ABORTED]));
    end

    // Per-macro result, and a fault line for each failing macro
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro %-7s %s first failing address %0d", MACRO_NAME[macro],
               status[FAIL + macro] === 1'b0 ? "pass" : "FAIL", fail_address(macro));
      if (status[FAIL + macro] !== 1'b0) begin
        fault($sformatf("MACRO %s FAIL address %0d", MACRO_NAME[macro], fail_address(macro)));
      end else if (fail_address(macro) != 0) begin
        fault($sformatf("MACRO %s passed but holds failing address %0d", MACRO_NAME[macro], fail_address(macro)));
      end
    end

    if (faults == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL (%0d faults)", faults);
    end
    $finish;
  end

endmodule
