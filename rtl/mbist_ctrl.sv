// ==========================================================================
// mbist_ctrl.sv    March C- sequencer for the nine SRAM wrappers
// ==========================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_tgl,
  input  logic        tap_reset,
  input  logic        idle,
  input  logic        enable_block,
  output logic        bist_busy,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [9:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [8:0]  bist_fail,
  input  logic [89:0] bist_fail_addr,
  output logic        stat_done,
  output logic        stat_busy,
  output logic        stat_refused,
  output logic        stat_aborted,
  output logic [8:0]  stat_fail,
  output logic [89:0] stat_fail_addr
);

  // ------------------------------------------------------------------------
  // Requests from the TAP
  // ------------------------------------------------------------------------

  logic start_sync;
  logic start_last;
  logic tap_reset_sync;

  // trst_n clears the toggle and raises tap_reset at once. The toggle takes
  // two more stages than tap_reset, so that edge always arrives while
  // tap_reset is seen high and is dropped as a start.
  cell_sync #(
    .STAGES (4)
  ) u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tgl),
    .q     (start_sync)
  );

  cell_sync u_sync_tap_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_reset),
    .q     (tap_reset_sync)
  );

  // The chip reset clears the toggle in the TAP as well, so both sides
  // leave reset with the same reference level
  logic start_event;

  assign start_event = ~tap_reset_sync & (start_sync ^ start_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start_sync;
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    RISE,
    RUN,
    FALL,
    LOWER,
    DRAIN,
    FINISH
  } bist_state_t;

  localparam int LAST_ELEMENT = 5;

  bist_state_t state;
  logic [2:0]  element;
  logic [9:0]  address;
  logic        second_op;
  logic [2:0]  wait_count;
  logic        abort_seen;
  logic        accept;

  logic two_ops;
  logic last_op_of_address;
  logic last_address;

  assign accept             = start_event & (state == IDLE) & idle & ~enable_block;
  assign two_ops            = (element != 3'd0) && (element != 3'd5);
  assign last_op_of_address = ~two_ops | second_op;
  assign last_address       = (address == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      element    <= '0;
      address    <= '0;
      second_op  <= 1'b0;
      wait_count <= '0;
      abort_seen <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          element    <= '0;
          address    <= '0;
          second_op  <= 1'b0;
          wait_count <= '0;
          abort_seen <= 1'b0;
          if (accept) begin
            state <= PREPARE;
          end
        end

        // Functional units see bist_busy before A_BIST_EN rises
        PREPARE: begin
          wait_count <= wait_count + 3'd1;
          if (tap_reset_sync) begin
            abort_seen <= 1'b1;
            state      <= LOWER;
          end else if (wait_count == 3'd1) begin
            state <= RISE;
          end
        end

        RISE: begin
          if (tap_reset_sync) begin
            abort_seen <= 1'b1;
            state      <= FALL;
          end else begin
            state <= RUN;
          end
        end

        RUN: begin
          if (tap_reset_sync) begin
            abort_seen <= 1'b1;
            state      <= FALL;
          end else if (!last_op_of_address) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address   <= address + 10'd1;
            if (last_address) begin
              element <= element + 3'd1;
              if (element == 3'(LAST_ELEMENT)) begin
                state <= FALL;
              end
            end
          end
        end

        FALL: begin
          state <= LOWER;
        end

        LOWER: begin
          wait_count <= '0;
          state      <= DRAIN;
        end

        // Wait for the last read to reach every fail flag
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd5) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Operation of the current step
  // ------------------------------------------------------------------------

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       op_en;
  logic       op_men;
  logic       op_wen;
  logic       op_ren;
  logic [9:0] op_addr;
  logic       op_data;
  logic       op_expect;
  logic       descending;
  logic       write_op;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_expect  = (element == 3'd2) || (element == 3'd4);
  assign write_op   = (element == 3'd0) || second_op;

  assign op_en   = (state == RISE) || (state == RUN) || (state == FALL);
  assign op_men  = (state == RUN) && !tap_reset_sync;
  assign op_wen  = op_men & write_op;
  assign op_ren  = op_men & ~write_op;
  assign op_addr = descending ? ~address : address;
  assign op_data = (element == 3'd0) ? 1'b0 : ~op_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_en     <= op_en;
      bist_men    <= op_men;
      bist_wen    <= op_wen;
      bist_ren    <= op_ren;
      bist_addr   <= op_addr;
      bist_data   <= op_data;
      bist_check  <= op_ren;
      bist_expect <= op_expect;
      bist_clear  <= accept;
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_done      <= 1'b0;
      stat_busy      <= 1'b0;
      stat_refused   <= 1'b0;
      stat_aborted   <= 1'b0;
      stat_fail      <= '0;
      stat_fail_addr <= '0;
    end else if (accept) begin
      stat_done    <= 1'b0;
      stat_busy    <= 1'b1;
      stat_refused <= 1'b0;
      stat_aborted <= 1'b0;
    end else begin
      if (start_event) begin
        stat_refused <= 1'b1;
      end
      if (state == FINISH) begin
        stat_busy <= 1'b0;
        if (abort_seen) begin
          stat_aborted <= 1'b1;
        end else begin
          stat_done      <= 1'b1;
          stat_fail      <= bist_fail;
          stat_fail_addr <= bist_fail_addr;
        end
      end
    end
  end

  assign bist_busy = stat_busy;

endmodule
