// ==========================================================================
// sample_buf.sv    Sample memory ping-pong and decode reader
// ==========================================================================

module sample_buf
  import tsc_pkg::*;
#(
  parameter int ACC_PER_PASS = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                if_step,
  input  logic                wr_valid,
  input  logic [5:0]          wr_column,
  input  logic [6:0]          wr_chip,
  input  logic [SAMPLE_W-1:0] wr_sample,
  input  logic [15:0]         wr_frame,
  input  logic                wr_capture,
  output logic                samp0_men,
  output logic                samp0_wen,
  output logic                samp0_ren,
  output logic [9:0]          samp0_addr,
  output logic [63:0]         samp0_din,
  output logic [63:0]         samp0_bm,
  input  logic [63:0]         samp0_dout,
  output logic                samp1_men,
  output logic                samp1_wen,
  output logic                samp1_ren,
  output logic [9:0]          samp1_addr,
  output logic [63:0]         samp1_din,
  output logic [63:0]         samp1_bm,
  input  logic [63:0]         samp1_dout,
  output logic                samp2_men,
  output logic                samp2_wen,
  output logic                samp2_ren,
  output logic [9:0]          samp2_addr,
  output logic [63:0]         samp2_din,
  output logic [63:0]         samp2_bm,
  input  logic [63:0]         samp2_dout,
  output logic                samp3_men,
  output logic                samp3_wen,
  output logic                samp3_ren,
  output logic [9:0]          samp3_addr,
  output logic [63:0]         samp3_din,
  output logic [63:0]         samp3_bm,
  input  logic [63:0]         samp3_dout,
  output logic                dec_start,
  output logic [15:0]         dec_frame,
  output logic                dec_capture,
  output logic                bank_valid,
  output logic [SAMPLE_W-1:0] bank_sample,
  output logic [6:0]          bank_chip,
  output logic                bank_pass
);

  localparam bit FULL = (ACC_PER_PASS == 128);

  // ------------------------------------------------------------------------
  // Decode schedule
  // ------------------------------------------------------------------------

  // Decode starts with the write of column 0, chip 127. Columns are read in
  // arrival order (0, 16, 32, 48, 1, ...), one word of four chips in every
  // interface-step cycle, which writes never use.
  logic       dec_active;
  logic       dec_pair;
  logic [5:0] dec_order;
  logic [4:0] dec_word;
  logic       dec_pass;
  logic [5:0] dec_column;
  logic       dec_read;
  logic       column_done;
  logic       start;

  assign start       = wr_valid & (wr_column == 6'd0) & (wr_chip == 7'd127);
  assign dec_column  = {dec_order[1:0], dec_order[5:2]};
  assign dec_read    = dec_active & if_step;
  assign column_done = (dec_word == 5'd31) & (dec_pass | FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_active <= 1'b0;
      dec_pair   <= 1'b0;
      dec_order  <= '0;
      dec_word   <= '0;
      dec_pass   <= 1'b0;
    end else if (start) begin
      dec_active <= 1'b1;
      dec_pair   <= wr_frame[0];
      dec_order  <= '0;
      dec_word   <= '0;
      dec_pass   <= 1'b0;
    end else if (dec_read) begin
      dec_active <= ~(column_done & (dec_order == 6'd63));
      dec_word   <= dec_word + 5'd1;
      if (dec_word == 5'd31) begin
        dec_pass <= ~dec_pass & ~FULL;
      end
      if (column_done) begin
        dec_order <= dec_order + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_start   <= 1'b0;
      dec_frame   <= '0;
      dec_capture <= 1'b0;
    end else begin
      dec_start <= start;
      if (start) begin
        dec_frame   <= wr_frame;
        dec_capture <= wr_capture;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------------

  logic [1:0]  write_macro;
  logic [1:0]  read_macro;
  logic [3:0]  write_select;
  logic [3:0]  read_select;
  logic [9:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign write_macro  = {wr_frame[0], wr_column[5]};
  assign read_macro   = {dec_pair, dec_column[5]};
  assign write_select = {4{wr_valid}} & (4'b0001 << write_macro);
  assign read_select  = {4{dec_read}} & (4'b0001 << read_macro);
  assign address      = dec_read ? {dec_column[4:0], dec_word} : {wr_column[4:0], wr_chip[6:2]};
  assign data         = {4{{(PIX_W-SAMPLE_W){wr_sample[SAMPLE_W-1]}}, wr_sample}};
  assign mask         = {64{wr_valid}} & (64'hFFFF << {wr_chip[1:0], 4'd0});

  assign samp0_men  = write_select[0] | read_select[0];
  assign samp0_wen  = write_select[0];
  assign samp0_ren  = read_select[0];
  assign samp0_addr = address;
  assign samp0_din  = data;
  assign samp0_bm   = mask;

  assign samp1_men  = write_select[1] | read_select[1];
  assign samp1_wen  = write_select[1];
  assign samp1_ren  = read_select[1];
  assign samp1_addr = address;
  assign samp1_din  = data;
  assign samp1_bm   = mask;

  assign samp2_men  = write_select[2] | read_select[2];
  assign samp2_wen  = write_select[2];
  assign samp2_ren  = read_select[2];
  assign samp2_addr = address;
  assign samp2_din  = data;
  assign samp2_bm   = mask;

  assign samp3_men  = write_select[3] | read_select[3];
  assign samp3_wen  = write_select[3];
  assign samp3_ren  = read_select[3];
  assign samp3_addr = address;
  assign samp3_din  = data;
  assign samp3_bm   = mask;

  // ------------------------------------------------------------------------
  // Read data to the bank
  // ------------------------------------------------------------------------

  // Read data is valid three cycles after the request and holds until the
  // next read, so the word is kept in the wrapper and its four lanes are
  // taken in the following four cycles.
  logic       tag1_valid;
  logic [1:0] tag1_macro;
  logic [4:0] tag1_word;
  logic       tag1_pass;
  logic       tag2_valid;
  logic [1:0] tag2_macro;
  logic [4:0] tag2_word;
  logic       tag2_pass;
  logic       lane_valid;
  logic [1:0] lane_macro;
  logic [4:0] lane_word;
  logic       lane_pass;
  logic [1:0] lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_macro <= '0;
      tag1_word  <= '0;
      tag1_pass  <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_macro <= '0;
      tag2_word  <= '0;
      tag2_pass  <= 1'b0;
    end else begin
      tag1_valid <= dec_read;
      tag1_macro <= read_macro;
      tag1_word  <= dec_word;
      tag1_pass  <= dec_pass;
      tag2_valid <= tag1_valid;
      tag2_macro <= tag1_macro;
      tag2_word  <= tag1_word;
      tag2_pass  <= tag1_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_macro <= '0;
      lane_word  <= '0;
      lane_pass  <= 1'b0;
      lane       <= '0;
    end else if (tag2_valid) begin
      lane_valid <= 1'b1;
      lane_macro <= tag2_macro;
      lane_word  <= tag2_word;
      lane_pass  <= tag2_pass;
      lane       <= '0;
    end else if (lane_valid) begin
      lane_valid <= lane != 2'd3;
      lane       <= lane + 2'd1;
    end
  end

  logic [63:0] word;

  always_comb begin
    case (lane_macro)
      2'd0:    word = samp0_dout;
      2'd1:    word = samp1_dout;
      2'd2:    word = samp2_dout;
      default: word = samp3_dout;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sample <= '0;
      bank_chip   <= '0;
      bank_pass   <= 1'b0;
    end else if (lane_valid) begin
      bank_sample <= word[{lane, 4'd0} +: SAMPLE_W];
      bank_chip   <= {lane_word, lane};
      bank_pass   <= lane_pass;
    end
  end

endmodule
