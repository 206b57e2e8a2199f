// ==========================================================================
// clk_rst.sv    Clock divider, test clock mux, reset synchronizers
// ==========================================================================

module clk_rst (
  input  logic clk,
  input  logic rst_pad_n,
  input  logic test_mode,
  output logic clk_if,
  output logic rst_n,
  output logic rst_if_n,
  output logic if_step,
  output logic afe_sclk,
  output logic rd_sclk,
  output logic host_clk
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  logic core_release;

  cell_sync u_sync_core (
    .clk   (clk),
    .rst_n (rst_pad_n),
    .d     (1'b1),
    .q     (core_release)
  );

  // Reset selects use a mux cell, so no gate-built hazard can pulse a clear
  cell_clkmux u_rst_mux_core (
    .clk0    (core_release),
    .clk1    (rst_pad_n),
    .sel     (test_mode),
    .clk_out (rst_n)
  );

  // ------------------------------------------------------------------------
  // Divide by 4
  // ------------------------------------------------------------------------

  // Johnson pair with a synchronous clear, so a reset can only stop the
  // divided clock on a core edge and never leaves a runt phase. The pair is
  // instantiated to keep fixed names for the generated-clock source.
  logic divider_next0;
  logic divider_next1;
  logic divider0;
  logic divider1;

  assign divider_next0 = rst_n & ~divider1;
  assign divider_next1 = rst_n & divider0;

  sg13g2_dfrbpq_1 u_divider0 (
    .CLK     (clk),
    .D       (divider_next0),
    .RESET_B (1'b1),
    .Q       (divider0)
  );

  sg13g2_dfrbpq_1 u_divider1 (
    .CLK     (clk),
    .D       (divider_next1),
    .RESET_B (1'b1),
    .Q       (divider1)
  );

  // Interface step, the core cycle after each clk_if rise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if_step <= 1'b0;
    end else begin
      if_step <= divider0 & ~divider1;
    end
  end

  // ------------------------------------------------------------------------
  // Test clock mux
  // ------------------------------------------------------------------------

  cell_clkmux u_clk_mux (
    .clk0    (divider1),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (clk_if)
  );

  // ------------------------------------------------------------------------
  // Interface reset
  // ------------------------------------------------------------------------

  logic if_release;

  cell_sync u_sync_if (
    .clk   (clk_if),
    .rst_n (rst_pad_n),
    .d     (1'b1),
    .q     (if_release)
  );

  cell_clkmux u_rst_mux_if (
    .clk0    (if_release),
    .clk1    (rst_pad_n),
    .sel     (test_mode),
    .clk_out (rst_if_n)
  );

  // ------------------------------------------------------------------------
  // Forwarded clocks
  // ------------------------------------------------------------------------

  // The gates take the divider register ahead of the test clock mux. A
  // change of test_mode in reset then cannot cut an open high phase short.
  logic forward_en;

  assign forward_en = if_release & ~test_mode;

  cell_icg u_gate_afe (
    .clk     (divider1),
    .en      (forward_en),
    .test_en (1'b0),
    .gclk    (afe_sclk)
  );

  cell_icg u_gate_rd (
    .clk     (divider1),
    .en      (forward_en),
    .test_en (1'b0),
    .gclk    (rd_sclk)
  );

  cell_icg u_gate_host (
    .clk     (divider1),
    .en      (forward_en),
    .test_en (1'b0),
    .gclk    (host_clk)
  );

endmodule
