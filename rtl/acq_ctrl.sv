// ==========================================================================
// acq_ctrl.sv    Acquisition sequencer and chip timer
// ==========================================================================

module acq_ctrl
  import tsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        if_step,

  input  logic        ctrl_enable,
  input  logic        capture_req,
  input  logic [11:0] chip_len,
  input  logic        bist_busy,
  output logic        idle,
  output logic        running,
  output logic        capture_pending,
  output logic [15:0] frames,

  input  logic        decode_busy,
  input  logic        report_busy,
  input  logic        report_done,

  output logic        gen_start,
  output logic        gen_seed_load,
  output logic [1:0]  gen_set,
  input  logic        gen_busy,
  output logic        row_load,
  output logic [1:0]  row_set,
  output logic [6:0]  row_chip,
  input  logic        row_busy,

  output logic        shift_window,
  output logic        latch_cycle,

  output logic        conv_nx,
  output logic        rx_start,
  output logic [6:0]  rx_chip,
  output logic [15:0] rx_frame,
  output logic        rx_capture
);

  // ------------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------------

  localparam logic [2:0] MODE_IDLE    = 3'd0;
  localparam logic [2:0] MODE_BUILD   = 3'd1;
  localparam logic [2:0] MODE_PRELOAD = 3'd2;
  localparam logic [2:0] MODE_CHIPS   = 3'd3;
  localparam logic [2:0] MODE_TAIL    = 3'd4;

  localparam logic [1:0] KIND_PREAMBLE = 2'd0;
  localparam logic [1:0] KIND_FRAME    = 2'd1;
  localparam logic [1:0] KIND_READOUT  = 2'd2;

  localparam logic [11:0] SHIFT_FIRST = 12'd1;
  localparam logic [11:0] SHIFT_LAST  = 12'd32;
  localparam logic [11:0] LOAD_CYCLE  = 12'd33;
  localparam logic [11:0] RX_CYCLE    = 12'(READ_LAT + 1);
  localparam logic [11:0] TAIL_CYCLES = 12'd4;
  localparam logic [6:0]  LAST_CHIP   = 7'(CHIPS - 1);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [2:0]  mode;
  logic [1:0]  kind;
  logic [11:0] cycle;
  logic [11:0] length;
  logic [6:0]  chip;
  logic [15:0] frame;
  logic        frame_capture;
  logic        last_frame;

  logic [2:0]  mode_next;
  logic [1:0]  kind_next;
  logic [11:0] cycle_next;
  logic [11:0] length_next;
  logic [6:0]  chip_next;
  logic [15:0] frame_next;
  logic        frame_capture_next;
  logic        last_frame_next;

  logic        start;
  logic        build_done;
  logic        preload_done;
  logic        chip_end;
  logic        frame_start;
  logic        stop_check;

  assign start        = (mode == MODE_IDLE) & ctrl_enable & idle & ~bist_busy;
  assign build_done   = ~gen_start & ~gen_busy;
  assign preload_done = ~row_load & ~row_busy;
  assign chip_end     = (cycle == length - 12'd1);

  // Next state, evaluated once per interface step
  always_comb begin
    mode_next          = mode;
    kind_next          = kind;
    cycle_next         = cycle;
    length_next        = length;
    chip_next          = chip;
    frame_next         = frame;
    frame_capture_next = frame_capture;
    last_frame_next    = last_frame;
    frame_start        = 1'b0;
    stop_check         = 1'b0;

    case (mode)
      MODE_IDLE: begin
        if (start) begin
          mode_next = MODE_BUILD;
        end
      end

      MODE_BUILD: begin
        if (build_done) begin
          mode_next = MODE_PRELOAD;
        end
      end

      MODE_PRELOAD: begin
        if (preload_done && if_step) begin
          mode_next       = MODE_CHIPS;
          kind_next       = KIND_PREAMBLE;
          cycle_next      = '0;
          length_next     = chip_len;
          chip_next       = '0;
          frame_next      = '0;
          last_frame_next = 1'b0;
        end
      end

      MODE_CHIPS: begin
        if (if_step) begin
          if (!chip_end) begin
            cycle_next = cycle + 12'd1;
            stop_check = (kind == KIND_FRAME) & (chip == LAST_CHIP) & (cycle == '0);
          end else begin
            cycle_next = '0;

            case (kind)
              KIND_PREAMBLE: begin
                kind_next   = KIND_FRAME;
                frame_start = 1'b1;
              end

              KIND_FRAME: begin
                if (chip != LAST_CHIP) begin
                  chip_next = chip + 7'd1;
                end else if (last_frame) begin
                  kind_next = KIND_READOUT;
                end else begin
                  chip_next   = '0;
                  frame_next  = frame + 16'd1;
                  frame_start = 1'b1;
                end
              end

              default: begin
                mode_next = MODE_TAIL;
              end
            endcase
          end

          // Chip 127 shifts chip 0 of the next frame, whose bits are all 0
          // like those of a final shift, so stopping needs no clearing.
          if (stop_check) begin
            last_frame_next = ~ctrl_enable;
          end

          if (frame_start) begin
            length_next        = chip_len;
            frame_capture_next = capture_pending;
          end
        end
      end

      MODE_TAIL: begin
        if (if_step) begin
          if (cycle == TAIL_CYCLES) begin
            mode_next = MODE_IDLE;
          end else begin
            cycle_next = cycle + 12'd1;
          end
        end
      end

      default: begin
        mode_next = MODE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= MODE_IDLE;
      kind          <= KIND_PREAMBLE;
      cycle         <= '0;
      length        <= 12'(CHIP_LEN_RST);
      chip          <= '0;
      frame         <= '0;
      frame_capture <= 1'b0;
      last_frame    <= 1'b0;
    end else begin
      mode          <= mode_next;
      kind          <= kind_next;
      cycle         <= cycle_next;
      length        <= length_next;
      chip          <= chip_next;
      frame         <= frame_next;
      frame_capture <= frame_capture_next;
      last_frame    <= last_frame_next;
    end
  end

  // ------------------------------------------------------------------------
  // Interface cycle flags
  // ------------------------------------------------------------------------

  // Each flag describes the interface cycle that the next clk_if edge
  // begins, and changes only at the end of an interface step.
  logic transmit_next;
  logic conv_arm;

  assign transmit_next = (mode_next == MODE_CHIPS) & (kind_next != KIND_READOUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_window <= 1'b0;
      latch_cycle  <= 1'b0;
      conv_arm     <= 1'b0;
    end else if (if_step) begin
      shift_window <= transmit_next & (cycle_next >= SHIFT_FIRST) & (cycle_next <= SHIFT_LAST);
      latch_cycle  <= transmit_next & (cycle_next == length_next - 12'd1);
      conv_arm     <= transmit_next & (cycle_next == length_next - 12'd2);
    end
  end

  assign conv_nx = conv_arm & if_step;

  // ------------------------------------------------------------------------
  // Readout tags
  // ------------------------------------------------------------------------

  logic        conv_keep;
  logic [6:0]  conv_chip;
  logic [15:0] conv_frame;
  logic        conv_capture;
  logic        rx_arm;

  // Tags of the conversion that ended the previous chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_keep    <= 1'b0;
      conv_chip    <= '0;
      conv_frame   <= '0;
      conv_capture <= 1'b0;
    end else if (if_step && mode == MODE_CHIPS && chip_end) begin
      conv_keep    <= (kind == KIND_FRAME);
      conv_chip    <= chip;
      conv_frame   <= frame;
      conv_capture <= frame_capture;
    end
  end

  // Tags change one step ahead of rx_start and hold for a whole chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_arm     <= 1'b0;
      rx_chip    <= '0;
      rx_frame   <= '0;
      rx_capture <= 1'b0;
    end else if (if_step) begin
      rx_arm <= (mode_next == MODE_CHIPS) & (cycle_next == RX_CYCLE) & conv_keep;

      if ((mode_next == MODE_CHIPS) && (cycle_next == RX_CYCLE) && conv_keep) begin
        rx_chip    <= conv_chip;
        rx_frame   <= conv_frame;
        rx_capture <= conv_capture;
      end
    end
  end

  assign rx_start = rx_arm & if_step;

  // ------------------------------------------------------------------------
  // Table and row-bit requests
  // ------------------------------------------------------------------------

  logic load_due;
  logic row_wrap;

  assign load_due = if_step & (mode == MODE_CHIPS) & (kind != KIND_READOUT) & (cycle_next == LOAD_CYCLE) &
                    ~(last_frame & (chip == LAST_CHIP));
  assign row_wrap = (chip >= LAST_CHIP - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_start     <= 1'b0;
      gen_seed_load <= 1'b0;
      gen_set       <= '0;
      row_load      <= 1'b0;
      row_set       <= '0;
      row_chip      <= '0;
    end else begin
      gen_start <= 1'b0;
      row_load  <= 1'b0;

      // Frame 0 tables before the preamble, later ones a frame ahead
      if (start) begin
        gen_start     <= 1'b1;
        gen_seed_load <= 1'b1;
        gen_set       <= 2'd0;
      end else if (frame_start) begin
        gen_start     <= 1'b1;
        gen_seed_load <= 1'b0;
        gen_set       <= frame_next[1:0] + 2'd1;
      end

      // Bits of the chip after next, loaded once this chip has shifted
      if (mode == MODE_BUILD && build_done) begin
        row_load <= 1'b1;
        row_set  <= 2'd0;
        row_chip <= 7'd0;
      end else if (load_due && kind == KIND_PREAMBLE) begin
        row_load <= 1'b1;
        row_set  <= 2'd0;
        row_chip <= 7'd1;
      end else if (load_due) begin
        row_load <= 1'b1;
        row_set  <= frame[1:0] + {1'b0, row_wrap};
        row_chip <= chip + 7'd2;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle            <= 1'b1;
      capture_pending <= 1'b0;
      frames          <= '0;
    end else begin
      idle <= (mode_next == MODE_IDLE) & ~gen_busy & ~gen_start & ~decode_busy & ~report_busy;

      if (capture_req) begin
        capture_pending <= 1'b1;
      end else if (frame_start) begin
        capture_pending <= 1'b0;
      end

      if (report_done) begin
        frames <= frames + 16'd1;
      end
    end
  end

  assign running = (mode != MODE_IDLE) & (mode != MODE_TAIL);

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Row bits must be in place before the first shift of a chip
  assert property (@(posedge clk)
    (if_step && mode == MODE_CHIPS && cycle_next == SHIFT_FIRST && kind != KIND_READOUT) |-> !row_busy && !row_load);

  // A table build must end before the row bits of its frame are loaded
  assert property (@(posedge clk)
    (row_load) |-> !gen_busy || (gen_set != row_set));

endmodule
