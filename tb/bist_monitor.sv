// ==========================================================================
// bist_monitor.sv    BIST pin monitor and stuck cells for the SRAM macros
// ==========================================================================

`timescale 1ns / 1ps

// ==========================================================================
// BIST pin monitor and stuck cells, bound into each SRAM macro
// ==========================================================================

// Pins are sampled at the falling clk edge, where they hold what the macro
// takes at the next rising edge.
module hualpen_tsc_bist_monitor #(
  parameter int ADDR_BITS = 10,
  parameter int WIDTH     = 64
) (
  input wire                 clk,
  input wire                 men,
  input wire                 bist_en,
  input wire                 bist_men,
  input wire                 bist_wen,
  input wire                 bist_ren,
  input wire [ADDR_BITS-1:0] bist_addr,
  input wire [WIDTH-1:0]     bist_din,
  input wire [WIDTH-1:0]     bist_bm
);

  import hualpen_tsc_tb_pkg::*;

  localparam int WORDS    = 1 << ADDR_BITS;
  localparam int ELEMENTS = 6;

  string name;
  int    index;
  logic  en_last;
  logic  men_last;
  logic  bist_men_last;
  bit    reset_last;
  bit    in_run;
  bit    broken;
  int    element;
  int    count;
  int    op;
  bit    enrolled;

  initial begin
    name          = $sformatf("%m");
    index         = macro_index(name);
    if (index >= 0) name = MACRO_NAMES[index];
    en_last       = 1'b0;
    men_last      = 1'b0;
    bist_men_last = 1'b0;
    reset_last    = 1'b1;
    in_run        = 1'b0;
    broken        = 1'b0;
    element       = 0;
    count         = 0;
    op            = 0;
    enrolled      = 1'b0;
  end

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  function automatic int ops_of(int e);
    return (e == 0 || e == 5) ? 1 : 2;
  endfunction

  function automatic bit write_of(int e, int o);
    return (e == 0) || (o == 1);
  endfunction

  function automatic logic value_of(int e, int o);
    if (write_of(e, o)) return (e == 1 || e == 3);
    return (e == 2 || e == 4);
  endfunction

  // Messages are formatted by $error itself, because string temporaries in
  // these functions would be built in every clk cycle of a compiled run
  function automatic void check_access();
    bit   write;
    logic value;
    int   address;
    if (broken) return;
    if (element >= ELEMENTS) begin
      monitor_errors++;
      $error("[%0.1f ns] %s: access at %0h (WEN %b REN %b) after the last March C- operation",
             $realtime, name, bist_addr, bist_wen, bist_ren);
      broken = 1'b1;
      return;
    end
    write   = write_of(element, op);
    value   = value_of(element, op);
    address = (element == 3 || element == 4) ? WORDS - 1 - count : count;
    if (write && (bist_wen !== 1'b1 || bist_ren !== 1'b0 || int'(bist_addr) != address ||
                  bist_din !== {WIDTH{value}} || bist_bm !== {WIDTH{1'b1}})) begin
      monitor_errors++;
      $error("[%0.1f ns] %s: element %0d: access at %0h (WEN %b REN %b DIN %h BM %h), expected write %0d at %0h",
             $realtime, name, element, bist_addr, bist_wen, bist_ren, bist_din, bist_bm, value, address);
      broken = 1'b1;
    end else if (!write && (bist_ren !== 1'b1 || bist_wen !== 1'b0 || int'(bist_addr) != address)) begin
      monitor_errors++;
      $error("[%0.1f ns] %s: element %0d: access at %0h (WEN %b REN %b), expected read %0d at %0h",
             $realtime, name, element, bist_addr, bist_wen, bist_ren, value, address);
      broken = 1'b1;
    end

    // Next operation
    op++;
    if (op == ops_of(element)) begin
      op = 0;
      count++;
      if (count == WORDS) begin
        count = 0;
        element++;
      end
    end
  endfunction

  function automatic void sample();
    if (bist_en !== 1'b0 && bist_en !== 1'b1) begin
      monitor_errors++;
      $error("[%0.1f ns] %s: A_BIST_EN is %b", $realtime, name, bist_en);
    end

    // Enables low on each side of a change of A_BIST_EN; rst_n stops BIST at once
    if (bist_en !== en_last && !chip_reset && !reset_last &&
        (men_last !== 1'b0 || bist_men_last !== 1'b0 || men !== 1'b0 || bist_men !== 1'b0)) begin
      monitor_errors++;
      $error("[%0.1f ns] %s: A_BIST_EN %b to %b with A_MEN %b to %b and A_BIST_MEN %b to %b",
             $realtime, name, en_last, bist_en, men_last, men, bist_men_last, bist_men);
    end

    // Start, accesses and end of a run
    if (bist_en === 1'b1 && en_last !== 1'b1) begin
      in_run  = 1'b1;
      broken  = 1'b0;
      element = 0;
      count   = 0;
      op      = 0;
      if (index >= 0) sequence_complete[index] = 1'b0;
    end
    if (bist_en === 1'b1 && bist_men !== 1'b0) check_access();
    if (bist_en !== 1'b1 && in_run) begin
      in_run = 1'b0;
      if (index >= 0) sequence_complete[index] = !broken && element == ELEMENTS;
    end
  endfunction

  // Most cycles have A_BIST_EN low on both sides, and only the enables are kept
  always @(negedge clk) begin
    if (monitor_armed) begin
      if (!enrolled) begin
        if (index >= 0) monitor_present[index] = 1'b1;
        else begin
          monitor_errors++;
          $error("%s: the instance path names no macro of MBIST_STAT", name);
        end
        enrolled = 1'b1;
      end
      if (bist_en !== 1'b0 || en_last !== 1'b0) sample();
    end
    en_last       = bist_en;
    men_last      = men;
    bist_men_last = bist_men;
    reset_last    = chip_reset;
  end

  // A stuck cell is written back after every rising edge, so each read of
  // its word returns the stuck value
  always @(negedge clk) begin
    if (faults_on && index >= 0)
      for (int f = 0; f < fault_count[index]; f++)
        i_SRAM_1P_behavioral_bm_bist.memory[fault_addr[index][f]][fault_bit[index][f]] <= fault_value[index][f];
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist hualpen_tsc_bist_monitor #(
  .ADDR_BITS (10),
  .WIDTH     (64)
) u_bist_monitor (
  .clk       (A_BIST_CLK),
  .men       (A_MEN),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN),
  .bist_bm   (A_BIST_BM)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist hualpen_tsc_bist_monitor #(
  .ADDR_BITS (8),
  .WIDTH     (32)
) u_bist_monitor (
  .clk       (A_BIST_CLK),
  .men       (A_MEN),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN),
  .bist_bm   (A_BIST_BM)
);
