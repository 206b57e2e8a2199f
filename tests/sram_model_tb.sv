// ==========================================================================
// sram_model_tb.sv    Random accesses to both SRAM macro models
// ==========================================================================

`timescale 1ns / 1ps

module sram_model_tb;

  localparam real CLK_PERIOD = 10.0;

  // ========================================================================
  // Pins and macros
  // ========================================================================

  logic        clk = 1'b0;

  logic        wide_men;
  logic        wide_wen;
  logic        wide_ren;
  logic [9:0]  wide_addr;
  logic [63:0] wide_din;
  logic [63:0] wide_bm;
  wire  [63:0] wide_dout;
  logic        wide_bist_en;
  logic        wide_bist_men;
  logic        wide_bist_wen;
  logic        wide_bist_ren;
  logic [9:0]  wide_bist_addr;
  logic [63:0] wide_bist_din;
  logic [63:0] wide_bist_bm;

  logic        narrow_men;
  logic        narrow_wen;
  logic        narrow_ren;
  logic [7:0]  narrow_addr;
  logic [31:0] narrow_din;
  logic [31:0] narrow_bm;
  wire  [31:0] narrow_dout;
  logic        narrow_bist_en;
  logic        narrow_bist_men;
  logic        narrow_bist_wen;
  logic        narrow_bist_ren;
  logic [7:0]  narrow_bist_addr;
  logic [31:0] narrow_bist_din;
  logic [31:0] narrow_bist_bm;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_wide (
    .A_CLK       (clk),
    .A_MEN       (wide_men),
    .A_WEN       (wide_wen),
    .A_REN       (wide_ren),
    .A_ADDR      (wide_addr),
    .A_DIN       (wide_din),
    .A_DLY       (1'b1),
    .A_DOUT      (wide_dout),
    .A_BM        (wide_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (wide_bist_en),
    .A_BIST_MEN  (wide_bist_men),
    .A_BIST_WEN  (wide_bist_wen),
    .A_BIST_REN  (wide_bist_ren),
    .A_BIST_ADDR (wide_bist_addr),
    .A_BIST_DIN  (wide_bist_din),
    .A_BIST_BM   (wide_bist_bm)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_narrow (
    .A_CLK       (clk),
    .A_MEN       (narrow_men),
    .A_WEN       (narrow_wen),
    .A_REN       (narrow_ren),
    .A_ADDR      (narrow_addr),
    .A_DIN       (narrow_din),
    .A_DLY       (1'b1),
    .A_DOUT      (narrow_dout),
    .A_BM        (narrow_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (narrow_bist_en),
    .A_BIST_MEN  (narrow_bist_men),
    .A_BIST_WEN  (narrow_bist_wen),
    .A_BIST_REN  (narrow_bist_ren),
    .A_BIST_ADDR (narrow_bist_addr),
    .A_BIST_DIN  (narrow_bist_din),
    .A_BIST_BM   (narrow_bist_bm)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // ========================================================================
  // Random numbers
  // ========================================================================

  logic [31:0] rng_state;

  function automatic logic [31:0] rng();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // Two calls in one concatenation could run in either order
  function automatic logic [63:0] rng64();
    logic [31:0] high;
    high = rng();
    return {high, rng()};
  endfunction

  // Most accesses fall on 16 words, so reads often meet earlier writes
  function automatic int pick_address(int words);
    logic [31:0] draw;
    draw = rng();
    if (draw[2:0] != 3'd0) return int'(draw[31:28]) * (words / 16) + 3;
    return int'(draw[27:8]) % words;
  endfunction

  // All ones, none, bytes or any bits
  function automatic logic [63:0] pick_mask();
    logic [31:0] draw;
    draw = rng();
    case (draw[1:0])
      2'd0:    return '1;
      2'd1:    return '0;
      2'd2:    return {{8{draw[9]}}, {8{draw[8]}}, {8{draw[7]}}, {8{draw[6]}},
                       {8{draw[5]}}, {8{draw[4]}}, {8{draw[3]}}, {8{draw[2]}}};
      default: return rng64();
    endcase
  endfunction

  // ========================================================================
  // Accesses
  // ========================================================================

  // Each port drives one of read, write, write-through or an idle cycle,
  // with its enable low one time in eight. A_BIST_EN changes seldom, and
  // the port it deselects keeps random values. Every draw is a statement of
  // its own, so that both simulators draw the same sequence.
  task automatic drive_wide();
    logic [31:0] draw;
    draw = rng();
    if (draw[7:0] < 8'd6) wide_bist_en = ~wide_bist_en;
    wide_men       = draw[10:8] != 3'd0;
    wide_wen       = draw[11];
    wide_ren       = draw[12];
    wide_addr      = 10'(pick_address(1024));
    wide_din       = rng64();
    wide_bm        = pick_mask();
    wide_bist_men  = draw[15:13] != 3'd0;
    wide_bist_wen  = draw[16];
    wide_bist_ren  = draw[17];
    wide_bist_addr = 10'(pick_address(1024));
    if (draw[18]) wide_bist_din = '1;
    else if (draw[19]) wide_bist_din = '0;
    else wide_bist_din = rng64();
    wide_bist_bm   = pick_mask();
  endtask

  task automatic drive_narrow();
    logic [31:0] draw;
    logic [63:0] mask;
    draw = rng();
    if (draw[7:0] < 8'd6) narrow_bist_en = ~narrow_bist_en;
    narrow_men       = draw[10:8] != 3'd0;
    narrow_wen       = draw[11];
    narrow_ren       = draw[12];
    narrow_addr      = 8'(pick_address(256));
    narrow_din       = rng();
    mask             = pick_mask();
    narrow_bm        = mask[31:0];
    narrow_bist_men  = draw[15:13] != 3'd0;
    narrow_bist_wen  = draw[16];
    narrow_bist_ren  = draw[17];
    narrow_bist_addr = 8'(pick_address(256));
    if (draw[18]) narrow_bist_din = '1;
    else if (draw[19]) narrow_bist_din = '0;
    else narrow_bist_din = rng();
    mask             = pick_mask();
    narrow_bist_bm   = mask[31:0];
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    int cycles;
    int seed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h2545F491 ^ 32'(seed * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 32'h1;

    // Every word written once through the functional port, with write
    // through, so that later reads and the output show data rather than the
    // model's unknown start
    wide_bist_en   = 1'b0;
    narrow_bist_en = 1'b0;
    drive_wide();
    drive_narrow();
    wide_bist_en   = 1'b0;
    narrow_bist_en = 1'b0;
    wide_ren       = 1'b1;
    narrow_ren     = 1'b1;
    wide_men       = 1'b1;
    narrow_men     = 1'b1;
    wide_wen       = 1'b1;
    narrow_wen     = 1'b1;
    wide_bm        = '1;
    narrow_bm      = '1;
    for (int address = 0; address < 1024; address++) begin
      wide_addr   = 10'(address);
      narrow_addr = 8'(address);
      wide_din    = rng64();
      narrow_din  = rng();
      @(negedge clk);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive_wide();
      drive_narrow();
      @(negedge clk);
      $display("%0d %b %b %h %b %b %h", cycle, wide_bist_en, wide_men | wide_bist_men, wide_dout,
               narrow_bist_en, narrow_men | narrow_bist_men, narrow_dout);
    end
    $display("SRAM MODEL DONE");
    $finish;
  end

endmodule
