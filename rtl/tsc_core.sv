// ==========================================================================
// tsc_core.sv    Core of the transmit and correlator die
// ==========================================================================

module tsc_core
  import tsc_pkg::*;
#(
  parameter int ACC_PER_PASS = 128
) (
  input  logic       clk,
  input  logic       rst_pad_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_en,

  output logic       afe_sclk,
  output logic       afe_conv,
  input  logic [3:0] afe_sdata,

  output logic       rd_sclk,
  output logic       rd_latch,
  output logic [3:0] rd_sdata,

  output logic       host_clk,
  output logic       host_valid,
  output logic [7:0] host_data,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_en
);

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic clk_if;
  logic rst_n;
  logic rst_if_n;
  logic if_step;

  clk_rst u_clk_rst (
    .clk       (clk),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .clk_if    (clk_if),
    .rst_n     (rst_n),
    .rst_if_n  (rst_if_n),
    .if_step   (if_step),
    .afe_sclk  (afe_sclk),
    .rd_sclk   (rd_sclk),
    .host_clk  (host_clk)
  );

  // ------------------------------------------------------------------------
  // TAP and memory BIST
  // ------------------------------------------------------------------------

  logic        start_tgl;
  logic        tap_reset;
  logic        stat_done;
  logic        stat_busy;
  logic        stat_refused;
  logic        stat_aborted;
  logic [8:0]  stat_fail;
  logic [89:0] stat_fail_addr;
  logic [3:0]  version;

  // Revision cells, one per IDCODE version bit, which a Metal2 change sets
  cell_rev #(.VALUE(IDCODE_VERSION[0])) u_rev28 (.q(version[0]));
  cell_rev #(.VALUE(IDCODE_VERSION[1])) u_rev29 (.q(version[1]));
  cell_rev #(.VALUE(IDCODE_VERSION[2])) u_rev30 (.q(version[2]));
  cell_rev #(.VALUE(IDCODE_VERSION[3])) u_rev31 (.q(version[3]));

  jtag_tap u_jtag_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .rst_pad_n      (rst_pad_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .start_tgl      (start_tgl),
    .tap_reset      (tap_reset),
    .stat_done      (stat_done),
    .stat_busy      (stat_busy),
    .stat_refused   (stat_refused),
    .stat_aborted   (stat_aborted),
    .stat_fail      (stat_fail),
    .stat_fail_addr (stat_fail_addr),
    .version        (version)
  );

  logic        idle;
  logic        enable_block;
  logic        bist_busy;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [MACROS-1:0]    bist_fail;
  logic [10*MACROS-1:0] bist_fail_addr;

  mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_tgl      (start_tgl),
    .tap_reset      (tap_reset),
    .idle           (idle),
    .enable_block   (enable_block),
    .bist_busy      (bist_busy),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .stat_done      (stat_done),
    .stat_busy      (stat_busy),
    .stat_refused   (stat_refused),
    .stat_aborted   (stat_aborted),
    .stat_fail      (stat_fail),
    .stat_fail_addr (stat_fail_addr)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic        ctrl_enable;
  logic        ctrl_offset_bin;
  logic        capture_req;
  logic        enable_commit;
  logic [11:0] chip_len;
  logic [15:0] seed;
  logic        running;
  logic        baseline_valid;
  logic        capture_pending;
  logic [15:0] frames;

  spi_regs u_spi_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_en     (spi_miso_en),
    .idle            (idle),
    .running         (running),
    .bist_busy       (bist_busy),
    .baseline_valid  (baseline_valid),
    .capture_pending (capture_pending),
    .frames          (frames),
    .ctrl_enable     (ctrl_enable),
    .ctrl_offset_bin (ctrl_offset_bin),
    .capture_req     (capture_req),
    .enable_commit   (enable_commit),
    .chip_len        (chip_len),
    .seed            (seed)
  );

  // A BIST start is refused in the cycle that an enable write lands, and
  // in test mode, where A_BIST_EN is held low and no macro would be tested
  assign enable_block = ctrl_enable | enable_commit | test_mode;

  // ------------------------------------------------------------------------
  // Acquisition
  // ------------------------------------------------------------------------

  logic        decode_busy;
  logic        report_busy;
  logic        report_done;
  logic        gen_start;
  logic        gen_seed_load;
  logic [1:0]  gen_set;
  logic        gen_busy;
  logic        row_load;
  logic [1:0]  row_set;
  logic [6:0]  row_chip;
  logic        row_busy;
  logic        shift_window;
  logic        latch_cycle;
  logic        conv_nx;
  logic        rx_start;
  logic [6:0]  rx_chip;
  logic [15:0] rx_frame;
  logic        rx_capture;

  acq_ctrl u_acq_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .if_step         (if_step),
    .ctrl_enable     (ctrl_enable),
    .capture_req     (capture_req),
    .chip_len        (chip_len),
    .bist_busy       (bist_busy),
    .idle            (idle),
    .running         (running),
    .capture_pending (capture_pending),
    .frames          (frames),
    .decode_busy     (decode_busy),
    .report_busy     (report_busy),
    .report_done     (report_done),
    .gen_start       (gen_start),
    .gen_seed_load   (gen_seed_load),
    .gen_set         (gen_set),
    .gen_busy        (gen_busy),
    .row_load        (row_load),
    .row_set         (row_set),
    .row_chip        (row_chip),
    .row_busy        (row_busy),
    .shift_window    (shift_window),
    .latch_cycle     (latch_cycle),
    .conv_nx         (conv_nx),
    .rx_start        (rx_start),
    .rx_chip         (rx_chip),
    .rx_frame        (rx_frame),
    .rx_capture      (rx_capture)
  );

  // ------------------------------------------------------------------------
  // Code generator and row serializers
  // ------------------------------------------------------------------------

  logic        nibble_write;
  logic [1:0]  nibble_driver;
  logic [2:0]  nibble_index;
  logic [3:0]  nibble_bits;
  logic        inv_rd;
  logic [7:0]  inv_addr;
  logic [31:0] inv_rdata;

  logic        perm_men;
  logic        perm_wen;
  logic        perm_ren;
  logic [7:0]  perm_addr;
  logic [31:0] perm_din;
  logic [31:0] perm_bm;
  logic [31:0] perm_dout;

  code_gen u_code_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .gen_start     (gen_start),
    .gen_seed_load (gen_seed_load),
    .gen_set       (gen_set),
    .seed          (seed),
    .gen_busy      (gen_busy),
    .row_load      (row_load),
    .row_set       (row_set),
    .row_chip      (row_chip),
    .row_busy      (row_busy),
    .nibble_write  (nibble_write),
    .nibble_driver (nibble_driver),
    .nibble_index  (nibble_index),
    .nibble_bits   (nibble_bits),
    .inv_rd        (inv_rd),
    .inv_addr      (inv_addr),
    .inv_rdata     (inv_rdata),
    .perm_men      (perm_men),
    .perm_wen      (perm_wen),
    .perm_ren      (perm_ren),
    .perm_addr     (perm_addr),
    .perm_din      (perm_din),
    .perm_bm       (perm_bm),
    .perm_dout     (perm_dout)
  );

  row_ser u_row_ser (
    .clk           (clk),
    .rst_n         (rst_n),
    .if_step       (if_step),
    .clk_if        (clk_if),
    .rst_if_n      (rst_if_n),
    .nibble_write  (nibble_write),
    .nibble_driver (nibble_driver),
    .nibble_index  (nibble_index),
    .nibble_bits   (nibble_bits),
    .shift_window  (shift_window),
    .latch_cycle   (latch_cycle),
    .rd_sdata      (rd_sdata),
    .rd_latch      (rd_latch)
  );

  // ------------------------------------------------------------------------
  // AFE receiver and sample buffer
  // ------------------------------------------------------------------------

  logic                wr_valid;
  logic [5:0]          wr_column;
  logic [6:0]          wr_chip;
  logic [SAMPLE_W-1:0] wr_sample;
  logic [15:0]         wr_frame;
  logic                wr_capture;

  afe_rx u_afe_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .clk_if     (clk_if),
    .rst_if_n   (rst_if_n),
    .if_step    (if_step),
    .afe_sdata  (afe_sdata),
    .afe_conv   (afe_conv),
    .conv_nx    (conv_nx),
    .rx_start   (rx_start),
    .rx_chip    (rx_chip),
    .rx_frame   (rx_frame),
    .rx_capture (rx_capture),
    .offset_bin (ctrl_offset_bin),
    .wr_valid   (wr_valid),
    .wr_column  (wr_column),
    .wr_chip    (wr_chip),
    .wr_sample  (wr_sample),
    .wr_frame   (wr_frame),
    .wr_capture (wr_capture)
  );

  logic        samp0_men;
  logic        samp0_wen;
  logic        samp0_ren;
  logic [9:0]  samp0_addr;
  logic [63:0] samp0_din;
  logic [63:0] samp0_bm;
  logic [63:0] samp0_dout;

  logic        samp1_men;
  logic        samp1_wen;
  logic        samp1_ren;
  logic [9:0]  samp1_addr;
  logic [63:0] samp1_din;
  logic [63:0] samp1_bm;
  logic [63:0] samp1_dout;

  logic        samp2_men;
  logic        samp2_wen;
  logic        samp2_ren;
  logic [9:0]  samp2_addr;
  logic [63:0] samp2_din;
  logic [63:0] samp2_bm;
  logic [63:0] samp2_dout;

  logic        samp3_men;
  logic        samp3_wen;
  logic        samp3_ren;
  logic [9:0]  samp3_addr;
  logic [63:0] samp3_din;
  logic [63:0] samp3_bm;
  logic [63:0] samp3_dout;

  logic                dec_start;
  logic [15:0]         dec_frame;
  logic                dec_capture;
  logic                bank_valid;
  logic [SAMPLE_W-1:0] bank_sample;
  logic [6:0]          bank_chip;
  logic                bank_pass;

  sample_buf #(
    .ACC_PER_PASS (ACC_PER_PASS)
  ) u_sample_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .if_step     (if_step),
    .wr_valid    (wr_valid),
    .wr_column   (wr_column),
    .wr_chip     (wr_chip),
    .wr_sample   (wr_sample),
    .wr_frame    (wr_frame),
    .wr_capture  (wr_capture),
    .samp0_men   (samp0_men),
    .samp0_wen   (samp0_wen),
    .samp0_ren   (samp0_ren),
    .samp0_addr  (samp0_addr),
    .samp0_din   (samp0_din),
    .samp0_bm    (samp0_bm),
    .samp0_dout  (samp0_dout),
    .samp1_men   (samp1_men),
    .samp1_wen   (samp1_wen),
    .samp1_ren   (samp1_ren),
    .samp1_addr  (samp1_addr),
    .samp1_din   (samp1_din),
    .samp1_bm    (samp1_bm),
    .samp1_dout  (samp1_dout),
    .samp2_men   (samp2_men),
    .samp2_wen   (samp2_wen),
    .samp2_ren   (samp2_ren),
    .samp2_addr  (samp2_addr),
    .samp2_din   (samp2_din),
    .samp2_bm    (samp2_bm),
    .samp2_dout  (samp2_dout),
    .samp3_men   (samp3_men),
    .samp3_wen   (samp3_wen),
    .samp3_ren   (samp3_ren),
    .samp3_addr  (samp3_addr),
    .samp3_din   (samp3_din),
    .samp3_bm    (samp3_bm),
    .samp3_dout  (samp3_dout),
    .dec_start   (dec_start),
    .dec_frame   (dec_frame),
    .dec_capture (dec_capture),
    .bank_valid  (bank_valid),
    .bank_sample (bank_sample),
    .bank_chip   (bank_chip),
    .bank_pass   (bank_pass)
  );

  // ------------------------------------------------------------------------
  // Correlator bank and frame engine
  // ------------------------------------------------------------------------

  logic             res_valid;
  logic [6:0]       res_code;
  logic [ACC_W-1:0] res_sum;

  corr_bank #(
    .ACC_PER_PASS (ACC_PER_PASS)
  ) u_corr_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_valid),
    .in_sample (bank_sample),
    .in_chip   (bank_chip),
    .in_pass   (bank_pass),
    .res_valid (res_valid),
    .res_code  (res_code),
    .res_sum   (res_sum)
  );

  logic        base0_men;
  logic        base0_wen;
  logic        base0_ren;
  logic [9:0]  base0_addr;
  logic [63:0] base0_din;
  logic [63:0] base0_bm;
  logic [63:0] base0_dout;

  logic        base1_men;
  logic        base1_wen;
  logic        base1_ren;
  logic [9:0]  base1_addr;
  logic [63:0] base1_din;
  logic [63:0] base1_bm;
  logic [63:0] base1_dout;

  logic        img0_men;
  logic        img0_wen;
  logic        img0_ren;
  logic [9:0]  img0_addr;
  logic [63:0] img0_din;
  logic [63:0] img0_bm;
  logic [63:0] img0_dout;

  logic        img1_men;
  logic        img1_wen;
  logic        img1_ren;
  logic [9:0]  img1_addr;
  logic [63:0] img1_din;
  logic [63:0] img1_bm;
  logic [63:0] img1_dout;

  logic        host_rd;
  logic [10:0] host_addr;
  logic        frame_done;
  logic [15:0] done_frame;
  logic        done_capture;

  frame_eng u_frame_eng (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_busy      (bist_busy),
    .dec_start      (dec_start),
    .dec_frame      (dec_frame),
    .dec_capture    (dec_capture),
    .res_valid      (res_valid),
    .res_code       (res_code),
    .res_sum        (res_sum),
    .inv_rd         (inv_rd),
    .inv_addr       (inv_addr),
    .inv_rdata      (inv_rdata),
    .base0_men      (base0_men),
    .base0_wen      (base0_wen),
    .base0_ren      (base0_ren),
    .base0_addr     (base0_addr),
    .base0_din      (base0_din),
    .base0_bm       (base0_bm),
    .base0_dout     (base0_dout),
    .base1_men      (base1_men),
    .base1_wen      (base1_wen),
    .base1_ren      (base1_ren),
    .base1_addr     (base1_addr),
    .base1_din      (base1_din),
    .base1_bm       (base1_bm),
    .base1_dout     (base1_dout),
    .img0_men       (img0_men),
    .img0_wen       (img0_wen),
    .img0_ren       (img0_ren),
    .img0_addr      (img0_addr),
    .img0_din       (img0_din),
    .img0_bm        (img0_bm),
    .img1_men       (img1_men),
    .img1_wen       (img1_wen),
    .img1_ren       (img1_ren),
    .img1_addr      (img1_addr),
    .img1_din       (img1_din),
    .img1_bm        (img1_bm),
    .host_rd        (host_rd),
    .host_addr      (host_addr),
    .baseline_valid (baseline_valid),
    .decode_busy    (decode_busy),
    .frame_done     (frame_done),
    .done_frame     (done_frame),
    .done_capture   (done_capture)
  );

  // ------------------------------------------------------------------------
  // Host report port
  // ------------------------------------------------------------------------

  host_port u_host_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_if       (clk_if),
    .rst_if_n     (rst_if_n),
    .if_step      (if_step),
    .frame_done   (frame_done),
    .done_frame   (done_frame),
    .done_capture (done_capture),
    .host_rd      (host_rd),
    .host_addr    (host_addr),
    .img0_dout    (img0_dout),
    .img1_dout    (img1_dout),
    .host_valid   (host_valid),
    .host_data    (host_data),
    .report_busy  (report_busy),
    .report_done  (report_done)
  );

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  // Fail flags and addresses in BIST status order

  sram_1024x64 u_samp0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (samp0_men),
    .wen            (samp0_wen),
    .ren            (samp0_ren),
    .addr           (samp0_addr),
    .din            (samp0_din),
    .bm             (samp0_bm),
    .dout           (samp0_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[9:0])
  );

  sram_1024x64 u_samp1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (samp1_men),
    .wen            (samp1_wen),
    .ren            (samp1_ren),
    .addr           (samp1_addr),
    .din            (samp1_din),
    .bm             (samp1_bm),
    .dout           (samp1_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[19:10])
  );

  sram_1024x64 u_samp2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (samp2_men),
    .wen            (samp2_wen),
    .ren            (samp2_ren),
    .addr           (samp2_addr),
    .din            (samp2_din),
    .bm             (samp2_bm),
    .dout           (samp2_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[29:20])
  );

  sram_1024x64 u_samp3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (samp3_men),
    .wen            (samp3_wen),
    .ren            (samp3_ren),
    .addr           (samp3_addr),
    .din            (samp3_din),
    .bm             (samp3_bm),
    .dout           (samp3_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[3]),
    .bist_fail_addr (bist_fail_addr[39:30])
  );

  sram_1024x64 u_base0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (base0_men),
    .wen            (base0_wen),
    .ren            (base0_ren),
    .addr           (base0_addr),
    .din            (base0_din),
    .bm             (base0_bm),
    .dout           (base0_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[49:40])
  );

  sram_1024x64 u_base1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (base1_men),
    .wen            (base1_wen),
    .ren            (base1_ren),
    .addr           (base1_addr),
    .din            (base1_din),
    .bm             (base1_bm),
    .dout           (base1_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5]),
    .bist_fail_addr (bist_fail_addr[59:50])
  );

  sram_1024x64 u_img0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (img0_men),
    .wen            (img0_wen),
    .ren            (img0_ren),
    .addr           (img0_addr),
    .din            (img0_din),
    .bm             (img0_bm),
    .dout           (img0_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[6]),
    .bist_fail_addr (bist_fail_addr[69:60])
  );

  sram_1024x64 u_img1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (img1_men),
    .wen            (img1_wen),
    .ren            (img1_ren),
    .addr           (img1_addr),
    .din            (img1_din),
    .bm             (img1_bm),
    .dout           (img1_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[7]),
    .bist_fail_addr (bist_fail_addr[79:70])
  );

  sram_256x32 u_perm (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .men            (perm_men),
    .wen            (perm_wen),
    .ren            (perm_ren),
    .addr           (perm_addr),
    .din            (perm_din),
    .bm             (perm_bm),
    .dout           (perm_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[8]),
    .bist_fail_addr (bist_fail_addr[89:80])
  );

endmodule
