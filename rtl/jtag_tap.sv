// ==========================================================================
// jtag_tap.sv    IEEE 1149.1 TAP with IDCODE and MBIST registers
// ==========================================================================

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_pad_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        start_tgl,
  output logic        tap_reset,
  input  logic        stat_done,
  input  logic        stat_busy,
  input  logic        stat_refused,
  input  logic        stat_aborted,
  input  logic [8:0]  stat_fail,
  input  logic [89:0] stat_fail_addr,
  input  logic [3:0]  version
);

  import tsc_pkg::IDCODE_BASE;

  // ------------------------------------------------------------------------
  // Controller states
  // ------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE    = 4'b0101;

  localparam int STAT_BITS = 103;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Registered so the core sees a clean level
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_reset <= 1'b1;
    end else begin
      tap_reset <= (state_next == TEST_LOGIC_RESET);
    end
  end

  // ------------------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Instruction updates on the falling edge, as the standard requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_stat;
  logic select_ctrl;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_stat   = (instruction == IR_MBIST_STAT);
  assign select_ctrl   = (instruction == IR_MBIST_CTRL);

  // ------------------------------------------------------------------------
  // Status synchronizers
  // ------------------------------------------------------------------------

  // The chip reset also clears the start toggle and the status
  // synchronizers, so that the TAP and the core restart from one reference.
  // Its release is not synchronized to tck. The status inputs are still 0
  // then, and a toggle that an Update-DR meets at the release settles while
  // the core's synchronizer is still in reset.
  logic bist_rst_n;

  assign bist_rst_n = trst_n & rst_pad_n;

  logic done_sync;
  logic busy_sync;
  logic refused_sync;
  logic aborted_sync;

  cell_sync u_sync_done (
    .clk   (tck),
    .rst_n (bist_rst_n),
    .d     (stat_done),
    .q     (done_sync)
  );

  cell_sync u_sync_busy (
    .clk   (tck),
    .rst_n (bist_rst_n),
    .d     (stat_busy),
    .q     (busy_sync)
  );

  cell_sync u_sync_refused (
    .clk   (tck),
    .rst_n (bist_rst_n),
    .d     (stat_refused),
    .q     (refused_sync)
  );

  cell_sync u_sync_aborted (
    .clk   (tck),
    .rst_n (bist_rst_n),
    .d     (stat_aborted),
    .q     (aborted_sync)
  );

  // ------------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------------

  // One shift register serves every instruction. Its length follows the
  // instruction, so tdi enters at bit 102, 31 or 0.
  logic [STAT_BITS-1:0] dr_shift;
  logic [STAT_BITS-1:0] stat_word;

  // The fail fields change only while DONE is low, so they are read only
  // once DONE has passed the synchronizer
  assign stat_word = {stat_fail_addr & {90{done_sync}},
                      stat_fail & {9{done_sync}},
                      aborted_sync,
                      refused_sync,
                      busy_sync,
                      done_sync};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_stat) begin
        dr_shift <= stat_word;
      end else if (select_idcode) begin
        dr_shift[31:0] <= {version, IDCODE_BASE};
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_stat) begin
        dr_shift <= {tdi, dr_shift[STAT_BITS-1:1]};
      end else if (select_idcode) begin
        dr_shift[31:0] <= {tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // BIST start request, a toggle for the core synchronizer
  always_ff @(negedge tck or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      start_tgl <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl && dr_shift[0]) begin
      start_tgl <= ~start_tgl;
    end
  end

  // ------------------------------------------------------------------------
  // Test data out
  // ------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
