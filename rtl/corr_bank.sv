// ==========================================================================
// corr_bank.sv    Correlator bank, broadcast tree and result drain
// ==========================================================================

module corr_bank
  import tsc_pkg::*;
#(
  parameter int ACC_PER_PASS = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [SAMPLE_W-1:0] in_sample,
  input  logic [6:0]          in_chip,
  input  logic                in_pass,
  output logic                res_valid,
  output logic [6:0]          res_code,
  output logic [ACC_W-1:0]    res_sum
);

  localparam int         GROUPS      = ACC_PER_PASS / 16;
  localparam int         GROUP_BITS  = $clog2(GROUPS);
  localparam bit         FULL        = (ACC_PER_PASS == 128);
  localparam logic [6:0] LAST_RESULT = 7'(ACC_PER_PASS - 1);

  // ------------------------------------------------------------------------
  // Bank clock gate
  // ------------------------------------------------------------------------

  logic bank_clk;
  logic bank_en;
  logic root_valid;
  logic copy_valid;
  logic transfer;
  logic drain_run;
  logic select_valid;

  assign bank_en = in_valid | root_valid | copy_valid | transfer | drain_run | select_valid;

  cell_icg u_gate_bank (
    .clk     (clk),
    .en      (bank_en),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  // ------------------------------------------------------------------------
  // Broadcast root
  // ------------------------------------------------------------------------

  // At 64 accumulators the pass bit is folded into chip bit 6, and every
  // accumulator index carries bit 6 set, so parity(index & chip) gives
  // parity(i & k) ^ (p & k[6]).
  logic                root_first;
  logic                root_last;
  logic                root_pass;
  logic [SAMPLE_W-1:0] root_sample;
  logic [6:0]          root_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_first <= 1'b0;
      root_last  <= 1'b0;
      root_pass  <= 1'b0;
    end else begin
      root_valid <= in_valid;
      root_first <= in_chip == 7'd0;
      root_last  <= in_chip == 7'd127;
      root_pass  <= in_pass & ~FULL;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_sample <= '0;
      root_chip   <= '0;
    end else begin
      root_sample <= in_sample;
      root_chip   <= {in_chip[6] & (in_pass | FULL), in_chip[5:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Groups
  // ------------------------------------------------------------------------

  logic [3:0]       drain_count_low;
  logic [ACC_W-1:0] group_sum [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    corr_group #(
      .ACC_PER_PASS (ACC_PER_PASS),
      .GROUP        (group)
    ) u_group (
      .clk          (clk),
      .bank_clk     (bank_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (root_valid),
      .in_first     (root_first),
      .in_last      (root_last),
      .in_sample    (root_sample),
      .in_chip      (root_chip),
      .drain_select (drain_count_low),
      .drain_sum    (group_sum[group])
    );
  end

  // ------------------------------------------------------------------------
  // Drain control
  // ------------------------------------------------------------------------

  // Mirrors the group copy and transfer registers, so the drain starts in
  // the cycle after the hold registers load.
  logic       copy_last;
  logic       copy_pass;
  logic       transfer_pass;
  logic       drain_pass;
  logic [6:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid    <= 1'b0;
      copy_last     <= 1'b0;
      copy_pass     <= 1'b0;
      transfer      <= 1'b0;
      transfer_pass <= 1'b0;
    end else begin
      copy_valid    <= root_valid;
      copy_last     <= root_last;
      copy_pass     <= root_pass;
      transfer      <= copy_valid & copy_last;
      transfer_pass <= copy_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_run   <= 1'b0;
      drain_pass  <= 1'b0;
      drain_count <= '0;
    end else if (transfer) begin
      drain_run   <= 1'b1;
      drain_pass  <= transfer_pass;
      drain_count <= '0;
    end else if (drain_run) begin
      drain_run   <= drain_count != LAST_RESULT;
      drain_count <= drain_count + 7'd1;
    end
  end

  assign drain_count_low = drain_count[3:0];

  // ------------------------------------------------------------------------
  // Drain select, second stage
  // ------------------------------------------------------------------------

  logic       select_pass;
  logic [6:0] select_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_pass  <= 1'b0;
      select_count <= '0;
      res_valid    <= 1'b0;
      res_code     <= '0;
    end else begin
      select_valid <= drain_run;
      select_pass  <= drain_pass;
      select_count <= drain_count;
      res_valid    <= select_valid;
      res_code     <= {select_count[6] | select_pass, select_count[5:0]};
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_sum <= '0;
    end else begin
      res_sum <= group_sum[select_count[GROUP_BITS+3:4]];
    end
  end

endmodule
