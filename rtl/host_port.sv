// ==========================================================================
// host_port.sv    Host report streamer
// ==========================================================================

module host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_if,
  input  logic        rst_if_n,
  input  logic        if_step,
  input  logic        frame_done,
  input  logic [15:0] done_frame,
  input  logic        done_capture,
  output logic        host_rd,
  output logic [10:0] host_addr,
  input  logic [63:0] img0_dout,
  input  logic [63:0] img1_dout,
  output logic        host_valid,
  output logic [7:0]  host_data,
  output logic        report_busy,
  output logic        report_done
);

  localparam logic [7:0] HEADER_MARK = 8'hA5;

  // ------------------------------------------------------------------------
  // Report request
  // ------------------------------------------------------------------------

  logic        pending;
  logic [15:0] report_frame;
  logic        report_capture;
  logic        active;
  logic        start;

  assign start = if_step & pending & ~active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      report_frame   <= '0;
      report_capture <= 1'b0;
    end else if (frame_done) begin
      pending        <= 1'b1;
      report_frame   <= done_frame;
      report_capture <= done_capture;
    end else if (start) begin
      pending        <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Byte sequence
  // ------------------------------------------------------------------------

  // One byte is prepared in each interface step and launched by the next
  // interface edge. Image words are read in groups of four, one step ahead
  // of their first byte.
  logic        in_header;
  logic [1:0]  header_count;
  logic [13:0] image_count;
  logic        image_last;
  logic        group_end;
  logic        next_valid;
  logic [7:0]  next_data;
  logic [63:0] image_word;
  logic [7:0]  image_byte;

  assign image_last = image_count == 14'h3FFF;
  assign group_end  = image_count[2:0] == 3'd7;
  assign image_word = image_count[13] ? img1_dout : img0_dout;
  assign image_byte = image_word[{image_count[2:1], ~image_count[0], 3'd0} +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      in_header    <= 1'b0;
      header_count <= '0;
      image_count  <= '0;
    end else if (start) begin
      active       <= 1'b1;
      in_header    <= 1'b1;
      header_count <= 2'd1;
      image_count  <= '0;
    end else if (if_step & active) begin
      if (in_header) begin
        in_header    <= header_count != 2'd3;
        header_count <= header_count + 2'd1;
      end else begin
        active       <= ~image_last;
        image_count  <= image_count + 14'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_data  <= '0;
    end else if (if_step) begin
      next_valid <= start | active;
      if (start) begin
        next_data <= HEADER_MARK;
      end else if (active & in_header) begin
        case (header_count)
          2'd1:    next_data <= {7'd0, report_capture};
          2'd2:    next_data <= report_frame[15:8];
          default: next_data <= report_frame[7:0];
        endcase
      end else if (active) begin
        next_data <= image_byte;
      end else begin
        next_data <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd   <= 1'b0;
      host_addr <= '0;
    end else if (if_step & active & in_header & (header_count == 2'd3)) begin
      host_rd   <= 1'b1;
      host_addr <= '0;
    end else if (if_step & active & ~in_header & group_end & ~image_last) begin
      host_rd   <= 1'b1;
      host_addr <= image_count[13:3] + 11'd1;
    end else begin
      host_rd   <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  logic finish;

  assign finish = if_step & next_valid & ~active & ~start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_done <= 1'b0;
    end else begin
      report_done <= finish;
    end
  end

  assign report_busy = pending | active | next_valid;

  // ------------------------------------------------------------------------
  // Interface registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_if or negedge rst_if_n) begin
    if (!rst_if_n) begin
      host_valid <= 1'b0;
      host_data  <= '0;
    end else begin
      host_valid <= next_valid;
      host_data  <= next_data;
    end
  end

endmodule
