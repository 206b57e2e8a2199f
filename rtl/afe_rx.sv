// ==========================================================================
// afe_rx.sv    AFE deserializers and sample writer
// ==========================================================================

module afe_rx
  import tsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clk_if,
  input  logic                rst_if_n,
  input  logic                if_step,
  input  logic [AFES-1:0]     afe_sdata,
  output logic                afe_conv,
  input  logic                conv_nx,
  input  logic                rx_start,
  input  logic [6:0]          rx_chip,
  input  logic [15:0]         rx_frame,
  input  logic                rx_capture,
  input  logic                offset_bin,
  output logic                wr_valid,
  output logic [5:0]          wr_column,
  output logic [6:0]          wr_chip,
  output logic [SAMPLE_W-1:0] wr_sample,
  output logic [15:0]         wr_frame,
  output logic                wr_capture
);

  // ------------------------------------------------------------------------
  // Interface registers
  // ------------------------------------------------------------------------

  logic [AFES-1:0] line;
  logic            conv_next;

  always_ff @(posedge clk_if or negedge rst_if_n) begin
    if (!rst_if_n) begin
      line     <= '0;
      afe_conv <= 1'b0;
    end else begin
      line     <= afe_sdata;
      afe_conv <= conv_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_next <= 1'b0;
    end else if (if_step) begin
      conv_next <= conv_nx;
    end
  end

  // ------------------------------------------------------------------------
  // Readout tags
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_chip    <= '0;
      wr_frame   <= '0;
      wr_capture <= 1'b0;
    end else if (if_step & rx_start) begin
      wr_chip    <= rx_chip;
      wr_frame   <= rx_frame;
      wr_capture <= rx_capture;
    end
  end

  // ------------------------------------------------------------------------
  // Deserializers
  // ------------------------------------------------------------------------

  logic                active;
  logic [3:0]          bit_count;
  logic [3:0]          sample_count;
  logic                complete;
  logic [SAMPLE_W-2:0] shift [AFES];
  logic [SAMPLE_W-1:0] held [AFES];

  assign complete = if_step & active & ~rx_start & (bit_count == 4'(SAMPLE_W - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      bit_count    <= '0;
      sample_count <= '0;
    end else if (if_step & rx_start) begin
      active       <= 1'b1;
      bit_count    <= 4'd1;
      sample_count <= '0;
    end else if (complete) begin
      active       <= sample_count != 4'd15;
      bit_count    <= '0;
      sample_count <= sample_count + 4'd1;
    end else if (if_step & active) begin
      bit_count    <= bit_count + 4'd1;
    end
  end

  // Offset-binary words become two's complement by inverting the top bit.
  for (genvar afe = 0; afe < AFES; afe++) begin : g_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[afe] <= '0;
      end else if (if_step & (rx_start | active)) begin
        shift[afe] <= {shift[afe][SAMPLE_W-3:0], line[afe]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[afe] <= '0;
      end else if (complete) begin
        held[afe] <= {shift[afe][SAMPLE_W-2] ^ offset_bin, shift[afe][SAMPLE_W-3:0], line[afe]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sample writes
  // ------------------------------------------------------------------------

  // Writes skip the interface-step cycle, which belongs to the decode read
  // of the sample buffer. The phase counts the cycles since the last step.
  logic [1:0] phase;
  logic       pending;
  logic [1:0] emit_index;
  logic [3:0] emit_sample;
  logic       emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (if_step) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign emit = pending & (phase != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      emit_index  <= '0;
      emit_sample <= '0;
    end else if (complete) begin
      pending     <= 1'b1;
      emit_index  <= '0;
      emit_sample <= sample_count;
    end else if (emit) begin
      pending     <= emit_index != 2'd3;
      emit_index  <= emit_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_column <= '0;
      wr_sample <= '0;
    end else if (emit) begin
      wr_column <= {emit_index, emit_sample};
      wr_sample <= held[emit_index];
    end
  end

endmodule
