// ==========================================================================
// equiv_test_top.v    Chip without its chain tails, for test-mode proofs
// ==========================================================================

// In test mode rd_sdata[3:0] and host_data[3:0] carry the scan chain tails,
// which the layout stitches and the RTL ties low. Every other output,
// host_data[7:4] among them, stays compared.
module hualpen_tsc_test (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,
  output wire       afe_sclk,
  output wire       afe_conv,
  input  wire [3:0] afe_sdata,
  output wire       rd_sclk,
  output wire       rd_latch,
  output wire       host_clk,
  output wire       host_valid,
  output wire [7:4] host_data_high,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso
);

  wire [3:0] rd_sdata;
  wire [7:0] host_data;

  hualpen_tsc chip (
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

  assign host_data_high = host_data[7:4];

endmodule
