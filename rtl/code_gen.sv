// ==========================================================================
// code_gen.sv    Row bits, permutation tables and table port
// ==========================================================================

module code_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gen_start,
  input  logic        gen_seed_load,
  input  logic [1:0]  gen_set,
  input  logic [15:0] seed,
  output logic        gen_busy,

  input  logic        row_load,
  input  logic [1:0]  row_set,
  input  logic [6:0]  row_chip,
  output logic        row_busy,

  output logic        nibble_write,
  output logic [1:0]  nibble_driver,
  output logic [2:0]  nibble_index,
  output logic [3:0]  nibble_bits,

  input  logic        inv_rd,
  input  logic [7:0]  inv_addr,
  output logic [31:0] inv_rdata,

  output logic        perm_men,
  output logic        perm_wen,
  output logic        perm_ren,
  output logic [7:0]  perm_addr,
  output logic [31:0] perm_din,
  output logic [31:0] perm_bm,
  input  logic [31:0] perm_dout
);

  // ------------------------------------------------------------------------
  // Table port arbiter
  // ------------------------------------------------------------------------

  // Decode, then transmit, then the generator. The decode request goes to
  // the wrapper in the cycle it is made, so its read latency stays fixed.
  logic        row_req;
  logic [7:0]  row_addr;
  logic        row_grant;
  logic        gen_req;
  logic        gen_write;
  logic [7:0]  gen_addr;
  logic [31:0] gen_din;
  logic [31:0] gen_bm;
  logic        gen_grant;

  assign row_grant = row_req & ~inv_rd;
  assign gen_grant = gen_req & ~inv_rd & ~row_req;

  always_comb begin
    perm_men  = inv_rd | row_req | gen_req;
    perm_wen  = gen_grant & gen_write;
    perm_ren  = inv_rd | row_req | (gen_req & ~gen_write);
    perm_din  = gen_din;
    perm_bm   = gen_bm;

    if (inv_rd) begin
      perm_addr = inv_addr;
    end else if (row_req) begin
      perm_addr = row_addr;
    end else begin
      perm_addr = gen_addr;
    end
  end

  assign inv_rdata = perm_dout;

  // Read returns three cycles after the grant, and writes reach the macro
  // two cycles after it
  logic [2:0] row_tag;
  logic [2:0] gen_tag;
  logic [1:0] write_tag;
  logic       row_rvalid;
  logic       gen_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag   <= '0;
      gen_tag   <= '0;
      write_tag <= '0;
    end else begin
      row_tag   <= {row_tag[1:0], row_grant};
      gen_tag   <= {gen_tag[1:0], gen_grant & ~gen_write};
      write_tag <= {write_tag[0], perm_wen};
    end
  end

  assign row_rvalid = row_tag[2];
  assign gen_rvalid = gen_tag[2];

  // ------------------------------------------------------------------------
  // Table generator
  // ------------------------------------------------------------------------

  // Busy covers the last writes in flight through the wrapper
  logic gen_running;

  assign gen_busy = gen_running | (|write_tag);

  perm_gen u_perm_gen (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (gen_start),
    .seed_load  (gen_seed_load),
    .set        (gen_set),
    .seed       (seed),
    .busy       (gen_running),
    .mem_req    (gen_req),
    .mem_write  (gen_write),
    .mem_addr   (gen_addr),
    .mem_din    (gen_din),
    .mem_bm     (gen_bm),
    .mem_grant  (gen_grant),
    .mem_rvalid (gen_rvalid),
    .mem_rdata  (perm_dout)
  );

  // ------------------------------------------------------------------------
  // Row-bit loader
  // ------------------------------------------------------------------------

  logic [1:0] load_set;
  logic [6:0] load_chip;
  logic [4:0] issue_word;
  logic [4:0] return_word;
  logic       issuing;
  logic       loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_set    <= '0;
      load_chip   <= '0;
      issue_word  <= '0;
      return_word <= '0;
      issuing     <= 1'b0;
      loading     <= 1'b0;
    end else if (row_load) begin
      load_set    <= row_set;
      load_chip   <= row_chip;
      issue_word  <= '0;
      return_word <= '0;
      issuing     <= 1'b1;
      loading     <= 1'b1;
    end else begin
      if (row_grant) begin
        issue_word <= issue_word + 5'd1;

        if (issue_word == 5'd31) begin
          issuing <= 1'b0;
        end
      end

      if (row_rvalid) begin
        return_word <= return_word + 5'd1;

        if (return_word == 5'd31) begin
          loading <= 1'b0;
        end
      end
    end
  end

  assign row_req  = issuing;
  assign row_addr = {load_set, 1'b0, issue_word};

  // Bit of slot r is parity(fwd[r] & k). The stored fwd[127] is 0, so
  // slot 127 comes out 0 without a special case.
  logic [3:0] parity;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      parity[lane] = ^(perm_dout[8*lane +: 7] & load_chip);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_write  <= 1'b0;
      nibble_driver <= '0;
      nibble_index  <= '0;
      nibble_bits   <= '0;
    end else begin
      nibble_write <= row_rvalid;

      if (row_rvalid) begin
        nibble_driver <= return_word[4:3];
        nibble_index  <= return_word[2:0];
        nibble_bits   <= parity;
      end
    end
  end

  assign row_busy = loading | nibble_write;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) row_load |-> !loading);

endmodule
