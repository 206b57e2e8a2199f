// ==========================================================================
// sram_models.sv    SRAM macro models with optional planted cell faults
// ==========================================================================

`timescale 1ns / 1ps

// ==========================================================================
// Planted faults of one macro
// ==========================================================================

// Faults are named by plusargs, one comma-separated list for each kind:
//
//   +sram_stuck=MACRO:ADDRESS:BIT:VALUE,...      bit stuck at VALUE
//   +sram_coupled=MACRO:AGGRESSOR:VICTIM:BIT,... a fall of the aggressor's
//                                                bit sets the victim's bit
//
// ADDRESS, AGGRESSOR and VICTIM are hexadecimal, BIT is decimal. MACRO must
// stand whole in the instance path (u_base1 in dut.u_core.u_base1.u_macro or
// in a flat netlist's \u_core/u_base1/u_macro). Without either plusarg the
// output is the kit core's A_DOUT unchanged.
module sram_planted_faults #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 64
) (
  input  wire                  clock,
  input  wire                  enable,
  input  wire                  write,
  input  wire                  read,
  input  wire [ADDR_WIDTH-1:0] address,
  input  wire [DATA_WIDTH-1:0] data,
  input  wire [DATA_WIDTH-1:0] mask,
  input  wire [DATA_WIDTH-1:0] core_dout,
  output wire [DATA_WIDTH-1:0] dout
);

  localparam int MAX_FAULTS = 8;

  string path;
  bit    planted = 1'b0;

  int    stuck_count = 0;
  int    stuck_address [MAX_FAULTS];
  int    stuck_bit     [MAX_FAULTS];
  bit    stuck_value   [MAX_FAULTS];

  int    coupled_count = 0;
  int    aggressor     [MAX_FAULTS];
  int    victim        [MAX_FAULTS];
  int    coupled_bit   [MAX_FAULTS];
  bit    aggressor_bit [MAX_FAULTS];
  bit    victim_set    [MAX_FAULTS];

  bit [DATA_WIDTH-1:0] force_mask  = '0;
  bit [DATA_WIDTH-1:0] force_value = '0;

  // ------------------------------------------------------------------------
  // Plusarg parsing
  // ------------------------------------------------------------------------

  function automatic bit is_separator(byte character);
    return character == "." || character == "/" || character == "\\" || character == " ";
  endfunction

  function automatic bit names_this(string name);
    int length;
    length = name.len();
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == name &&
          (i == 0 || is_separator(path[i - 1])) &&
          (i + length == path.len() || is_separator(path[i + length])))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_hex(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_decimal(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  string fields [4];

  // Splits one entry at its colons into exactly four fields
  function automatic bit split_entry(string entry);
    int field;
    int start;
    field = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++)
      if (i == entry.len() || entry[i] == ":") begin
        if (field == 4) return 1'b0;
        fields[field] = entry.substr(start, i - 1);
        field++;
        start = i + 1;
      end
    return field == 4;
  endfunction

  function automatic void take_entry(string kind, string entry);
    int    first;
    int    second;
    int    index;
    if (!split_entry(entry) || !is_hex(fields[1]) || !is_decimal(fields[3]) ||
        (kind == "stuck" ? !is_decimal(fields[2]) : !is_hex(fields[2]))) begin
      $error("%s: +sram_%s entry '%s' is not MACRO:ADDRESS:%s", path, kind, entry,
             kind == "stuck" ? "BIT:VALUE" : "VICTIM:BIT");
      return;
    end
    if (!names_this(fields[0])) return;

    first  = fields[1].atohex();
    second = (kind == "stuck") ? fields[2].atoi() : fields[2].atohex();
    index  = fields[3].atoi();
    if (kind == "stuck") begin
      if (first >= (1 << ADDR_WIDTH) || second >= DATA_WIDTH || index > 1 || stuck_count == MAX_FAULTS) begin
        $error("%s: +sram_stuck entry '%s' is outside the macro or one too many", path, entry);
        return;
      end
      stuck_address[stuck_count] = first;
      stuck_bit[stuck_count]     = second;
      stuck_value[stuck_count]   = index[0];
      stuck_count++;
    end else begin
      if (first >= (1 << ADDR_WIDTH) || second >= (1 << ADDR_WIDTH) || first == second ||
          index >= DATA_WIDTH || coupled_count == MAX_FAULTS) begin
        $error("%s: +sram_coupled entry '%s' is outside the macro, in one word or one too many", path, entry);
        return;
      end
      aggressor[coupled_count]     = first;
      victim[coupled_count]        = second;
      coupled_bit[coupled_count]   = index;
      aggressor_bit[coupled_count] = 1'b0;
      victim_set[coupled_count]    = 1'b0;
      coupled_count++;
    end
    $display("%s: %s cell planted, %s", path, kind, entry);
  endfunction

  function automatic void take_list(string kind, string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) take_entry(kind, list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string list;
    path = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", list)) take_list("stuck", list);
    if ($value$plusargs("sram_coupled=%s", list)) take_list("coupled", list);
    planted = (stuck_count + coupled_count) > 0;
  end

  // ------------------------------------------------------------------------
  // Faulty cells
  // ------------------------------------------------------------------------

  // A read of a faulty word returns the fault's value in its bit until the
  // next read. Write-through reads return the written data, as in the kit
  // model, so they never see the cell. A victim keeps its set bit until its
  // own bit is written again.
  always @(posedge clock) begin
    if (planted && enable === 1'b1) begin
      if (read === 1'b1) begin
        force_mask  <= '0;
        force_value <= '0;
        if (write !== 1'b1) begin
          for (int f = 0; f < stuck_count; f++)
            if (address == stuck_address[f]) begin
              force_mask[stuck_bit[f]]  <= 1'b1;
              force_value[stuck_bit[f]] <= stuck_value[f];
            end
          for (int f = 0; f < coupled_count; f++)
            if (address == victim[f] && victim_set[f]) begin
              force_mask[coupled_bit[f]]  <= 1'b1;
              force_value[coupled_bit[f]] <= 1'b1;
            end
        end
      end
      if (write === 1'b1)
        for (int f = 0; f < coupled_count; f++) begin
          if (address == aggressor[f] && mask[coupled_bit[f]] === 1'b1) begin
            aggressor_bit[f] <= data[coupled_bit[f]];
            if (aggressor_bit[f] && data[coupled_bit[f]] === 1'b0) victim_set[f] <= 1'b1;
          end
          if (address == victim[f] && mask[coupled_bit[f]] === 1'b1) victim_set[f] <= 1'b0;
        end
    end
  end

  assign dout = (core_dout & ~force_mask) | (force_value & force_mask);

endmodule

// ==========================================================================
// Macros
// ==========================================================================

// Each macro instantiates the kit's core model under the kit's own instance
// name, so that hierarchical paths into i_SRAM_1P_behavioral_bm_bist hold.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;
  wire        bist = (A_BIST_EN == 1'b1);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (10)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_planted_faults #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (64)
  ) u_faults (
    .clock     (bist ? A_BIST_CLK  : A_CLK),
    .enable    (bist ? A_BIST_MEN  : A_MEN),
    .write     (bist ? A_BIST_WEN  : A_WEN),
    .read      (bist ? A_BIST_REN  : A_REN),
    .address   (bist ? A_BIST_ADDR : A_ADDR),
    .data      (bist ? A_BIST_DIN  : A_DIN),
    .mask      (bist ? A_BIST_BM   : A_BM),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] core_dout;
  wire        bist = (A_BIST_EN == 1'b1);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_planted_faults #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_faults (
    .clock     (bist ? A_BIST_CLK  : A_CLK),
    .enable    (bist ? A_BIST_MEN  : A_MEN),
    .write     (bist ? A_BIST_WEN  : A_WEN),
    .read      (bist ? A_BIST_REN  : A_REN),
    .address   (bist ? A_BIST_ADDR : A_ADDR),
    .data      (bist ? A_BIST_DIN  : A_DIN),
    .mask      (bist ? A_BIST_BM   : A_BM),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule
