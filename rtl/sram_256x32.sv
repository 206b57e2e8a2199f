// ==========================================================================
// sram_256x32.sv    256x32 SRAM with registered ports and BIST
// ==========================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [9:0]  bist_fail_addr
);

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] din_q;
  logic [31:0] bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      din_q  <= '0;
      bm_q   <= '0;
    end else begin
      men_q  <= men;
      wen_q  <= wen;
      ren_q  <= ren;
      addr_q <= addr;
      din_q  <= din;
      bm_q   <= bm;
    end
  end

  // The sequencer sweeps 1024 addresses, of which this macro takes the
  // first 256.
  logic       in_range;

  assign in_range = (bist_addr[9:8] == 2'b00);

  logic       bist_en_q;
  logic       bist_en_last;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_en_last  <= 1'b0;
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_check_q  <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      bist_en_q     <= bist_en;
      bist_en_last  <= bist_en_q;
      bist_men_q    <= bist_men & in_range;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr[7:0];
      bist_data_q   <= bist_data;
      bist_check_q  <= bist_check & in_range;
      bist_expect_q <= bist_expect;
      bist_clear_q  <= bist_clear;
    end
  end

  // ------------------------------------------------------------------------
  // Enables at the pins
  // ------------------------------------------------------------------------

  // Scan shift leaves random values in the input registers, so both enables
  // are forced low while scan_en is high. The functional enable also stays
  // low for a cycle after A_BIST_EN falls.
  logic scan_hold;
  logic men_pin;
  logic bist_en_pin;
  logic bist_men_pin;
  logic read_now;

  assign scan_hold    = test_mode & scan_en;
  assign men_pin      = men_q & ~scan_hold & ~bist_en_q & ~bist_en_last;
  assign bist_en_pin  = bist_en_q & ~test_mode;
  assign bist_men_pin = bist_men_q & ~scan_hold;

  assign read_now = bist_en_pin ? (bist_men_pin & bist_ren_q) : (men_pin & ren_q);

  // ------------------------------------------------------------------------
  // Hold delay stages
  // ------------------------------------------------------------------------

  logic        men_delay;
  logic        wen_delay;
  logic        ren_delay;
  logic [7:0]  addr_delay;
  logic [31:0] din_delay;
  logic [31:0] bm_delay;
  logic        bist_en_delay;
  logic        bist_men_delay;
  logic        bist_wen_delay;
  logic        bist_ren_delay;
  logic [7:0]  bist_addr_delay;
  logic        bist_data_delay;

  cell_delay #(.WIDTH(3)) u_delay_ctrl (
    .a ({men_pin, wen_q, ren_q}),
    .x ({men_delay, wen_delay, ren_delay})
  );

  cell_delay #(.WIDTH(8)) u_delay_addr (
    .a (addr_q),
    .x (addr_delay)
  );

  cell_delay #(.WIDTH(32)) u_delay_din (
    .a (din_q),
    .x (din_delay)
  );

  cell_delay #(.WIDTH(32)) u_delay_bm (
    .a (bm_q),
    .x (bm_delay)
  );

  cell_delay #(.WIDTH(5)) u_delay_bist_ctrl (
    .a ({bist_en_pin, bist_men_pin, bist_wen_q, bist_ren_q, bist_data_q}),
    .x ({bist_en_delay, bist_men_delay, bist_wen_delay, bist_ren_delay, bist_data_delay})
  );

  cell_delay #(.WIDTH(8)) u_delay_bist_addr (
    .a (bist_addr_q),
    .x (bist_addr_delay)
  );

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------

  logic        tie_dly;
  logic        tie_mask;
  logic [31:0] macro_dout;

  sg13g2_tiehi u_tie_dly (
    .L_HI (tie_dly)
  );

  sg13g2_tiehi u_tie_mask (
    .L_HI (tie_mask)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_delay),
    .A_WEN       (wen_delay),
    .A_REN       (ren_delay),
    .A_ADDR      (addr_delay),
    .A_DIN       (din_delay),
    .A_DLY       (tie_dly),
    .A_DOUT      (macro_dout),
    .A_BM        (bm_delay),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_delay),
    .A_BIST_MEN  (bist_men_delay),
    .A_BIST_WEN  (bist_wen_delay),
    .A_BIST_REN  (bist_ren_delay),
    .A_BIST_ADDR (bist_addr_delay),
    .A_BIST_DIN  ({32{bist_data_delay}}),
    .A_BIST_BM   ({32{tie_mask}})
  );

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  // The register loads only on the edge after a read, through its own clock
  // gate, so A_DOUT reaches the flops with no enable mux in the path.
  logic load_q;
  logic load_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= read_now;
    end
  end

  cell_icg u_gate_dout (
    .clk     (clk),
    .en      (load_q),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  // ------------------------------------------------------------------------
  // BIST check
  // ------------------------------------------------------------------------

  sram_check #(.WIDTH(32)) u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (bist_check_q & bist_en_pin),
    .expect_bit (bist_expect_q),
    .addr       ({2'b00, bist_addr_q}),
    .clear      (bist_clear_q),
    .data       (dout),
    .fail       (bist_fail),
    .fail_addr  (bist_fail_addr)
  );

endmodule
