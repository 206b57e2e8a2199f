// ==========================================================================
// hualpen_tsc.sv    Chip top with pad ring and scan-out muxes
// ==========================================================================

module hualpen_tsc #(
  parameter int ACC_PER_PASS = 128
) (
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
  output wire [3:0] rd_sdata,
  output wire       host_clk,
  output wire       host_valid,
  output wire [7:0] host_data,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso
);

  // Pad supply pins (vdd, vss, iovdd, iovss) are joined by the layout's
  // global connections and stay open here.

  // ------------------------------------------------------------------------
  // Input pads
  // ------------------------------------------------------------------------

  logic       clk_in;
  logic       rst_n_in;
  logic       test_mode_in;
  logic       scan_en_in;
  logic       tck_in;
  logic       tms_in;
  logic       tdi_in;
  logic       trst_n_in;
  logic [3:0] afe_sdata_in;
  logic       spi_sclk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;

  sg13g2_IOPadIn           u_pad_clk              (.pad(clk), .p2c(clk_in));
  sg13g2_IOPadIn           u_pad_rst_n            (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn           u_pad_test_mode        (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn           u_pad_scan_en          (.pad(scan_en), .p2c(scan_en_in));
  sg13g2_IOPadIn           u_pad_tck              (.pad(tck), .p2c(tck_in));
  sg13g2_IOPadIn           u_pad_tms              (.pad(tms), .p2c(tms_in));
  sg13g2_IOPadIn           u_pad_tdi              (.pad(tdi), .p2c(tdi_in));
  sg13g2_IOPadIn           u_pad_trst_n           (.pad(trst_n), .p2c(trst_n_in));
  sg13g2_IOPadIn           u_pad_afe_sdata0       (.pad(afe_sdata[0]), .p2c(afe_sdata_in[0]));
  sg13g2_IOPadIn           u_pad_afe_sdata1       (.pad(afe_sdata[1]), .p2c(afe_sdata_in[1]));
  sg13g2_IOPadIn           u_pad_afe_sdata2       (.pad(afe_sdata[2]), .p2c(afe_sdata_in[2]));
  sg13g2_IOPadIn           u_pad_afe_sdata3       (.pad(afe_sdata[3]), .p2c(afe_sdata_in[3]));
  sg13g2_IOPadIn           u_pad_spi_sclk         (.pad(spi_sclk), .p2c(spi_sclk_in));
  sg13g2_IOPadIn           u_pad_spi_cs_n         (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn           u_pad_spi_mosi         (.pad(spi_mosi), .p2c(spi_mosi_in));

  // ------------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------------

  logic       tdo_out;
  logic       tdo_en;
  logic       afe_sclk_out;
  logic       afe_conv_out;
  logic       rd_sclk_out;
  logic       rd_latch_out;
  logic [3:0] rd_sdata_func;
  logic       host_clk_out;
  logic       host_valid_out;
  logic [7:0] host_data_func;
  logic       spi_miso_out;
  logic       spi_miso_en;

  tsc_core #(
    .ACC_PER_PASS (ACC_PER_PASS)
  ) u_core (
    .clk         (clk_in),
    .rst_pad_n   (rst_n_in),
    .test_mode   (test_mode_in),
    .scan_en     (scan_en_in),
    .tck         (tck_in),
    .tms         (tms_in),
    .tdi         (tdi_in),
    .trst_n      (trst_n_in),
    .tdo         (tdo_out),
    .tdo_en      (tdo_en),
    .afe_sclk    (afe_sclk_out),
    .afe_conv    (afe_conv_out),
    .afe_sdata   (afe_sdata_in),
    .rd_sclk     (rd_sclk_out),
    .rd_latch    (rd_latch_out),
    .rd_sdata    (rd_sdata_func),
    .host_clk    (host_clk_out),
    .host_valid  (host_valid_out),
    .host_data   (host_data_func),
    .spi_sclk    (spi_sclk_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_out),
    .spi_miso_en (spi_miso_en)
  );

  // ------------------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------------------

  // The chain tails are tie cells until scan stitching replaces them with
  // the last flop of each chain. Chains 0 to 3 leave on rd_sdata and
  // chains 4 to 7 on host_data[3:0].
  logic [7:0] chain_tail;
  logic [3:0] rd_sdata_out;
  logic [7:0] host_data_out;

  sg13g2_tielo             u_scan_tie0            (.L_LO(chain_tail[0]));
  sg13g2_tielo             u_scan_tie1            (.L_LO(chain_tail[1]));
  sg13g2_tielo             u_scan_tie2            (.L_LO(chain_tail[2]));
  sg13g2_tielo             u_scan_tie3            (.L_LO(chain_tail[3]));
  sg13g2_tielo             u_scan_tie4            (.L_LO(chain_tail[4]));
  sg13g2_tielo             u_scan_tie5            (.L_LO(chain_tail[5]));
  sg13g2_tielo             u_scan_tie6            (.L_LO(chain_tail[6]));
  sg13g2_tielo             u_scan_tie7            (.L_LO(chain_tail[7]));

  cell_scanmux             u_scan_out0            (.functional(rd_sdata_func[0]), .chain(chain_tail[0]), .sel(test_mode_in), .out(rd_sdata_out[0]));
  cell_scanmux             u_scan_out1            (.functional(rd_sdata_func[1]), .chain(chain_tail[1]), .sel(test_mode_in), .out(rd_sdata_out[1]));
  cell_scanmux             u_scan_out2            (.functional(rd_sdata_func[2]), .chain(chain_tail[2]), .sel(test_mode_in), .out(rd_sdata_out[2]));
  cell_scanmux             u_scan_out3            (.functional(rd_sdata_func[3]), .chain(chain_tail[3]), .sel(test_mode_in), .out(rd_sdata_out[3]));
  cell_scanmux             u_scan_out4            (.functional(host_data_func[0]), .chain(chain_tail[4]), .sel(test_mode_in), .out(host_data_out[0]));
  cell_scanmux             u_scan_out5            (.functional(host_data_func[1]), .chain(chain_tail[5]), .sel(test_mode_in), .out(host_data_out[1]));
  cell_scanmux             u_scan_out6            (.functional(host_data_func[2]), .chain(chain_tail[6]), .sel(test_mode_in), .out(host_data_out[2]));
  cell_scanmux             u_scan_out7            (.functional(host_data_func[3]), .chain(chain_tail[7]), .sel(test_mode_in), .out(host_data_out[3]));

  assign host_data_out[7:4] = host_data_func[7:4];

  // ------------------------------------------------------------------------
  // Output pads
  // ------------------------------------------------------------------------

  sg13g2_IOPadOut16mA      u_pad_afe_sclk         (.pad(afe_sclk), .c2p(afe_sclk_out));
  sg13g2_IOPadOut16mA      u_pad_afe_conv         (.pad(afe_conv), .c2p(afe_conv_out));
  sg13g2_IOPadOut16mA      u_pad_rd_sclk          (.pad(rd_sclk), .c2p(rd_sclk_out));
  sg13g2_IOPadOut16mA      u_pad_rd_latch         (.pad(rd_latch), .c2p(rd_latch_out));
  sg13g2_IOPadOut16mA      u_pad_rd_sdata0        (.pad(rd_sdata[0]), .c2p(rd_sdata_out[0]));
  sg13g2_IOPadOut16mA      u_pad_rd_sdata1        (.pad(rd_sdata[1]), .c2p(rd_sdata_out[1]));
  sg13g2_IOPadOut16mA      u_pad_rd_sdata2        (.pad(rd_sdata[2]), .c2p(rd_sdata_out[2]));
  sg13g2_IOPadOut16mA      u_pad_rd_sdata3        (.pad(rd_sdata[3]), .c2p(rd_sdata_out[3]));
  sg13g2_IOPadOut16mA      u_pad_host_clk         (.pad(host_clk), .c2p(host_clk_out));
  sg13g2_IOPadOut16mA      u_pad_host_valid       (.pad(host_valid), .c2p(host_valid_out));
  sg13g2_IOPadOut16mA      u_pad_host_data0       (.pad(host_data[0]), .c2p(host_data_out[0]));
  sg13g2_IOPadOut16mA      u_pad_host_data1       (.pad(host_data[1]), .c2p(host_data_out[1]));
  sg13g2_IOPadOut16mA      u_pad_host_data2       (.pad(host_data[2]), .c2p(host_data_out[2]));
  sg13g2_IOPadOut16mA      u_pad_host_data3       (.pad(host_data[3]), .c2p(host_data_out[3]));
  sg13g2_IOPadOut16mA      u_pad_host_data4       (.pad(host_data[4]), .c2p(host_data_out[4]));
  sg13g2_IOPadOut16mA      u_pad_host_data5       (.pad(host_data[5]), .c2p(host_data_out[5]));
  sg13g2_IOPadOut16mA      u_pad_host_data6       (.pad(host_data[6]), .c2p(host_data_out[6]));
  sg13g2_IOPadOut16mA      u_pad_host_data7       (.pad(host_data[7]), .c2p(host_data_out[7]));

  sg13g2_IOPadTriOut16mA   u_pad_tdo              (.pad(tdo), .c2p(tdo_out), .c2p_en(tdo_en));
  sg13g2_IOPadTriOut16mA   u_pad_spi_miso         (.pad(spi_miso), .c2p(spi_miso_out), .c2p_en(spi_miso_en));

  // ------------------------------------------------------------------------
  // Supply pads
  // ------------------------------------------------------------------------

  // Core pairs sit at mid-side, one on south and east and two on west and
  // north. Each side has one IO pair.

  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_n0 ();

endmodule
