// ==========================================================================
// hualpen_tsc_tb.sv    Self-checking top-level testbench
// ==========================================================================

`timescale 1ns / 1ps

// ==========================================================================
// BIST monitor state, shared by the testbench and the macro monitors
// ==========================================================================

package hualpen_tsc_tb_pkg;

  localparam int MACROS     = 9;
  localparam int MAX_FAULTS = 4;

  // Macro order of MBIST_STAT
  localparam string MACRO_NAMES [MACROS] = '{
    "u_samp0", "u_samp1", "u_samp2", "u_samp3",
    "u_base0", "u_base1", "u_img0", "u_img1", "u_perm"
  };

  // Set by the testbench
  bit monitor_armed = 1'b0;
  bit chip_reset    = 1'b1;
  bit faults_on     = 1'b0;
  int fault_count [MACROS];
  int fault_addr  [MACROS][MAX_FAULTS];
  int fault_bit   [MACROS][MAX_FAULTS];
  bit fault_value [MACROS][MAX_FAULTS];

  // Set by the monitors
  bit [MACROS-1:0] monitor_present   = '0;
  bit [MACROS-1:0] sequence_complete = '0;
  int              monitor_errors    = 0;

  // The instance path names the wrapper in the RTL and in flat netlists alike
  function automatic int macro_index(string path);
    int length;
    for (int m = 0; m < MACROS; m++) begin
      length = MACRO_NAMES[m].len();
      for (int i = 0; i + length <= path.len(); i++)
        if (path.substr(i, i + length - 1) == MACRO_NAMES[m]) return m;
    end
    return -1;
  endfunction

endpackage

// ==========================================================================
// Top-level testbench
// ==========================================================================

module hualpen_tsc_tb;

  import hualpen_tsc_tb_pkg::*;

  // ========================================================================
  // Constants
  // ========================================================================

  // Registers
  localparam logic [14:0] ADDR_ID       = 15'h0000;
  localparam logic [14:0] ADDR_CTRL     = 15'h0001;
  localparam logic [14:0] ADDR_STATUS   = 15'h0002;
  localparam logic [14:0] ADDR_CHIP_LEN = 15'h0003;
  localparam logic [14:0] ADDR_SEED     = 15'h0004;
  localparam logic [14:0] ADDR_FRAMES   = 15'h0005;

  localparam logic [15:0] ID_VALUE      = 16'h75C1;
  localparam logic [15:0] SEED_DEFAULT  = 16'hACE1;
  localparam logic [11:0] CHIP_LEN_RST  = 12'd838;

  localparam int CTRL_ENABLE     = 1;
  localparam int CTRL_OFFSET_BIN = 2;
  localparam int CTRL_CAPTURE    = 4;

  localparam int ST_IDLE           = 1;
  localparam int ST_RUNNING        = 2;
  localparam int ST_BIST_BUSY      = 4;
  localparam int ST_BASELINE_VALID = 8;

  // TAP
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_BYPASS     = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE  = 32'h275C0001;
  localparam int          STAT_BITS     = 103;
  localparam real         TCK_HALF      = 50.0;

  // Frames and reports
  localparam int REPORT_WORDS = 8194;
  localparam int REPORT_BYTES = 2 * REPORT_WORDS;
  localparam int DECODE_LIMIT = 8340;
  localparam int NEW_ACQ_GAP  = 8192;
  localparam int EXP_SLOTS    = 4;

  // Start figures in clk cycles. Cycle n after an edge begins at the nth
  // rising clk edge after it. The preamble's afe_conv rises at the first
  // afe_sclk rise at least PREAMBLE_CYCLES + 4 CHIP_LEN cycles after the
  // enable write takes effect.
  localparam int WRITE_CYCLE     = 4;
  localparam int READ_CYCLE      = 4;
  localparam int BUSY_CYCLE      = 5;
  localparam int PREAMBLE_CYCLES = 1464;

  // Stimulus patterns
  localparam int PAT_HASH = 0;
  localparam int PAT_FULL = 1;

  // ========================================================================
  // Pins and design
  // ========================================================================

  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       tck;
  logic       tms;
  logic       tdi;
  wire        tdo;
  logic       trst_n;
  wire        afe_sclk;
  wire        afe_conv;
  logic [3:0] afe_sdata;
  wire        rd_sclk;
  wire        rd_latch;
  wire  [3:0] rd_sdata;
  wire        host_clk;
  wire        host_valid;
  wire  [7:0] host_data;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;

  hualpen_tsc dut (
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

  // Weak board pulls on the three-state pins. A two-state simulator has no
  // Z, so a released pin is found by pulling it both ways and seeing it follow.
  logic tdo_pull_en  = 1'b0;
  logic tdo_pull     = 1'b0;
  logic miso_pull_en = 1'b0;
  logic miso_pull    = 1'b0;

  assign (weak0, weak1) tdo      = tdo_pull_en  ? tdo_pull  : 1'bz;
  assign (weak0, weak1) spi_miso = miso_pull_en ? miso_pull : 1'bz;

  // ========================================================================
  // Bench state
  // ========================================================================

  // Run control
  string   test_name;
  int      seed;
  int      frames_wanted;
  real     period_ns;
  bit      four_state;
  bit      bist_bench;
  bit      bench_ready = 1'b0;
  bit      checks_on   = 1'b0;
  int      errors;
  logic [31:0] rng_state;

  // Clock and edge bookkeeping
  longint  cycle;
  longint  if_edges;
  logic    prev_sclk;
  logic    prev_host_valid;
  logic    pre_conv;
  logic    pre_latch;
  logic [3:0] pre_rd_sdata;
  logic    pre_host_valid;
  logic [7:0] pre_host_data;
  longint  host_valid_seen_cycle;
  longint  sclk_rise_cycle;
  longint  conv_rise_cycle;
  realtime host_valid_seen_time;
  realtime pulse_last [3];
  logic    pulse_level [3];

  // Reset bookkeeping
  bit      in_reset;
  realtime rst_assert_time;
  realtime rst_release_time;
  real     fwd_start_cycles;

  // Register model
  logic        m_enable;
  logic        m_enable_chip127;
  logic        m_offset_bin;
  logic        m_capture_pending;
  logic [11:0] m_chip_len;
  logic [15:0] m_seed;
  logic [15:0] m_frames;
  bit          m_base_usable;
  bit          m_bist_busy;

  // Acquisition tracking at the pins
  typedef logic [126:0][6:0] perm_t;

  int      acq_count;
  bit      acq_running;
  int      conv_index;
  longint  last_conv_edge;
  longint  preamble_edge;
  longint  next_conv_due;
  longint  last_conv_edge_before;
  logic [15:0] perm_lfsr;
  perm_t   tables [$];
  int      chip_len_of_frame [$];
  bit      capture_of_frame [$];

  // AFE models
  int      pattern;
  int      pattern_salt;
  bit      readout_active;
  int      readout_edge;
  int      readout_frame;
  int      readout_chip;
  bit      readout_discard;
  logic [13:0] afe_words [64];
  int      xs [64][128];
  logic [3:0] afe_next;
  bit      afe_load;
  real     afe_launch_extra;
  realtime first_col_time;

  // Row-driver models
  longint  ones_edge [$];
  int      ones_lane [$];
  logic [127:0] rx_rows [128];
  int      rows_checked;

  // Loop bounds held in variables keep a compiled build from unrolling the
  // frame and transfer loops, which would make its C++ too large
  int      columns      = 64;
  int      transfer_bits = 32;

  // Expected images, oldest first
  logic [15:0] exp_words [EXP_SLOTS][REPORT_WORDS];
  int      exp_frame [EXP_SLOTS];
  int      exp_acq [EXP_SLOTS];
  longint  exp_e240 [EXP_SLOTS];
  realtime exp_first_col [EXP_SLOTS];
  int      exp_head;
  int      exp_count;
  int      base_arr [64][128];
  int      hw [128];

  // Host model
  bit      rep_active;
  int      rep_byte;
  int      rep_slot;
  logic [7:0]  rep_msb;
  logic [31:0] rep_digest;
  int      rep_mismatches;
  int      reports_done;
  int      frames_decoded;
  longint  last_report_end_edge;
  int      decode_max;
  int      burst_frame;
  int      burst_acq;
  realtime burst_start_ns;
  realtime burst_end_ns;

  // SPI and TAP requests
  event         spi_kick;
  event         spi_done;
  event         tap_kick;
  event         tap_done;
  int           spi_requests;
  int           spi_served;
  bit           spi_cmd_read;
  logic [14:0]  spi_cmd_addr;
  logic [15:0]  spi_cmd_data;
  bit           spi_cmd_in_reset;
  logic [15:0]  spi_result;
  longint       spi_rise16_cycle;
  longint       spi_rise32_cycle;
  int           tap_requests;
  int           tap_served;
  int           tap_cmd_length;
  logic [159:0] tap_cmd_tms;
  logic [159:0] tap_cmd_tdi;
  logic [159:0] tap_result;
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UPD_IR
  } tap_state_t;
  tap_state_t tap_state;
  logic [3:0] tap_ir_now;
  longint     update_dr_cycle;

  // ========================================================================
  // Messages and random numbers
  // ========================================================================

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic logic [31:0] rng();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng() % 32'(high - low + 1));
  endfunction

  // ========================================================================
  // Frame arithmetic
  // ========================================================================

  function automatic bit hbit(int code, int chip);
    logic [6:0] a;
    logic [6:0] b;
    a = code[6:0];
    b = chip[6:0];
    return ^(a & b);
  endfunction

  function automatic logic [15:0] lfsr_advance(logic [15:0] state, int steps);
    logic feedback;
    for (int n = 0; n < steps; n++) begin
      feedback = state[0] ^ state[2] ^ state[3] ^ state[5];
      state    = {feedback, state[15:1]};
    end
    return state;
  endfunction

  function automatic perm_t shuffle_frame();
    perm_t       fwd;
    logic [6:0]  swap;
    logic [31:0] product;
    int          j;
    for (int r = 0; r < 127; r++) fwd[r] = 7'(r + 1);
    for (int i = 126; i >= 1; i--) begin
      perm_lfsr = lfsr_advance(perm_lfsr, 16);
      product   = 32'(perm_lfsr) * 32'(i + 1);
      j         = int'(product >> 16);
      swap      = fwd[i];
      fwd[i]    = fwd[j];
      fwd[j]    = swap;
    end
    return fwd;
  endfunction

  function automatic void ensure_tables(int frame);
    while (tables.size() <= frame) tables.push_back(shuffle_frame());
  endfunction

  function automatic logic [13:0] hash_word(int frame, int column, int chip);
    logic [31:0] h;
    h = 32'(frame) * 32'h9E3779B1 + 32'(column) * 32'h85EBCA77 + 32'(chip) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    return h[13:0];
  endfunction

  function automatic logic [13:0] encode_sample(int value, logic offset_bin);
    return offset_bin ? 14'(value + 8192) : 14'(value);
  endfunction

  function automatic int sample_value(logic [13:0] word, logic offset_bin);
    if (offset_bin) return int'({18'd0, word}) - 8192;
    return int'($signed(word));
  endfunction

  // Full scale: each column follows one code at -8192 / +8191, so its
  // correlation reaches the ends of the 21-bit range.
  function automatic logic [13:0] stim_word(int frame, int column, int chip);
    int  code;
    bit  invert;
    if (pattern == PAT_FULL) begin
      code   = (column * 37) % 128;
      invert = column[1] ^ frame[0];
      return encode_sample((hbit(code, chip) ^ invert) ? -8192 : 8191, m_offset_bin);
    end
    return hash_word(frame + pattern_salt, column, chip);
  endfunction

  function automatic void fwht();
    int a;
    int b;
    for (int span = 1; span < 128; span = span * 2)
      for (int i = 0; i < 128; i += 2 * span)
        for (int j = i; j < i + span; j++) begin
          a          = hw[j];
          b          = hw[j + span];
          hw[j]      = a + b;
          hw[j + span] = a - b;
        end
  endfunction

  function automatic logic [15:0] sat16(int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // ========================================================================
  // Expected image of a frame
  // ========================================================================

  function automatic void finish_frame(int frame);
    int    slot;
    bit    capture;
    perm_t fwd;
    int    scaled [128];
    int    code;
    int    value;
    if (exp_count == EXP_SLOTS) begin
      fail("more frames decoded than reported");
      return;
    end
    slot    = (exp_head + exp_count) % EXP_SLOTS;
    capture = capture_of_frame[frame];
    ensure_tables(frame);
    fwd = tables[frame];
    exp_words[slot][0] = {8'hA5, 7'd0, capture};
    exp_words[slot][1] = 16'(frame);
    for (int c = 0; c < columns; c++) begin
      for (int k = 0; k < 128; k++) hw[k] = xs[c][k];
      fwht();
      for (int i = 0; i < 128; i++) scaled[i] = (hw[i] + 64) >>> 7;
      for (int s = 0; s < 128; s++) begin
        code = (s < 127) ? int'(fwd[s]) : 0;
        if (capture) begin
          value          = scaled[code];
          base_arr[c][s] = scaled[code];
        end else begin
          value = scaled[code] - (m_base_usable ? base_arr[c][s] : 0);
        end
        exp_words[slot][2 + c * 128 + s] = sat16(value);
      end
    end
    if (capture) m_base_usable = 1'b1;
    exp_frame[slot]     = frame;
    exp_acq[slot]       = acq_count;
    exp_e240[slot]      = cycle;
    exp_first_col[slot] = first_col_time;
    exp_count++;
    frames_decoded++;
  endfunction

  // ========================================================================
  // Reset of the models
  // ========================================================================

  function automatic void model_reset();
    m_enable          = 1'b0;
    m_enable_chip127  = 1'b0;
    m_offset_bin      = 1'b0;
    m_capture_pending = 1'b0;
    m_chip_len        = CHIP_LEN_RST;
    m_seed            = SEED_DEFAULT;
    m_frames          = 16'd0;
    m_base_usable     = 1'b0;
    m_bist_busy       = 1'b0;
    acq_running       = 1'b0;
    conv_index        = 0;
    last_conv_edge    = -1;
    readout_active    = 1'b0;
    rep_active        = 1'b0;
    exp_count         = 0;
    ones_edge.delete();
    ones_lane.delete();
  endfunction

  // ========================================================================
  // Chip boundaries: acquisition, chip length, frame starts
  // ========================================================================

  function automatic void chip_end();
    longint gap;
    int     frame;
    gap = (last_conv_edge < 0) ? longint'(NEW_ACQ_GAP + 1) : if_edges - last_conv_edge;
    if (gap > NEW_ACQ_GAP) begin
      if (rep_active || exp_count != 0)
        fail("acquisition started before the previous report finished");
      if (last_report_end_edge >= 0 && if_edges - last_report_end_edge < longint'(m_chip_len))
        fail("preamble chip overlaps the previous report");
      acq_count++;
      conv_index    = 0;
      preamble_edge = if_edges;
      perm_lfsr     = m_seed;
      tables.delete();
      chip_len_of_frame.delete();
      capture_of_frame.delete();
      chip_len_of_frame.push_back(int'(m_chip_len));
      capture_of_frame.push_back(m_capture_pending);
      m_capture_pending = 1'b0;
      acq_running       = 1'b1;
      note($sformatf("acquisition %0d: preamble ends, seed %04h, chip length %0d",
                     acq_count, m_seed, m_chip_len));
    end else begin
      if (!acq_running) begin
        fail($sformatf("acquisition %0d: afe_conv after the final frame, ENABLE was cleared in it", acq_count));
        acq_running = 1'b1;
        chip_len_of_frame.push_back(int'(m_chip_len));
        capture_of_frame.push_back(m_capture_pending);
        m_capture_pending = 1'b0;
      end
      conv_index++;
      frame = (conv_index - 1) / 128;
      if (frame < chip_len_of_frame.size() && gap != longint'(chip_len_of_frame[frame]))
        fail($sformatf("chip %0d of frame %0d lasted %0d interface cycles, expected %0d",
                       (conv_index - 1) % 128, frame, gap, chip_len_of_frame[frame]));
      // ENABLE is sampled as chip 127 begins (interface specification,
      // section 5.2), which is the end of chip 126
      if (conv_index % 128 == 127) m_enable_chip127 = m_enable;
      if (conv_index % 128 == 0) begin
        if (m_enable_chip127) begin
          chip_len_of_frame.push_back(int'(m_chip_len));
          capture_of_frame.push_back(m_capture_pending);
          m_capture_pending = 1'b0;
        end else begin
          acq_running = 1'b0;
          note($sformatf("acquisition %0d: frame %0d is the last", acq_count, frame));
        end
      end
    end
    last_conv_edge = if_edges;
    if (acq_running) next_conv_due = if_edges + chip_len_of_frame[conv_index / 128];
  endfunction

  // ========================================================================
  // Row drivers: shift, latch, compare with the expected code
  // ========================================================================

  function automatic void rows_edge(logic [3:0] bits, logic latch);
    longint       start;
    longint       chip_len;
    longint       position;
    logic [127:0] received;
    logic [127:0] expected;
    int           frame;
    int           chip;
    perm_t        fwd;
    for (int d = 0; d < 4; d++) begin
      if (bits[d] === 1'b1) begin
        ones_edge.push_back(if_edges);
        ones_lane.push_back(d);
      end else if (bits[d] !== 1'b0) begin
        fail($sformatf("rd_sdata[%0d] is %b", d, bits[d]));
      end
    end
    if (ones_edge.size() > 512) begin
      fail("rd_sdata carries bits with no rd_latch");
      ones_edge.delete();
      ones_lane.delete();
    end
    if (latch !== 1'b1) return;

    // Bits of the chip that ends here
    chip_len = (conv_index == 0) ? longint'(chip_len_of_frame[0]) : if_edges - (last_conv_edge_before);
    start    = if_edges - chip_len + 1;
    received = '0;
    for (int n = 0; n < ones_edge.size(); n++) begin
      position = ones_edge[n] - start - 1;
      if (ones_edge[n] < start)
        fail($sformatf("rd_sdata[%0d] high %0d interface cycles before its chip", ones_lane[n], start - ones_edge[n]));
      else if (position < 0 || position > 31)
        fail($sformatf("rd_sdata[%0d] high in chip cycle %0d, outside cycles 1 to 32", ones_lane[n], position + 1));
      else
        received[32 * ones_lane[n] + int'(position)] = 1'b1;
    end
    ones_edge.delete();
    ones_lane.delete();

    // Expected bits: chip 0 of every frame and the stop chip are all zero
    frame    = conv_index / 128;
    chip     = conv_index % 128;
    expected = '0;
    if (chip != 0) begin
      ensure_tables(frame);
      fwd = tables[frame];
      for (int s = 0; s < 127; s++) expected[s] = hbit(int'(fwd[s]), chip);
    end
    if (received !== expected)
      fail($sformatf("acquisition %0d frame %0d chip %0d: rows latched %032h, expected %032h",
                     acq_count, frame, chip, received, expected));
    rx_rows[chip] = received;
    rows_checked++;
    if (chip == 127) check_codes(frame);
  endfunction

  // Every panel row carries a nonzero code of its own, slot 127 none
  function automatic void check_codes(int frame);
    int  code;
    bit  used [128];
    for (int i = 0; i < 128; i++) used[i] = 1'b0;
    for (int s = 0; s < 128; s++) begin
      code = 0;
      for (int j = 0; j < 7; j++) code = code | (int'(rx_rows[1 << j][s]) << j);
      for (int k = 0; k < 128; k++)
        if (rx_rows[k][s] !== hbit(code, k)) begin
          fail($sformatf("frame %0d slot %0d: bit sequence is not a Hadamard code", frame, s));
          break;
        end
      if (s < 127 && code == 0) fail($sformatf("frame %0d: code 0 driven to panel row %0d", frame, s));
      if (s == 127 && code != 0) fail($sformatf("frame %0d: row slot 127 carries code %0d", frame, code));
      if (s < 127 && used[code]) fail($sformatf("frame %0d: code %0d driven to two rows", frame, code));
      used[code] = 1'b1;
    end
  endfunction

  // ========================================================================
  // AFEs: conversion, readout, samples
  // ========================================================================

  function automatic void afe_edge(logic conv);
    int          b;
    int          m;
    int          c;
    logic [31:0] noise;
    noise    = rng();
    afe_next = noise[3:0];

    // Readout in progress
    if (readout_active) begin
      readout_edge++;
      if (readout_edge >= 30 && readout_edge <= 240 && (readout_edge - 30) % 14 == 0) begin
        m = (readout_edge - 30) / 14;
        for (int a = 0; a < 4; a++) begin
          c = 16 * a + m;
          if (!readout_discard) xs[c][readout_chip] = sample_value(afe_words[c], m_offset_bin);
        end
        if (m == 0 && readout_chip == 127 && !readout_discard) begin
          first_col_time = $realtime - period_ns / 2.0;
          if (rep_active) fail("a report is still running when the next decode starts");
        end
      end
      if (readout_edge == 240) begin
        readout_active = 1'b0;
        if (readout_chip == 127 && !readout_discard) finish_frame(readout_frame);
      end
    end

    // Conversion seen: this edge is E0 of a new readout
    if (conv === 1'b1) begin
      if (readout_active) fail("afe_conv before the previous readout ended");
      readout_active  = 1'b1;
      readout_edge    = 0;
      readout_discard = (conv_index == 0);
      readout_frame   = (conv_index - 1) / 128;
      readout_chip    = (conv_index - 1) % 128;
      if (readout_discard) begin
        readout_frame = -1;
        readout_chip  = -1;
      end
    end

    // Bit for the cycle that starts here
    if (readout_active && readout_edge >= 16 && readout_edge <= 239) begin
      b = readout_edge - 16;
      m = b / 14;
      if (b % 14 == 0)
        for (int a = 0; a < 4; a++) begin
          c = 16 * a + m;
          noise        = rng();
          afe_words[c] = readout_discard ? noise[13:0] : stim_word(readout_frame, c, readout_chip);
        end
      for (int a = 0; a < 4; a++) afe_next[a] = afe_words[16 * a + m][13 - b % 14];
    end
    afe_load = 1'b1;
  endfunction

  // ========================================================================
  // Host: report capture and comparison
  // ========================================================================

  function automatic void host_edge(logic valid, logic [7:0] data);
    int          word_index;
    logic [15:0] word;
    longint      latency;
    if (!rep_active) begin
      if (valid === 1'b1) begin
        if (exp_count == 0) begin
          fail("report started with no frame decoded");
          return;
        end
        rep_active     = 1'b1;
        rep_byte       = 0;
        rep_slot       = exp_head;
        rep_digest     = 32'd0;
        rep_mismatches = 0;
        latency        = host_valid_seen_cycle - exp_e240[rep_slot];
        if (latency > longint'(decode_max)) decode_max = int'(latency);
        if (latency > DECODE_LIMIT)
          fail($sformatf("frame %0d: report starts %0d clk cycles after its last sample, limit %0d",
                         exp_frame[rep_slot], latency, DECODE_LIMIT));
        if (exp_frame[rep_slot] == burst_frame && exp_acq[rep_slot] == burst_acq) begin
          burst_start_ns = exp_first_col[rep_slot];
          burst_end_ns   = host_valid_seen_time;
        end
        note($sformatf("report of frame %0d starts, %0d clk cycles after its last sample",
                       exp_frame[rep_slot], latency));
      end else begin
        if (valid !== 1'b0 || data !== 8'd0)
          fail($sformatf("host_valid %b host_data %02h between reports", valid, data));
        return;
      end
    end

    if (valid !== 1'b1) begin
      fail($sformatf("frame %0d: host_valid fell after %0d of %0d bytes",
                     exp_frame[rep_slot], rep_byte, REPORT_BYTES));
      rep_active = 1'b0;
      exp_head   = (exp_head + 1) % EXP_SLOTS;
      exp_count--;
      return;
    end
    if (rep_byte % 2 == 0) begin
      rep_msb = data;
    end else begin
      word_index = rep_byte / 2;
      word       = {rep_msb, data};
      rep_digest = rep_digest + 32'(word_index + 1) * 32'(word);
      if (word !== exp_words[rep_slot][word_index]) begin
        rep_mismatches++;
        if (rep_mismatches <= 8) begin
          if (word_index < 2)
            fail($sformatf("frame %0d header word %0d: %04h, expected %04h",
                           exp_frame[rep_slot], word_index, word, exp_words[rep_slot][word_index]));
          else
            fail($sformatf("frame %0d column %0d slot %0d: %04h, expected %04h",
                           exp_frame[rep_slot], (word_index - 2) / 128, (word_index - 2) % 128,
                           word, exp_words[rep_slot][word_index]));
        end
      end
    end
    rep_byte++;
    if (rep_byte == REPORT_BYTES) begin
      $display("DIGEST frame %0d %08h", exp_frame[rep_slot], rep_digest);
      if (rep_mismatches > 0)
        fail($sformatf("frame %0d: %0d image words differ", exp_frame[rep_slot], rep_mismatches));
      rep_active           = 1'b0;
      exp_head             = (exp_head + 1) % EXP_SLOTS;
      exp_count--;
      reports_done++;
      m_frames             = m_frames + 16'd1;
      last_report_end_edge = if_edges;
    end
  endfunction

  // ========================================================================
  // Pin sampler, once per clk cycle at the falling edge
  // ========================================================================

  // Forwarded clocks rise with clk. Values sampled half a cycle earlier are
  // those that the rising edge captures, which holds in every simulator.
  function automatic void on_negedge();
    bit rise;
    if (!bench_ready) return;

    if (checks_on && !in_reset)
      if (afe_sclk !== rd_sclk || afe_sclk !== host_clk)
        fail($sformatf("forwarded clocks differ: afe_sclk %b rd_sclk %b host_clk %b",
                       afe_sclk, rd_sclk, host_clk));

    // Reset values. In test mode rd_sdata and host_data[3:0] carry the scan
    // chain tails, which are chain data on the netlist and 0 in the RTL.
    if (checks_on && in_reset && $realtime - rst_assert_time > 1.5 * period_ns) begin
      if (afe_conv !== 1'b0 || rd_latch !== 1'b0 || host_valid !== 1'b0 || host_data[7:4] !== 4'd0 ||
          (test_mode !== 1'b1 && (rd_sdata !== 4'd0 || host_data[3:0] !== 4'd0)))
        fail($sformatf("outputs in reset: afe_conv %b rd_latch %b rd_sdata %b host_valid %b host_data %h",
                       afe_conv, rd_latch, rd_sdata, host_valid, host_data));
      if (rst_n === 1'b0 && $realtime - rst_assert_time > 2.5 * period_ns &&
          (afe_sclk !== 1'b0 || rd_sclk !== 1'b0 || host_clk !== 1'b0))
        fail("forwarded clocks not stopped low in reset");
    end

    // A rise just before rst_n fell belongs to the traffic that the reset cut
    rise = (afe_sclk === 1'b1) && (prev_sclk === 1'b0);
    if (rise && in_reset) begin
      if (rst_n !== 1'b1 && $realtime - period_ns / 2.0 >= rst_assert_time) begin
        fail("forwarded clock rises while rst_n is low");
      end else if (rst_n === 1'b1) begin
        fwd_start_cycles = ($realtime - period_ns / 2.0 - rst_release_time) / period_ns;
        in_reset = 1'b0;
      end
      rise = 1'b0;
    end

    if (rise && checks_on) begin
      if_edges++;
      if (pre_conv !== pre_latch)
        fail($sformatf("afe_conv %b and rd_latch %b differ", pre_conv, pre_latch));
      last_conv_edge_before = last_conv_edge;
      if (pre_conv === 1'b1) chip_end();
      else if (pre_conv !== 1'b0) fail($sformatf("afe_conv is %b", pre_conv));
      if (acq_running && if_edges > next_conv_due) begin
        fail($sformatf("acquisition %0d: afe_conv missing after chip %0d", acq_count, conv_index));
        acq_running = 1'b0;
      end
      rows_edge(pre_rd_sdata, pre_latch);
      afe_edge(pre_conv);
      host_edge(pre_host_valid, pre_host_data);
    end

    if (prev_host_valid !== 1'b1 && host_valid === 1'b1) begin
      host_valid_seen_cycle = cycle + 1;
      host_valid_seen_time  = $realtime + period_ns / 2.0;
    end

    if (afe_sclk === 1'b1 && prev_sclk === 1'b0) sclk_rise_cycle = cycle;
    if (afe_conv === 1'b1 && pre_conv === 1'b0) conv_rise_cycle = cycle;

    prev_sclk       = afe_sclk;
    prev_host_valid = host_valid;
    pre_conv        = afe_conv;
    pre_latch       = rd_latch;
    pre_rd_sdata    = rd_sdata;
    pre_host_valid  = host_valid;
    pre_host_data   = host_data;
  endfunction

  always @(negedge clk) begin
    on_negedge();
    if (afe_load) begin
      afe_load = 1'b0;
      afe_sdata <= #(afe_launch_extra) afe_next;
    end
  end

  // ========================================================================
  // Forwarded clocks: high and low at least one clk period each
  // ========================================================================

  function automatic void pulse_check(int index, logic level);
    real width;
    if (!bench_ready) return;
    if (checks_on && pulse_last[index] >= 0.0 && (pulse_level[index] === 1'b0 || pulse_level[index] === 1'b1)) begin
      width = $realtime - pulse_last[index];
      if (width < period_ns - 0.01)
        fail($sformatf("forwarded clock %0d %s for %0.3f ns, less than one clk period",
                       index, pulse_level[index] ? "high" : "low", width));
      if (pulse_level[index] === 1'b1 && width > 2.0 * period_ns + 0.01)
        fail($sformatf("forwarded clock %0d high for %0.3f ns", index, width));
    end
    pulse_last[index]  = $realtime;
    pulse_level[index] = level;
  endfunction

  always @(afe_sclk) pulse_check(0, afe_sclk);
  always @(rd_sclk)  pulse_check(1, rd_sclk);
  always @(host_clk) pulse_check(2, host_clk);

  // ========================================================================
  // Clock and cycle count
  // ========================================================================

  // The time of each rising edge is taken with the edge itself, so that a
  // process woken in the same step never reads the one before
  realtime clk_rise_time = 0.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.708;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) clk_rise_time = $realtime;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ========================================================================
  // Three-state probes
  // ========================================================================

  task automatic probe_tdo(output bit released);
    logic low;
    logic high;
    if (four_state) begin
      released = (tdo === 1'bz);
      #0.1;
    end else begin
      tdo_pull_en = 1'b1;
      tdo_pull    = 1'b0;
      #0.05;
      low         = tdo;
      tdo_pull    = 1'b1;
      #0.05;
      high        = tdo;
      tdo_pull_en = 1'b0;
      released    = (low === 1'b0 && high === 1'b1);
    end
  endtask

  task automatic probe_miso(output bit released);
    logic low;
    logic high;
    if (four_state) begin
      released = (spi_miso === 1'bz);
      #0.1;
    end else begin
      miso_pull_en = 1'b1;
      miso_pull    = 1'b0;
      #0.05;
      low          = spi_miso;
      miso_pull    = 1'b1;
      #0.05;
      high         = spi_miso;
      miso_pull_en = 1'b0;
      released     = (low === 1'b0 && high === 1'b1);
    end
  endtask

  // ========================================================================
  // SPI master
  // ========================================================================

  function automatic void reg_write_effect(logic [14:0] addr, logic [15:0] data);
    case (addr)
      ADDR_CTRL: begin
        if (!m_bist_busy) m_enable = data[0];
        m_offset_bin = data[1];
        if (data[2]) m_capture_pending = 1'b1;
      end
      ADDR_CHIP_LEN: m_chip_len = (data < 16'd240) ? 12'd240 : (data > 16'd4095) ? 12'd4095 : data[11:0];
      ADDR_SEED:     m_seed = (data == 16'd0) ? SEED_DEFAULT : data;
      default: ;
    endcase
  endfunction

  // Each master is a single process that serves requests, and the tasks that
  // the tests call only post them. A compiled build expands a task at every
  // call, which made the C++ of the test sequences too large to compile.
  task automatic spi_xfer(input bit read, input logic [14:0] addr, input logic [15:0] wdata,
                          input bit in_reset_expected, output logic [15:0] rdata);
    int ticket;
    while (spi_requests != spi_served) @(negedge clk);
    spi_cmd_read     = read;
    spi_cmd_addr     = addr;
    spi_cmd_data     = wdata;
    spi_cmd_in_reset = in_reset_expected;
    spi_requests++;
    ticket = spi_requests;
    -> spi_kick;
    while (spi_served != ticket) @(spi_done);
    rdata = spi_result;
  endtask

  // Edges are placed at clk falling edges, 8 clk cycles per half period. The
  // 32nd rising edge comes 504 cycles after chip select, and a write is
  // applied to the model four cycles later.
  initial begin : spi_master
    logic [31:0] frame;
    logic [15:0] rdata;
    bit          released;
    logic        bit_in;
    spi_requests = 0;
    spi_served   = 0;
    forever begin
      if (spi_requests == spi_served) @(spi_kick);
      frame = {spi_cmd_read, spi_cmd_addr, spi_cmd_read ? 16'd0 : spi_cmd_data};
      rdata = 16'd0;

      @(negedge clk);
      probe_miso(released);
      if (checks_on && !released) fail("spi_miso driven before spi_cs_n falls");
      spi_cs_n = 1'b0;
      spi_mosi = frame[31];
      repeat (3) @(negedge clk);
      probe_miso(released);
      if (checks_on && released != spi_cmd_in_reset)
        fail(spi_cmd_in_reset ? "spi_miso driven while rst_n is low" : "spi_miso not driven three cycles after spi_cs_n falls");
      repeat (5) @(negedge clk);

      for (int i = transfer_bits - 1; i >= 0; i--) begin
        bit_in = spi_miso;
        if (!spi_cmd_in_reset) begin
          if (bit_in !== 1'b0 && bit_in !== 1'b1) fail($sformatf("spi_miso is %b in bit %0d", bit_in, i));
          if ((!spi_cmd_read || i >= 16) && bit_in !== 1'b0) fail($sformatf("spi_miso high outside read data, bit %0d", i));
          if (spi_cmd_read && i < 16) rdata[i] = bit_in;
        end
        spi_sclk = 1'b1;
        if (i == 16) spi_rise16_cycle = cycle;
        if (i == 0) spi_rise32_cycle = cycle;
        repeat (4) @(negedge clk);
        if (i == 0 && !spi_cmd_read && !spi_cmd_in_reset) reg_write_effect(spi_cmd_addr, spi_cmd_data);
        repeat (4) @(negedge clk);
        spi_sclk = 1'b0;
        if (i > 0) spi_mosi = frame[i - 1];
        repeat (8) @(negedge clk);
      end

      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      repeat (3) @(negedge clk);
      probe_miso(released);
      if (checks_on && !released) fail("spi_miso still driven three cycles after spi_cs_n rises");
      repeat (5) @(negedge clk);
      spi_result = rdata;
      spi_served++;
      -> spi_done;
    end
  end

  task automatic spi_write(input logic [14:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    spi_xfer(1'b0, addr, data, 1'b0, unused);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [15:0] data);
    spi_xfer(1'b1, addr, 16'd0, 1'b0, data);
  endtask

  task automatic check_reg(input logic [14:0] addr, input logic [15:0] expected, input logic [15:0] mask,
                           input string what);
    logic [15:0] data;
    spi_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %0h reads %04h, expected %04h under mask %04h", what, addr, data, expected, mask));
  endtask

  // Starts a write so that it takes effect at the given interface edge
  task automatic spi_write_at_edge(input logic [14:0] addr, input logic [15:0] data, input longint target);
    if (if_edges > target - 127) fail($sformatf("bench: write at edge %0d planned too late", target));
    while (if_edges < target - 127) @(negedge clk);
    spi_write(addr, data);
  endtask

  function automatic logic [15:0] ctrl_word(bit enable, bit offset_bin, bit capture);
    return {13'd0, capture, offset_bin, enable};
  endfunction

  // ========================================================================
  // JTAG master
  // ========================================================================

  function automatic tap_state_t tap_next(tap_state_t s, logic m);
    case (s)
      TLR:     return m ? TLR    : RTI;
      RTI:     return m ? SEL_DR : RTI;
      SEL_DR:  return m ? SEL_IR : CAP_DR;
      CAP_DR:  return m ? EX1_DR : SH_DR;
      SH_DR:   return m ? EX1_DR : SH_DR;
      EX1_DR:  return m ? UPD_DR : PA_DR;
      PA_DR:   return m ? EX2_DR : PA_DR;
      EX2_DR:  return m ? UPD_DR : SH_DR;
      UPD_DR:  return m ? SEL_DR : RTI;
      SEL_IR:  return m ? TLR    : CAP_IR;
      CAP_IR:  return m ? EX1_IR : SH_IR;
      SH_IR:   return m ? EX1_IR : SH_IR;
      EX1_IR:  return m ? UPD_IR : PA_IR;
      PA_IR:   return m ? EX2_IR : PA_IR;
      EX2_IR:  return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  task automatic tap_run(input int length, input logic [159:0] tms_bits, input logic [159:0] tdi_bits,
                         output logic [159:0] tdo_bits);
    int ticket;
    while (tap_requests != tap_served) @(negedge clk);
    tap_cmd_length = length;
    tap_cmd_tms    = tms_bits;
    tap_cmd_tdi    = tdi_bits;
    tap_requests++;
    ticket = tap_requests;
    -> tap_kick;
    while (tap_served != ticket) @(tap_done);
    tdo_bits = tap_result;
  endtask

  // One tck cycle per bit. tms and tdi change after the falling edge, and
  // tdo is read just before the rising edge, where it must be driven exactly
  // in Shift-IR and Shift-DR.
  initial begin : jtag_master
    bit released;
    tap_requests = 0;
    tap_served   = 0;
    forever begin
      if (tap_requests == tap_served) @(tap_kick);
      tap_result = '0;
      for (int i = 0; i < tap_cmd_length; i++) begin
        tms = tap_cmd_tms[i];
        tdi = tap_cmd_tdi[i];
        #(TCK_HALF - 1.0);
        probe_tdo(released);
        if (tap_state == SH_DR || tap_state == SH_IR) begin
          if (released) fail($sformatf("tdo released in %s", tap_state.name()));
          else if (tdo !== 1'b0 && tdo !== 1'b1) fail($sformatf("tdo is %b in %s", tdo, tap_state.name()));
          tap_result[i] = tdo;
        end else if (!released) begin
          fail($sformatf("tdo driven in %s", tap_state.name()));
        end
        #0.9;
        tck = 1'b1;
        tap_state = (trst_n === 1'b0) ? TLR : tap_next(tap_state, tap_cmd_tms[i]);
        #(TCK_HALF);
        tck = 1'b0;
      end
      tap_served++;
      -> tap_done;
    end
  end

  // clk cycle of the falling tck edge in Update-DR of MBIST_CTRL, where a
  // start is requested
  always @(negedge tck) if (tap_state == UPD_DR && tap_ir_now == IR_MBIST_CTRL) update_dr_cycle = cycle;

  task automatic tap_idle(input int count);
    logic [159:0] tdo_bits;
    tap_run(count, '0, '0, tdo_bits);
  endtask

  task automatic tap_reset_tms();
    logic [159:0] tdo_bits;
    tap_run(5, 160'h1F, '0, tdo_bits);
    if (tap_state != TLR) fail("bench: TAP model not in Test-Logic-Reset");
    tap_run(1, '0, '0, tdo_bits);
    tap_ir_now = IR_IDCODE;
  endtask

  task automatic tap_reset_trst();
    logic [159:0] tdo_bits;
    trst_n    = 1'b0;
    tap_state = TLR;
    tap_run(1, 160'h1, '0, tdo_bits);
    trst_n = 1'b1;
    tap_run(1, '0, '0, tdo_bits);
    tap_ir_now = IR_IDCODE;
  endtask

  // Select-DR, Select-IR, Capture-IR, Shift-IR, four bits, Update-IR, Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [159:0] tdo_bits;
    if (tap_state != RTI) fail("bench: IR scan not started in Run-Test/Idle");
    tap_run(10, 160'b01_1000_0011, {150'd0, 2'b00, code, 4'b0000}, tdo_bits);
    if (tdo_bits[7:4] !== 4'b0101) fail($sformatf("IR captured %b, expected 0101", tdo_bits[7:4]));
    tap_ir_now = code;
  endtask

  // Three Run-Test/Idle cycles first, so that status crossing into the tck
  // domain has settled before Capture-DR
  task automatic tap_dr(input int length, input logic [127:0] din, output logic [127:0] dout);
    logic [159:0] tms_bits;
    logic [159:0] tdo_bits;
    if (tap_state != RTI) fail("bench: DR scan not started in Run-Test/Idle");
    tms_bits = 160'b1000;
    tms_bits[6 + length - 1] = 1'b1;
    tms_bits[6 + length]     = 1'b1;
    tap_run(length + 8, tms_bits, {26'd0, din, 6'd0}, tdo_bits);
    dout = '0;
    for (int i = 0; i < length; i++) dout[i] = tdo_bits[6 + i];
  endtask

  task automatic tap_read_stat(output logic [STAT_BITS-1:0] stat);
    logic [127:0] dout;
    if (tap_ir_now != IR_MBIST_STAT) tap_ir(IR_MBIST_STAT);
    tap_dr(STAT_BITS, '0, dout);
    stat = dout[STAT_BITS-1:0];
    if (bist_bench && stat[0] === 1'b1 && stat[1] === 1'b0 && sequence_complete !== '1)
      fail($sformatf("MBIST_STAT shows DONE, but the last run of macros %09b was not a whole March C-",
                     ~sequence_complete));
  endtask

  task automatic tap_bist_start();
    logic [127:0] dout;
    if (tap_ir_now != IR_MBIST_CTRL) tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 128'd1, dout);
    if (dout[0] !== 1'b0) fail("MBIST_CTRL captured 1");
  endtask

  // Holds a start request in Pause-DR, so that Update-DR can be timed
  task automatic tap_start_to_pause();
    logic [159:0] tdo_bits;
    if (tap_ir_now != IR_MBIST_CTRL) tap_ir(IR_MBIST_CTRL);
    tap_run(8, 160'b0100_1000, 160'b0100_0000, tdo_bits);
    if (tap_state != PA_DR) fail("bench: TAP model not in Pause-DR");
  endtask

  task automatic tap_pause_to_update();
    logic [159:0] tdo_bits;
    tap_run(3, 160'b011, '0, tdo_bits);
  endtask

  function automatic string stat_text(logic [STAT_BITS-1:0] stat);
    return $sformatf("DONE %b BUSY %b REFUSED %b ABORTED %b FAIL %09b", stat[0], stat[1], stat[2], stat[3], stat[12:4]);
  endfunction

  task automatic check_stat(input logic [3:0] flags, input string what);
    logic [STAT_BITS-1:0] stat;
    tap_read_stat(stat);
    if (stat[3:0] !== flags || stat[STAT_BITS-1:4] !== '0)
      fail($sformatf("%s: MBIST_STAT %s, expected DONE %b BUSY %b REFUSED %b ABORTED %b and no FAIL",
                     what, stat_text(stat), flags[0], flags[1], flags[2], flags[3]));
  endtask

  task automatic check_stat_reset(input string what);
    logic [STAT_BITS-1:0] stat;
    tap_read_stat(stat);
    if (stat !== '0) fail($sformatf("%s: MBIST_STAT %h, expected its reset value 0", what, stat));
  endtask

  // ========================================================================
  // Common sequences
  // ========================================================================

  task automatic assert_rst(input real width_ns);
    rst_n = 1'b0;
    model_reset();
    in_reset        = 1'b1;
    rst_assert_time = $realtime;
    #(width_ns);
    rst_n            = 1'b1;
    rst_release_time = $realtime;
  endtask

  // Minimum rst_n from now, then the earliest SPI access: chip select falls
  // in the cycle after the core domain leaves reset.
  task automatic rst_then_access();
    assert_rst(8.0 * period_ns);
    repeat (2) @(posedge clk);
    check_reg(ADDR_ID, ID_VALUE, 16'hFFFF, "first access after rst_n");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'hFFFF, "STATUS after rst_n");
    wait_if_running();
  endtask

  task automatic wait_if_running();
    int count;
    count = 0;
    while (in_reset) begin
      @(negedge clk);
      count++;
      if (count > 64) begin
        fail("forwarded clocks do not start after rst_n");
        in_reset = 1'b0;
      end
    end
  endtask

  task automatic wait_edges(input longint count);
    longint target;
    target = if_edges + count;
    while (if_edges < target) @(negedge clk);
  endtask

  // Waits for the conversion ending a given chip of the current acquisition
  task automatic wait_chip_end(input int acq, input int frame, input int chip);
    longint limit;
    limit = cycle + 64'd2000000;
    while (!(acq_count > acq || (acq_count == acq && conv_index >= 128 * frame + chip + 1))) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("timeout waiting for acquisition %0d frame %0d chip %0d", acq, frame, chip));
        return;
      end
    end
  endtask

  task automatic wait_acq(input int acq);
    longint limit;
    limit = cycle + 64'd600000;
    while (acq_count < acq) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("acquisition %0d does not start", acq));
        return;
      end
    end
  endtask

  task automatic wait_reports(input int count);
    longint limit;
    limit = cycle + 64'd1000000;
    while (reports_done < count) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("timeout waiting for report %0d", count));
        return;
      end
    end
  endtask

  // Interface edge at which a chip of the current acquisition ends, for a
  // fixed chip length
  function automatic longint chip_end_edge(int frame, int chip);
    return preamble_edge + longint'(128 * frame + chip + 1) * longint'(chip_len_of_frame[0]);
  endfunction

  task automatic wait_idle(input string what);
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, status);
      if (status[0] && (rep_active || exp_count != 0 || acq_running || readout_active))
        fail($sformatf("%s: STATUS.IDLE set while the acquisition tail runs", what));
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS.IDLE never set", what));
        return;
      end
    end while (!status[0]);
    if (status[1]) fail($sformatf("%s: STATUS.RUNNING set while idle", what));
  endtask

  task automatic start_acq(input int chip_len, input bit capture, input bit offset_bin);
    int acq;
    acq = acq_count + 1;
    spi_write(ADDR_CHIP_LEN, 16'(chip_len));
    spi_write(ADDR_CTRL, ctrl_word(1'b1, offset_bin, capture));
    wait_acq(acq);
  endtask

  task automatic stop_at(input int frame, input int chip, input int cycle_in_chip);
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b0, m_offset_bin, 1'b0),
                      chip_end_edge(frame, chip - 1) + longint'(cycle_in_chip));
  endtask

  // March C- on 1024 words takes at least 10,240 clk cycles. The status is
  // captured about 70 cycles into each read, and one read lasts about 1,150.
  task automatic run_bist(input string what, output logic [STAT_BITS-1:0] stat);
    longint start;
    longint captured;
    tap_bist_start();
    start         = cycle;
    m_bist_busy   = 1'b1;
    m_base_usable = 1'b0;
    check_reg(ADDR_STATUS, 16'(ST_BIST_BUSY), 16'(ST_BIST_BUSY), {what, ", STATUS during BIST"});
    while (cycle - start < 9500) @(negedge clk);
    tap_read_stat(stat);
    if (stat[1:0] !== 2'b10)
      fail($sformatf("%s: MBIST_STAT %s 9,500 clk cycles into a run", what, stat_text(stat)));
    do begin
      captured = cycle + 70 - start;
      tap_read_stat(stat);
      if (stat[0] !== 1'b1 && captured > 14000) begin
        fail($sformatf("%s: BIST not done %0d clk cycles after its start", what, captured));
        break;
      end
    end while (stat[0] !== 1'b1);
    m_bist_busy = 1'b0;
    note($sformatf("%s: BIST done by %0d clk cycles after its start, %s", what, captured, stat_text(stat)));
    check_reg(ADDR_STATUS, 16'd0, 16'(ST_BIST_BUSY | ST_BASELINE_VALID), {what, ", STATUS after BIST"});
  endtask

  task automatic run_bist_pass(input string what);
    logic [STAT_BITS-1:0] stat;
    run_bist(what, stat);
    if (stat[3:0] !== 4'b0001 || stat[STAT_BITS-1:4] !== '0)
      fail($sformatf("%s: MBIST_STAT %s after a run, FAIL_ADDR %h", what, stat_text(stat), stat[STAT_BITS-1:13]));
  endtask

  // ========================================================================
  // Test: workload
  // ========================================================================

  task automatic test_workload();
    int frames;
    frames      = (frames_wanted > 0) ? frames_wanted : 4;
    burst_frame = (frames > 1) ? 1 : 0;
    burst_acq   = 1;

    // Seed 1 keeps the reset SEED, others draw their own permutations
    if (seed != 1) spi_write(ADDR_SEED, 16'(seed * 40503));
    note($sformatf("workload: %0d frames, SEED %04h, frame 0 captured, two's complement", frames, m_seed));

    // Capture requested while idle waits for frame 0
    spi_write(ADDR_CHIP_LEN, 16'd240);
    spi_write(ADDR_CTRL, ctrl_word(1'b0, 1'b0, 1'b1));
    check_reg(ADDR_CTRL, 16'(CTRL_CAPTURE), 16'h0007, "capture pending while idle");
    start_acq(240, 1'b0, 1'b0);
    check_reg(ADDR_CTRL, 16'(CTRL_ENABLE), 16'h0007, "capture taken by frame 0");
    check_reg(ADDR_STATUS, 16'(ST_RUNNING), 16'(ST_RUNNING | ST_IDLE | ST_BIST_BUSY), "STATUS while running");

    stop_at(frames - 1, 20, 100);
    wait_reports(frames);
    wait_idle("workload");
    check_reg(ADDR_FRAMES, 16'(frames), 16'hFFFF, "FRAMES after the workload");
    check_reg(ADDR_STATUS, 16'(ST_IDLE | ST_BASELINE_VALID), 16'h000F, "STATUS after the workload");

    $display("FIGURE decode_cycles %0d", decode_max);
    $display("FIGURE burst_start_ns %0d", longint'($floor(burst_start_ns)));
    $display("FIGURE burst_end_ns %0d", longint'($ceil(burst_end_ns)));
    if (burst_end_ns <= burst_start_ns) fail("correlation burst window not measured");
  endtask

  // ========================================================================
  // Test: resets
  // ========================================================================

  task automatic test_resets();
    logic [127:0] dout;
    logic [15:0]  data;
    int           phase;

    // rst_n alone, minimum length, TAP keeps its instruction
    tap_ir(IR_BYPASS);
    spi_write(ADDR_SEED, 16'h1357);
    @(negedge clk);
    rst_then_access();
    check_reg(ADDR_SEED, SEED_DEFAULT, 16'hFFFF, "SEED after rst_n");
    tap_dr(9, 128'h0A5, dout);
    if (dout[8:0] !== 9'h14A) fail($sformatf("TAP lost BYPASS over rst_n: %03h", dout[8:0]));
    note($sformatf("forwarded clocks start %0.1f clk cycles after rst_n rises", fwd_start_cycles));

    // rst_n in each clk phase of clk_if, with a random offset
    for (phase = 0; phase < 4; phase++) begin
      repeat (rng_range(1, 4)) @(posedge afe_sclk);
      repeat (phase) @(posedge clk);
      #(real'(rng_range(5, 95)) * period_ns / 100.0);
      rst_then_access();
    end

    // An SPI write and a BIST start wholly inside a long reset are ignored
    @(negedge clk);
    rst_n = 1'b0;
    model_reset();
    in_reset        = 1'b1;
    rst_assert_time = $realtime;
    fork
      spi_xfer(1'b0, ADDR_CHIP_LEN, 16'd500, 1'b1, data);
      tap_bist_start();
    join
    #(period_ns * 8.0);
    rst_n            = 1'b1;
    rst_release_time = $realtime;
    repeat (2) @(posedge clk);
    check_reg(ADDR_CHIP_LEN, 16'(CHIP_LEN_RST), 16'hFFFF, "write during rst_n");
    wait_if_running();
    repeat (2000) @(negedge clk);
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after a BIST start in rst_n");
    check_stat_reset("BIST start in rst_n");

    // TAP resets alone, after a completed BIST run whose status they keep
    run_bist_pass("before TAP resets");
    tap_ir(IR_BYPASS);
    tap_reset_trst();
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n: %08h", dout[31:0]));
    check_stat(4'b0001, "trst_n alone after BIST");
    tap_ir(IR_BYPASS);
    tap_reset_tms();
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TMS reset: %08h", dout[31:0]));
    check_stat(4'b0001, "TMS reset alone after BIST");
    check_reg(ADDR_CHIP_LEN, 16'(CHIP_LEN_RST), 16'hFFFF, "SPI after TAP resets");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after TAP resets");

    // rst_n in the middle of a TAP scan
    tap_ir(IR_IDCODE);
    fork
      tap_dr(64, {64'd0, 32'hC0FFEE00, 32'h0}, dout);
      begin
        #(TCK_HALF * 2.0 * 16.0 + real'(rng_range(0, 50)));
        assert_rst(8.0 * period_ns);
      end
    join
    if (dout[31:0] !== IDCODE_VALUE || dout[63:32] !== 32'h0)
      fail($sformatf("TAP scan disturbed by rst_n: %016h", dout[63:0]));
    wait_if_running();

    // rst_n and trst_n together
    @(negedge clk);
    #(real'(rng_range(5, 95)) * period_ns / 100.0);
    fork
      assert_rst(8.0 * period_ns);
      tap_reset_trst();
    join
    wait_if_running();
    check_reg(ADDR_ID, ID_VALUE, 16'hFFFF, "ID after both resets");
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after both resets: %08h", dout[31:0]));

    // rst_n in mid-traffic
    start_acq(240, 1'b0, 1'b0);
    wait_chip_end(acq_count, 0, rng_range(3, 20));
    wait_edges(rng_range(1, 239));
    assert_rst(8.0 * period_ns);
    repeat (2) @(posedge clk);
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'hFFFF, "STATUS after rst_n in traffic");
    wait_if_running();
    check_stat_reset("MBIST_STAT after rst_n");

    // TAP resets in mid-BIST
    tap_bist_start();
    repeat (2000) @(negedge clk);
    check_reg(ADDR_STATUS, 16'(ST_BIST_BUSY), 16'(ST_BIST_BUSY), "STATUS during BIST");
    tap_reset_trst();
    check_stat(4'b1000, "trst_n in BIST");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after trst_n in BIST");
    tap_bist_start();
    repeat (3000) @(negedge clk);
    fork
      tap_reset_tms();
      check_reg(ADDR_SEED, SEED_DEFAULT, 16'hFFFF, "SPI during TMS reset");
    join
    check_stat(4'b1000, "TMS reset in BIST");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after TMS reset in BIST");

    // rst_n in mid-BIST stops it, and the acquisition below needs every
    // macro back on its functional port
    tap_bist_start();
    repeat (rng_range(1000, 9000)) @(negedge clk);
    check_reg(ADDR_STATUS, 16'(ST_BIST_BUSY), 16'(ST_BIST_BUSY), "STATUS before rst_n in BIST");
    assert_rst(8.0 * period_ns);
    repeat (2) @(posedge clk);
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after rst_n in BIST");
    wait_if_running();
    check_stat_reset("MBIST_STAT after rst_n in BIST");

    // TAP resets in mid-traffic, frame checked word by word
    start_acq(240, 1'b1, 1'b0);
    wait_chip_end(acq_count, 0, 10);
    tap_reset_trst();
    wait_chip_end(acq_count, 0, 60);
    tap_reset_tms();
    fork
      begin
        wait_chip_end(acq_count, 0, 90);
        tap_reset_trst();
      end
      check_reg(ADDR_CHIP_LEN, 16'd240, 16'hFFFF, "SPI during trst_n");
    join
    stop_at(0, 110, 50);
    wait_reports(reports_done + 1);
    wait_idle("TAP resets in traffic");
    check_reg(ADDR_FRAMES, 16'd1, 16'hFFFF, "FRAMES after TAP resets");
  endtask

  // ========================================================================
  // Test: start and stop
  // ========================================================================

  task automatic test_startstop();
    longint tail;
    int     acq;

    // Enable after BIST, then enable-disable-enable inside frame 0
    run_bist_pass("start after BIST");
    start_acq(240, 1'b0, 1'b0);
    acq = acq_count;
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b0, 1'b0, 1'b0), chip_end_edge(0, 40) + 100);
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0), chip_end_edge(0, 70) + 100);

    // Stop in chip 126 of frame 1, then set again in chip 127 after ENABLE
    // was sampled, which holds the next acquisition pending until idle
    stop_at(1, 126, 150);
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0), chip_end_edge(1, 126) + 100);
    check_reg(ADDR_STATUS, 16'(ST_RUNNING), 16'(ST_RUNNING | ST_IDLE), "STATUS in the last chip");
    wait_chip_end(acq, 1, 127);
    if (acq_running) fail("acquisition goes on after the stop in chip 126");

    // More enable writes in the readout-only chip, the decode and the report
    tail = last_conv_edge;
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0), tail + 150);
    check_reg(ADDR_STATUS, 16'(ST_RUNNING), 16'(ST_RUNNING | ST_IDLE), "STATUS in the readout-only chip");
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0), tail + 1000);
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0), tail + 4000);
    check_reg(ADDR_CTRL, 16'(CTRL_ENABLE), 16'h0007, "enable held pending");
    check_reg(ADDR_STATUS, 16'd0, 16'(ST_RUNNING | ST_IDLE), "STATUS in the report of the last frame");
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0), tail + 12000);
    wait_reports(2);
    if (acq_count != acq) fail("pending enable started before the old report finished");

    // The held enable starts a new acquisition with frame numbers from 0.
    // A stop written inside chip 127 comes after ENABLE was sampled, so
    // frame 1 still runs and is the last.
    wait_acq(acq + 1);
    stop_at(0, 127, 150);
    wait_reports(4);
    wait_idle("second acquisition");
    check_reg(ADDR_CTRL, 16'd0, 16'h0007, "CTRL after the stop");
    check_reg(ADDR_FRAMES, 16'd4, 16'hFFFF, "FRAMES after start and stop");
  endtask

  // ========================================================================
  // Test: capture
  // ========================================================================

  task automatic test_capture();
    int acq;

    // Frame 0 without baseline, two requests in it make frame 1 a capture
    start_acq(240, 1'b0, 1'b0);
    acq = acq_count;
    check_reg(ADDR_STATUS, 16'd0, 16'(ST_BASELINE_VALID), "BASELINE_VALID after reset");
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b1), chip_end_edge(0, 20));
    check_reg(ADDR_CTRL, 16'(CTRL_ENABLE | CTRL_CAPTURE), 16'h0007, "capture pending in frame 0");
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b1), chip_end_edge(0, 50));
    wait_chip_end(acq, 1, 10);
    check_reg(ADDR_CTRL, 16'(CTRL_ENABLE), 16'h0007, "capture taken by frame 1");

    // BASELINE_VALID is set between the capture's last sample and its report
    wait_chip_end(acq, 2, 0);
    check_reg(ADDR_STATUS, 16'd0, 16'(ST_BASELINE_VALID), "BASELINE_VALID before the capture completes");
    while (!(rep_active && exp_frame[rep_slot] == 1)) @(negedge clk);
    check_reg(ADDR_STATUS, 16'(ST_BASELINE_VALID), 16'(ST_BASELINE_VALID), "BASELINE_VALID after capture");
    stop_at(2, 60, 100);
    check_readout_chip(1'b0);
    wait_reports(3);
    wait_idle("capture");

    // BIST clears it, and the next frame subtracts nothing
    run_bist_pass("BIST after capture");
    start_acq(240, 1'b0, 1'b0);
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b1), chip_end_edge(0, 30));
    wait_reports(4);

    // rst_n clears it in mid-report of a capture frame
    while (!(rep_active && rep_byte > 2000)) @(negedge clk);
    check_reg(ADDR_STATUS, 16'(ST_BASELINE_VALID), 16'(ST_BASELINE_VALID), "BASELINE_VALID in the capture report");
    assert_rst(8.0 * period_ns);
    repeat (2) @(posedge clk);
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after rst_n");
    wait_if_running();

    // After rst_n the frame subtracts nothing although the memory holds a baseline
    pattern_salt = 77;
    start_acq(240, 1'b0, 1'b0);
    stop_at(0, 40, 80);
    wait_reports(5);
    wait_idle("frame after rst_n");
  endtask

  // ========================================================================
  // Test: full scale
  // ========================================================================

  task automatic test_fullscale();
    pattern = PAT_FULL;

    // Frame 0 captured in two's complement, frame 1 in offset binary
    spi_write(ADDR_CTRL, ctrl_word(1'b0, 1'b0, 1'b1));
    start_acq(240, 1'b0, 1'b0);
    check_reg(ADDR_CTRL, 16'(CTRL_ENABLE), 16'h0007, "CTRL in frame 0");

    // The format changes between the last sample of frame 0 and the first of frame 1
    spi_write_at_edge(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0), chip_end_edge(0, 127) + 240 + 8);
    stop_at(1, 30, 50);
    check_readout_chip(1'b1);
    wait_reports(2);
    wait_idle("full scale");
    check_reg(ADDR_CTRL, 16'(CTRL_OFFSET_BIN), 16'h0007, "OFFSET_BIN read back");
  endtask

  // ========================================================================
  // Test: registers
  // ========================================================================

  task automatic test_registers();
    logic [15:0] chip_len_writes [8];
    logic [15:0] chip_len_reads  [8];
    logic [14:0] unlisted [7];
    int          acq;

    // Reset values
    check_reg(ADDR_ID,       ID_VALUE,             16'hFFFF, "ID");
    check_reg(ADDR_CTRL,     16'd0,                16'hFFFF, "CTRL reset");
    check_reg(ADDR_STATUS,   16'(ST_IDLE),         16'hFFFF, "STATUS reset");
    check_reg(ADDR_CHIP_LEN, 16'(CHIP_LEN_RST),    16'hFFFF, "CHIP_LEN reset");
    check_reg(ADDR_SEED,     SEED_DEFAULT,         16'hFFFF, "SEED reset");
    check_reg(ADDR_FRAMES,   16'd0,                16'hFFFF, "FRAMES reset");

    // CHIP_LEN clamps
    chip_len_writes = '{16'd0, 16'd239, 16'd240, 16'd241, 16'd4095, 16'd4096, 16'hFFFF, 16'd300};
    chip_len_reads  = '{16'd240, 16'd240, 16'd240, 16'd241, 16'd4095, 16'd4095, 16'd4095, 16'd300};
    for (int i = 0; i < 8; i++) begin
      spi_write(ADDR_CHIP_LEN, chip_len_writes[i]);
      check_reg(ADDR_CHIP_LEN, chip_len_reads[i], 16'hFFFF, $sformatf("CHIP_LEN written %0d", chip_len_writes[i]));
    end

    // SEED, zero replaced
    spi_write(ADDR_SEED, 16'h1234);
    check_reg(ADDR_SEED, 16'h1234, 16'hFFFF, "SEED written 1234");
    spi_write(ADDR_SEED, 16'h0000);
    check_reg(ADDR_SEED, SEED_DEFAULT, 16'hFFFF, "SEED written 0");

    // Unlisted addresses and read-only registers
    unlisted = '{15'h0006, 15'h0007, 15'h0010, 15'h0101, 15'h4001, 15'h4003, 15'h7FFF};
    for (int i = 0; i < 7; i++) begin
      check_reg(unlisted[i], 16'd0, 16'hFFFF, $sformatf("unlisted address %04h", unlisted[i]));
      spi_write(unlisted[i], 16'hFFFF);
    end
    spi_write(ADDR_ID, 16'h0000);
    spi_write(ADDR_STATUS, 16'hFFFF);
    spi_write(ADDR_FRAMES, 16'h1234);
    check_reg(ADDR_ID,       ID_VALUE,      16'hFFFF, "ID after writes");
    check_reg(ADDR_CTRL,     16'd0,         16'hFFFF, "CTRL after unlisted writes");
    check_reg(ADDR_STATUS,   16'(ST_IDLE),  16'hFFFF, "STATUS after writes");
    check_reg(ADDR_CHIP_LEN, 16'd300,       16'hFFFF, "CHIP_LEN after unlisted writes");
    check_reg(ADDR_SEED,     SEED_DEFAULT,  16'hFFFF, "SEED after unlisted writes");
    check_reg(ADDR_FRAMES,   16'd0,         16'hFFFF, "FRAMES after writes");

    // Zero seed and a clamped length in use, new values wait for the next frame
    spi_write(ADDR_CTRL, ctrl_word(1'b0, 1'b1, 1'b0));
    check_reg(ADDR_CTRL, 16'(CTRL_OFFSET_BIN), 16'hFFFF, "OFFSET_BIN read back");
    spi_write(ADDR_SEED, 16'd0);
    spi_write(ADDR_CHIP_LEN, 16'd0);
    spi_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0));
    wait_acq(1);
    acq = acq_count;
    spi_write_at_edge(ADDR_CHIP_LEN, 16'd300, chip_end_edge(0, 30));
    spi_write_at_edge(ADDR_SEED, 16'h5A5A, chip_end_edge(0, 60));
    check_reg(ADDR_CHIP_LEN, 16'd300, 16'hFFFF, "CHIP_LEN written in frame 0");
    wait_chip_end(acq, 1, 100);
    wait_reports(1);
    check_reg(ADDR_FRAMES, 16'd1, 16'hFFFF, "FRAMES after one report");
    assert_rst(8.0 * period_ns);
    wait_if_running();

    // The longest chip, measured from the preamble to the end of chip 1
    spi_write(ADDR_SEED, 16'h5A5A);
    spi_write(ADDR_CHIP_LEN, 16'd4096);
    spi_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0));
    wait_acq(acq + 1);
    wait_chip_end(acq + 1, 0, 1);
    if (rows_checked == 0) fail("no rows checked");
    assert_rst(8.0 * period_ns);
    wait_if_running();
    check_reg(ADDR_CHIP_LEN, 16'(CHIP_LEN_RST), 16'hFFFF, "CHIP_LEN after rst_n");
    check_preamble();
  endtask

  // ========================================================================
  // Test: JTAG and BIST
  // ========================================================================

  task automatic test_jtag();
    logic [127:0]         dout;
    logic [STAT_BITS-1:0] stat;
    logic [15:0]          ctrl;
    logic [15:0]          status;
    logic [3:0]           unlisted [6];
    int                   outcome [$];
    int                   offset;
    bit                   bist_won;
    bit                   enable_won;
    realtime              t_start;
    realtime              t_update;
    real                  phase_ns;
    int                   acq;
    longint               taken;
    longint               distance;
    bit [1:0]             placed;
    string                taken_text;

    // IDCODE from Test-Logic-Reset, 32 bits long
    tap_dr(40, 128'hC3, dout);
    if (dout[31:0] !== IDCODE_VALUE || dout[39:32] !== 8'hC3)
      fail($sformatf("IDCODE scan %010h", dout[39:0]));
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h", dout[31:0]));

    // BYPASS and unlisted codes
    unlisted = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};
    for (int i = 0; i < 6; i++) begin
      tap_ir(unlisted[i]);
      tap_dr(9, 128'h0B5, dout);
      if (dout[8:0] !== 9'h16A) fail($sformatf("instruction %b is not a one-bit bypass: %03h", unlisted[i], dout[8:0]));
    end

    // MBIST_STAT is 103 bits long, and MBIST_CTRL one bit that starts
    // nothing when it is updated with 0
    tap_ir(IR_MBIST_STAT);
    tap_dr(STAT_BITS + 8, 128'h5A, dout);
    if (dout[STAT_BITS +: 8] !== 8'h5A) fail($sformatf("MBIST_STAT is not %0d bits long", STAT_BITS));
    tap_ir(IR_MBIST_CTRL);
    tap_dr(9, 128'h0B5, dout);
    if (dout[8:0] !== 9'h16A) fail($sformatf("MBIST_CTRL is not a one-bit register: %03h", dout[8:0]));

    // A passing run, enable ignored while it runs
    check_stat_reset("MBIST_STAT after reset");
    tap_bist_start();
    m_bist_busy = 1'b1;
    repeat (500) @(negedge clk);
    spi_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0));
    check_reg(ADDR_CTRL, 16'd0, 16'h0001, "enable during BIST");
    do begin
      tap_read_stat(stat);
    end while (stat[0] !== 1'b1 && stat[1] === 1'b1);
    m_bist_busy = 1'b0;
    check_stat(4'b0001, "BIST pass");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'h000F, "STATUS after BIST");
    repeat (3000) @(negedge clk);
    if (acq_count != 0) fail("enable written during BIST started an acquisition");

    // Acquisition after BIST, with a refused start
    start_acq(240, 1'b0, 1'b0);
    acq = acq_count;
    wait_chip_end(acq, 0, 20);
    tap_bist_start();
    check_stat(4'b0101, "start refused in acquisition");
    check_reg(ADDR_STATUS, 16'(ST_RUNNING), 16'(ST_RUNNING | ST_BIST_BUSY), "STATUS after a refused start");
    stop_at(0, 40, 30);
    wait_reports(1);
    wait_idle("acquisition after BIST");

    // TAP reset in mid-BIST
    tap_bist_start();
    repeat (3000) @(negedge clk);
    tap_reset_trst();
    check_stat(4'b1000, "trst_n in BIST");
    start_acq(240, 1'b0, 1'b0);
    wait_chip_end(acq_count, 0, 5);
    assert_rst(8.0 * period_ns);
    wait_if_running();

    // STATUS read taking its value one cycle before BIST_BUSY is set, then
    // in the cycle in which it is set. Chip select falls at the next falling
    // clk edge, so the value is taken 253 cycles after the current one, and
    // tck falls in Update-DR two tck periods after the request.
    placed = '0;
    for (int early = 1; early >= 0; early--) begin
      tap_start_to_pause();
      @(negedge clk);
      taken    = cycle + 253;
      t_update = (real'(taken - BUSY_CYCLE + early) - 0.5 + real'(rng_range(10, 90)) / 100.0) * period_ns;
      fork
        spi_read(ADDR_STATUS, status);
        begin
          #(t_update - 4.0 * TCK_HALF - $realtime);
          tap_pause_to_update();
        end
      join
      distance = spi_rise16_cycle + READ_CYCLE - update_dr_cycle;
      if (distance == BUSY_CYCLE - 1) placed[0] = 1'b1;
      if (distance == BUSY_CYCLE) placed[1] = 1'b1;
      if (status[2] !== (distance >= BUSY_CYCLE))
        fail($sformatf("STATUS read in clk cycle %0d after Update-DR of MBIST_CTRL: BIST_BUSY %b, expected set from cycle %0d",
                       distance, status[2], BUSY_CYCLE));
      assert_rst(8.0 * period_ns);
      wait_if_running();
    end
    if (placed !== 2'b11) fail("bench: STATUS reads not placed on both sides of the BIST_BUSY cycle");

    // BIST start swept across an enable write: exactly one wins, the enable
    // when the start would be taken in the cycle of the write or later
    phase_ns   = real'(rng_range(0, 90)) * period_ns / 100.0;
    taken_text = "";
    for (offset = -24; offset <= 8; offset++) begin
      tap_start_to_pause();
      @(negedge clk);
      #(phase_ns);
      t_start = $realtime;
      fork
        spi_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0));
        begin
          #(t_start + (508.0 + real'(offset)) * period_ns - 150.0 - $realtime);
          tap_pause_to_update();
        end
      join
      distance = update_dr_cycle + BUSY_CYCLE - (spi_rise32_cycle + WRITE_CYCLE);
      repeat (50) @(negedge clk);
      tap_read_stat(stat);
      spi_read(ADDR_CTRL, ctrl);
      spi_read(ADDR_STATUS, status);
      bist_won   = stat[1] && !stat[2] && !ctrl[0] && status[2];
      enable_won = !stat[1] && stat[2] && ctrl[0] && !status[2];
      if (bist_won == enable_won)
        fail($sformatf("start at %0d clk cycles from the enable: %s, CTRL %04h, STATUS %04h",
                       offset, stat_text(stat), ctrl, status));
      else if (enable_won != (distance >= 0))
        fail($sformatf("start taken %0d clk cycles after the enable took effect: %s won", distance,
                       enable_won ? "enable" : "BIST"));
      taken_text = {taken_text, $sformatf(" %0d", distance)};
      outcome.push_back(enable_won ? 1 : 0);
      assert_rst(8.0 * period_ns);
      wait_if_running();
    end
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i] < outcome[i - 1]) fail($sformatf("BIST wins again after enable won, offset %0d", i - 24));
    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
      fail("sweep does not span both outcomes");
    begin
      string text;
      text = "";
      foreach (outcome[i]) text = {text, (outcome[i] != 0) ? "E" : "B"};
      note($sformatf("start against enable, offsets -24 to 8: %s", text));
      note($sformatf("start taken after the enable took effect, clk cycles:%s", taken_text));
    end
  endtask

  // ========================================================================
  // Test mode, spi_miso timing, ends of an acquisition
  // ========================================================================

  // spi_miso may change only at the third clk edge after a falling spi_sclk
  // edge. The master places its edges at falling clk edges, far from the
  // setup time of the first synchronizer stage, so the fourth edge that a
  // late capture could give never applies here.
  longint miso_fall_cycle   = -1;
  longint miso_select_cycle = 0;
  logic   miso_last         = 1'b0;
  bit     miso_watch        = 1'b0;

  always @(negedge spi_sclk) miso_fall_cycle = cycle;

  always @(negedge spi_cs_n) begin
    miso_select_cycle = cycle;
    miso_fall_cycle   = -1;
    miso_watch        = (rst_n === 1'b1);
  end

  always @(negedge rst_n) miso_watch = 1'b0;

  always @(negedge clk) begin
    if (checks_on && miso_watch && spi_cs_n === 1'b0 && cycle - miso_select_cycle > 3 && spi_miso !== miso_last) begin
      if (miso_fall_cycle < 0)
        fail($sformatf("spi_miso changed to %b before the first falling spi_sclk edge", spi_miso));
      else if (cycle - miso_fall_cycle != 3)
        fail($sformatf("spi_miso changed to %b %0d clk edges after a falling spi_sclk edge, expected 3",
                       spi_miso, cycle - miso_fall_cycle));
    end
    miso_last = spi_miso;
  end

  // Forwarded clocks held low in test mode, at every change. A high phase
  // under way as test_mode rises in reset must still last a clk cycle, so
  // it may end up to two clk periods later. No clock may rise meanwhile.
  bit      fwd_test_fault  = 1'b0;
  realtime test_mode_rise  = -1.0e9;

  function automatic void fwd_test_check(bit rising);
    if (bench_ready && test_mode === 1'b1 && {afe_sclk, rd_sclk, host_clk} !== 3'b000 && !fwd_test_fault &&
        (rising || $realtime - test_mode_rise > 2.0 * period_ns)) begin
      fwd_test_fault = 1'b1;
      fail($sformatf("test mode: afe_sclk %b rd_sclk %b host_clk %b", afe_sclk, rd_sclk, host_clk));
    end
  endfunction

  always @(afe_sclk or rd_sclk or host_clk or test_mode) fwd_test_check(1'b0);
  always @(posedge afe_sclk or posedge rd_sclk or posedge host_clk) fwd_test_check(1'b1);

  always @(posedge test_mode) begin
    test_mode_rise = $realtime;
    #(2.0 * period_ns + 0.01);
    fwd_test_check(1'b0);
  end

  // spi_cs_n held low over a reset. spi_miso is released as rst_n falls and
  // may be driven again only when the SPI logic leaves reset, two clk cycles
  // after rst_n rises in normal mode and at once in test mode.
  task automatic select_over_reset();
    bit released;
    @(negedge clk);
    spi_cs_n = 1'b0;
    repeat (3) @(negedge clk);
    probe_miso(released);
    if (released) fail("spi_miso not driven three cycles after spi_cs_n falls");

    #(real'(rng_range(5, 95)) * period_ns / 100.0);
    rst_n = 1'b0;
    model_reset();
    in_reset        = 1'b1;
    rst_assert_time = $realtime;
    #0.1;
    probe_miso(released);
    if (!released) fail("spi_miso still driven after rst_n falls");

    // Released a quarter cycle before a falling clk edge
    @(negedge clk);
    #(8.75 * period_ns);
    rst_n            = 1'b1;
    rst_release_time = $realtime;
    if (test_mode === 1'b1) begin
      #(3.0 * period_ns);
      probe_miso(released);
      if (released) fail("test mode: spi_miso not driven three clk cycles after rst_n rises");
    end else begin
      #(2.0 * period_ns);
      probe_miso(released);
      if (!released) fail("spi_miso driven two clk cycles after rst_n rises, before the core leaves reset");
    end

    @(negedge clk);
    spi_cs_n = 1'b1;
    repeat (3) @(negedge clk);
    probe_miso(released);
    if (!released) fail("spi_miso still driven three cycles after spi_cs_n rises");
    repeat (5) @(negedge clk);
  endtask

  // The read takes its value in the fourth clk cycle after the 16th rising
  // spi_sclk edge, 252 cycles after chip select. It starts so that this is
  // offset clk cycles after the given interface edge. if_edges is polled at
  // rising clk edges, because the sampler changes it at falling ones.
  task automatic spi_read_at(input logic [14:0] addr, input longint target, input int offset,
                             output logic [15:0] data);
    if (if_edges > target - 64) fail($sformatf("bench: read at edge %0d planned too late", target));
    while (if_edges < target - 64) @(posedge clk);
    repeat (offset + 3) @(negedge clk);
    spi_read(addr, data);
  endtask

  // The readout-only chip begins at the last afe_conv and ends as RUNNING
  // falls, in its last interface cycle. Two clk cycles into the cycle before
  // that one RUNNING must still be set, and at the chip's end it must be
  // clear. With at_end, CHIP_LEN is changed in the last frame, which must
  // not change the length.
  task automatic check_readout_chip(input bit at_end);
    int          acq;
    int          frame;
    longint      last_edge;
    logic [15:0] status;
    acq   = acq_count;
    frame = chip_len_of_frame.size() - 1;
    if (at_end) spi_write_at_edge(ADDR_CHIP_LEN, 16'd300, chip_end_edge(frame, 60));
    wait_chip_end(acq, frame, 127);
    last_edge = last_conv_edge + longint'(chip_len_of_frame[frame]);
    if (at_end) spi_read_at(ADDR_STATUS, last_edge, 0, status);
    else spi_read_at(ADDR_STATUS, last_edge - 2, 2, status);
    if (status[1] !== !at_end)
      fail($sformatf("readout-only chip of %0d interface cycles: RUNNING %b %s its end",
                     chip_len_of_frame[frame], status[1], at_end ? "at" : "two cycles before"));
  endtask

  // The enable write is placed once in each clk phase of afe_sclk, so that
  // a preamble figure one cycle off moves the expected afe_conv by a whole
  // interface cycle in one of them. A write started at a falling clk edge
  // takes effect 509 cycles later. CHIP_LEN alternates between 240 and 300.
  task automatic check_preamble();
    longint   effect;
    longint   earliest;
    longint   expected;
    int       length;
    int       phase;
    bit [3:0] phases;
    int       acq;
    phases = '0;
    for (int i = 0; i < 4; i++) begin
      acq    = acq_count + 1;
      length = (i % 2 == 0) ? 240 : 300;
      spi_write(ADDR_CHIP_LEN, 16'(length));
      while (((cycle + 509 - sclk_rise_cycle) % 4 + 4) % 4 != i) @(negedge clk);
      spi_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0));
      effect = spi_rise32_cycle + WRITE_CYCLE;
      phase  = int'(((effect - sclk_rise_cycle) % 4 + 4) % 4);
      phases[phase] = 1'b1;
      wait_acq(acq);
      earliest = effect + PREAMBLE_CYCLES + 4 * longint'(length);
      expected = earliest + ((sclk_rise_cycle - earliest) % 4 + 4) % 4;
      note($sformatf("preamble afe_conv %0d clk cycles after the enable took effect, CHIP_LEN %0d, afe_sclk phase %0d",
                     conv_rise_cycle - effect, length, phase));
      if (conv_rise_cycle != expected)
        fail($sformatf("preamble afe_conv %0d clk cycles after the enable took effect, expected %0d (CHIP_LEN %0d)",
                       conv_rise_cycle - effect, expected - effect, length));
      assert_rst(8.0 * period_ns);
      wait_if_running();
    end
    if (phases !== 4'hF) fail($sformatf("bench: enable writes in afe_sclk phases %b, not all four", phases));
  endtask

  // ========================================================================
  // Test: test mode
  // ========================================================================

  task automatic test_testmode();
    logic [127:0] dout;
    bit           shifting;
    longint       start;

    // Normal mode first, for comparison
    select_over_reset();
    wait_if_running();

    // Entered in reset. The forwarded clocks never start, so in_reset stays
    // set and the sampler holds the functional outputs at their reset values.
    @(negedge clk);
    fork
      assert_rst(8.75 * period_ns);
      begin
        #(2.0 * period_ns);
        test_mode = 1'b1;
      end
    join

    // Resets straight from rst_n: chip select falls a quarter cycle after it
    // rises, and spi_miso must be driven three cycles later
    check_reg(ADDR_ID, ID_VALUE, 16'hFFFF, "test mode, first access after rst_n");
    select_over_reset();

    // SPI registers and the TAP with scan_en low
    spi_write(ADDR_SEED, 16'h1357);
    spi_write(ADDR_CHIP_LEN, 16'd500);
    check_reg(ADDR_SEED, 16'h1357, 16'hFFFF, "test mode, SEED");
    check_reg(ADDR_CHIP_LEN, 16'd500, 16'hFFFF, "test mode, CHIP_LEN");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'hFFFF, "test mode, STATUS");
    tap_reset_trst();
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("test mode: IDCODE %08h", dout[31:0]));
    check_stat_reset("test mode");

    // A BIST start is refused. A_BIST_EN shows at no pin, so the start is
    // judged by MBIST_STAT, REFUSED alone, and by BIST_BUSY in STATUS reads
    // that span the length of a run.
    tap_bist_start();
    start = cycle;
    fork
      check_stat(4'b0100, "test mode, BIST start");
      while (cycle - start < 11000)
        check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'hFFFF, "test mode, STATUS after a BIST start");
    join
    check_stat(4'b0100, "test mode, a run's length after a BIST start");
    tap_ir(IR_IDCODE);

    // Shift with scan_en toggled. On the netlist every scanned register then
    // holds chain data, so only the forwarded clocks and the TAP are judged
    // until the next reset.
    checks_on = 1'b0;
    shifting  = 1'b1;
    fork
      begin
        tap_dr(32, '0, dout);
        if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("test mode: IDCODE %08h during scan shift", dout[31:0]));
        tap_ir(IR_BYPASS);
        tap_dr(9, 128'h0A5, dout);
        if (dout[8:0] !== 9'h14A) fail($sformatf("test mode: BYPASS %03h during scan shift", dout[8:0]));
        shifting = 1'b0;
      end
      while (shifting) begin
        scan_en = 1'b1;
        repeat (rng_range(8, 64)) @(negedge clk);
        scan_en = 1'b0;
        repeat (rng_range(1, 4)) @(negedge clk);
      end
    join
    @(negedge clk);
    fork
      assert_rst(8.0 * period_ns);
      begin
        #(2.0 * period_ns);
        checks_on = 1'b1;
      end
    join
    check_reg(ADDR_SEED, SEED_DEFAULT, 16'hFFFF, "test mode, SEED after the shift and rst_n");
    check_reg(ADDR_CHIP_LEN, 16'(CHIP_LEN_RST), 16'hFFFF, "test mode, CHIP_LEN after the shift and rst_n");
    check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'hFFFF, "test mode, STATUS after the shift and rst_n");
    check_stat_reset("test mode, after the shift and rst_n");

    // Left in reset, and the forwarded clocks start again
    @(negedge clk);
    fork
      assert_rst(8.0 * period_ns);
      begin
        #(2.0 * period_ns);
        test_mode = 1'b0;
      end
    join
    wait_if_running();
    note($sformatf("after test mode the forwarded clocks start %0.1f clk cycles after rst_n rises", fwd_start_cycles));
    check_reg(ADDR_ID, ID_VALUE, 16'hFFFF, "ID after test mode");
  endtask

  // ========================================================================
  // Test: BIST with stuck and coupled cells
  // ========================================================================

  // Coupled cells, planted only by the memory models: a write that takes
  // the aggressor's bit from 1 to 0 sets the same bit of the victim
  int coupled_count     [MACROS];
  int coupled_aggressor [MACROS][MAX_FAULTS];
  int coupled_victim    [MACROS][MAX_FAULTS];
  int coupled_bit       [MACROS][MAX_FAULTS];

  function automatic void add_fault(int m, int address, int bit_index, bit value);
    int f;
    f = fault_count[m];
    fault_addr[m][f]  = address;
    fault_bit[m][f]   = bit_index;
    fault_value[m][f] = value;
    fault_count[m]    = f + 1;
  endfunction

  function automatic void add_coupled(int m, int aggressor, int victim, int bit_index);
    int f;
    f = coupled_count[m];
    coupled_aggressor[m][f] = aggressor;
    coupled_victim[m][f]    = victim;
    coupled_bit[m][f]       = bit_index;
    coupled_count[m]        = f + 1;
  endfunction

  // Seed 1 takes a fixed set. u_base0 fails first at the higher of its two
  // addresses, because a stuck-at-1 cell fails in element 1 and a stuck-at-0
  // cell only in element 2.
  task automatic plan_faults();
    int cells;
    int faulty;
    if (seed == 1) begin
      add_fault(1, 10'h2C7, 13, 1'b1);
      add_fault(3, 10'h3FF, 63, 1'b0);
      add_fault(4, 10'h012,  7, 1'b0);
      add_fault(4, 10'h300, 50, 1'b1);
      add_fault(5, 10'h155,  5, 1'b1);
      add_fault(5, 10'h0AA, 40, 1'b1);
      add_fault(6, 10'h000,  0, 1'b1);
      add_fault(8, 10'h0FF, 31, 1'b0);
    end else begin

      // Random cells in at least one macro, and at least one macro clean
      do begin
        faulty = 0;
        for (int m = 0; m < MACROS; m++) begin
          fault_count[m] = 0;
          cells = (rng_range(0, 2) == 0) ? 0 : rng_range(1, MAX_FAULTS);
          if (cells > 0) faulty++;
          for (int f = 0; f < cells; f++)
            add_fault(m, (m == 8) ? rng_range(0, 255) : rng_range(0, 1023),
                      (m == 8) ? rng_range(0, 31) : rng_range(0, 63), rng_range(0, 1) != 0);
        end
      end while (faulty == 0 || faulty == MACROS);
    end
  endtask

  // ------------------------------------------------------------------------
  // Cells named by the plusargs of the memory models
  // ------------------------------------------------------------------------

  // Reads the lists that plant the cells in the macro models, in the same
  // form (MACRO:HEX:DECIMAL:DECIMAL for +sram_stuck, MACRO:HEX:HEX:DECIMAL
  // for +sram_coupled). An entry that names no macro or does not parse
  // fails the run, since the models would plant nothing for it.
  function automatic bit parse_number(string text, bit hex, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 4) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] >= "0" && text[i] <= "9") value = value * (hex ? 16 : 10) + int'(text[i] - "0");
      else if (hex && text[i] >= "a" && text[i] <= "f") value = value * 16 + int'(text[i] - "a") + 10;
      else if (hex && text[i] >= "A" && text[i] <= "F") value = value * 16 + int'(text[i] - "A") + 10;
      else return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_cell(string kind, string entry);
    string fields [$];
    int    start;
    int    m;
    int    first;
    int    second;
    int    third;
    int    words;
    int    width;
    start = 0;
    for (int i = 0; i <= entry.len(); i++)
      if (i == entry.len() || entry[i] == ":") begin
        fields.push_back(entry.substr(start, i - 1));
        start = i + 1;
      end
    m = -1;
    if (fields.size() == 4)
      for (int n = 0; n < MACROS; n++) if (fields[0] == MACRO_NAMES[n]) m = n;
    words = (m == 8) ? 256 : 1024;
    width = (m == 8) ? 32 : 64;
    if (m < 0 || !parse_number(fields[1], 1'b1, first) || !parse_number(fields[2], kind == "coupled", second) ||
        !parse_number(fields[3], 1'b0, third)) begin
      fail($sformatf("bench: +sram_%s entry '%s' does not name a macro and three numbers", kind, entry));
      return;
    end
    if (kind == "stuck") begin
      if (first >= words || second >= width || third > 1 || fault_count[m] == MAX_FAULTS)
        fail($sformatf("bench: +sram_stuck entry '%s' is outside %s or one too many", entry, MACRO_NAMES[m]));
      else
        add_fault(m, first, second, third != 0);
    end else begin
      if (first >= words || second >= words || first == second || third >= width || coupled_count[m] == MAX_FAULTS)
        fail($sformatf("bench: +sram_coupled entry '%s' is outside %s or one too many", entry, MACRO_NAMES[m]));
      else
        add_coupled(m, first, second, third);
    end
  endfunction

  function automatic int take_list(string kind);
    string list;
    bit    given;
    int    start;
    int    entries;
    if (kind == "stuck") given = $value$plusargs("sram_stuck=%s", list);
    else given = $value$plusargs("sram_coupled=%s", list);
    if (!given) return 0;
    start   = 0;
    entries = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        take_cell(kind, list.substr(start, i - 1));
        start = i + 1;
        entries++;
      end
    return entries;
  endfunction

  function automatic int plan_from_plusargs();
    foreach (fault_count[m]) begin
      fault_count[m]   = 0;
      coupled_count[m] = 0;
    end
    return take_list("stuck") + take_list("coupled");
  endfunction

  // ------------------------------------------------------------------------
  // Expected result
  // ------------------------------------------------------------------------

  // First failing read in March C- order. Element 0 only writes, and each
  // later element reads every word once before writing it. The planted
  // cells are followed through every write, because a coupled victim only
  // shows after its aggressor has fallen and before the victim is written.
  function automatic int first_fail(int m);
    int words;
    int address;
    bit expected;
    bit written;
    bit aggressor_value [MAX_FAULTS];
    bit victim_value    [MAX_FAULTS];
    words = (m == 8) ? 256 : 1024;
    for (int f = 0; f < MAX_FAULTS; f++) begin
      aggressor_value[f] = 1'b0;
      victim_value[f]    = 1'b0;
    end
    for (int element = 0; element < 6; element++)
      for (int count = 0; count < words; count++) begin
        address  = (element == 3 || element == 4) ? words - 1 - count : count;
        expected = (element == 2 || element == 4);
        written  = (element == 1 || element == 3);
        if (element != 0) begin
          for (int f = 0; f < fault_count[m]; f++)
            if (fault_addr[m][f] == address && fault_value[m][f] != expected) return address;
          for (int f = 0; f < coupled_count[m]; f++)
            if (coupled_victim[m][f] == address && victim_value[f] != expected) return address;
        end
        if (element != 5)
          for (int f = 0; f < coupled_count[m]; f++) begin
            if (coupled_aggressor[m][f] == address) begin
              if (aggressor_value[f] && !written) victim_value[f] = 1'b1;
              aggressor_value[f] = written;
            end
            if (coupled_victim[m][f] == address) victim_value[f] = written;
          end
      end
    return -1;
  endfunction

  task automatic test_bistfault();
    logic [STAT_BITS-1:0] stat;
    logic [8:0]           fail_expected;
    logic [9:0]           addr_expected [MACROS];
    logic [9:0]           addr_seen;
    int                   first;
    bit                   planted;

    // The BIST bench writes its own stuck cells into the models. Without
    // it the cells come from the models' plusargs, and stay for the run.
    planted = plan_from_plusargs() > 0;
    if (bist_bench && planted) fail("bench: +sram_stuck or +sram_coupled given with the BIST bench's own cells");
    else if (bist_bench) plan_faults();
    else if (!planted) fail("the bistfault run needs +sram_stuck or +sram_coupled, or the BIST bench (+bist_bench)");
    for (int m = 0; m < MACROS; m++) begin
      for (int f = 0; f < fault_count[m]; f++)
        note($sformatf("%s: bit %0d of word %03h stuck at %0d",
                       MACRO_NAMES[m], fault_bit[m][f], fault_addr[m][f], fault_value[m][f]));
      for (int f = 0; f < coupled_count[m]; f++)
        note($sformatf("%s: bit %0d of word %03h set by a fall of the bit in word %03h",
                       MACRO_NAMES[m], coupled_bit[m][f], coupled_victim[m][f], coupled_aggressor[m][f]));
      first            = first_fail(m);
      fail_expected[m] = (first >= 0);
      addr_expected[m] = (first >= 0) ? 10'(first) : 10'd0;
    end
    faults_on = bist_bench;

    // Each faulty macro fails, at its first failing address
    run_bist("BIST with faulty cells", stat);
    if (stat[3:0] !== 4'b0001)
      fail($sformatf("BIST with faulty cells: MBIST_STAT %s, expected DONE alone", stat_text(stat)));
    if (stat[12:4] !== fail_expected)
      fail($sformatf("BIST with faulty cells: FAIL %09b, expected %09b", stat[12:4], fail_expected));
    for (int m = 0; m < MACROS; m++) begin
      addr_seen = stat[13 + 10 * m +: 10];
      if (addr_seen !== addr_expected[m])
        fail($sformatf("BIST with faulty cells: %s FAIL_ADDR %03h, expected %03h",
                       MACRO_NAMES[m], addr_seen, addr_expected[m]));
    end

    // The next accepted start clears the failures, and an aborted run
    // reports none although the cells are still faulty
    tap_bist_start();
    m_bist_busy = 1'b1;
    repeat (6000) @(negedge clk);
    tap_reset_trst();
    m_bist_busy = 1'b0;
    check_stat(4'b1000, "trst_n in BIST with faulty cells");

    // Cells mended, a clean pass
    if (bist_bench) begin
      faults_on = 1'b0;
      run_bist_pass("BIST after the stuck cells are removed");
    end
  endtask

  // ========================================================================
  // Core reset edges placed by a test
  // ========================================================================

  task automatic core_reset_fall();
    rst_n = 1'b0;
    model_reset();
    in_reset        = 1'b1;
    rst_assert_time = $realtime;
  endtask

  task automatic core_reset_rise();
    rst_n            = 1'b1;
    rst_release_time = $realtime;
  endtask

  // ========================================================================
  // Test: BIST start just after rst_n
  // ========================================================================

  // The start request waits in Exit1-DR over a minimum reset. rst_n rises
  // at a falling clk edge, and tck falls in Update-DR at the falling clk
  // edge that follows rising edge 2, 3 or 4 after it.
  task automatic test_resetstart();
    logic [159:0]         tdo_bits;
    logic [15:0]          status;
    logic [STAT_BITS-1:0] stat;
    realtime              release_time;
    longint               release_cycle;
    longint               taken;
    string                what;

    for (int edges = 2; edges <= 4; edges++) begin
      what = $sformatf("start %0d clk edges after rst_n rises", edges);

      // Request held in Exit1-DR
      if (tap_ir_now != IR_MBIST_CTRL) tap_ir(IR_MBIST_CTRL);
      tap_run(7, 160'b100_1000, 160'b100_0000, tdo_bits);
      if (tap_state != EX1_DR) fail("bench: TAP model not in Exit1-DR");

      // Minimum reset, with Update-DR timed from its end
      @(negedge clk);
      core_reset_fall();
      release_time = $realtime + 10.0 * period_ns;
      fork
        begin
          #(release_time - $realtime);
          core_reset_rise();
          release_cycle = cycle;
        end
        begin
          #(release_time + real'(edges) * period_ns - 2.0 * TCK_HALF - $realtime);
          tap_run(2, 160'b01, '0, tdo_bits);
        end
      join
      if (update_dr_cycle - release_cycle != edges)
        fail($sformatf("bench: Update-DR %0d clk edges after rst_n rises, planned %0d",
                       update_dr_cycle - release_cycle, edges));

      // The run at the pins
      m_bist_busy   = 1'b1;
      m_base_usable = 1'b0;
      spi_read(ADDR_STATUS, status);
      taken = spi_rise16_cycle + READ_CYCLE - update_dr_cycle;
      if (status[2] !== 1'b1)
        fail($sformatf("%s: STATUS %04h in clk cycle %0d after Update-DR of MBIST_CTRL, BIST_BUSY not set",
                       what, status, taken));
      wait_if_running();
      tap_read_stat(stat);
      if (stat[3:0] !== 4'b0010)
        fail($sformatf("%s: MBIST_STAT %s, expected BUSY alone", what, stat_text(stat)));

      // Its end
      if (status[2] === 1'b1 || stat[1] === 1'b1) begin
        while (stat[0] !== 1'b1 && cycle - update_dr_cycle < 14000) tap_read_stat(stat);
        if (stat[3:0] !== 4'b0001)
          fail($sformatf("%s: MBIST_STAT %s %0d clk cycles after Update-DR, expected DONE alone",
                         what, stat_text(stat), cycle - update_dr_cycle));
        else
          note($sformatf("%s: run done, %s", what, stat_text(stat)));
      end
      m_bist_busy = 1'b0;
    end
  endtask

  // ========================================================================
  // Test: MBIST_STAT read over a core reset
  // ========================================================================

  // One tck cycle with its own low and high times, for scans whose edges
  // are placed against rst_n
  task automatic tck_cycle(input logic tms_bit, input real low_ns, input real high_ns);
    bit released;
    tms = tms_bit;
    tdi = 1'b0;
    #(low_ns - 1.0);
    probe_tdo(released);
    if (!released) fail($sformatf("tdo driven in %s", tap_state.name()));
    #0.9;
    tck       = 1'b1;
    tap_state = (trst_n === 1'b0) ? TLR : tap_next(tap_state, tms_bit);
    #(high_ns);
    tck = 1'b0;
  endtask

  // From Shift-DR, entered at the capture edge: every bit, then Exit1-DR,
  // Update-DR and Run-Test/Idle
  task automatic stat_shift_out(output logic [STAT_BITS-1:0] stat);
    logic [159:0] tms_bits;
    logic [159:0] tdo_bits;
    tms_bits                = '0;
    tms_bits[STAT_BITS - 1] = 1'b1;
    tms_bits[STAT_BITS]     = 1'b1;
    tap_run(STAT_BITS + 2, tms_bits, '0, tdo_bits);
    stat = tdo_bits[STAT_BITS-1:0];
  endtask

  // A completed run (DONE, with the FAIL bits of any planted cell) or a run
  // in progress, read once so that the TAP holds it
  task automatic stat_before_reset(input bit running, input string what);
    logic [STAT_BITS-1:0] stat;
    if (running) begin
      tap_bist_start();
      m_bist_busy   = 1'b1;
      m_base_usable = 1'b0;
      repeat (50) @(negedge clk);
      tap_read_stat(stat);
      if (stat[1:0] !== 2'b10) fail($sformatf("%s: MBIST_STAT %s before rst_n, expected BUSY", what, stat_text(stat)));
    end else begin
      run_bist(what, stat);
    end
    note($sformatf("%s: before rst_n, %s, FAIL_ADDR %h", what, stat_text(stat), stat[STAT_BITS-1:13]));
  endtask

  task automatic stat_check_zero(input string what);
    logic [STAT_BITS-1:0] stat;
    stat_shift_out(stat);
    if (stat !== '0)
      fail($sformatf("%s: MBIST_STAT %s, FAIL_ADDR %h, expected all %0d bits 0",
                     what, stat_text(stat), stat[STAT_BITS-1:13], STAT_BITS));
  endtask

  // In cases a and b the capture is the second rising tck edge after rst_n
  // falls, and rst_n stays low for the shift. In case c rst_n falls just
  // after the edge into Capture-DR and rises before the capture.
  task automatic test_resetstat();
    real   lead [2];
    real   lag  [2];
    real   low  [2];
    string run_text;
    string what;

    lead = '{2.0, 80.0};
    lag  = '{2.0, 10.0};
    low  = '{120.0, 100.0};

    for (int running = 0; running <= 1; running++) begin
      run_text = (running != 0) ? "run in progress" : "run completed";
      for (int n = 0; n < 2; n++) begin

        // Case a: tck stopped low in Select-DR-Scan
        what = $sformatf("case a, %s, Capture-DR %0.0f ns after rst_n falls, capture %0.0f ns after tck falls",
                         run_text, lead[n], low[n]);
        stat_before_reset(running != 0, what);
        tck_cycle(1'b1, TCK_HALF, TCK_HALF);
        tms = 1'b0;
        repeat (3) @(negedge clk);
        #(real'(rng_range(5, 95)) * period_ns / 100.0);
        core_reset_fall();
        tck_cycle(1'b0, lead[n], TCK_HALF);
        tck_cycle(1'b0, low[n], TCK_HALF);
        stat_check_zero(what);
        core_reset_rise();
        wait_if_running();
        check_stat_reset({what, ", after rst_n"});

        // Case b: tck running
        what = $sformatf("case b, %s, rst_n falls %0.0f ns before Capture-DR, capture %0.0f ns after tck falls",
                         run_text, lead[n], low[n]);
        stat_before_reset(running != 0, what);
        fork
          begin
            tck_cycle(1'b1, TCK_HALF, TCK_HALF);
            tck_cycle(1'b0, TCK_HALF, TCK_HALF);
          end
          begin
            #(3.0 * TCK_HALF - lead[n]);
            core_reset_fall();
          end
        join
        tck_cycle(1'b0, low[n], TCK_HALF);
        stat_check_zero(what);
        core_reset_rise();
        wait_if_running();
        check_stat_reset({what, ", after rst_n"});

        // Case c: a minimum reset inside Capture-DR
        if (running != 0) begin
          what = $sformatf("case c, %s, rst_n falls %0.0f ns after Capture-DR for 8 clk cycles, capture %0.0f ns after tck falls",
                           run_text, lag[n], low[n]);
          stat_before_reset(1'b1, what);
          fork
            begin
              tck_cycle(1'b1, TCK_HALF, TCK_HALF);
              tck_cycle(1'b0, TCK_HALF, TCK_HALF);
              tck_cycle(1'b0, low[n], TCK_HALF);
            end
            begin
              #(3.0 * TCK_HALF + lag[n]);
              core_reset_fall();
              #(8.0 * period_ns);
              core_reset_rise();
            end
          join
          stat_check_zero(what);
          wait_if_running();
          check_stat_reset({what, ", after rst_n"});
        end
      end
    end
  endtask

  // ========================================================================
  // Test: forwarded clocks as rst_n falls with test_mode
  // ========================================================================

  // While phase_case names a case, every phase of the forwarded clocks
  // must last a clk period or more and begin and end at a rising clk edge
  string   phase_case  = "";
  realtime phase_start [3];

  function automatic void phase_edge(int index, string name, logic level);
    real width;
    width = $realtime - phase_start[index];
    phase_start[index] = $realtime;
    if (phase_case == "" || !checks_on) return;
    if (width < period_ns - 0.01)
      fail($sformatf("%s: %s %s for %0.3f ns, less than one clk period",
                     phase_case, name, level ? "low" : "high", width));
    if ($realtime - clk_rise_time > 0.01)
      fail($sformatf("%s: %s %s %0.3f ns after a rising clk edge, not at one",
                     phase_case, name, level ? "rises" : "falls", $realtime - clk_rise_time));
  endfunction

  always @(afe_sclk) phase_edge(0, "afe_sclk", afe_sclk);
  always @(rd_sclk)  phase_edge(1, "rd_sclk", rd_sclk);
  always @(host_clk) phase_edge(2, "host_clk", host_clk);

  // rst_n falls reset_ns after afe_sclk rises at a clk edge, and test_mode
  // rises mode_ns after that edge, or never for a negative mode_ns. Normal
  // mode returns inside the reset.
  task automatic fwd_reset_case(input string name, input real reset_ns, input real mode_ns);
    phase_case = name;
    @(posedge afe_sclk);
    fork
      begin
        #(reset_ns);
        core_reset_fall();
      end
      begin
        if (mode_ns >= 0.0) begin
          #(mode_ns);
          test_mode = 1'b1;
        end
      end
    join
    repeat (12) @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    core_reset_rise();
    wait_if_running();
    wait_edges(4);
    phase_case = "";
  endtask

  task automatic test_forwardclocks();
    fwd_reset_case("rst_n alone",                                   2.0,               -1.0);
    fwd_reset_case("test_mode 1 ps after rst_n",                    2.0,               2.001);
    fwd_reset_case("test_mode in the low half of the clk cycle",    2.0,               0.625 * period_ns);
    fwd_reset_case("test_mode in the second clk cycle of the high phase",
                   2.0, period_ns + 2.0);
    fwd_reset_case("rst_n and test_mode in the second clk cycle of the high phase",
                   period_ns + 2.0, period_ns + 2.001);
    fwd_reset_case("test_mode two clk cycles into the reset",       2.0,               2.0 * period_ns + 2.0);
  endtask

  // ========================================================================
  // Start-up and end of run
  // ========================================================================

  task automatic startup();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    trst_n    = 1'b0;
    tck       = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    afe_sdata = 4'd0;
    model_reset();
    in_reset        = 1'b1;
    rst_assert_time = 0.0;
    bench_ready     = 1'b1;
    repeat (2) @(negedge clk);
    checks_on     = 1'b1;
    monitor_armed = 1'b1;
    repeat (20) @(negedge clk);
    tap_state = TLR;
    #(TCK_HALF * 2.0);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n            = 1'b1;
    rst_release_time = $realtime;
    wait_if_running();
    tap_reset_tms();
  endtask

  task automatic finish_run();
    wait_edges(40);
    if (rep_active || exp_count != 0) fail($sformatf("%0d decoded frames never reported", exp_count + rep_active));
    if (ones_edge.size() != 0) fail("rd_sdata bits left without rd_latch");
    if (bist_bench && monitor_present !== '1)
      fail($sformatf("BIST monitor missing on macros %09b", ~monitor_present));
    errors += monitor_errors;
    note($sformatf("%0d acquisitions, %0d frames decoded, %0d reports checked, %0d row latches checked",
                   acq_count, frames_decoded, reports_done, rows_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = (probe === 1'bx);
  end

  always @(rst_n) chip_reset = (rst_n !== 1'b1);

  // Several tests may be named, separated by commas, and run in turn
  task automatic run_test(input string name);
    note($sformatf("test %s starts", name));
    case (name)
      "workload":      test_workload();
      "resets":        test_resets();
      "startstop":     test_startstop();
      "capture":       test_capture();
      "fullscale":     test_fullscale();
      "registers":     test_registers();
      "testmode":      test_testmode();
      "jtag":          test_jtag();
      "bistfault":     test_bistfault();
      "resetstart":    test_resetstart();
      "resetstat":     test_resetstat();
      "forwardclocks": test_forwardclocks();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;

    // Bench state
    errors          = 0;
    cycle           = 0;
    if_edges        = 0;
    prev_sclk       = 1'b0;
    prev_host_valid = 1'b0;
    pre_conv        = 1'b0;
    pre_latch       = 1'b0;
    pre_rd_sdata    = 4'd0;
    pre_host_valid  = 1'b0;
    pre_host_data   = 8'd0;
    host_valid_seen_cycle = 0;
    host_valid_seen_time  = 0.0;
    sclk_rise_cycle       = 0;
    conv_rise_cycle       = -1;
    spi_rise16_cycle      = -1;
    spi_rise32_cycle      = -1;
    update_dr_cycle       = -1;
    for (int i = 0; i < 3; i++) begin
      pulse_last[i]  = -1.0;
      pulse_level[i] = 1'bx;
    end
    in_reset         = 1'b1;
    rst_release_time = 0.0;
    fwd_start_cycles = 0.0;
    acq_count        = 0;
    preamble_edge    = 0;
    next_conv_due    = 0;
    perm_lfsr        = SEED_DEFAULT;
    pattern          = PAT_HASH;
    pattern_salt     = 0;
    readout_edge     = 0;
    readout_frame    = 0;
    readout_chip     = 0;
    readout_discard  = 1'b0;
    afe_next         = 4'd0;
    afe_load         = 1'b0;
    first_col_time   = 0.0;
    rows_checked     = 0;
    exp_head         = 0;
    rep_byte         = 0;
    rep_slot         = 0;
    rep_msb          = 8'd0;
    rep_digest       = 32'd0;
    rep_mismatches   = 0;
    reports_done     = 0;
    frames_decoded   = 0;
    last_report_end_edge  = -1;
    last_conv_edge_before = -1;
    decode_max       = 0;
    burst_frame      = -1;
    burst_acq        = -1;
    burst_start_ns   = 0.0;
    burst_end_ns     = 0.0;
    tap_state        = TLR;
    tap_ir_now       = IR_IDCODE;
    foreach (xs[c, k]) xs[c][k] = 0;
    foreach (base_arr[c, k]) base_arr[c][k] = 0;
    foreach (rx_rows[k]) rx_rows[k] = '0;
    foreach (afe_words[c]) afe_words[c] = '0;
    foreach (fault_count[m]) fault_count[m] = 0;
    foreach (coupled_count[m]) coupled_count[m] = 0;
    faults_on = 1'b0;

    // Run selection
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames_wanted)) frames_wanted = 0;
    bist_bench = $test$plusargs("bist_bench");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.708;
    rng_state        = 32'h2545F491 ^ 32'(seed * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 32'h1;
    afe_launch_extra = real'(rng_range(0, 100)) / 10.0;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, AFE data %0.2f ns after afe_sclk",
                   test_name, seed, period_ns, period_ns / 2.0 + afe_launch_extra));

    startup();
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    finish_run();
  end

  // ========================================================================
  // Watchdog
  // ========================================================================

  initial begin
    real limit_ms;
    if (!$value$plusargs("watchdog_ms=%f", limit_ms)) limit_ms = 15.0;
    #(limit_ms * 1.0e6);
    fail($sformatf("watchdog: run not finished after %0.1f ms", limit_ms));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
